.. ----------------------------------------------------------------------
.. integration.rst
.. What chip integration needs from the MME block
.. ----------------------------------------------------------------------

=============================
MME integration notes
=============================

The MME is a hard block of the DPU, instantiated four times, once beside
each packet pipeline. Each instance abuts the AXI4 NoC bridge and the
pipeline on its south edge and takes clock, reset and scan on its west edge.
Its function and ports are given in the MME interface specification, and its
structure, floorplan and budgets in the MME design specification. This
document states what the chip receives, what it must provide and what the
block assumes of its neighbours. Figures measured on a layout name the run
that made it. The committed views are those of run route-19, the routed
closed block of the RTL with both migration repairs, and of run
eco-guard-02, the late change applied to route-18, the closed block's
previous layout. Neither is signed off (setup at SS and clock slew are
open in both, and hold in shift mode on ``scan_en`` and data slew in the
second), so they serve integration work and not tape-out. Their
read-backs have not been run; the sizes, read-back errors and other
figures below that name run route-11 were measured on the views of that
layout, whose RTL (commit 1c21f0c) holds both migration hangs.

1. Views
========

1.1 Contents
------------

``make views`` writes the hand-off views of the closed block from a finished
build folder (``BUILD_DIR``, which holds ``8_swap.odb`` and ``8_swap.gds``, the database that sign-off judges, and the flow's extraction ``8_swap.spef``; ``VIEWS_FINAL=6_final`` takes the database before the timing ECO)
and, for the SPEF views, from the sign-off command's parasitics of that layout
(``VIEWS_SPEF_DIR``, by default ``build/signoff/mme/parasitics``). They go to
``views/`` in the build folder, or to ``VIEWS_DIR``. Each view is listed in
the following table with its size for run route-11.

=================================  =========  ===========================================================
File                               Size       Contents
=================================  =========  ===========================================================
``mme.gds``                        191 MB     Full layout, a copy of the flow's stream
``mme.lef``                        0.2 MB     Abstract: pins, supply pins on M8 and M9, obstructions on M1 to M7
``mme.v``                          14 MB      Gate-level netlist without taps and fillers
``spef/mme_{SS,TT,FF}.spef``       216 MB     Extracted parasitics, one file per corner
``sdc/mme_{func,shift}_{C}.sdc``   12 kB      Stand-alone constraints, one file per mode and corner
``lib/mme_{C}.lib``                0.7 MB     Timing model in ``func``, late arcs (setup, max analysis)
``lib/mme_{C}_early.lib``          0.7 MB     Timing model in ``func``, early arcs (hold, min analysis)
``lib/mme_shift_{C}.lib``          n/a        Timing model in ``shift``, late arcs
``lib/mme_shift_{C}_early.lib``    n/a        Timing model in ``shift``, early arcs
=================================  =========  ===========================================================

The shift-mode models have not yet been written from a routed database
(section 4.2).

Every session that writes a view reads one corner only. The netlist leaves
out the cells of LEF class ``CORE SPACER`` and ``CORE WELLTAP``. The SPEF
files are copies of the sign-off command's own extraction (OpenROAD's
``extract_parasitics`` with the kit's rules, ``rcx_patterns.rules``), not a
second extraction. The kit's rules have one corner, so the three files are
equal.

The LEF, SDC and Liberty views are small, so they are also committed under
``views/mme/`` (``make views-commit`` copies them after a layout change).
``make signoff`` builds them first (``make views-small``), and the sign-off
run's ``rebuilt`` check compares each committed file with the one just
built, Liberty figures within 1% or 0.5 ps. The SDC and model sessions read
the flow's own extraction of the final database (``8_swap.spef``), because
the sign-off command's parasitics exist only once its run is under way. On
route-11 the two extractions differ only in the header date and in the cell
names given for 546 pins of cells that the swap stage changed in flavor,
and every resistance and capacitance is equal.

At 6 banks the block contains 14 macros of the ASAP7 platform (six
``fakeram_256x128``, four ``fakeram_256x64``, two ``fakeregfile_128x64`` and
two ``fakeram7_64x256``). The chip must read the same LEF and GDS of these
macros as the block did. Their Liberty views are typical only (0.7 V, 25 C),
so the block's timing through them carries a 10% derate each way, and the
timing models' figures on those paths are estimates. The platform has no
usable simulation model for ``fakeram7_64x256`` and ``fakeregfile_128x64``.
A chip-level simulation of the block's RTL must use the project's own models
of all four macros.

1.2 Read-backs
--------------

``make views-check`` reads every view back and fails if any item fails. The
checks are listed in the following table with their result on the views of
run route-11.

==========================  ===================================================  ==============================
Check                       What is read and compared                            Result, route-11
==========================  ===================================================  ==============================
``pin-*``                   LEF pins against the pin-order file: names, edges,   pass
                            layers and order
``supply-pins``             VDD and VSS on M8 and M9 only                        pass
``obstructions``            M1 to M7 covered, nothing above, no pin covered      pass
``spef-annotation``         Netlist read by OpenSTA against the Liberty alone,   pass at SS, TT and FF
                            every driver with a load annotated from the SPEF
``sdc-alone``               No source, variable, reference pin or driving cell   pass, 6 files
``sdc-slack``               Port slacks of the netlist and SPEF under the view   pass, 6 files, within 0.05 ps
                            SDC against those of the mode file with its helper
``model/*``                 Models of each mode against the flat block in the    ``func``: pass at SS, TT and FF;
                            same mode, see section 4                             ``shift``: not built
==========================  ===================================================  ==============================

The netlist is read by the read-back sessions (OpenSTA links it against the
cell and macro Liberty only, so a physical-only cell would stop the link).
The sign-off command's timing, ``signoff run signoff/mme.toml --only timing``,
reads the routed database and its own extraction, of which the SPEF views are
copies. The GDS view is a copy of the stream that the sign-off command's
``drc`` and ``lvs`` read. ``make views-check-bad`` plants fifteen faults in copies of the LEF and
of the SS models (a pin moved, missing, on the other layer or off its edge, a
supply pin without M8, an obstruction on M8 or over a pin, setup, hold,
late and early clock-to-output arcs 50 to 100 ps off, a setup arc removed,
and in the shift-mode models the setup or hold arc of ``scan_en`` removed
or its setup arc 50 ps early) and three in copies of the SS SDC and SPEF (a
driving cell, an ingress budget 50 ps off, a net's parasitics removed), and
each fails its check by name.

1.3 ECO views
-------------

``make eco-views`` writes the same views for the late ECO from its own build
folder (``ECO_BUILD``, by default ``build/mme_eco``, holding ``8_swap.odb``
and ``8_swap.gds``, with the flow's extraction) and from the sign-off
parasitics of the ECO layout (``ECO_SPEF_DIR``, by default
``build/signoff/mme_eco/parasitics``), into ``views/`` in that folder.
``make eco-views-check`` reads them back with the checks of section 1.2. The
ECO moves no macro, pin or edge of the outline, so its abstract must equal
the closed block's but for the header line that names its database, and its
LEF is read back against the same pin-order file. ``make eco-views-commit``
copies the ECO's small views to ``views/mme_eco/``, and
``signoff/mme_eco.toml`` takes the same ``rebuilt`` entries as the closed
block's configuration.

2. Pins
=======

2.1 Order, edges and layers
---------------------------

Every interface pin is on the south edge, on M5 and M7, in the order that the
neighbours froze, from west to east: AXI4 AW, W, B, AR, R, then ingress, then
result. Within each channel the signals follow the order of the MME interface
specification, section 1, and each bus runs LSB first. Clock, reset and scan
are on the west edge, on M4 and M6, from south to north. Within each group
the first pin is on the lower layer of its edge and the layers alternate from
pin to pin. No pin is on the north or east edge. The pin spans of the
abstract of run route-11 are listed in the following table, as centres of the
first and last pin measured from the south-west corner of the block
(329.994 x 166.050 um).

===============================  =====  ======  ==========  ================
Group                            Edge   Pins    Layers      Span (um)
===============================  =====  ======  ==========  ================
AXI4 AW (``axi_aw*``)            South  79      M5, M7      x 5.004 to 19.980
AXI4 W (``axi_w*``)              South  291     M5, M7      x 20.176 to 75.856
AXI4 B (``axi_b*``)              South  8       M5, M7      x 76.044 to 77.392
AXI4 AR (``axi_ar*``)            South  79      M5, M7      x 77.580 to 92.556
AXI4 R (``axi_r*``)              South  265     M5, M7      x 92.752 to 143.440
Ingress (``ing_*``)              South  66      M5, M7      x 155.532 to 168.016
Result (``res_*``)               South  34      M5, M7      x 168.204 to 174.544
``scan_in[15:0]``                West   16      M4, M6      y 23.628 to 38.032
``scan_en``, ``rst_n``, ``clk``  West   3       M4, M6, M4  y 38.988, 39.952, 40.908
``scan_out[15:0]``               West   16      M4, M6      y 41.872 to 56.268
===============================  =====  ======  ==========  ================

South pins stand 0.192 um apart and west pins 0.96 um apart. Each pin is
0.5 um deep, 0.024 um wide on M4 and M5 and 0.032 um wide on M6 and M7. The
abstract obstructs M1 to M7 over the whole outline except one track pitch
around each pin on its own layer, so the chip reaches a pin from outside the
outline only. The pitch and position of every group are derived in the MME
design specification, section 9.5. The bridge and the pipeline must place
their own pins facing these spans so that no bus crosses another in the
channel.

2.2 Electrical
--------------

The port budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and a load
of 5 fF on each ingress, result and scan output and 10 fF on each AXI output.
Every output that switches is driven by a buffer or a register of the block.
A neighbour with a larger load or a weaker driver must tell the block, so
that its constraints are changed.

The views carry the loads but no driving cell, because ``write_timing_model``
counts an input's driver, that of the clock port too, into every arc of the
model (see section 4). The chip times its own drivers into the block's pins.

3. Clock and port budgets
=========================

3.1 Clock
---------

``clk`` is one clock shared with the bridge and the pipeline, at 1.0 ns in
functional mode and 10 ns in scan shift. The clock uncertainty at the chip
must not exceed the block's 30 ps for setup and 10 ps for hold, and its
derates are 5% on cells and nets (10% on the SRAM macros).

The port budgets count from the arrival of ``clk`` at the block's register
nearest the mean arrival of all its registers, so the block's registers and
the neighbours' port registers are clocked together when the chip's tree
delivers ``clk`` to the block's pin early by that arrival. The latency of the
block's tree, from the ``clk`` pin with an ideal edge and the view's
derates, is listed in the following table for run route-11, together with
the insertion range over all registers that the timing models carry
(``min_clock_tree_path`` and ``max_clock_tree_path``, no derate).

========  ==================  ==================  ====================
Corner    Reference, late     Reference, early    Model insertion
========  ==================  ==================  ====================
SS        498.5 ps            428.2 ps            324.2 to 620.5 ps
TT        382.1 ps            332.6 ps            255.4 to 467.7 ps
FF        320.3 ps            274.8 ps            216.1 to 380.4 ps
========  ==================  ==================  ====================

The reference register differs by corner, since it is the register nearest
the mean at each. With the budgets' ``BUFx2_ASAP7_75t_R`` on the clock pin,
as the sign-off command times it, the mean arrival of the registers is
504.7 ps at SS, 381.5 ps at TT and 312.9 ps at FF. The sign-off command's
port-skew rule is missed in run route-11 by one port register,
``u_result.g_buffer[26].entry[18]_reg``, 52.2 ps after the mean at SS and
50.8 ps at TT against 50 ps (49.5 ps at FF), and its clock skew figure is
197.8 ps. Over all registers and SRAM clock pins the block's own measure
gave a skew of 296.8 ps at SS and 162.9 ps at FF (route-11). That includes
the SRAMs' intended lead of about 35 ps and the capture registers that the
flow clocks up to about 130 ps later for setup, so a neighbour's register
that talks to the block through a port sees only the port registers'
spread.

3.2 Port budgets
----------------

Each budget is the part of the cycle that the block leaves outside, counted
from the reference arrival of section 3.1. The budgets are listed by mode in
the following table. The minimum (hold) budget is 0 ps on every port.

==============  ==================  ==================  ==================
Ports           ``func`` (1.0 ns)   ``shift`` (10 ns)   Outside the block
==============  ==================  ==================  ==================
``ing_*``       400 ps              400 ps              Pipeline
``res_*``       400 ps              400 ps              Pipeline
``axi_*``       550 ps              550 ps              Bridge and channel
``scan_in*``    400 ps              4,000 ps            Tester
``scan_out*``   400 ps              4,000 ps            Tester
``scan_en``     held at 0           section 4.2         Scan controller
==============  ==================  ==================  ==================

``scan_en`` is held at 0 by case analysis in ``func``. In ``shift`` it is
timed as an input, and its budget is derived in section 4.2. ``rst_n`` is
asynchronous and reaches only the first stage of its synchronizer. Its path
is bounded to 1,000 ps without clock latency and has no hold check.

The view SDC files state these budgets as numbers: each input delay is its
budget plus the reference arrival of its corner (late for the maximum, early
for the minimum), and each output delay its budget less that arrival. In run
route-11 the port slacks under the view SDC matched those under the mode
file and its sign-off helper to within 0.05 ps at every port, mode and
corner.

4. Timing models
================

4.1 Models
----------

The block has a timing model for each mode at each of the three corners of
the sign-off command, as listed in the following table.

========  ==================  ======================================  ================================================  ====================
Corner    PVT                 ``func``                                ``shift``                                         Read-back, route-11
========  ==================  ======================================  ================================================  ====================
SS        0.63 V, 100 C       ``mme_SS.lib``, ``mme_SS_early.lib``    ``mme_shift_SS.lib``, ``mme_shift_SS_early.lib``  within 4.2 ps
TT        0.70 V, 25 C        ``mme_TT.lib``, ``mme_TT_early.lib``    ``mme_shift_TT.lib``, ``mme_shift_TT_early.lib``  within 2.4 ps
FF        0.77 V, 0 C         ``mme_FF.lib``, ``mme_FF_early.lib``    ``mme_shift_FF.lib``, ``mme_shift_FF_early.lib``  within 1.5 ps
========  ==================  ======================================  ================================================  ====================

The chip reads one corner in a session, the late file for max analysis and
the early file for min analysis (``read_liberty -max`` and ``read_liberty
-min``), and the models of the mode that it times. With several corners in
one session, a model's latencies would mix them. Each input has
setup and hold arcs to the rising edge of ``clk``, and each output a
clock-to-output arc as a table over its load. ``VDD`` and ``VSS`` are power
and ground pins. The models carry no derate and no clock uncertainty, so the
chip applies its own. In the ``func`` models ``scan_en`` is held at 0 and
has no arc. The ``shift`` models are written from the shift-mode SDC view,
in which ``scan_en`` is an input with a budget (section 4.2), so they also
carry its setup and hold arcs to the rising edge of ``clk``. The read-back
figures of route-11 in the table are those of its ``func`` models.

``write_timing_model`` (OpenROAD 26Q2) gives each output one arc, the late
one, and adds the load to the driver's own delay without the wire between
driver and pin. On run route-03 at SS the earliest change of some outputs
came up to 180 ps before that arc, and the AXI address outputs were up to
56 ps slower than the arc at 10 fF. The models are therefore corrected after
writing. Each output's tables get a straight line in the load that makes
them equal the block's late (or, in the early file, early) clock-to-output
with no load and with twice the budgeted load, and the output's capacitance,
which is its wire inside the block, is set to zero so that it does not count
again at the chip.

The read-back times each model in a one-instance top and compares its port
slacks with those of the flat block (netlist and SPEF in OpenSTA) in the
same mode and at the same corner, both with ports at the clock edge, the
budgeted loads, no derate and no uncertainty. The error allowed is 10 ps.
Each figure's arc must also stand in the file that serves it, because the
timer takes an arc that the early file lacks from the late one without a
warning. The largest errors of run route-11 are listed in the following
table, as the model's slack less the flat block's.

========  ==============  ==============  ==================  ==================
Corner    Input setup     Input hold      Clock to output     Early output
========  ==============  ==============  ==================  ==================
SS        0.0 ps          0.0 ps          -2.9 ps             +4.2 ps
TT        0.0 ps          0.0 ps          -1.7 ps             +2.4 ps
FF        0.0 ps          0.0 ps          -1.1 ps             +1.5 ps
========  ==============  ==============  ==================  ==================

``rst_n`` is not judged. Its path is bounded by the exception of section
3.2, which no Liberty arc can hold, and the model gives it an ordinary setup
arc (at SS in run route-11, a slack of 1,351.8 ps in the model against
894.5 ps in the flat block). The chip must bound its own reset path into the block
as the block's constraints do.

4.2 Scan enable in shift mode
-----------------------------

In ``shift`` mode ``scan_en`` has no case analysis. It is an input of
``clk`` with a budget, counted like every other budget from the reference
arrival of section 3.1. The sign-off command's slack check therefore times
setup and hold at 10 ns, at SS, TT and FF, from the port through its input
buffer (``input_scan_en``, a ``BUFx2_ASAP7_75t_R`` beside the pin) and its
buffer tree to the SE pin of every scan flop and the test enable of every
clock gate. In ``func`` mode ``scan_en`` stays at 0 by case analysis. The
chip must meet the budget in the following table at every corner, which the
shift-mode SDC views state as numbers (section 3.2) and the shift-mode
models as arcs.

=========  ==========  ======================================================
Limit      Budget      Meaning for the chip
=========  ==========  ======================================================
Maximum    4,000 ps    ``scan_en`` has settled 4,000 ps after the reference
                       arrival (setup)
Minimum    0 ps        ``scan_en`` changes no earlier than the reference
                       arrival (hold)
=========  ==========  ======================================================

The budget was derived from the tree database of run route-12 with
placement estimates (run scan-en-01), whose figures are listed in the
following table. The reference arrivals include the budgets'
``BUFx2_ASAP7_75t_R`` on the clock pin, as the sign-off command times them.
The SE pins are those of 20,995 scan flops and 207 clock gates.

=========================================  ============  ============  ============
Figure                                     SS            TT            FF
=========================================  ============  ============  ============
Reference arrival, late and early (ps)     560.2, 479.8  418.9, 359.9  341.7, 291.1
Port to the latest SE pin                  1,028.2 ps    721.4 ps      574.8 ps
Port to the earliest SE pin                181.8 ps      123.4 ps      90.7 ps
Setup slack of ``scan_en`` paths           +4,697.5 ps   +5,072.2 ps   +5,260.3 ps
Hold slack of ``scan_en`` paths            +77.5 ps      +50.2 ps      +27.8 ps
=========================================  ============  ============  ============

For setup, the worst path at SS ends at the test enable of bank 5's
pipeline gate (``u_bank[5].u_bank.u_icg``), 887.2 ps after the port. That
gate is clocked 292.7 ps before the reference and has a setup time of
92.6 ps, so with the 30 ps uncertainty the block needs 1,302.5 ps of the
10 ns cycle, and setup at SS would hold up to a maximum budget of
8,697.5 ps. The budget gives the chip 4,000 ps, the share that the scan data
ports leave to the tester (40% of the shift period). At SS that is 4,560 ps
after the clock edge at the block's ``clk`` pin, which leaves the scan
controller time for its clock-to-output and a buffered route to each of the
four blocks, and it keeps about 4.7 ns of setup slack for later layouts of
the tree.

For hold, the earliest SE pin at FF, that of a scan flop in bank 0
(``u_bank[0].u_bank.g_entry[3].entry[29]_reg``), is reached 90.7 ps after
the port. Its clock arrives 49.1 ps after the reference's early
arrival and its hold time is 3.7 ps, so with the 10 ps uncertainty a change
of ``scan_en`` at the reference arrival leaves 27.8 ps. The minimum budget
is therefore 0 ps, as on every other port, and the tree needs no hold
repair. A scan controller on ``clk`` meets it when the chip's tree clocks
the controller's register no earlier than the block's reference register,
since its clock-to-output and its route then come on top. A controller
clocked at the block's ``clk`` pin must instead hold ``scan_en`` until the
reference's early arrival, 291.1 ps after that edge at FF.

These figures rest on placement estimates (run scan-en-01). The flow's
repairs give ``scan_en`` this minimum budget from the tree stage on, and
on the routed database of run route-19 the sign-off command reads hold
on ``scan_en`` paths met at every corner, so the minimum budget of 0 ps
holds. Run eco-guard-02, made on route-18 before the repairs had the
budget, misses it by 18.6 ps at SS, 24.5 ps at TT and 27.2 ps at FF on
the scan enables of three merge registers (``u_result.merged_data[39]``,
``[35]`` and ``[7]``) that the tree clocks later for setup: there the
controller must hold ``scan_en`` 27.2 ps past the reference's arrival at
FF. The committed views of both runs carry the budget and the shift-mode
arcs of ``scan_en``.

5. Reset
========

``rst_n`` is active low and asynchronous to ``clk``. The block synchronizes
both its fall and its rise. It must be held low for at least 4 cycles of
``clk`` (MME design specification, section 7.2). From the second edge after
the fall, or the third when the fall lands in the synchronizer's setup and
hold window, every handshake output of the block is low. The AXI outputs are
gated by the synchronized reset as well as by the AXI manager's own reset. The
block leaves reset, runs its sweep and raises ``ing_ready`` at most 270
cycles after ``rst_n`` rises.

The bridge's AXI port must be reset by the same ``rst_n``, because the block
keeps no state of a transaction across a reset and cannot pair a response
with a request that it no longer tracks. The block assumes the following of
the bridge.

- Its AXI port is in reset, with every valid and ready output low, at the
  latest from the fourth edge after ``rst_n`` falls until ``rst_n`` rises.
- A reset discards every transaction in flight at the port, including write
  data accepted without its address and responses not yet taken.
- It has left reset within 256 cycles after ``rst_n`` rises. The block starts
  no AXI transaction in that time, because its sweep is running.

The pipeline, which drives the ingress stream and takes the result stream,
may keep its own reset. A request accepted in the cycle before the block's
ports close is discarded, and so is every result in flight.

6. Power
========

6.1 Supply pins
---------------

The block has one supply, VDD at 0.7 V nominal, and one ground, VSS. Its
supply pins are the straps of its grid on M8 and M9, listed in the following
table from the abstract of run route-11.

=====  =====  ======  ===========  ===========  ==================================
Net    Layer  Straps  Width        Pitch        Extent
=====  =====  ======  ===========  ===========  ==================================
VDD    M9     30      2.0 um       10.8 um      x from 6.46 um, y 1.071 to 164.979
VSS    M9     31      2.0 um       10.8 um      x from 1.06 um, y 1.071 to 164.979
VDD    M8     15      2.0 um       10.8 um      y from 7.96 um, x 3.396 to 327.940
VSS    M8     15      2.0 um       10.8 um      y from 2.56 um, x 1.060 to 327.060
=====  =====  ======  ===========  ===========  ==================================

The chip connects to the M9 straps. It must feed every M9 strap of a rail at
least every 50 um along its length, and route no signal over the block.

6.2 IR drop
-----------

The static IR drop is limited to 3% per rail, from the chip's bumps to the
cells, and in the chip the drops of the levels add. The MME design
specification, section 10.2, gives the block 1% (7 mV) for its own grid from
its M9 pins down and leaves 2% to the levels above. The block's drop is
judged with its grid fed at a model of the bump array rather than over whole
straps: a checkerboard of 25 um with VDD and VSS alternating, so each rail
has a bump every 50 um along both axes, each bump a 16 um pad over the M9
straps, and every strap of the rail under a pad fed at the pad's centre line
and at both of its edges (``scripts/bump_sources.tcl`` writes
``signoff/bumps.toml``). The array is centred on the block, since its place
under the chip's array is not known.

At the block's power of 122.4 mW at TT, the sign-off run of route-11 gave a
drop of 1.14% (8.0 mV) on VDD and 1.35% (9.5 mV) on VSS, the worst on VSS at
the SRAM clock buffer beside the log SRAMs. Both are within the 3% limit but
above the block's 1% share, so the chip has 1.86% on VDD and 1.65% on VSS
for its own levels rather than 2%. These figures include the drop along the
M9 straps from the modelled bumps. A chip whose
bumps of one rail lie further apart than 50 um, or away from the M9 straps,
must check the drop again with its own array.

7. Scan
=======

The block has 16 scan chains, all on ``clk`` and its rising edge, stitched
after global placement by location (``flow/global_place.tcl``) and ordered
again by clock leaf once the tree is built (``flow/scan_order.tcl``). Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``. Every flop but the two of the
reset synchronizer is a scan flop (``SDFH``), 20,965 in all. The chains of
run route-11 are listed in the following table.

==================================  ========  ==============================
Chains                              Flops     Data at ``scan_out``
==================================  ========  ==============================
0, 1, 2, 4, 5, 7, 8, 10, 11,        1,310     As shifted in
13, 14
3, 6, 9, 12, 15                     1,311     Inverted
==================================  ========  ==============================

The scan flops have only an inverted output, so each stage inverts and a
chain of odd length delivers its data inverted. While the chains shift,
``scan_en`` is high, which also opens every clock gate, and ``clk`` runs at
100 MHz or less. Each change of ``scan_en`` must keep to the budget of
section 4.2.
A full load takes 1,311 shift cycles. The scan shift simulation of the
routed netlist of run route-11 passed through all 16 chains.

8. Neighbours
=============

The block assumes the following of the chip around it.

- The classifier sends a ``TIME`` beat when it has sent no timestamp for
  2^14 units, and its timestamps never decrease except at a wrap (MME
  interface specification, section 5.1).
- The pipeline takes results at full rate for the block's stated throughput.
  While ``res_ready`` is low, ingress pauses once the 64-beat result buffer
  is committed.
- The bridge accepts single-beat INCR bursts of 32 bytes with ID 0, byte
  strobes on half a beat, and at most one outstanding transaction, and
  returns OKAY or EXOKAY for a completed access.
- Software writes ``HOST_BASE`` only while no migration is queued or running.
- No chip signal is routed over the block. It uses M1 to M7 for signals and M8
  and M9 for its own grid, and ASAP7 has no routing layer above M9.
- A late change adds an overflow guard beside the log as an ECO on the closed
  database. It moves no macro, pin or edge of the outline, so the views of
  section 1 change only inside the block (section 1.3).
