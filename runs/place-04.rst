.. ----------------------------------------------------------------------
.. place-04.rst
.. Placement of the netlist with the registered merge
.. ----------------------------------------------------------------------

=====================================
Placement with the registered merge
=====================================

1. Run
======

The RTL now registers the result merge before the buffer write and forms
the other record kinds ahead of the token logic. Its netlist, still at eight
banks (22,146 flops), went through the flow of place-03 unchanged. The
floorplan script sized the core at 353.21 x 176.58 um from 15,318 um2 of
cells and 17,719 um2 of macros. ``make ci-place`` on this netlist (flow to
global placement, early sign-off, floorplan check) took 9 min 1 s and
passed, and the placement stage took 8 min 30 s.

2. Result
=========

The figures are compared with place-03 in the following table.

==================================  ============  ============
Figure                              place-03      place-04
==================================  ============  ============
Cells after repair                  178,756       117,632
SLVT share                          8.2%          8.2%
Utilization after repair            58.5%         57.5%
Setup WNS, slow corner              -273.8 ps     -417.1 ps
Setup TNS                           -1,728.7 ns   -217.9 ns
Violating endpoints (last pass)     12,303        1,548
Hold WNS, fast corner, ideal clock  -11.7 ps      -12.1 ps
==================================  ============  ============

The violations fell eightfold, but the worst path got longer. It runs from
``u_result.station_head[15]_reg`` to ``u_result.merged_data[5]_reg``, and
of its 1,359 ps about 500 ps are a chain of ``BUFx24`` repeaters on the
wire from a bank's return station to the merge.

.. code-block:: text

   final | 51 | 2955 | 341 | 51 | 290 | +0.2% | -409.859 | -168561.3 | -212937.9 | 1548 | u_result.merged_data\[37\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

3. Cause and fix
================

The return stations sit at the south edge of the bank row, up to about
250 um from the merge near the result pins, and the new merge register sits
at the merge, so the whole run and the selection share one cycle. A register
station on the return side, between the bank row and the merge, gives the
wire its own cycle, as the plan's long-run table provides for. That is an
RTL change, and the two spare cycles of the latency bound cover it.

4. Not checked
==============

Clocks are ideal and no global route was run. The early sign-off and the floorplan check
passed on this run's ``4_gpl.odb``. On ``4_place.odb`` the floorplan check
fails one item: the hold strip beside ``u_bank[3]`` is 56% filled, against
at most 50%, because the strips' blockages are removed before legalization
and the repair buffers then land in them. The strips need a keep-out that
the legalizer accepts before the clock tree stage adds hold buffers. The layout picture of the README is from this run.
