.. ----------------------------------------------------------------------
.. place-05.rst
.. First placement at six banks
.. ----------------------------------------------------------------------

=====================================
First placement at six banks
=====================================

1. Run
======

``NUM_BANKS`` was set to 6 from the first synthesis, and the RTL of commit
cd0d807 (registered SRAM data before the refill, registered two-channel
merge) went through ``make place`` with the settings of place-04, seven
threads a stage. Synthesis gave 85,212 cells. The floorplan script sized the
core at 327.24 x 163.62 um from 13,456 um2 of cells, counted at their scan
twins' size, and 14,910 um2 of the 14 macros, for 53.0% utilization. The
whole run, synthesis included, took 21 min 55 s.

2. Result
=========

The figures of the placement report are compared with place-04 (eight
banks, before the bank data register) in the following table.

==================================  ============  ============
Figure                              place-04      place-05
==================================  ============  ============
Banks                               8             6
Cells after repair                  117,632       103,108
SLVT share                          8.2%          9.1%
Utilization after repair            57.5%         57.8%
Setup WNS, slow corner              -417.1 ps     -118.8 ps
Setup TNS                           -217.9 ns     -54.5 ns
Hold WNS, fast corner, ideal clock  -12.1 ps      -11.7 ps
==================================  ============  ============

.. code-block:: text

   [INFO RSZ-0034] Found 429 slew violations.
   [INFO RSZ-0038] Inserted 643 buffers in 429 nets.
   final | 109 | 3596 | 417 | 78 | 223 | +0.3% | -110.357 | -26178.9 | -50821.5 | 865 | routed_entry\[7\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

3. Cause
========

The return wire into the merge, the worst path of place-04, is gone from the
top of the list: at six banks the bank row is shorter, and the bank SRAM
path now has its own register. The worst path is now the lookup stage,
``request[88]_reg`` to ``routed_entry[7]_reg`` (1,058 ps of arrival), where
a compare on the request register (XOR2, OR3, NOR3) fans out through two
``BUFx24`` to 65 loads and then passes a chain of eight AND-OR cells that
selects the routed entry. The
next group is the log's output buffer (``u_log.buffer``, -114 ps). The run
still misses the target of -50 ps at this stage by 69 ps.

4. Fix
======

That compare should be formed a cycle earlier and carried as a one-bit
match into the lookup stage, which takes the selection chain off the
compare's fan-out. The log's push data should come
from a register, as its author's notes ask. Both are RTL changes that add no
cycle of latency.

5. Not checked
==============

Clocks are ideal, so hold is not real, and no global route was run. The RTL
that followed (commit 90ac827, the sequencer's lane fix of protocol case C9)
was not placed in this session.
