.. ----------------------------------------------------------------------
.. eco-03.rst
.. Timing ECO on route-05 with port registers and a routed result
.. ----------------------------------------------------------------------

==============================================================
Timing ECO on route-05 with port registers and a routed result
==============================================================

1. Run
======

The timing ECO stage ran again on route-05's ``6_final.odb`` in
``build/mme`` (``make eco-timing``, seven threads), with the flow of commits
e8eac17 and a23c699. It differs from eco-02 in three places:

- port registers: after the clock moves, every register on a port path
  (823, the sign-off command's count) that is clocked more than 35 ps from
  their mean is hung on another net of its own clock branch, within 40 to
  160 um, whose registers arrive close to the mean (``flow/eco_timing.tcl``),
- rerouted nets: besides the nets of changed cells, every net whose pins
  changed without a change of its cells loses its wires (198 nets, most of
  them the clock nets of moved registers, which eco-02 left with stale
  wires),
- route: the clock nets with a non-default rule and the nets whose
  preferred access point moved are routed again, and the route is a make
  target of its own that starts again past DRT-1231 (section 3).

The input databases up to ``6_final.odb`` are those of route-05. A comment
in ``flow/pdn.tcl`` changed after route-05 (commit 28f060d), which changes
that stage's digest, so ``make`` started to build the block again from the
grid stage. It was stopped within a minute, the comment was put back in
the working copy for the rest of the session, and the digests were written
again with their old content. The scan stage's database was built again on
the way, from the same inputs.

2. Repair
=========

The stage figures are given in the following table (SS setup and FF hold,
WNS in ps and TNS in ns, on the repair session's own timing: extracted
wires for the unchanged nets, estimates for the new ones).

==============================  ==================  ==================  ==================
Figure                          Before              eco-02, after       eco-03, after
==============================  ==================  ==================  ==================
Setup after the clock moves     -83.8 / -4.13       -48.1 / -2.18       -67.0 / -3.15
Setup after repair              n/a                 -14.8 / -0.065      -33.8 / -0.405
Hold, FF                        -9.0 / -0.15        +5.0                +5.0
Slew misses, pins               141                 75                  74
Capacitance misses, drivers     44                  36                  36
Port registers over 50 ps       35 of 823           not measured        5 of 823
Cells                           115,623             116,108             116,121
==============================  ==================  ==================  ==================

The port-register moves::

  Port registers before: 823 port registers, mean 567.5 ps, worst 86.9 ps off, 66 over 35 ps, 35 over 50 ps
  Port registers moved to another clock net: 66
  Port registers after: 823 port registers, mean 565.3 ps, worst 64.0 ps off, 15 over 35 ps, 5 over 50 ps

The moved registers are mostly the result buffer's valid flags, the result
data registers and the ingress credits, which the tree and global-route
stages had clocked up to 87 ps later for setup at their data inputs.
Clocked near the mean again, those inputs miss setup once more, and the
repair ends at -33.8 ps against eco-02's -14.8 ps (worst endpoint
``u_result.station_count[7]_reg/D``). The timing after the moves is read
on the parasitics of the old connections, which is why five registers
still read over 50 ps.

3. Detailed route
=================

Three causes stopped the route over the kept wires, each found in one
attempt, as listed in the following table.

=======  ==========================================  ======================  ======================================
Attempt  Route input                                 Markers after passes    Result
                                                     1 and 2
=======  ==========================================  ======================  ======================================
1        nets of changed cells and pins routed       8,613, 1,945            DRT-1231 in pass 3, twice on the
         again                                                               same pin (entry[73]_reg/D of bank 1)
2        and the 412 clock nets with a non-default   8,956, 671              DRT-1231 in pass 3 on two other pins
         rule                                                                (bank 3 and the result stations)
3        and the 9 nets whose preferred access       8,995, 667              DRT-1231 in pass 3 on the same two
         point moved                                                         pins as attempt 2
4        and the nets of those two pins              not reached             stopped in its first pass to free the
                                                                             machine for the landing checks
=======  ==========================================  ======================  ======================================

Each attempt took about 75 minutes to the error, at up to 44.3 GB.

In attempt 1, 1,592 of the 1,945 markers after the second pass lay on the
clock nets with the tree's non-default rule (double spacing), against the
supply rails on M1 (496) and M2 (1,072), and the router did not clear them
(eco-02 had 497 on M1 after each of its passes). The same nets routed clean
in route-05's full route, so they are now routed again from their guides.
That removed every M1 marker and cut the markers after the second pass
from 1,945 to 671.

DRT-1231 arises where a worker of the third pass holds a pin with no access
point inside its box. The first explanation tried was that the ECO's new
cells change the access points chosen for the cells beside them, so that a
kept via stands at a point the new choice no longer has. The route script
now runs ``pin_access`` first, compares each pin's preferred access point
with the one stored in the database, and routes again the kept nets whose
point moved. Only 9 nets qualified, and attempt 3 stopped on the same two
pins as attempt 2, so that explanation does not cover these pins. The
remedy that the tool notes give, to remove the nets' wires and route
again, is what ``flow/eco_route.sh`` does next (attempt 4), which was
stopped before its third pass.

4. Result and what was not done
===============================

No ``7_eco.odb`` exists at the end of the session, so the timing ECO has no
extracted figures after its route and no sign-off run, and the late change
was not applied. The figures of section 2 are the repair session's own.
The port-register moves are not judged on routed wires. Whether a full
route of the repaired database (every wire removed, guides kept, about
140 minutes on route-05) avoids DRT-1231 was not tried.
