.. ----------------------------------------------------------------------
.. place-01.rst
.. First placement of the full netlist
.. ----------------------------------------------------------------------

=====================================
First placement at eight banks
=====================================

1. Run
======

The first full netlist (eight banks, 155,230 cells, 22,188 flops) was taken
through ``make place``: floorplan, power grid, scan swap, timing-driven global
placement with scan stitching, then ``repair_design``, detailed placement and
``repair_timing`` with the slow and fast corners loaded. The SDC was
``constraints/func.sdc`` with its 5% derates and 30 ps setup uncertainty.
Clocks are ideal at this stage. Each OpenROAD stage ran with 7 threads.

The floorplan script sized the core at 381.83 x 190.89 um (72,888 um2) from
20,858 um2 of cells, counted at the size of their scan twins, and 17,719 um2
of macros. Placement started at 53.2% utilization. The stage times were 20 s
for the floorplan, 2 min 11 s for the grid, 18 s for the scan swap, 2 min
25 s for global placement and about 12 min for the placement stage.

2. Result
=========

The figures of ``build/mme/reports/4_place.rpt`` are listed in the following
table, with the gates of the global placement stage.

==================================  ==============================
Figure                              Value
==================================  ==============================
Cells after repair                  158,598
SLVT share                          9.3%
Utilization                         55.1%
Setup WNS, slow corner              -382.6 ps
Setup TNS                           -2,128.5 ns
Violating endpoints                 11,527 of about 93,800
Hold WNS, fast corner, ideal clock  -13.0 ps
Scan chains                         16, 1,386 or 1,387 flops each
Floorplan check                     every item passed
Early sign-off                      SIGNOFF PARTIAL, 5 groups passed, 113 s
==================================  ==============================

The target for this stage is a setup WNS of -50 ps at SS, so the run missed it
by 333 ps.

3. Cause
========

The resizer's own lines show where the area went.

.. code-block:: text

   [INFO RSZ-0034] Found 2169 slew violations.
   [INFO RSZ-0036] Found 771 capacitance violations.
   [INFO RSZ-0038] Inserted 12958 buffers in 2127 nets.
   final |  59 | 3326 | 365 | 28 | 261 | +0.1% | -379.151 | ... | 11446 | bank_record\[390\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Two causes stand out in the worst paths. First, ``repair_design`` fixed the
slew of every high-fanout net with a serial chain of buffers, 15 to 20
``BUFx6f`` in a row at about 30 ps each. The worst bank queue path starts at
``u_bank[4].u_bank.sweep_count[8]_reg`` and spends 525 ps in one such chain
and 300 ps in a second one, against about 200 ps of logic. The same pattern
drives ``axi_awvalid`` from ``u_bank[0].u_bank.rst_reg`` (-379 ps), and the
bank's stage 1 valid into the stage 2 compare registers.

Second, some paths are deep in logic alone. The worst path overall runs from
``u_result.last_bank[1]_reg`` through the round-robin merge into the result
FIFO's flop array (``u_result.buffer[1402]_reg``), with 32 cells and
1,329 ps of arrival, and the SRAM read path of each bank into its refill
registers (``s2_scaled_p``) misses by 146 ps. The violating endpoints by
group are listed in the following table.

==================================  ==========  ==========
Endpoints                           Count       Worst (ps)
==================================  ==========  ==========
``u_result.buffer``                 2,048       -382.6
``res_data`` port registers         32          -380.9
AXI valid and ready outputs         6           -379.3
``u_bank[i].queue``                 4,672       -379.0
``bank_record`` (dispatch)          324         -378.1
``u_bank[i].s2_*`` compares         about 550   -375.3
``u_bank[i].data_queue``            2,005       -352.3
``record_bus``                      65          -347.7
``u_result.buffer_valid``           64          -325.7
==================================  ==========  ==========

4. Fix
======

The next run builds buffer trees by gain on the high-fanout nets before
global placement (``repair_design -pre_placement -buffer_gain``), so that the
placer puts each branch beside its loads. The logic-deep paths need RTL work:
the result merge should register its grant before the FIFO write, and the
bank SRAM data should be registered before the refill, as the plan's fallback
gives. Broadcast registers such as the sweep counter and the unit resets
should be duplicated per group of loads.

5. Not checked
==============

No clock tree was built, so hold is from ideal clocks only, and no global
route was run, so there is no overflow or DRC figure. The partial blockages
of the floorplan had to be removed before legalization, because the
legalizer treats them as hard and then rejects the taps inside them. An
earlier attempt of this run stopped there (``DPL-0004``, 3,789 taps and
endcaps reported outside rows).
