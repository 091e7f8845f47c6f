.. ----------------------------------------------------------------------
.. route-10.rst
.. Main's RTL without split balancing chains, judged at global route
.. ----------------------------------------------------------------------

==================================================================
Main's RTL without split balancing chains, judged at global route
==================================================================

1. Run
======

Route-09's RTL and flow without the split balancing chains (commit
2bccb1d; route-09 record, section 4): main's RTL with the reset of the
stations' control fields, the port-register names of commit c588b67, the
move of drifted port registers in the tree stage, and slew repaired with
a 25% margin on the final global route. Seven threads a stage, build
folder of its own, rebuilt from synthesis since the synthesized netlist
carries the checkout's path in its source attributes.

2. Placement and tree stage
===========================

Placement gave 100,996 cells, as route-09. The tree stage put in 6,602
tree, 3,049 hold, 3,656 balancing and 384 skew buffers (route-08: 6,252,
2,838, 3,546 and 173); every one of 895 port registers stood within 22.3
ps of their mean (571.8 ps at SS), so the move of drifted ones had nothing
to do. Setup after the stage's repair read -24.9 ps and TNS -1.09 ns at
SS, hold +0.6 ps at FF.

3. Global route
===============

The stage took 3,963 s. Its report (setup at SS and FF)::

    Timing on the first global route
      setup  slow   WNS    -545.8 ps
      setup  fast   WNS    -459.2 ps
    Timing after repair, before routing again
      setup  slow   WNS    -194.5 ps   TNS      -762.8 ps
      setup  fast   WNS    -131.2 ps   TNS      -219.5 ps
    Timing on the final global route
      setup  slow   WNS    -533.8 ps   TNS    -13078.8 ps
      setup  fast   WNS    -443.0 ps
    Timing after the second repair, with its nets routed again
      setup  slow   WNS    -136.9 ps   TNS      -918.3 ps
      hold   slow   WNS      11.7 ps   TNS         0.0 ps
      setup  fast   WNS     -57.1 ps   TNS       -57.1 ps
      hold   fast   WNS      -4.2 ps   TNS        -4.2 ps

Without the split chains the AXI address outputs missed as in route-09
(``axi_awaddr[10]`` first, -545.8 ps on the first route), so the split was
not their cause. The worst endpoint at the end is a scan output, whose
last buffer drives 72.1 fF of wire to the pin::

     1   72.1   22.8   60.8  767.6 v wire22576/Y (BUFx24_ASAP7_75t_SL)
              1549.6  514.5 1282.1 v scan_out[14] (out)

Route-08's placement had the same kind of nets (its output buffer of
``axi_awaddr[12]`` stood at the same place, about 250 um from the pin), but
its global route laid them in 26 guides, where route-09 took 626. Nets of
that length without a repeater hold up only while the router keeps them
off M2 and M3.

4. Repeaters on long nets, judged at global route
=================================================

Three sessions read this run's tree database, routed it globally with the
stage's layer adjustment and timed it on the global route's parasitics,
before any repair (scratch trials of ``runs/route-10_grx.tcl``; the first
two sessions ran an earlier copy whose last step, a count of input pins,
stopped with STA-0100 after the figures below were written):

========================================  ==========  ==========  ========
Trial                                     Setup SS    Setup FF    Outputs
                                                                  failing
========================================  ==========  ==========  ========
as built                                  -403.8 ps   -311.1 ps   15
global route with 10% critical nets       -403.8 ps   -311.1 ps   15
repair_design -max_wire_length 100 um     -345.4 ps   +18.1 ps    3
repair_design -max_wire_length 60 um      -380.2 ps   +79.7 ps    0
========================================  ==========  ==========  ========

The 100 um limit inserted 960 repeaters on 739 nets, the 60 um limit 3,676
on 2,425; the worst output left at 100 um missed by 50.5 ps before any
repair (``axi_awaddr[14]``). The critical-nets option of the global router
changed nothing. The remaining slow-corner misses are the logic paths that
the stage's setup repair takes from about -470 ps to a few ps, as in
route-08. A fourth trial, port buffers moved beside their pins before the
global route, was stopped after 19 minutes in legalization.

5. Decision
===========

Not routed. Design repair now puts a repeater on every net longer than
100 um, at placement, at global route and in the timing ECO (commit
9aaa13f), and run route-11 builds main's RTL with it.
