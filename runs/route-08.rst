.. ----------------------------------------------------------------------
.. route-08.rst
.. The result unit's pick from registers, on the route-07 flow
.. ----------------------------------------------------------------------

===========================================================
The result unit's pick from registers, on the route-07 flow
===========================================================

1. Run
======

The RTL of commit 9b39c54 changes the result unit (``mme_result``) in two
places, both for the worst setup paths of route-06's sign-off run:

- the result buffer is read through a one-hot copy of ``head``
  (``head_hot``), so that each select bit sits beside its entry and the
  read is an AND-OR tree; the binary ``head`` had driven a buffer tree of
  about 150 loads across the buffer into ``output_data`` (-69.2 ps in
  route-06's final stage),
- each station's ready, copy, record and odd flags are registers loaded a
  cycle early, as the match registers are, the pick is one-hot, and the
  second channel's choice is formed for every possible pick from registers
  and only selected by it, so no station pointer, front multiplexer, bank
  number or compare stands in front of the pops (``station_head`` to
  ``station_match``, -69.5 ps at sign-off in route-06).

Assertions hold each new register to the value it restates after reset,
and five planted faults in ``tests/cases/reset_check_faults.sh`` check
them. The bench, coverage (99.67% of lines, 99.46% of branches) and
mutants (28 of 30, 17 of 20) pass on both designs, and the reset test
passes from twelve random starts. The flow is route-07's, in a build folder
of its own, at seven threads a stage.

The reset of the stations' and short queue's control fields (commit
1c21f0c, section 5) came after this run started and is not in its RTL.

2. Placement and tree stage
===========================

The figures are given in the following table with route-07's, whose RTL
is route-06's (setup at SS, hold at FF, placement estimates).

==============================  ==================  ==================
Figure                          route-07            route-08
==============================  ==================  ==================
Cells after placement           106,323             100,620
Setup after placement           -17.1 / -0.147      -12.1 / -0.086
Tree buffers                    6,516               6,252
Hold buffers of the tree stage  3,241               2,838
Balancing buffers               3,773               3,546
Skew buffers                    236                 173
Setup after repair              -43.9 / -1.80       -31.4 / -0.80
Hold after repair, FF           -87.5               +4.9
==============================  ==================  ==================

After placement the worst paths are an ingress input (``ing_valid`` to
``u_ingress.credits``, -12.1 ps) and a bank's forwarding flag
(``u_bank[1].u_bank.data_far`` , -9.4 ps); the result unit's worst is the
station flags' path at -4.3 ps. The block has 5,703 fewer cells.

3. Global route, first attempt
==============================

The first global route read setup at -473.3 ps and TNS -46.8 ns, against
route-07's -88.0 ps. Design repair found 251 slew misses and inserted 454
buffers on 241 nets, after which setup read -77.6 ps, so the loss was slew
on long nets of the new read and pick trees, not logic depth. Setup repair
then reached -6.3 ps and TNS -0.016 ns, and hold repair +5.0 ps at FF.

The final route, made from scratch, took setup back to -444.8 ps and TNS
-16.6 ns, through a select tree of the merge::

    24   70.1   26.3   61.9  953.5 v gain3577/Y (BUFx24_ASAP7_75t_SL)
     1   13.9  343.7  495.6 1449.1 ^ _082881_/Y (OAI21x1_ASAP7_75t_R)

(``u_result.locked`` to ``u_result.merged_data[54]``). The second hold
repair brought hold to +7.9 ps at FF but had no setup repair, and 279 pins
missed the slew limit. The detailed route was stopped at its start, and
the stage now repairs design rules, setup and hold on the final route
(commit 1f4b892).

4. Global route, second attempt
===============================

The stage ran again from the tree stage's database with the repair on the
final route (commit 1f4b892). Up to the final route it repeated the first
attempt's log, as seven threads make it repeatable. The repair on the
final route found 109 slew misses and inserted 190 buffers on 111 nets,
repaired setup on 276 endpoints (94 cells resized) and hold with 41
buffers, in 375 s. Its figures are given in the following table with
route-07's (setup at SS, hold at FF, global-route parasitics).

================================  ==================  ==================
Figure                            route-07            route-08
================================  ==================  ==================
Stage time                        3,333 s             2,279 s
Setup, first route                -88.0 / -18.31      -473.3 / -46.77
Setup after repair                -56.2 / -1.63       -6.3 / -0.016
Setup, final route                -58.6 / -2.46       -444.8 / -16.56
Setup after the second repair     -58.8 / -2.66       -4.6 / -0.005
Hold after the second repair      +4.5 (SS +12.5)     +7.8 (SS +9.3)
Slew misses, last route           150 pins            0
Overflow                          0                   0
================================  ==================  ==================

The one endpoint left is ``res_ready`` to ``u_result.short_match``
(-4.6 ps), a port input into the short queue's match register; the next
ones meet setup by 1.2 to 3.5 ps (``res_ready`` to
``u_result.station_match[3]``, ``u_result.station_ready[5]`` to
``copy_record[114]``, ``axi_bvalid`` to ``u_host.state[2]``). The only
design-rule misses on this estimate are 15 clock nets over the 24-load
limit, which repair does not touch.

5. Reset of the merge's fronts
==============================

After this run started, the own four-state gate run of route-06's netlist
was found to fail (route-06, section 6). The source is bit 21 of
``u_result.g_station[0].g_entry[0].entry``, the index bit of a station
entry that is never written while bank 0 gets no traffic. The merge reads
the front of an empty station as well; the RTL masks it with the ready
flag, but in the netlist the bit takes two reconvergent paths into an
AO21 whose output is 1 for either value, and the four-state simulation
carries the unknown to the pops, ``res_valid`` at cycle 290 and
``ing_ready`` at cycle 292. An exhaustive two-state evaluation of the
affected cones gave the same value for every value of the unknown bits, so
silicon cannot take a wrong value from it. The fix (commit 1c21f0c) resets
the fields of the station and short queue entries that the merge reads,
with their clock gates open during reset; the four-state run of the
synthesized netlist passes with it, and the RTL four-state check now fails
on any assertion failure (commit d22aa28), which it had passed over. The
fix is on main; this run's RTL does not have it, and a layout of it has
not been built.

6. Detailed route and final stage
=================================

The detailed route started at 08:08 (UTC) on the second attempt's
database and converged with no marker in eight passes (41,589, 6,611,
4,701, 435, 56, 8, 8 and 0 markers; route-06: 39,014, 5,087, 3,531, 93, 4,
4 and 0), in 262 minutes at up to 44.1 GB, against route-06's 166
minutes. The final stage took 358 s. Its figures on its own extraction are
given in the following table with route-06's (setup at SS, hold at FF).

==============================  ==================  ==================
Figure                          route-06            route-08
==============================  ==================  ==================
Cells (no taps or fill)         118,738             115,146
Cell area                       18,587.0 um2        18,315.7 um2
Setup WNS / TNS                 -82.1 / -4.29       -11.4 / -0.063
Hold WNS / TNS, FF              -16.7 / -0.85       -2.9 / -0.011
Hold WNS, SS                    -15.0               +6.4
Slew misses                     348 pins            47 pins
==============================  ==================  ==================

The worst setup paths are AXI read data inputs into the host's read
register (``axi_rdata[235]`` to ``u_host.read_data[235]``, -11.4 ps) and
the merge's beat select (``u_result.locked`` to
``u_result.merged_data[22]``, -10.4 ps). The swap stage then made 41 swaps in
67 s (12 for hold, 17 for setup, 12 for slew), as its report gives::

    After
      setup  slow   WNS       3.3 ps   TNS         0.0 ps
      hold   slow   WNS       6.4 ps   TNS         0.0 ps
      setup  fast   WNS      93.7 ps   TNS         0.0 ps
      hold   fast   WNS      -2.9 ps   TNS        -4.2 ps
      slew 25 pins, capacitance 0 drivers

Setup meets at SS on the flow's extraction, with an SLVT share of 7.82%;
hold misses by 2.9 ps at FF, and 25 pins miss the slew limit. ``make
signoff`` was starting when this section was written; its figures are in
section 8.

7. Port registers in the skew moves
===================================

While this run was routed, the set of port registers that the tree and
global-route stages leave out of their skew moves was found to hold the
database's names, in which the brackets of bus bits are escaped
(``u_ingress.credits\[2\]_reg``), while the moves look up the timer's
names (``u_ingress.credits[2]_reg``). Only the 18 port registers without
a bus index were left out, in route-06, route-07 and this run. In
route-07's tree stage ``u_ingress.credits[4]`` took two skew buffers, and
in route-06's sign-off run ``u_ingress.credits[2]`` was clocked 100 ps
after the port registers' mean.
The set now holds the timer's names (commit c588b67): on route-06's tree
database it finds all 834 port registers, against 18 before, and a name
that finds no register stops the stage, which a scratch session saw with
one planted name::

    port registers: 834, timer names: 834
    names the former set matched in the timer: 18 of 834
    bad input: 1 of 835 port registers name no single register in the timer

No run has used the fix yet.

8. Sign-off run
===============

``make signoff`` ran on ``8_swap`` in the next session (sign-off command
1.6d, 1,811 s for the command, then the own checks). The worktree of this
run has no copy of the locked limits beside it, so ``lock`` read not
applicable there; the limits are those on main. It gave::

    SIGNOFF FAIL mme (not signed off): 24 passed; failed: slack, clocks;
    open: electrical

==============================  ==================  ==================
Figure                          route-06            route-08
==============================  ==================  ==================
Setup at SS                     -69.5 ps, 42 ep.    +3.3 ps
Output setup at SS              -7.7 ps, 3 ports    met
Hold at FF                      -16.7 ps, 129 ep.   -2.9 ps, 2 ep.
Hold at TT / SS                 -13.2 / -15.0 ps    met / met
Slew misses SS / TT / FF        283 / 224 / 249     21 / 8 / 12
Capacitance misses              0                   0
Clock slew at TT                40 pins, 69.7 ps    met
Port skew SS / TT / FF          7 / 2 / 2 of 834    8 / 4 / 2 of 898
Cell area                       18,587 um2          18,316 um2
Power                           124.2 mW            121.3 mW
==============================  ==================  ==================

- Setup meets at every corner, and the rows for setup and clock slew
  failed only as rows that nothing fails under.
- Hold misses at FF on two endpoints, 4.2 ps in all, worst
  ``u_log.g_buffer[0].word[18]`` to ``u_seq.replay_entry[18]/D``
  (-2.9 ps), a path of four RVT cells (AND2, AO21, OA211, AOI21) that the
  swap stage could not slow further, since each is already the slowest
  flavor. On this run's final global route the same endpoint read
  +11.1 ps, over the 10 ps margin of the hold repair there, so the
  extraction took 14.0 ps from it.
- Slew: the 21 pins at SS are far loads of long nets, worst
  ``u_bank[3].u_bank.g_entry[2].entry[55]_reg/SI`` at 372.9 ps: scan links
  from SDFHx1 outputs to far flops, one write-data bit into the data
  registers of two banks (``g_data[*].entry[122]/D`` in banks 4 and 5), and
  gain-buffer inputs. Read on this run's final global route (session of
  the next run, ``estimate_parasitics -global_routing`` on ``5_grt.odb``),
  the same pins read 248 to 287 ps, under the 10% margin of the repair on
  that route, and extracted they read 26 to 34% more. Run route-09 repairs
  slew on its final global route with a margin of 25%.
- Port skew: ``u_ingress.credits[4]`` at SS is clocked 89.8 ps after the
  port registers' mean; this run's skew moves still saw the escaped names
  (section 7).
- Own checks: the four-state gate run and both reset runs of
  ``scripts/gatesim.sh`` pass on this routed netlist (372 cycles, no
  unknown at a port), although its RTL is from before the reset of the
  stations' control fields; the scan shift, floorplan and flavor checks
  pass. The own clock targets are missed: skew 261.5 ps and insertion
  686.0 ps at SS, 143.0 and 413.1 ps at FF (run route-06: 236.5 and 724.1
  ps at SS).

The layout picture in the README is this run's (``make layout-route`` on
``8_swap``). This database is not the closed block, since main's RTL has
the reset of section 5 and the port-register name fix, which run route-09
carries.
