.. ----------------------------------------------------------------------
.. place-03.rst
.. Placement with gain trees at fixed threshold voltage
.. ----------------------------------------------------------------------

=====================================
Gain trees at fixed threshold voltage
=====================================

1. Run
======

The netlist, floorplan and constraints were those of place-01 and place-02.
Global placement built buffer trees by gain on the high-fanout nets before
the placer ran, as in place-02, with ``set_opt_config -keep_sizing_vt true``
set first so that the early sizing keeps each cell's threshold voltage. The
placement stage (``repair_design``, detailed placement, ``repair_timing``)
was unchanged. The layout picture of the README is from this run.

2. Result
=========

The figures are compared with the two earlier runs in the following table.

==================================  ============  ============  ============
Figure                              place-01      place-02      place-03
==================================  ============  ============  ============
Cells after repair                  158,598       178,408       178,756
SLVT share                          9.3%          1.7%          8.2%
Utilization after repair            55.1%         58.3%         58.5%
Setup WNS, slow corner              -382.6 ps     -569.9 ps     -273.8 ps
Setup TNS                           -2,128.5 ns   -3,083.9 ns   -1,728.7 ns
Violating endpoints                 11,527        not counted   12,346
Hold WNS, fast corner, ideal clock  -13.0 ps      -11.6 ps      -11.7 ps
==================================  ============  ============  ============

Setup improved by 109 ps on place-01, and the serial buffer chains are gone.
The target of -50 ps at SS is still missed by 224 ps. The last pass of
``repair_timing`` reads as follows.

.. code-block:: text

   final | 46 | 3116 | 351 | 91 | 315 | +0.2% | -266.947 | -157352.0 | -1687734.8 | 12303 | u_result.buffer\[1087\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

3. Worst paths
==============

The remaining misses are logic depth, not placement. The violating
endpoints by group are listed in the following table.

==================================  ==========  ==========
Endpoints                           Count       Worst (ps)
==================================  ==========  ==========
``u_result.buffer``                 2,048       -273.8
``bank_record`` (dispatch)          320         -263.1
``u_bank[i].s2_scaled_p``           67          -261.7
``u_result.station_count``          24          -261.5
``u_bank[i].s1_op``                 158         -261.0
``res_data`` port registers         32          -260.7
``u_bank[i].queue``                 4,672       -257.8
``u_cfg.migrations``                16          -256.4
``axi_awvalid`` output              1           -255.6
==================================  ==========  ==========

The paths behind the worst groups are as follows.

- Result merge. ``u_result.last_bank[1]_reg`` through the round-robin grant
  and the FIFO's write decode into every entry of ``u_result.buffer``, about
  25 cells in one cycle.
- Dispatch to bank queue. ``lane_b_bank[3]_reg`` through the bank select,
  the queue's free-entry test and the write decode into
  ``u_bank[2].u_bank.queue[516]_reg``, 22 cells, 1,199 ps of arrival.
- Dispatch to bank stage 1. ``lane_b_bank[3]_reg`` into
  ``u_bank[0].u_bank.s1_op[24]_reg``, where a 17.5 fF net to the far bank
  alone costs 237 ps.
- Bank record. ``u_bank[5].u_bank.s2_scaled_p[0]_reg`` through the refill
  add and clamp and the record multiplexer into ``bank_record[648]_reg``, 37
  cells.
- SRAM read. ``u_bank[0].u_bank.u_ram.u_macro`` into
  ``s2_full_p_reg``, -159.8 ps, which is the plan's case for registering the
  SRAM data first.

4. Fix
======

These need RTL changes: a registered grant before the result FIFO write, a
register station between the dispatch station and the bank row (or the
queue write decode moved a cycle later), the refill clamp split from the
record multiplexer, and the SRAM data registered before the refill. The
flow keeps this run's settings.

5. Not checked
==============

Clocks are ideal and no global route was run, so there is no overflow or
DRC figure. Hold is from ideal clocks only. The floorplan check passed on
this run's ``4_gpl.odb`` (start utilization 52.1%), and the early sign-off
was last run on place-01's.
