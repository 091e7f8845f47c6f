.. ----------------------------------------------------------------------
.. clock-01.rst
.. Own clock measure on main's tree stage
.. ----------------------------------------------------------------------

======================================
Own clock measure on main's tree stage
======================================

1. Run
======

Main's flow (stages of commit 7254f25, unchanged at commit efb1a52) was
run from synthesis through the tree stage (``make cts``) in a new build
folder, seven threads a stage. The stage equalled route-14's and
route-17's: 6,112 tree, 2,957 hold, 3,250 balancing and 299 skew buffers,
balancing target 590.4 ps at SS, all 897 port registers within 31.3 ps of
their mean. ``scripts/measure_clock.tcl`` then ran on ``5_cts.odb`` at
each corner, and ``runs/clock-01_trace.tcl`` gave the spread of the
arrivals and the clock paths of chosen sinks. All figures here are on
placement estimates (clock wires on M5), over 21,015 register clock pins
and 16 SRAM clock pins.

2. Measure
==========

The own measure, against the own targets of 50 ps of skew and 400 ps of
insertion:

==========  ==============  ==============  ========
Corner      Insertion min   Insertion max   Skew
==========  ==============  ==============  ========
SS          493.0 ps        719.7 ps        226.8 ps
FF          301.7 ps        430.3 ps        128.5 ps
==========  ==============  ==============  ========

Route-17, the same flow routed and signed off, read 759.6 ps of insertion
at SS and 170.0 ps of skew and 463.8 ps of insertion at FF on its
extraction (its record, section 5).

The arrivals' percentiles (ps), with the sink at each:

=====  ======  ======  ==================================================
Point  SS      FF      Sink (SS)
=====  ======  ======  ==================================================
p0     493.0   301.7   u_bank[3].u_bank.u_ram.u_macro/clk (an SRAM)
p1     579.1   346.1   u_bank[1].u_bank.s2_record[69]_reg/CLK
p50    595.6   359.4   u_bank[3].u_bank.g_entry[0].entry[3]_reg/CLK
p99    628.2   389.5   u_result.head_hot[16]_reg/CLK
p100   719.7   430.3   u_bank[1].u_bank.s2_tp_short[18]_reg/CLK
=====  ======  ======  ==================================================

At FF, 92 sinks arrive after 400 ps and the middle 98% lie within
43.4 ps; at SS no sink arrives before 400 ps.

3. Where the arrival goes
=========================

Traced at SS, one line per cell (arrival at its input, ps):

- Port to root: the clock pin is on the west edge at (0, 40.9) um of the
  330 x 166 um die, as the floorplan places clock, reset and scan pins.
  Two repeaters carry it 170 um east to the tree's root buffer
  ``clkbuf_0_clk`` at (169.9, 75.9) um, reached at 153.5 ps.
- Tree builder's delay buffers: 70 BUFx24 cells in all, which pad the
  branches to the slowest gated subtree. The branch of the ungated
  registers carries seven of them, 188 ps, before its own root
  ``clkbuf_0_clk_regs`` at 360.8 ps; the median register, under a bank
  entry gate, passes six (194 ps).
- Gated subtrees: each bank pipeline's gate clocks 809 registers through
  three levels below it; in the latest sink's path the gate's input is
  reached at 349.7 ps and its subtree's leaf buffer at 496.1 ps.
- Balancing: the stage lifts every register earlier than the 90th
  percentile (590.4 ps) to it (3,250 buffers), so that after balancing
  the registers lie at 576.0 to 627.3 ps.
- SRAM lead: the SRAMs are clocked about 35 ps ahead of the registers
  that drive their inputs, for their hold time; they lie at 493.0 to
  574.9 ps, and u_bank[3]'s at 493.0 ps, 62 ps before its target, where
  the feed found no nearer arrival. This sets the early end of the skew.
- Skew for setup: 374 registers are clocked later by 1 to 7 BUFx4f skew
  buffers (299 in all), where setup fails into them and the paths after
  them have room. The latest sink (u_bank[1].u_bank.s2_tp_short[18])
  gains 2 balancing and 7 skew buffers below its leaf, 188 ps. These set
  the late end at both corners. The flow's comment gives 6 as the most
  skew buffers one register may gain; the code applies that cap in each
  of its three passes, and 2 registers gained 7.

4. What limits the targets
==========================

- Insertion at SS: no register arrives before 471.4 ps as built (the
  tree stage's report), before any balancing or skew; the port alone
  takes 153.5 ps to the root, and a bank gate's registers need the tree
  to the gate, the gate and three levels below it. The target is out of
  reach with the clock entering at the west edge of this die and one
  gate per bank pipeline; cloning the bank gates and a stronger drive
  from the pin are the changes left, neither tried.
- Insertion at FF: 99% of the sinks arrive by 389.5 ps; the misses are
  the registers clocked later for setup.
- Skew at both corners: the SRAMs' lead and the skew for setup make it,
  by design; the registers alone, balanced and before the skew moves,
  spread over 51.3 ps at SS. The 50 ps target can't be met while the
  flow closes setup by clocking capture registers later (route-03, before
  it, missed setup on the result merge by 113 ps at global route).

The best figures so far are route-03's, before any skew for setup
(123.4 ps of skew and 584.2 ps of insertion at SS, 82.6 and 369.6 ps at
FF, extracted). The attempts were the balancing of route-03 and the
shorter tree of tree-01 (46 ps less insertion, not kept for its hold and
setup cost).
