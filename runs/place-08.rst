.. ----------------------------------------------------------------------
.. place-08.rst
.. Placement of the frozen RTL
.. ----------------------------------------------------------------------

==============================
Placement of the frozen RTL
==============================

1. Run
======

After place-07, three more forms of the result merge were placed in a build
folder of their own, with the settings of place-06 and seven threads a
stage. The last of them, RTL commit 5eddf62, is the RTL that was frozen and
routed, and its placement database is the one that the clock tree stage of
run route-08 reads. Synthesis gave the same netlist in the main build folder,
so the stages after placement continued from this database.

2. Result
=========

The figures of the placement reports are compared in the following table,
together with the runs of the place-07 record.

========  ==========  ========  =====  ======  =========  =========
Run       RTL         Cells     SLVT   Util.   WNS (ps)   TNS (ns)
========  ==========  ========  =====  ======  =========  =========
a         0a31d63     101,475   7.8%   57.6%   -47.3      -2.0
place-07  9370dc4     98,873    9.0%   57.2%   -204.8     -32.2
e         ba01956     101,268   8.8%   57.5%   -107.7     -7.2
f         b392f93     102,648   7.1%   57.6%   -98.6      -7.0
place-08  5eddf62     103,075   7.7%   57.7%   -44.9      -2.1
========  ==========  ========  =====  ======  =========  =========

Hold at the fast corner with ideal clocks was between -11.4 and -12.2 ps in
every run. Every one of the twenty worst paths of place-08 starts at the
result merge's ``short_head`` register.

.. code-block:: text

   Startpoint: u_result.short_head[1]_reg
   Endpoint: u_result.merged_index[9]_reg
      62.9 ^ u_result.short_head[1]_reg/QN (SDFHx1_ASAP7_75t_L)
     414.0 ^ _084259_/Y (NOR2x2_ASAP7_75t_SL)
     701.7 ^ _084505_/Y (NAND3x2_ASAP7_75t_SL)
     989.4 v _140781_/Y (AO21x2_ASAP7_75t_SL)
     -44.9   slack (VIOLATED)

3. Cause and fix
================

Run e restored the merge of run a, which place-07 had replaced. Run f
selected each bank's 32-bit beat before the pick, and took the sequencer's
copy from the bank in turn, which an assertion in the bench guards. Run
place-08 found the second channel's candidates from registers. The worst
path is now about thirty levels of compare and pick logic from the head
register, with no fan-out tree, and the placement meets the stage's target
of -50 ps.

4. Not checked
==============

Clocks are ideal. The margin is 5 ps, and WNS moved by up to 160 ps between
small changes of the merge, so the clock tree and routing can take it past
the target again. Splitting the merge over two cycles would add a cycle of
latency, which the bound of 12 cycles does not allow.
