.. ----------------------------------------------------------------------
.. synth-first.rst
.. First full synthesis of the MME
.. ----------------------------------------------------------------------

=====================================
First synthesis at eight banks
=====================================

1. Run
======

The first netlist that holds every unit and all 16 macros was synthesized at
``NUM_BANKS`` = 8 by ``make synth`` (ORFS synthesis with ``flow/synth.tcl``,
corner WC, LVT RVT SLVT, no adder map, ABC's delay script). The RTL was that
of commit d368465. Because design.json does not yet list ``rtl/mme_pkg.sv``,
the run was given ``VERILOG_FILES`` on the command line with the package
first and design.json's files after it. A second run at ``NUM_BANKS`` = 6,
with ``VERILOG_TOP_PARAMS``, served only for the count.

2. Cell count
=============

The following table gives the counts from the Yosys statistics of each
netlist (``synth_stat.txt``). Macros are not counted as cells.

===============================  ==========  ==========
Figure                           8 banks     6 banks
===============================  ==========  ==========
Standard cells                   155,214     124,445
Flops (all DFFHQNx1, LVT)        22,086      18,130
Buffers                          14,194      11,341
Inverters                        9,443       8,241
Clock gates (ICGx1)              15          13
Cells without buffers and ties   141,018     113,102
LVT share                        15.7%       16.0%
RVT share                        72.1%       73.7%
SLVT share                       12.2%       10.4%
Cell area                        19,256 um2  15,450 um2
===============================  ==========  ==========

The two runs differ by 15,385 cells for each bank, the result merge's share
included, and about 32,100 for the rest. By a straight line through the two runs the count is about
139,800 at 7 banks, 170,600 at 9 and 186,000 at 10. Every legal bank count
lies well above the estimate of about 50,000, and 6 banks comes nearest.
``signoff run --only size`` passed on the 8-bank netlist
(synth_cells 155,210, against 1.5 times the planned 100,000 without buffers
and ties).

A second synthesis of the same RTL with the hierarchy kept (same libraries
and ABC script, 154,599 cells in all) shows where the cells go, as the following
table lists.

==========================  ========  =======  ==============
Unit                        Cells     Flops    Plan estimate
==========================  ========  =======  ==============
``mme_bank`` (mean of 8)    13,529    1,725    3,000
``mme_result``              26,880    5,265    2,500
``mme_loc``                 7,352     802      1,500
``mme_seq``                 2,737     452      3,000
``mme_dispatch``            2,513     475      2,000
``mme_host``                2,202     869      3,500
``mme_ingress``             2,166     459      1,500
``mme_log``                 1,488     223      800
``mme_cfg``                 988       160      1,500
==========================  ========  =======  ==============

The banks and the result merge hold 87% of the cells. Each bank keeps its
8-entry queue and its pipeline records in flops, and the result merge keeps
about 5,300 flops of per-bank buffers and result FIFO.

3. Timing
=========

The netlist was timed in OpenSTA with ``constraints/func.sdc`` at SS
(0.63 V, 100 C) for all three threshold voltages, with ideal clocks, no wire
load, 5% derates and the macros' 10%. ``check_setup`` reported nothing.

================================  ==========
Figure                            Value
================================  ==========
Setup WNS                         -151.2 ps
Setup TNS                         -18.9 ns
Failing endpoints                 1,175
Hold WNS (ideal clock, SS)        -14.5 ps
================================  ==========

The following table groups the failing endpoints, worst first.

======================================  ==========  =========
Start to end                            Worst       Endpoints
======================================  ==========  =========
Bank SRAM to refill registers           -151.2 ps   161
Token stage to result record            -47.1 ps    241
Result merge pointer to buffers         -34.3 ps    770
Override source to migration counters   -32.1 ps    3
======================================  ==========  =========

The refill registers are ``s2_full_*``, ``s2_scaled_*`` and ``s2_*_short``
of each bank. The token stage ends in each bank's result record
(``bank_record``, ``bank_result``). The merge paths start at
``u_result.last_bank`` and end in ``buffer``, ``buffer_valid``, ``head`` and
``res_data``. The counter paths run from ``override_source`` to
``u_cfg.migrations`` and ``u_cfg.migration_errors``.

The worst path leaves the record SRAM at 240 ps (218 ps and the 10% derate),
passes the forwarding multiplexer, the 24-bit elapsed-time subtract and the
exponent shift, and ends in the saturation test at 1,112 ps, against 961 ps
required. It has 25 cells and no wire. This is the refill stage that the
design specification names as a risk, and its fallback (register the SRAM data first and write back
at read plus 5) is the fix that fits. The token stage, the result merge's
pointer decode into about 1,000 buffer bits and the sequencer's compare into
a 32-bit counter are each 30 to 50 ps long before any wire, so they need
restructuring or a register station as well. The hold misses are
``axi_rdata`` straight into ``u_host.read_data`` at zero input delay, which
hold repair after the tree is expected to cover.

Shift mode has no failing path (the least slack, 982 ps, is rst_n's bound). OpenSTA leaves 888 port
and macro endpoints behind the host mover's clock gates unconstrained there,
because a gate whose SE input is held at 1 passes no rising edge in it.
The sign-off command states that it times those registers.

4. Early sign-off
=================

``signoff run --early build/mme/synth/mme.v`` gave SIGNOFF PARTIAL with sdc,
constrained and exceptions passed, once the configuration gave shift mode,
the scan ports, the clock and the reset their port entries. The first early
run had failed sdc on exactly those ports.

5. Not checked
==============

No wire load, placement or clock tree was applied, so the slacks above are
the best the placed netlist can reach. Equivalence, structure and crossings
were not run on this netlist. Register names are kept, but a flop that drives
a unit's output port takes the top-level net's name (``bank_record[517]_reg``
lives in bank 4).
