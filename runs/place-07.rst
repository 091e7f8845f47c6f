.. ----------------------------------------------------------------------
.. place-07.rst
.. Placement of the registered-merge RTL
.. ----------------------------------------------------------------------

=======================================
Placement of the registered-merge RTL
=======================================

1. Run
======

The RTL of commit 9370dc4 registers the location table's merged word before
the SRAM write pins, decodes the packet kind from a register, forms the bank
queue's flags and the log's occupancy for each outcome of a late select,
counts events with a carry per byte, and rebuilds the result merge so that
it starts from registered compares. It went through ``make place`` with the
settings of place-06, seven threads a stage.

Four placements of intermediate RTL were run in a build folder of their own
before it. They are listed because they decided which form of the result
merge was kept.

2. Result
=========

The figures of the placement reports are compared in the following table.
The runs a to c are the intermediate placements.

=========  ==========  ========  =====  ======  =========  =========
Run        RTL         Cells     SLVT   Util.   WNS (ps)   TNS (ns)
=========  ==========  ========  =====  ======  =========  =========
place-06   296f61e     102,823   7.1%   57.7%   -321.5     -190.0
a          0a31d63     101,475   7.8%   57.6%   -47.3      -2.0
b          f3493dc     96,516    8.0%   57.4%   -148.5     -26.2
c          60efd3f    97,298    8.4%   57.4%   -142.6     -30.3
place-07   9370dc4     98,873    9.0%   57.2%   -204.8     -32.2
=========  ==========  ========  =====  ======  =========  =========

Hold at the fast corner with ideal clocks was -11.5 ps in place-07.

.. code-block:: text

   Startpoint: u_result.head_advanced_reg
   Endpoint: u_result.merged_data[15]_reg
     403.2 v _081204_/Y (AND2x6_ASAP7_75t_SL)
     446.2 v gain1211/Y (BUFx24_ASAP7_75t_SL)      fanout 20
     ...   five more BUFx24 levels
     739.2 v gain1187/Y (BUFx24_ASAP7_75t_SL)
    1149.0 v u_result.merged_data[15]_reg/D
    -204.8   slack (VIOLATED)

3. Cause
========

The location table's write data, the worst endpoint of place-06, no longer
appears among the twenty worst paths. Every one of them now ends on the
result merge register and starts at the register that says whether the
buffer head moved. About 400 ps of logic forms one select, and six levels
of ``BUFx24`` (340 ps) then carry it to the 64 bits of every merge source.
The intermediate run a, with the merge of commit 0a31d63, met the stage's
target, but its worst path was already in the same merge (to the merged
index), and each later form of the merge, meant to shorten that path,
placed worse.

4. Fix
======

The select must reach the merge bits from registers of its own: one copy
of the head-moved decision for each group of merge bits, each formed in the
previous cycle, so that no fan-out tree follows the decision logic. This
was not done in this run, because the routing of this RTL had to start in
the same session.

5. Not checked
==============

Clocks are ideal. The stage's target of -50 ps is missed by 154.8 ps.
