.. ----------------------------------------------------------------------
.. route-19.rst
.. Leaf buffers beside their registers and scan_en's early budget in the repairs
.. ----------------------------------------------------------------------

==============================================================================
Leaf buffers beside their registers and scan_en's early budget in the repairs
==============================================================================

1. Run
======

Route-18's sign-off run left three misses with a cause in the flow
(runs/route-18.rst, sections 5 and 6): clock slew on the result buffer's
entry trees, whose leaf buffers the tree builder left beside their gates
up to 116 um from their flops; shift-mode hold on ``scan_en``, which no
stage timed; and setup at SS, 9.1 ps worse than route-11's. This run
changes the flow in two places (commit 39615a8) and runs it from
route-18's placed database (``4_place.odb``, whose inputs are unchanged),
seven threads a stage, in a build folder of its own:

- The tree stage moves each leaf buffer whose registers reach more than
  30 um from it to the median of their clock pins, with the tree's dummy
  loads on its net, before the registers are balanced.
- Every stage after the tree gives ``scan_en`` shift mode's early budget
  (the minimum of ``constraints/scan_enable.sdc``, 0 ps from the port
  reference) and no late one, so hold repair sees its tree while no setup
  path starts at it.

The run then went through the global and detailed routes, the final and
swap stages, ``make views-commit`` and ``make signoff``.

2. Tree stage
=============

The stage (1,129 s at 2.6 GB) moved 283 leaf buffers; the farthest
register of a moved leaf had stood 112.7 um from it. A look-up of the
database outside the flow (the span of each clock net from its driver to
its farthest sink) gives, against route-18's tree stage:

==================================  ============  ============
Figure                              route-18      route-19
==================================  ============  ============
clock nets with a sink over 60 um   156           98
clock nets with a sink over 30 um   330           281
farthest register of an entry tree  116.0 um      46.8 um
==================================  ============  ============

Of the 98 nets over 60 um, four reach a register or a clock gate that
far (the worst, ``clknet_leaf_56_clk_regs``, 121.6 um to
``u_bank[1].u_bank.data_head[0]_reg``); the rest drive buffers: the nets
from each entry tree's root buffer (BUFx24) to its four leaf buffers,
and the SRAM feeds. Its report after repair, setup at SS and
hold at FF (WNS in ps, TNS in ns)::

                           route-18           route-19
  before repair  setup     -127.1 / -18.95    -123.8 / -19.66
                 hold       -68.7 / -29.39     -68.7 / -34.57
  after repair   setup      -18.3 / -0.64      -27.7 / -1.40
                 hold       -11.5 / -0.012      +5.0

3. Global route
===============

The stage (4,116 s at 4.5 GB) had no overflow::

  First global route                               -266.0 / -43.58
  Final global route                               -91.6 / -3.63, hold -30.1
  Setup repair on it, legalized and routed         -50.7 / -0.73
  After the hold repair, its nets routed again     -53.6 / -0.79, hold +6.8

(route-18: -293.4 on the first route, -288.2 on the final one, -45.6 /
-1.55 and +10.0 at the end.)

4. Detailed route, final and swap stages
========================================

The detailed route (88.0 minutes, 42.5 GB; beside it ran only short
look-ups and, in its first minutes, one trial of the ECO's patch stage) passed with 37,719, 5,577, 3,828, 114, 11, 3 and 0
markers. The final stage (444 s) and the swap stage (469 s, 228 flavor
and 22 clock leaf swaps) read (WNS and TNS in ps)::

                      Final stage         Swap stage
  setup  slow         -79.9 / -1,658.0    -20.3 / -60.7
  hold   slow          +6.6                +6.6
  setup  fast        +178.1              +178.1
  hold   fast          -5.2 / -19.2        +3.2
  slew pins                0                   0

The largest clock pin slew on the stage's extraction at SS is 86.1 ps, on
``u_bank[1].u_bank.data_head[0]_reg/CLK`` (route-18: 298.8 ps on
``u_result.g_buffer[15].entry[10]_reg/CLK``). The block has 118,647
cells, taps and fill aside, in 18,854.1 um2, and 8.16% of its cells are
SLVT.

5. Sign-off run
===============

``make views-commit`` wrote the small views of ``8_swap.odb``, which are
committed under ``views/mme/``; their read-backs were not run. The
sign-off command (version 1.6d, 1,932 s) then gave::

  SIGNOFF FAIL mme (not signed off): 27 passed; failed: slack; open:
  clocks; not applicable: frozen, antenna, levels, faults, record

=======================  ============================================================
Item                     Reading
=======================  ============================================================
setup/func/SS            -20.3 ps on 5 of 44,005 endpoints (60.7 ps in all), all into
                         ``copy_record`` (worst ``copy_record[53]_reg/D`` from
                         ``u_result.last_bank[1]_reg``); met at TT (+122.4 ps) and FF
                         (+177.8 ps)
hold                     met at every corner in both modes: +6.6, +8.8 and +3.2 ps at
                         SS, TT and FF, ``scan_en``'s paths in shift mode among them
pending/hold/*           the row ``mme:slack:hold/*`` lists nothing that fails, so it
                         goes
slew/func/TT,            82.4 ps against 60 ps on
slew/shift/TT            ``u_bank[1].u_bank.data_head[0]_reg/CLK``, 1 of 21,001 clock
                         pins; open under its row
port_skew                met: 28.4, 33.4 and 37.1 ps at SS, TT and FF of 897
electrical               met at every corner: data slew (worst 307.5 ps at SS),
                         capacitance and the scan outputs' buffers
ir                       1.59% on VSS, 1.23% on VDD
=======================  ============================================================

The worst setup path takes 966.6 ps from its launch clock (589.7 ps at
SS) to the data pin through 29 cells, 18 of them buffers on the bank
select's long nets, and its capture clock comes 32.5 ps before the
launch clock. Every cell on it but the two flops is SLVT.

6. Own checks
=============

``make signoff``'s own steps passed the four-state reset check of the
RTL and its two failing cases, the gate simulation of the final netlist,
the SLVT share (8.16% of cells, 6.34% of cell area) and the bump
sources. The scan shift and floorplan steps failed because this build
folder, seeded with route-18's placed databases, lacked the placement
stage's stitching report (``reports/4_gpl.rpt``). With that report copied
from route-18's build folder, whose placement stage had the same inputs,
the two steps were run by hand with the commands of the run: the scan
shift passed through all 16 chains (1,377 shifts) and the floorplan
check passed every item. The clock measure missed its own targets at
both corners (open under the row ``own/*/clock-*``):

==========  ==============  ==============================
Corner      Skew            Insertion, min to max
==========  ==============  ==============================
SS          258.2 ps        477.1 to 735.3 ps
FF          147.7 ps        298.2 to 445.8 ps
==========  ==============  ==============================

The verdict was ``own verdict: FAIL``, on the sign-off command's SIGNOFF
FAIL and those two steps.

7. Against route-11 and route-18
================================

Setup at SS is 7.6 ps better than route-18's and 1.5 ps worse than
route-11's (-18.8 ps on 60 endpoints, 0.698 ns), with 0.64 ns less total.
Hold, which route-18 missed at FF and in shift mode, is met. Clock slew
falls from route-18's 507 pins (worst 293.9 ps) to one pin at 82.4 ps,
below route-11's one pin at 169.3 ps. The design with the guard has not
been made on this layout.
