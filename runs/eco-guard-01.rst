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
eco-03 did. Its first start (23:01 UTC) died with the session in the
router's seventh pass. It was started again from the same global-route
database at 03:17 and took 273 minutes at 47.1 GB, seven threads, with
the passes reading 47,589, 8,925, 7,313, 960, 329, 217, 166, 127, 126, 85,
2, 2 and 0 markers. From the fourth pass on, most markers lay in the guard
reserve beside the log SRAMs (x 280 to 300 um, y 20 to 40 um) on M2 to
M4. The extraction of the routed block then read::

    Extracted timing after
      setup  slow   WNS    -705.3 ps   TNS   -105588.8 ps
      hold   slow   WNS      10.0 ps   TNS         0.0 ps
      setup  fast   WNS      69.7 ps   TNS         0.0 ps
      hold   fast   WNS       2.2 ps   TNS         0.0 ps
      slew 91 pins, capacitance 0 drivers

against +5.4 ps at SS after repair on the global route. The worst path
runs from ``log_occupancy[5]_reg`` (x 177.9 um) through the patch's new
cone in the reserve (``eco_129851`` at x 293.6 um, y 31.3 um) to
``u_seq.replay_entry[56]_reg`` (x 218.6 um, y 56.2 um)::

     3   15.8  204.4  139.2  731.6 ^ log_occupancy[5]_reg/QN (SDFHx1_ASAP7_75t_L)
     ...
     1    2.4   61.8  130.5 1988.2 v hold37690/Y (HB4xp67_ASAP7_75t_R)
     1   21.3  375.4  159.4 2147.6 ^ eco_129851/Y (AOI21x1_ASAP7_75t_R)
                             -705.3   slack (VIOLATED)

The patch puts every new cell in the reserve, as the change asks, and so
the cones of registers that lie 75 to 115 um away are joined to them by
long wires. The repair judged those wires on the global route and on
estimates, and put hold delay cells (``hold37690`` is one of its 111) on
paths that came out critical once routed. The routed wires of these nets
have not been compared with their global route net by net, so how much of
the 710 ps is detour in the crowded reserve and how much is load that the
estimates left out is not known. The repair's figure before routing is
no guide to this change.

5. Swap stage
=============

The swap stage of route-11's flow (commit 9aaa13f) then made 1,435
swaps, 1,414 of them for setup, in 397 s::

    After
      setup  slow   WNS    -410.6 ps   TNS    -30564.8 ps
      hold   fast   WNS       4.8 ps   TNS         0.0 ps
      slew 43 pins, capacitance 0 drivers

The SLVT share rose to 8.54% of cells.

6. Changed instances
====================

``make eco-frozen`` wrote the ``[frozen]`` table of
``signoff/mme_eco_frozen.toml`` with route-11's ``8_swap.odb`` as start,
and ``make eco-report`` wrote ``runs/eco_changes.txt`` against it::

    cells added                      2075
      of which flops                   16
    cells removed                     853
    cells resized                     496
    cells moved                         0
    nets routed again or new        73438
    nets removed                      853

Since the route stage routes every signal net again, most of the 73,438
nets count as routed again although their connections did not change.
No start cell moved.

7. Sign-off run
===============

``make eco-signoff`` in route-11's worktree ran ``signoff run
signoff/mme_eco.toml`` whole on the swap stage's database, with route-11's
``8_swap.odb`` as the frozen start, in 2,295 s. It gave SIGNOFF FAIL with
26 checks passing. Frozen passed on every kept item (ports, pins, pin
order, outline, placement and clock tree, with no listed name unused), and
so did equivalence with the patched RTL's synthesis (20,983 registers),
DRC, LVS, routing, IR drop (1.36%), gate simulation, the bench (1,000
updates per 1,000 cycles, 12 cycles of latency) and mutants (28 of 30, 17
of 20). Hold meets at every corner (+4.8 ps at FF). The misses:

==============================  ==================  ==================
Check                           eco-guard-01        route-11
==============================  ==================  ==================
Setup, SS                       -410.6 ps, 205 ep   -18.8 ps, 60 ep
Setup, TT                       -60.5 ps, 4 ep      met
Hold, FF                        +4.8 ps             -7.2 ps, 20 ep
Data slew, SS                   43 pins, 441.1 ps   none
Clock pin slew, TT              174.5 ps            169.3 ps
Port skew, SS                   50.06 ps            52.2 ps
``scan_out[0]`` buffer          missing             missing
==============================  ==================  ==================

The worst setup path runs from ``u_result.front_to_seq[3]_reg`` to
``u_result.merged_data[0]_reg``, and every slew miss is on an input of the
patch's cones, on the long wires of section 4. The last three rows are
route-11's own misses, which the frozen tree keeps. Each miss is a row of
the pending list under ``mme_eco``. The own checks that ``make
eco-signoff`` runs after the sign-off command gave 8 passed and 2 failed
besides it: the four-state reset simulation and its faulty cases, the
gate simulation, the floorplan check, the flavor measure, the bump file and the scan
shift passed (16 chains of 1,310 or 1,311 flops, as in route-11), and the
own clock targets failed as in route-11 (skew 295.0 ps and insertion
695.4 ps at SS, 162.3 and 416.2 ps at FF). The scan chains are those of
the closed block, so the patch's 16 new flops (``u_cfg.guarded``, plain
``DFFHQNx1``) are on no chain and cannot be loaded or observed by
scan.

8. Hand-off views
=================

``make eco-views`` and ``make eco-views-check`` were run on this database
with main's view scripts, and the small views are committed under
``views/mme_eco``. Every read-back passed, with the models within 4.2 ps
of the flat block (SS) and the stand-alone SDC within 0.05 ps::

    PASS pin-order
    PASS sdc-slack/func/SS (largest difference 0.05 ps)
    PASS model/clock-to-output/SS (largest error -2.9 ps, limit 10)
    PASS model/early-output/SS (largest error +4.2 ps, limit 10) The LEF equals the closed block's except for the line
that names its database. ``signoff run signoff/mme_eco.toml --only
rebuilt`` passed 13 of 13 items against the built views.

9. Release run
==============

``signoff run signoff/mme_eco.toml --release`` on the same databases gave
SIGNOFF FAIL with 27 checks passing, the figures' record among them, and
slack, clocks and electrical failing. The release run of
``signoff/mme.toml`` on route-11 gave 26 passing and the same three
failing.
