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
document states what the chip must provide and what the block assumes of its
neighbours.

1. Deliverables
===============

The views handed to the chip are listed in the following table. Each is to
be built by the project's Makefile from the closed database, and again for
the late ECO. None exists yet, because the flow runs so far end at placement
and no clock tree, routing or sign-off run has been made.

=================  ===============================================================
View               Contents
=================  ===============================================================
GDS                Full layout, macros included
LEF                Abstract with pins, obstructions on M1 to M9, supply pins on M9
Liberty            Timing model at SS (0.63 V, 100 C) and FF, one file per corner
Netlist            Gate-level Verilog of the closed block
SPEF               Extracted parasitics of the block
SDC                The block's ``func`` and ``shift`` constraints
=================  ===============================================================

At 6 banks the block contains 14 macros of the ASAP7 platform (six
``fakeram_256x128``, four ``fakeram_256x64``, two ``fakeregfile_128x64`` and
two ``fakeram7_64x256``). The chip
must read the same LEF and GDS of these macros as the block did. Their Liberty
views are typical only (0.7 V, 25 C), so the block's timing through them
carries a 10% derate each way, and the timing model's figures on those paths
are estimates. The platform has no usable simulation model for
``fakeram7_64x256`` and ``fakeregfile_128x64``. A chip-level simulation of the
block's RTL must use the project's own models of all four macros.

2. Pins
=======

2.1 Order and edges
-------------------

Every interface pin is on the south edge, on M5 and M7, in the order that the
neighbours froze, from west to east: AXI4 AW, W, B, AR, R, then ingress, then
result. Within each channel the signals follow the order of the MME interface
specification, section 1, and each bus runs LSB first. Clock, reset and scan
are on the west edge on M4 and M6, from south to north ``scan_in[15:0]``,
``scan_en``, ``rst_n``, ``clk`` and ``scan_out[15:0]``. No pin is on the north
or east edge. The pin counts per edge are listed in the following table.

===========  ===========================================  =======
Edge         Groups                                       Pins
===========  ===========================================  =======
South        AXI4 AW, W, B, AR, R                         722
South        Ingress (``ing_*``)                          66
South        Result (``res_*``)                           34
West         ``clk``, ``rst_n``, ``scan_en``              3
West         ``scan_in[15:0]``, ``scan_out[15:0]``        32
===========  ===========================================  =======

The pitch and the position of every group are derived in the MME design
specification, section 9.5. The AXI pins run from 4.992 to 143.424 um from
the west end of the south edge at a pitch of 0.192 um, and the ingress and
result pins span 19 um at the centre of the edge. The clock, reset and scan
pins stand 0.96 um apart. The bridge and the pipeline must place
their own pins facing these spans so that no bus crosses another in the
channel.

2.2 Electrical
--------------

The block's port budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and
a load of 5 fF on each ingress and result output and 10 fF on each AXI output.
Every output that switches is driven by a buffer or a register of the block.
A neighbour with a larger load or a weaker driver must tell the block so that
its constraints are changed.

3. Clock
========

``clk`` is one clock shared with the bridge and the pipeline, at 1.0 ns in
functional mode and 10 ns in scan shift. The budgets of the ports are listed
in the following table. Each delay is the part of the cycle that the block
leaves outside, counted from the mean arrival of ``clk`` at the block's
registers.

==============  =================  =================  ==========================
Ports           Input delay max    Output delay max   Minimum (hold)
==============  =================  =================  ==========================
``ing_*``       400 ps             400 ps             0 ps
``res_*``       400 ps             400 ps             0 ps
``axi_*``       550 ps             550 ps             0 ps
``scan_*``      40% of period      40% of period      0 ps
==============  =================  =================  ==========================

Because the budgets count from the mean arrival at the registers, the chip's
clock tree must deliver ``clk`` to the block's pin early by the block's own
insertion delay, which the Liberty timing model gives, so that the block's
registers and the neighbours' port registers are clocked together. The AXI
budget of 550 ps outside includes the channel between the block and the
bridge. The clock uncertainty at the chip must not exceed the block's 30 ps
for setup and 10 ps for hold, and its derates are 5% on cells and nets.

4. Reset
========

``rst_n`` is active low and asynchronous to ``clk``. The block synchronizes
both its fall and its rise. It must be held low for at least 4 cycles of
``clk`` (MME design specification, section 7.2). From the second edge after
the fall, or the third when the fall lands in the synchronizer's setup and
hold window, every handshake output of the block is low. The AXI outputs are
gated by the synchronized reset as well as by the AXI manager's own reset. The block leaves
reset, runs its sweep and raises ``ing_ready`` at most 270 cycles after
``rst_n`` rises.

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

5. Power
========

The block has one supply, VDD at 0.7 V nominal, and one ground, VSS. Its
supply pins are the M9 straps of both nets, 0.96 um wide at a pitch of
10.8 um per net, each running the full height of the block. The chip's grid must
connect to every M9 strap at least every 50 um along its length.

The static IR drop is limited to 3% per rail, from the chip's bumps to the
cells. The block's drop is judged with the grid fed at a model of the bump
array rather than over whole straps. The model is a checkerboard of 25 um,
with VDD and VSS alternating, so each rail has a bump every 50 um along both
axes, and each bump has a 16 um pad over the M9 straps. Every strap of the
rail under a pad is fed at the pad's centre line and at both of its edges.
The array is centred on the block, since its place under the chip's array is
not known. The feed points are generated from the power grid
(``scripts/bump_sources.tcl`` writes ``signoff/bumps.toml``). A chip whose
bumps of one rail lie further apart than 50 um, or away from the M9 straps,
must check the drop again with its own array.

The block's estimated power is 97 mW at 8 banks, of which 52 mW is the stated
SRAM power and 45 mW the estimated logic of the first synthesis, which draws
139 mA on each rail. At 6 banks the SRAM power falls to 44 mW. These are
estimates, and no power check of a placed or routed layout has been run.

6. Neighbours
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
  section 1 change only inside the block.
