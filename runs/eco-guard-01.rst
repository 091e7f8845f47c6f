.. ----------------------------------------------------------------------
.. eco-guard-01.rst
.. Overflow guard as an ECO on route-11
.. ----------------------------------------------------------------------

====================================
Overflow guard as an ECO on route-11
====================================

1. Run
======

``make eco`` in route-11's worktree, with route-11's ``8_swap.odb`` as the
closed block (section 6 of its record) and its synthesized netlist as the
closed netlist. The ECO netlist is the synthesis of ``eco/design.json`` by
the closed flow's own target (``make eco-synth``). Seven threads a stage,
the ECO's own build folder.

2. Patch
========

The patch stage (``flow/eco_patch.tcl``) compared 43,901 endpoints by
function, as in run eco-patch-01, and took 172 s at 3.0 GB. Its report
gives::

    cells added                             881
      of which flops                         16
    cells removed                           853
    endpoints changed                       158
    start cells moved                         0
    nets with wires removed                 893

The changed registers are those of eco-patch-01 (``u_seq.replay_entry``,
``short_result``, ``log_occupancy``, ``u_dispatch.tail``, ``lane_b_op``,
``u_result.merged_data`` and the counters), and the added flops are
``u_cfg.guarded[0]`` to ``u_cfg.guarded[15]``. The closed database has no
hard blockage over the guard reserve, only the floorplan's partial one,
so none was removed.

3. Timing ECO
=============

The timing ECO stage in its frozen mode extracted the patched database
(347 s) and repaired it (358 s at 5.1 GB). Its report, with setup at SS
and hold at FF (WNS in ps, TNS in ns):

==============================  ==================  ==================
Figure                          Before repair       After repair
==============================  ==================  ==================
Setup, SS                       -118.5 / -19.57     +5.4 / 0
Hold, FF                        -52.8 / -1.37       +5.0 / 0
Hold, SS                        -59.7 / -0.36       +11.1 / 0
Slew misses                     130 pins            0
==============================  ==================  ==================

Repair added 1,194 cells, among them 971 design-repair buffers on 429
nets (422 of them over the 100 um length limit), 11 clones from setup
repair and 111 hold buffers; setup repair also changed the flavor of 221
cells. The stage counts 197 start cells resized or moved, and routed
2,311 nets again globally. No launch register was pulled and no port register
moved. The guard reserve holds 145.2 um2 of cells in its 336.0 um2 (56.8%
free). The figures before repair are on extracted wires for the kept nets
and estimates for the 893 nets whose wires the patch removed. The port
registers stand as in the closed block, 2 of 895 over 50 ps from their
mean on the stage's own estimate.

4. Detailed route
=================

The route stage (``flow/eco_route.tcl``) removes the wires of every signal
net and routes them all again from the repair session's guides, as run
eco-03 did. It started at 23:01 (UTC) and was still in its first pass when
this record was written, so the routed figures, the swap stage, the
changed-instance report and the sign-off run of ``signoff/mme_eco.toml``
are not part of this record.
