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
5        as 4, run again                             9,007, 681              DRT-1231 in pass 3 on a third pin
                                                                             (entry[22]_reg/D of result station 1)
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
again, was run as attempt 5 (attempt 4 had been stopped before its third
pass): the two nets lost their wires, and the router stopped at the same
point on a third pin, again a data input of a register array that the ECO
left in place. A read of the repaired database after ``pin_access`` found
a preferred access point on every connected pin of every cell, so the pins
do have access points, and the error comes from the third pass's workers
over kept wires. Each attempt names one or two new pins and costs about
75 minutes, so the route now removes the wires of every signal net and
routes them all again from the repair session's guides, as route-05's full
route did (section 5).

4. Full route
=============

The route stage now removes the wires of every signal net (114,865) and
routes them again from the repair session's guides (commit f737f88). It
converged with no marker, as route-05's full route did, in 165 minutes of
detailed route at up to 44.2 GB::

  [INFO DRT-0199]   Number of violations = 36901.     (pass 1)
  [INFO DRT-0199]   Number of violations = 4687.      (pass 2)
  [INFO DRT-0199]   Number of violations = 3181.      (pass 3)
  [INFO DRT-0199]   Number of violations = 0.         (pass 7)

The timing on the route session's own extraction is given in the following
table, against the repair session's estimate.

==============================  ==================  ==================
Figure                          Before the route    After the route
==============================  ==================  ==================
Setup, SS (WNS ps / TNS ns)     -33.8 / -0.405      -82.1 / -4.09
Hold, FF (WNS ps / TNS ns)      +5.0 / 0            -17.3 / -0.050
Hold, SS (WNS ps)               +5.3                -6.0
Slew misses, pins               74                  85
Capacitance misses, drivers     36                  0
Clock latency at SS, min / max  not measured        408.1 / 720.0 ps
==============================  ==================  ==================

The gain of the repair is lost, and the cause is in the port-register
moves. The worst path (``u_result.head[4]_reg`` to
``u_result.station_count[16]_reg``, -82.1 ps) is launched 618 ps after the
clock edge, with 180 ps of slew at the launch register's clock pin. That
register hangs on ``clkbal_1net_336_025858``, a leaf driven by a BUFx4f
that had 10 sinks in route-05 and has 63 after the ECO. The move chooses,
for each register, the best net of its branch under a limit of 40 sinks,
but counts each net's sinks as they stood before any move, so 53
registers went to the same leaf. The repair session timed that net on
the old parasitics of its first ten sinks and did not see the load. The
largest latency, 720 ps at ``u_result.merged_index[8]_reg``, is on the
result port registers, which the moves also carried.

The move now counts the registers already given to a net against its
limit, and the limit is 20 sinks, the tree builder's own cluster size
(section 5). The repaired database has to be routed again to judge it.

5. Repair with the counted limit
================================

The repair stage with the corrected move (``flow/eco_timing.tcl`` of this
record's last commit) ran once on route-05's database, in a scratch
folder, to its global route. It was not routed. Its figures are the
repair session's own, on extracted wires for unchanged nets and
estimates for the rest, and are given in the following table.

==============================  ==================  ==================
Figure                          Uncounted limit     Counted, 20 sinks
==============================  ==================  ==================
Port registers moved            66                  66
Port registers over 50 ps       5 of 823            0 of 823
Worst offset from the mean      64.0 ps             44.4 ps
Setup after repair, SS          -33.8 / -0.405      -14.7 / -0.058
Hold after repair, FF           +5.0                +5.0
Cells added, changed            498, 259            515, 292
Nets routed again               1,740               1,906
==============================  ==================  ==================

6. Sign-off run
===============

``make signoff`` (commit b1e2e75, with the route of commit f737f88) judged
the routed database in 35 minutes, recorded in ``runs/signoff.csv``::

  SIGNOFF FAIL mme (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, DRC, LVS, the grid, IR drop, equivalence and gate simulation
pass. The slack check fails on its figures, which pending rows cover, and
on the output-budget row, which has nothing left to cover (the AXI output
meets its budget now) and is removed. The figures against route-05's final
database are given in the following table.

==============================  ==========================  ==========================
Check                           route-05 (final stage)      eco-03, full route
==============================  ==========================  ==========================
Setup, SS                       -83.8 ps, 230, -4.08 ns     -82.1 ps, 150, -4.07 ns
Hold, FF                        -12.0 ps, 69 endpoints      -17.3 ps, 13 endpoints
Output setup, SS                -2.7 ps at ``axi_rready``   met
Slew, SS                        125 pins                    63 pins
Capacitance, SS                 43 pins                     none
Clock slew, TT                  1 pin, 67.7 ps              60 pins, 155.2 ps
Port skew, SS                   36 of 823, 86.1 ps          59 of 823, 98.9 ps
IR drop, DRC, LVS, routing      passed                      passed
==============================  ==========================  ==========================

The clock slew and port-skew misses lie on the result unit's port
registers (``u_result.buffer_valid[40]_reg/CLK`` at 155.2 ps,
``u_result.buffer_valid[5]_reg`` 98.9 ps from the mean), the registers
that the uncounted move piled onto a few leaves. The hold misses are on
scan links between banks, which the route session does not repair.

The own checks of ``scripts/signoff.sh`` passed on the four-state reset
simulation and its failing case, gate simulation, scan shift, floorplan,
threshold-voltage share and feed points. The own clock measure failed:
skew 249.9 ps at SS and 142.6 ps at FF, insertion 720.0 and 435.0 ps,
against the own 50 and 400 ps (route-03: 123.4 and 584.2 ps at SS).

7. Result and what was not done
===============================

The block has a routed database after the timing ECO, clean of markers,
and its sign-off run, but the ECO's port-register move spoiled both setup
and the clock rules that it was meant to fix, because it counted each
clock net's sinks from before the moves. The corrected move is committed
and its repair figures are in section 5, but the repaired database was
neither routed nor judged. The next run builds ``7_eco_grt.odb`` with it
(about 10 minutes), routes it in full (about 170 minutes) and runs
``make signoff``. The late change has not been applied, since it starts
from the signed-off database. The figures of sections 2 and 5 are the
repair sessions' own.
