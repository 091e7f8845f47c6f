.. ----------------------------------------------------------------------
.. eco-guard-02.rst
.. Overflow guard as an ECO on route-18, main's layout
.. ----------------------------------------------------------------------

==================================================
Overflow guard as an ECO on route-18, main's layout
==================================================

1. Run
======

Main's patch of the late change (commit 7ad9177, whose RTL, ``eco/`` and
flow are those of route-18) applied by ``make eco`` to route-18's
``8_swap.odb`` as the closed block, in the ECO's own build folder, seven
threads a stage. The ECO netlist is the synthesis of ``eco/design.json``
by the closed flow's own target. The run then wrote the ECO's small views
into the repository (``make eco-views-commit``) and ran ``make
eco-signoff``: the whole ``signoff run`` of ``signoff/mme_eco.toml`` and
the own checks.

2. Patch
========

The patch stage (74 s at 3.0 GB) reports::

    cells added                             888
      of which flops                         16
    cells removed                           783
    endpoints changed                       162
    start cells moved                         0
    cells in the reserve                     85
    cells beside their cones                803
    scan chain extended                      14
    scan link length added                 10.2 um
    scan chain lengths               ... 1313 1328 1313

The guard's flops ``u_cfg.guarded[0]`` to ``[15]`` are scan flops at the
end of chain 14, which grew from 1,312 to 1,328 flops.

3. Timing ECO
=============

The frozen timing ECO (extraction 62 s, repair 213 s at 5.0 GB) read, with
setup at SS and hold at FF (WNS in ps, TNS in ns)::

                          Before repair      After repair
  setup  slow             -116.7 / -5.03     -90.0 / -0.108
  hold   fast              -34.5 / -0.81      +5.0
  patch endpoints (178)   setup +40.3,       setup +6.5,
                          hold -34.5         hold +5.4

The worst endpoint after repair, ``axi_rdata[243]`` into
``u_host.read_data[243]_reg``, lies outside the patch's endpoints.

4. Detailed route and swap stage
================================

The route stage removes the wires of every signal net (117,044) and
routes them again from the repair session's guides. Its first start was
ended by the kernel for memory beside the closed block's sign-off run;
started again alone, it took 89.6 minutes at 43.9 GB and left no marker.
Its extraction read::

  setup  slow   WNS    -586.6 ps   TNS    -68334.2 ps
  hold   fast   WNS       2.4 ps   TNS         0.0 ps
  slew 34 pins

The swap stage (1,350 s at 4.0 GB, clock leaf swaps off, as the ECO keeps
the tree frozen) made 697 flavor swaps, 685 of them for setup, and ended
at -267.9 ps (TNS 17.74 ns) with hold at +2.4 ps and 8 slew pins; its
setup share of 18 minutes ran out in the first round. The SLVT share is
8.61% of cells. The worst path, ``log_occupancy[1]_reg`` to
``u_seq.replay_entry[15]_reg``, is the path class of eco-guard-01's
-410.6 ps: it runs through 17 cells of the patch's cone, and its first
two nets carry 21.9 fF (``log_occupancy[1]_reg/QN``, 277.5 ps of slew)
and 16.8 fF (``eco_077994``, a NOR2x1, 209.8 ps), loads that the timing
ECO read as met on the global route (+6.5 ps on the patch's endpoints).
A look-up of the cells on the routed database (outside the flow) puts
``log_occupancy[1]_reg`` at (228.4, 61.8) um, the path's next four cells
(``eco_077994`` to ``eco_077997``, the log level compare) in the guard
reserve at (293.0, 31.9 to 34.6) um, and the fifth, an AND5 of the
sequencer's cone, at (225.1, 57.2) um: the patch lays out the guard's own
logic in the reserve, and this compare also feeds the sequencer's replay
logic, so the path crosses about 65 um to the reserve and back. Why the
routed wires read about 500 ps worse than their global route has not been
traced net by net.

5. Changed instances
====================

``make eco-frozen`` wrote the ``[frozen]`` table with route-18's
``8_swap.odb`` as start, and ``make eco-report`` wrote
``runs/eco_changes.txt``: 1,149 cells added (16 flops), 783 removed, 218
resized, none moved, 72,001 nets routed again or new.

6. Sign-off run
===============

``signoff run signoff/mme_eco.toml`` (version 1.6d) ran whole in 2,365 s
and gave::

  SIGNOFF FAIL mme_eco (not signed off): 26 passed; failed: frozen,
  slack, clocks; open: electrical; not applicable: antenna, levels,
  faults, record

Passing among the 26: equivalence with the patched RTL's synthesis
(21,017 registers, 482 outputs, 1,956 macro inputs), DRC, LVS, routing,
IR drop (1.59% on VSS, 1.36% on VDD), the bench (1,000 updates per 1,000
cycles, 12 cycles of latency) and the gate simulation of both netlists
with every bench run, among them ``protocol,replay_credit,migrate_traffic``
(the tests of both migration hangs) and ``guard``.

=======================  ============================================================
Item                     Reading
=======================  ============================================================
frozen                   failed on the except list of eco-guard-01 (route-11's
                         names): 713 changes not listed, 783 listed names unused.
                         ``make eco-frozen`` then wrote the list from route-18, and
                         ``signoff run --only frozen`` with its own ``--out`` passed
                         all 7 items (783 removed cells and 16 added flops excepted)
setup/func/SS            -267.9 ps on 214 of 44,037 endpoints (17.74 ns in all),
                         ``log_occupancy[1]_reg`` to ``u_seq.replay_entry[15]_reg``;
                         met at TT (+98.8 ps) and FF
hold/func                met at every corner: +7.7, +6.6 and +2.4 ps at SS, TT, FF
hold/shift               -18.6, -24.5 and -27.2 ps at SS, TT and FF on 3 endpoints,
                         ``scan_en`` to ``u_result.merged_data[39]_reg/SE`` and two
                         more, as in route-18
slew/func/TT (clocks)    297.2 ps against 60 ps on
                         ``u_result.g_buffer[15].entry[10]_reg/CLK``; 507 of 21,017
                         clock pins over (route-18's tree, kept frozen)
port_skew                met at every corner: 39.1, 43.9 and 46.4 ps at SS, TT and
                         FF of 897 port registers; the pending row
                         ``mme_eco:clocks:port_skew/*`` lists nothing that fails
slew/func/SS             8 data pins over 320 ps, worst ``eco_077991/B`` and
(electrical)             ``eco_inv__074215/A`` at 324.2 ps; met at TT and FF
=======================  ============================================================

7. Own checks
=============

``make eco-signoff``'s own steps passed the reset checks of the RTL, the
gate simulation (639 s), the scan shift through all 16 chains with the
guard's flops on chain 14, the SLVT share (8.61% of cells, 6.73% of area)
and the bump sources. The clock measure missed its own targets (281.1 ps
of skew and 761.9 ps of insertion at SS, 172.1 and 466.1 ps at FF), open
under its row. The floorplan step did not end: its routing-layer walk of
each net's wire waited for the decoder's code 11, which is a non-default
rule, instead of its end code, so on a routed database it never ended. It
was stopped after an hour of CPU, which the own verdict counts as a
failure; commit 3759091 mends the walk, and ``make eco-check-floorplan``
then passed every item on ``7_patch.odb`` in 49 s. The own verdict was
FAIL, on the sign-off command's SIGNOFF FAIL and that floorplan step.

8. Views
========

``make eco-views-commit`` wrote the small views of ``8_swap.odb`` (LEF,
and SDC and Liberty of both modes at SS, TT and FF, one session a
corner), committed under ``views/mme_eco/``; the sign-off run's rebuilt
check compared them with the build. Their read-backs (``make
eco-views-check``) were not run.
