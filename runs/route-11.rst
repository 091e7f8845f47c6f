.. ----------------------------------------------------------------------
.. route-11.rst
.. Main's RTL with repeaters on long nets
.. ----------------------------------------------------------------------

======================================
Main's RTL with repeaters on long nets
======================================

1. Run
======

Route-10's RTL and flow with one change: design repair puts a repeater on
every net longer than 100 um, at placement, at global route and in the
timing ECO (commit 9aaa13f; route-10 record, sections 3 and 4). Seven
threads a stage, build folder of its own, rebuilt from synthesis.

2. Placement and tree stage
===========================

Placement's design repair found 676 nets over the limit and inserted
1,299 buffers on 678 nets; placement gave 101,791 cells (route-10:
100,996) and the same estimate of setup, -4.5 ps at SS. The tree stage put
in 6,467 tree, 3,064 hold, 3,652 balancing and 253 skew buffers; every one
of 895 port registers stood within 22.2 ps of their mean. Setup after the
stage's repair read -8.7 ps and TNS -0.21 ns at SS and +180.1 ps at FF
(route-10: -24.9 ps, -1.09 ns and +67.1 ps), hold +5.0 ps at FF.

3. Global route
===============

Its report, with route-10's (setup at SS, FF in brackets, hold at FF):

==================================  ======================  ======================
Point                               route-10                route-11
==================================  ======================  ======================
First global route                  -545.8 (-459.2)         -282.8 (+80.3)
After repair, before routing again  -194.5 (-131.2), +5.0   +0.9 (+168.1), +5.0
Final global route                  -533.8 (-443.0), -43.8  -225.7 (+97.9), -57.4
After the second repair             -136.9 (-57.1), -4.2    -30.4 (+114.7), -1.8
Stage time                          3,963 s                 4,084 s
==================================  ======================  ======================

No output misses at FF at any point. On the final route, made from
scratch, the repair on it found 160 slew misses and 219 nets over the
length limit (438 buffers on 288 nets), took setup to +5.0 ps at SS, and
repaired hold on 1,520 endpoints; after the hold repair and the route of
the changed nets, setup read -30.4 ps and TNS -0.28 ns at SS. The worst
paths are the merge's beat select, ``u_result.locked`` to
``u_result.merged_data[62]`` (-30.4 ps), a path of buffer trees and logic
with two RVT cells on it, which route-08's swap stage took from -10.4 ps
to a pass; hold misses by 1.8 ps at FF on one endpoint.

4. Decision
===========

The output ports' misses are gone, and setup is within 31 ps at SS with no
overflow, which route-08's swaps and extraction (-4.6 ps on its global
route, -11.4 ps extracted, +3.3 ps after swaps) suggest is near enough to
route. The detailed route started at 18:12 (UTC), late in the session, and
the session ended in its first pass, which stopped it. It was started
again from the same global-route database in the next session.

5. Detailed route, final stage and swaps
========================================

The detailed route converged with no marker in seven passes (42,402,
6,711, 5,056, 320, 38, 4 and 0 markers; route-08: 41,589, 6,611, 4,701,
435, 56, 8, 8 and 0), in 203 minutes at up to 44.3 GB. The final stage
took 286 s and the swap stage 296 s. Their figures on the flow's own
extraction are given in the following table with route-08's (setup at SS,
hold at FF, WNS in ps and TNS in ns).

==============================  ==================  ==================
Figure                          route-08            route-11
==============================  ==================  ==================
Cells (no taps or fill)         115,146             118,685
Cell area                       18,315.7 um2        18,803.0 um2
Setup, final stage              -11.4 / -0.063      -42.7 / -0.990
Hold, final stage               -2.9 / -0.011       -8.6 / -0.136
Swaps (hold, setup, slew)       12, 17, 12          87, 149, 0
Setup after swaps               +3.3 / 0            -14.5 / -0.027
Hold after swaps                -2.9 / -0.004       -7.2 / -0.055
Slew misses after swaps         25 pins             0 pins
SLVT share after swaps          7.82%               7.79%
==============================  ==================  ==================

The repeaters and the 25% slew margin did what they were for: no slew
miss is left on the flow's extraction, against route-08's 25 pins, and no
output port misses. Setup and hold are worse than route-08's.

- Setup. Every one of the three failing endpoints is a bit of the merge's
  beat select, ``u_result.locked`` to ``u_result.merged_data`` (-14.5 ps
  at bit 20 after the swaps, -42.7 ps at bit 63 before them). The 27
  cells between the registers are every one SLVT after the swaps, so the
  swap stage can do no more. Twelve of them are the buffer tree that
  carries ``u_result.locked`` across the result unit (a BUFx24 with 24
  loads, then eight more stages), and one wire of that tree alone takes
  82 ps. The AXI read-data inputs into
  ``u_host.read_data``, which missed by up to 29.5 ps before the swaps,
  meet after them on this stage's reading (but see section 6).
- Hold. Endpoints miss at FF after the swaps by 54.6 ps in all, worst
  ``u_bank[2].u_bank.s2_tp_over[7]`` to ``u_bank[1].u_bank.s2_record[28]/SI``
  (-7.2 ps), a scan link with no cell on it, launched at 306.5 ps and
  captured at 386.4 ps. The other misses are data paths into
  ``u_bank[1].u_bank.s1_op`` and ``bank_record`` of about four RVT
  cells, captured about 85 ps after launch. The repair on the final
  global route left hold at -1.8 ps on one endpoint (section 3), so the
  extraction took 6 to 7 ps from these paths.

6. Sign-off run
===============

``make signoff`` ran on ``8_swap`` (sign-off command 1.6d, 1,631 s for
the command, then the own checks), with the locked limits beside the
worktree, so ``lock`` passed. It gave::

    SIGNOFF FAIL mme (not signed off): 25 passed; failed: slack, clocks;
    open: electrical

The figures are given in the following table with route-08's.

==============================  ==================  ==================
Figure                          route-08            route-11
==============================  ==================  ==================
Setup at SS                     +3.3 ps             -18.8 ps, 60 ep.
Hold at FF                      -2.9 ps, 2 ep.      -7.2 ps, 20 ep.
Hold at TT / SS                 met / met           -0.3 ps, 1 ep. / met
Slew misses SS / TT / FF        21 / 8 / 12         0 / 0 / 0
Capacitance misses              0                   0
Clock slew at TT                met                 1 pin, 169.3 ps
Port skew SS / TT / FF          8 / 4 / 2 of 898    1 / 1 / 0 of 895
Ports without a buffer          none                scan_out[0]
Cell area                       18,316 um2          18,803 um2
Power                           121.3 mW            122.4 mW
IR drop                         passes              1.35%
==============================  ==================  ==================

- Setup. Of the 60 failing endpoints, 52 are AXI read-data inputs into
  ``u_host.read_data`` (worst ``axi_rdata[36]``, -18.8 ps), 6 are
  ``res_ready`` into ``u_result.station_match`` and 2 are the merge's beat
  select (-14.5 ps at ``u_result.merged_data[20]``, as the flow read it),
  0.698 ns in all. The flow's swap stage had read ``axi_rdata[36]`` at
  +3.2 ps. Each AXI input passes two HB4xp67 delay cells (134 and 169 ps
  at SS) that hold repair put in ahead of its input buffer.

  The port budgets are timed against the register nearest the mean clock
  arrival, which the constraints pick when they are read. Sign-off picks
  ``u_bank[3].u_bank.g_entry[7].entry[69]`` at SS (542.9 ps). The swap
  stage read its constraints before the parasitics and timed the inputs
  against a register at 520.9 ps, and a session that reads them after the
  same parasitics, with both corners as the flow has them, picks
  ``u_bank[4].u_bank.s3_valid`` at 539.4 ps and reads ``axi_rdata[36]``
  at -15.3 ps. At FF, a session on the sign-off command's parasitics reads
  the same input at +80.4 ps of hold, of which the two delay cells give
  109.0 ps, so about 80 ps of the padding is more than hold needs there.

- Hold. 20 endpoints at FF (52.4 ps in all) and one at TT (-0.3 ps), the
  scan link ``u_bank[2].u_bank.s2_tp_over[7]`` to
  ``u_bank[1].u_bank.s2_record[28]/SI`` first, as in section 5.
- Clock slew. ``u_result.g_station[1].record[127]/CLK`` reads 169.3 ps at
  TT. The tree stage's balancing put that register on a BUFx8 leaf with
  two others 57 um away (leaf at x = 90.7 um, register at x = 143.8 um),
  after placement had pulled four of the station's 128 record bits to
  the east of the rest.
- Port buffer. ``scan_out[0]`` is driven by the chain's last flop
  (``u_result.g_buffer[15].entry[27]``), whose output also feeds logic.
  The stitching in global placement connects each scan output to its
  chain's last flop output and removes the port buffer that drove the
  tie, and only design repair puts a buffer back where the wire is long.
  The other scan outputs pass this item, as every port did in route-08.
- Port skew. One port register, ``u_result.g_buffer[26].entry[18]``,
  stands 52.2 ps after the mean at SS and 50.8 ps at TT, against 8
  registers and 89.8 ps in route-08.
- Own checks. The four-state gate run and both reset runs of
  ``scripts/gatesim.sh`` pass on this routed netlist (372 cycles, no
  unknown at a port), so the four-state row is closed. The floorplan and
  flavor checks pass (SLVT 6.06% of cell area). The scan shift check
  failed at first: its trace from a flop to the next scan input followed
  at most six buffers, and chain 13 reaches ``scan_out[13]`` through six
  repeaters that the 100 um limit put on a link to the west edge. With
  the trace taken to 16 buffers, the check passes (16 chains of 1,310 or
  1,311 flops, 1,375 shifts). The own clock targets are missed: skew
  296.8 ps and insertion 695.9 ps at SS, 162.9 and 415.8 ps at FF.

This database is the closed block's start for the late change (run
eco-guard-01), with these misses listed.

7. Constraints after the parasitics
===================================

A change to the final, timing ECO and swap stages reads the constraints
after the extracted parasitics (commit db4163d, branch
``swap-reference``). It is not on main yet, since its change to
``flow/common.tcl`` reaches the stages that CI builds and CI has not run
on it. The swap stage with that change was run on this run's
``6_final.odb`` in a scratch folder, and gave::

    Before, on the route's extraction
      setup  slow   WNS     -48.1 ps   TNS     -2204.9 ps
    After
      setup  slow   WNS     -14.5 ps   TNS       -33.1 ps
      hold   fast   WNS      -7.2 ps   TNS       -52.4 ps

It made 317 swaps (230 for setup) against 236, among them the AXI inputs'
delay cells from RVT to LVT, and left ``axi_rdata`` paths at +3.0 ps or
more. What it still reads as failing is the merge's beat select
(-14.5 ps, every cell SLVT) and ``res_ready`` into
``u_result.station_match`` (-3.1 ps). The result was not signed off, and
it is not route-11's database: the late change started from the
database of section 5.

8. Hand-off views
=================

``make views`` and ``make views-check`` were run on this run's
``8_swap.odb``, its GDS and the sign-off run's parasitics (flow of commit
9aaa13f, whose view scripts are main's). The 20 view sessions took 22
minutes, at most 2.3 GB each, one corner a session. Every read-back
passed::

    PASS sdc-slack/func/SS (largest difference 0.03 ps)
    PASS pin-order
    PASS model/clock-to-output/SS (largest error -2.9 ps, limit 10)
    PASS model/early-output/SS (largest error +4.2 ps, limit 10)
    NOTE model/setup/rst_n/SS: flat 894.452881, model 1351.771362, not judged: an exception that no Liberty arc holds

``make views-check-bad`` then failed each of its 15 planted faults by name.
The figures are in the MME integration notes, sections 1 to 7. The views
are of a block that is not signed off.

9. Clock leaf swaps
===================

The swap stage of commit 17f5ebc may also give a leaf buffer of the clock
tree its faster or slower flavor, to clock a failing path's capture
register later or its launch register earlier (or the other way for
hold), or to bring a port register toward the mean arrival. A leaf swap
stands only while every register on that leaf keeps its margins, its
clock pins stay within 55 ps at SS and every port register within 45 ps
of the mean, and the leaf of the register that the port budgets count
from keeps its flavor. That stage, with the constraints read after the
parasitics, was run on this run's ``6_final.odb`` in a scratch folder
(seven threads, 347 s of swaps, 4.2 GB). Its report, on the route's
extraction:

==============================  ==================  ==================
Figure                          Before the swaps    After
==============================  ==================  ==================
Setup, SS (WNS / TNS)           -48.1 / -2,204.9    -10.2 / -24.4
Hold, FF (WNS / TNS)            -8.6 / -133.6       -2.4 / -4.0
Port registers from the mean    +52.2 (SS)          +46.2 (SS)
Swaps (hold, setup, clock)                          87, 230, 41
SLVT share                                          7.84%
==============================  ==================  ==================

The 41 leaf swaps were 36 for hold, 4 for setup and 1 for the port
register. The setup misses left are the beat select (-10.2 and -8.1 ps)
and ``res_ready`` into ``u_result.station_match`` (-3.1 to -1.3 ps), and
the hold miss left is the scan link of section 6 (-2.4 ps), a wire with no
cell. The largest clock pin slew at SS is 177.1 ps, on the register of
section 6, which no swap can mend. The stage's log names why each miss
stays:

- Both beat-select capture leaves are already RVT (that step gave
  +4.0 ps). The launch leaf of ``u_result.locked_reg`` also clocks
  ``u_result.station_match[3]``, whose ``res_ready`` path fails by
  1.3 ps, so it can move neither way.
- The capture leaves of ``station_match[5]`` and ``[4]`` as RVT raised their
  clock slew to 62.8 and 58.1 ps at SS, over the stage's 55 ps.
- The scan link's launch leaf is RVT and its capture leaf SLVT, the ends of
  the range. ``bank_record[148]`` (-0.1 ps) and the port register
  ``u_bank[1].u_bank.s2_tp_short[20]_reg`` sit on clock nets that also
  drive buffers, so they have no leaf.

The code shows one more limit, not tested: the stage refuses every cell
with a pin on a clock net, so no flip-flop changes flavor, although the
stage's header allows it. All 20,965 scan flops stay LVT, among them
``u_result.locked_reg`` (75.5 ps from clock to output at SS). The same
stage with the clock kind turned off gave the swap list and timing of
section 7 exactly. The result was not signed off, and it is not
route-11's database.
