.. ----------------------------------------------------------------------
.. place-06.rst
.. Placement after the sequencer lane fix
.. ----------------------------------------------------------------------

=======================================
Placement after the sequencer lane fix
=======================================

1. Run
======

The RTL of commit 296f61e adds the sequencer's lane fix for protocol case C9
(ingress counts an operation that the sequencer holds for a bank as a taken
entry of that queue) and rewrites two selections in the location table for
Icarus. It went through ``make place`` with the settings of place-05. Synthesis
gave 85,251 cells, and the floorplan came out as in place-05 (327.24 x
163.62 um core, 53.0% utilization).

2. Result
=========

The figures of the placement report are compared with place-05 in the
following table.

==================================  ============  ============
Figure                              place-05      place-06
==================================  ============  ============
RTL commit                          cd0d807       296f61e
Cells after repair                  103,108       102,823
SLVT share                          9.1%          7.1%
Utilization after repair            57.8%         57.7%
Setup WNS, slow corner              -118.8 ps     -321.5 ps
Setup TNS                           -54.5 ns      -190.0 ns
Hold WNS, fast corner, ideal clock  -11.7 ps      -11.5 ps
==================================  ============  ============

.. code-block:: text

   final | 106 | 1259 | 316 | 45 | 225 | +0.1% | -320.489 | -92535.9 | -185736.4 | 1384 | u_loc.u_ram\[0\].u_macro/wd_in[27]
   [WARNING RSZ-0062] Unable to repair all setup violations.

3. Cause
========

Every one of the twenty worst paths ends on the write data of a location
SRAM (``u_loc.u_ram[0]`` and ``[1]``, ``wd_in``) and starts at the ingress
beat counter ``u_ingress.data_beats``. The path (1,242 ps of arrival) passes
about 30 cells of decode, compare and select logic of the read-modify-write
station and drives the SRAM pins through four levels of ``BUFx24`` fan-out,
the last of them through 31 fF of wire to the macro. The same endpoint group was already
among the worst in place-05 (-297 ps during repair) and ended there at about
-110 ps, so the sequencer's change moved repair onto a different solution
rather than adding a new path. The write data reaches the macro in the
cycle after the word compare, with no register between the merge and the
SRAM pins.

4. Fix
======

Register the merged word before the location SRAM's write pins, so that the
write lands one cycle later and the bypass of words waiting to be written
covers that cycle too, and take the packet-kind decode from a register
rather than from the beat counter. An update's lookup is a read, so neither
change adds to its latency. This run missed the stage's target of -50 ps.

5. Not checked
==============

Clocks are ideal, so hold is not real, and no global route was run.
