.. ----------------------------------------------------------------------
.. route-18.rst
.. Main's flow routed again, with its databases kept, toward the layout of main
.. ----------------------------------------------------------------------

===========================================================================
Main's flow routed again, with its databases kept, toward the layout of main
===========================================================================

1. Run
======

Main's flow (commit 8d28000, whose flow and RTL are those of commit
7254f25, route-17's) was run from the tree stage's database of clock-01,
which repeated route-14's and route-17's, seven threads a stage, in a
build folder that is kept until both designs are judged. The run goes
through the global and detailed routes and the final and swap stages
(``make eco-swap``), copies the small views of the result into the
repository (``make views-commit``), so that the sign-off run's
``rebuilt`` check compares them with the layout they come from, and then
runs ``make signoff``: the whole ``signoff run`` and the own checks.

2. Global-route stage
=====================

The stage (3,947 s at 4.5 GB) repeated route-16's and route-17's figure
for figure: no overflow, and the report (setup at SS, hold at FF; WNS in
ps, TNS in ns)::

  First global route                               -293.4 / -46.09
  Final global route                               -288.2 / -12.54, hold -59.8
  Setup repair on it, legalized and routed          -45.6 / -1.21, hold -57.8
  After the hold repair, its nets routed again      -45.6 / -1.55, hold +10.0

The hold at SS is +12.6 ps at the end.

3. Detailed route
=================

The detailed route ended with no marker after 90.8 minutes, at a peak of
42.4 GB, with nothing else running beside it; its passes left 39,472,
6,411, 4,164, 314, 21, 11, 10, 10, 1, 1, 1 and 0 markers. Route-17's,
which shared the machine for part of its run, took 157.0 minutes and
left 39,173 and 6,429 after its first two passes, so the router does not
repeat exactly at seven threads.

4. Final and swap stages
========================

The final stage (390 s at 5.0 GB) read on its extraction, and the swap
stage (468 s at 4.2 GB, 321 flavor swaps and 27 clock leaf swaps) after
it (WNS and TNS in ps)::

                      Final stage         Swap stage
  setup  slow         -64.3 / -2,402.9    -27.9 / -73.2
  hold   slow          +2.3                +9.6
  setup  fast        +144.8              +155.3
  hold   fast          -4.4 / -24.4        -0.2 / -0.2
  slew pins                2                   0

Every port register stands within 44.5 ps of the port registers' mean at
both corners on the stage's extraction. The final block has 118,439
cells, taps and fill left out, in 18,867.0 um2. The swap stage's largest
clock pin slew is 295.4 ps at SS, on
``u_result.g_buffer[15].entry[10]_reg/CLK``: its leaf net
``clknet_2_0_0_u_result.g_buffer[15].entry_clk`` of the result buffer's
gated clock has a BUFx24 at (136.7, 43.5) um and seven registers of
entry 15 at x 78.8 to 110.1 um, y 2.2 to 19.4 um, up to 99 um from it.

5. Sign-off run
===============

The sign-off command (version 1.6d, 2,072 s) gave::

  SIGNOFF FAIL mme (not signed off): 26 passed; failed: clocks, electrical;
  open: slack; not applicable: frozen, antenna, levels, faults, record

Among the 26 are DRC (the deck on 113 of 561 windows), LVS, routing (no
open, short or rule marker), the grid, IR drop (1.30% on VDD, 1.57% on
VSS), equivalence of the final netlist with the synthesized one, the
bench on the RTL, the gate simulation of the synthesized and final
netlists with every bench run, the run
``protocol,replay_credit,migrate_traffic`` (the tests of both migration
hangs) among them, mutants (27 of 30 and 17 of 20), the views' ``rebuilt``
check and the goals (1,000 updates per 1,000 cycles, 12 cycles of
latency, 54,796 um2 of die). The failing and open items:

=======================  ============================================================
Item                     Figure
=======================  ============================================================
setup/func/SS            -27.9 ps on 14 of 44,005 endpoints (75.2 ps in all): 9 from
                         ``u_result.station_ready[1]_reg`` into ``copy_record``, worst
                         ``copy_record[81]_reg/D``; 5 from ``res_ready``, worst
                         ``res_data[13]_reg/D`` at -6.9 ps; met at TT (+107.8 ps) and
                         FF (+164.6 ps)
hold/func/FF             -0.16 ps on one endpoint,
                         ``u_bank[1].u_bank.g_data[3].entry[121]_reg`` to
                         ``bank_record[249]_reg/D``; met at SS (+9.6 ps) and TT
                         (+10.1 ps)
hold/shift/SS, TT, FF    -19.8, -25.2 and -25.7 ps from ``scan_en`` to the scan enables
                         of ``u_result.merged_data[39]``, ``[35]`` and ``[7]`` (at FF
                         also the functional miss above)
slew/func/TT,            293.9 ps against 60 ps on
slew/shift/TT            ``u_result.g_buffer[15].entry[10]_reg/CLK``; 507 of 21,001
                         clock pins over
pending rows             ``mme:electrical:*`` and ``mme:clocks:port_skew/*`` list
                         nothing that fails: the scan outputs' buffers, data slew and
                         capacitance, and port skew (worst 37.1, 41.9 and 44.5 ps of
                         897 port registers at SS, TT and FF) are met
=======================  ============================================================

The worst setup path takes 970 ps from its launch clock (611 ps at SS)
to the data pin through 30 cells, 20 of them buffers, between registers
77 um apart, and its capture clock comes 50 ps before the launch clock,
with 52.5 ps of common path. Every cell on it but the two flops is SLVT.

At FF the input delay of ``scan_en`` counts from the port reference's
clock arrival of 320 ps; the enable reaches
``u_result.merged_data[39]_reg/SE`` through 4 buffers at 434 ps, and that
register's clock comes at 450 ps through 7 skew buffers. The flow's
constraints give ``scan_en`` no input delay, so no stage times or
repairs these paths.

6. Clock slew
=============

A trace of the same extraction at TT (``read_spef`` of the sign-off
run's ``TT.spef`` on ``8_swap.odb`` with the TT libraries, outside the
flow) gives 508 register clock pins over 60 ps on 92 nets: 504 on 89
leaf nets of the result buffer's gated entry trees
(``clknet_2_*_0_u_result.g_buffer[N].entry_clk``, worst 293.9 ps), one
on the free clock's leaf ``clknet_leaf_8_clk`` (93.8 ps) and three on
two balancing nets (70.2 and 62.1 ps). Each entry of the result buffer
has a clock gate and 32 flops spread over the buffer's bit slices, and
the tree builder gives each entry a tree whose BUFx24 leaf buffers (the
second level below the gate) stand up to 116 um from their flops: over
the whole block, 155 clock nets reach a sink more than 60 um from the
driver's pin. The worst net, ``clknet_2_0_0_u_result.g_buffer[15].entry_clk``,
drives seven flops of entry 15 at x 78.8 to 110.1 um, y 2.2 to 19.4 um
from a BUFx24 at (136.7, 43.5) um. The global-route stage takes the
tree's double-spacing rule off these nets (route-14), which had
overflowed with it.

7. Own checks
=============

``make signoff``'s own steps passed the four-state reset check of the
RTL and its two failing cases, the gate simulation of the final netlist
(a four-state run and two reset runs, 584 s), the scan shift through all
16 chains, the floorplan and scan check, the SLVT share (8.34% of cells,
6.52% of cell area) and the bump sources. The clock measure missed its
own targets at both corners (open under the row ``own/*/clock-*``):

==========  ==============  ==============================
Corner      Skew            Insertion, min to max
==========  ==============  ==============================
SS          278.2 ps        481.7 to 759.8 ps
FF          169.8 ps        294.7 to 464.5 ps
==========  ==============  ==============================

The verdict was ``own verdict: FAIL``, on the sign-off command's SIGNOFF
FAIL alone.

8. Views and the late change
============================

``make views-commit`` wrote the small views of ``8_swap.odb`` (LEF, and
SDC and Liberty of both modes at SS, TT and FF, the first with
``scan_en``'s shift-mode budget and arcs), which are committed under
``views/mme/``; their read-backs (``make views-check``) were not run.
``make eco-timing-grt`` then applied main's patch to this database in
``build/mme_eco`` (803 cells beside their cones, 85 in the guard reserve,
the guard's 16 flops as scan flops at the end of chain 14, from 1,312 to
1,328 flops) and ran the frozen timing ECO on the global route, which
read -90.0 ps at SS (TNS 108.4 ps), worst ``axi_rdata[243]`` into
``u_host.read_data[243]_reg``, outside the patch's 178 endpoints, which
meet setup by 6.5 ps and hold by 5.4 ps. Its route stage, started beside
the sign-off run, was ended by the kernel for memory at 29.6 GB, and was
started again alone.
