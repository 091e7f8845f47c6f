.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, packets, results and registers of the MME
.. ----------------------------------------------------------------------

=========================================
MME interface specification
=========================================

The meter-state migration engine (MME) meters packets for one packet pipeline.
It takes meter requests and configuration packets on a 64-bit ingress stream,
returns one result packet for each request on a 32-bit result stream, and
moves meter records to and from host memory over an AXI4 manager port. This
document gives everything that is visible at the ports, fully enough to build
a checking model from it. Internal structure is in the design specification.

The block is built in two versions. The closed design is the frozen block.
The design with the guard adds the overflow guard of section 11 as a late
change and reads version 0x02 in its ``ID`` register. Everything in this
document applies to both, except where a sentence or a table row names one
of them.

1. Ports
========

The block has one clock, ``clk``, and one reset, ``rst_n``. Every port below
is sampled or launched on the rising edge of ``clk``. The ports are listed in
the following table.

=================  =====  =====  ===============================================
Port               Dir    Bits   Function
=================  =====  =====  ===============================================
``clk``            in     1      Core clock, 1.0 GHz
``rst_n``          in     1      Reset, active low, asynchronous to ``clk``
``ing_valid``      in     1      Ingress beat valid
``ing_ready``      out    1      Ingress beat accepted when high with valid
``ing_data``       in     64     Ingress beat
``res_valid``      out    1      Result beat valid
``res_ready``      in     1      Result beat taken when high with valid
``res_data``       out    32     Result beat
``axi_awid``       out    4      Write address ID (always 0)
``axi_awaddr``     out    48     Write address
``axi_awlen``      out    8      Burst length minus one (always 0)
``axi_awsize``     out    3      Beat size (always 5, 32 bytes)
``axi_awburst``    out    2      Burst type (always 1, INCR)
``axi_awlock``     out    1      Always 0
``axi_awcache``    out    4      Always 4'b0010
``axi_awprot``     out    3      Always 0
``axi_awqos``      out    4      Always 0
``axi_awvalid``    out    1      Write address valid
``axi_awready``    in     1      Write address ready
``axi_wdata``      out    256    Write data
``axi_wstrb``      out    32     Write strobes
``axi_wlast``      out    1      Always 1
``axi_wvalid``     out    1      Write data valid
``axi_wready``     in     1      Write data ready
``axi_bid``        in     4      Write response ID (ignored)
``axi_bresp``      in     2      Write response
``axi_bvalid``     in     1      Write response valid
``axi_bready``     out    1      Write response ready
``axi_arid``       out    4      Read address ID (always 0)
``axi_araddr``     out    48     Read address
``axi_arlen``      out    8      Always 0
``axi_arsize``     out    3      Always 5
``axi_arburst``    out    2      Always 1
``axi_arlock``     out    1      Always 0
``axi_arcache``    out    4      Always 4'b0010
``axi_arprot``     out    3      Always 0
``axi_arqos``      out    4      Always 0
``axi_arvalid``    out    1      Read address valid
``axi_arready``    in     1      Read address ready
``axi_rid``        in     4      Read ID (ignored)
``axi_rdata``      in     256    Read data
``axi_rresp``      in     2      Read response
``axi_rlast``      in     1      Last read beat (ignored, bursts are single beats)
``axi_rvalid``     in     1      Read data valid
``axi_rready``     out    1      Read data ready
``scan_en``        in     1      Scan shift enable, low in functional mode
``scan_in``        in     16     Scan chain inputs
``scan_out``       out    16     Scan chain outputs
=================  =====  =====  ===============================================

Both streams follow the usual valid and ready rules. A beat is transferred on
a rising edge at which valid and ready are both high. A sender holds its beat
and its valid high until the beat is transferred. A receiver may raise or drop
ready at any edge, whatever the state of valid. The AXI4 port follows the AXI4
protocol with single-beat bursts and at most one outstanding transaction.

The scan ports are for test only. In functional mode ``scan_en`` is low,
``scan_in`` is ignored and ``scan_out`` carries no defined value.

2. Ingress packets
==================

A request is one ingress packet of one or three beats. Bits [63:60] of the
first beat give its kind. The kinds and their layouts are listed in the
following table. Fields not listed are ignored.

======  ================  ======  ===========================================================
Kind    Name              Beats   First-beat fields
======  ================  ======  ===========================================================
0x0     ``UPDATE``        1       [59:48] handle, [47:32] length, [31:16] timestamp, [15:0] tag
0x1     ``RECORD_WRITE``  3       [59:48] handle, [15:0] tag
0x2     ``RECORD_READ``   1       [59:48] handle, [15:0] tag
0x3     ``LOC_WRITE``     1       [59:48] handle, [47:32] location entry, [15:0] tag
0x4     ``LOC_READ``      1       [59:48] handle, [15:0] tag
0x5     ``REG_WRITE``     1       [55:48] register address, [47:16] data, [15:0] tag
0x6     ``REG_READ``      1       [55:48] register address, [15:0] tag
0x7     ``MIGRATE``       1       [59:48] handle, [47:32] destination entry, [15:0] tag
0x8     ``TIME``          1       [31:16] timestamp
0x9-F   reserved          1       [15:0] tag
======  ================  ======  ===========================================================

The second and third beats of ``RECORD_WRITE`` carry record bits [63:0] and
[127:64]. Beats of one packet may be separated by idle cycles, and no beat of
another packet can come between them.

The length of an ``UPDATE`` is in bytes. Its timestamp counts in units chosen
by the classifier (nominally 8 ns), and the rate codes are in bytes per unit.
A ``TIME`` beat only advances the block's time and produces no result. The
classifier sends one when it has sent no timestamp for 2^14 units.

3. Result packets
=================

Every request except ``TIME`` produces exactly one result packet, whose first
beat is a header with the layout in the following table.

=========  ========  ====================================================================
Bits       Field     Meaning
=========  ========  ====================================================================
[31:16]    tag       The request's tag
[15:12]    status    See the status table
[11:8]     kind      The request's kind
[7:2]      zero
[1:0]      color     ``UPDATE`` with status OK: 0 green, 1 yellow, 2 red; otherwise 3
=========  ========  ====================================================================

The number of beats in a result packet depends only on the request's kind, as
shown in the following table. Data beats follow the header without gaps in
the packet and carry zero when the status is not OK.

================  =======  ======================================================
Kind              Beats    Data beats
================  =======  ======================================================
``RECORD_READ``   5        Record bits [31:0], [63:32], [95:64], [127:96]
``LOC_READ``      2        [15:0] location entry, [31:16] zero
``REG_READ``      2        Register value
all others        1        None
================  =======  ======================================================

The status codes are listed in the following table.

======  ==============  ================================================================
Code    Name            Meaning
======  ==============  ================================================================
0       ``OK``          Done
1       ``HOST``        The handle's record is in host memory, nothing metered
2       ``UNMAPPED``    The handle is unmapped
3       ``NO_RECORD``   The handle maps to a bank slot whose record is not valid
4       ``BUSY``        Refused because the handle or slot is under migration, or the
                        migration queue is full
5       ``AXI_ERROR``   A migration ended on an AXI error response
6       ``SLOT_BUSY``   A migration's destination slot holds a valid record
7       ``BAD``         Reserved kind, bad register address, or bad location entry
======  ==============  ================================================================

Results of one handle leave in the order in which their requests were
accepted. The result of a ``MIGRATE`` command is sent when the migration
ends, so it may follow results of later requests to its handle. In the
design with the guard, the result of an update refused by the guard may leave
before the results of earlier logged requests of its handle (section 11.3).
Results of different handles, and of requests that name no handle, may leave
in any order. The tag is returned so that the classifier can match
them. A multi-beat result packet is never interleaved with another.

4. Location table
=================

Each of the 4,096 handles has a 16-bit location entry, laid out as in the
following table. After reset every entry is unmapped.

=========  ========  ======================================================================
Bits       Field     Meaning
=========  ========  ======================================================================
[15:14]    state     0 unmapped, 1 bank, 2 host, 3 frozen (read only, under migration)
[13:12]    zero
[11:8]     bank      Bank number, below ``NUM_BANKS``, when the state is 1
[7:0]      slot      Slot in that bank, when the state is 1
=========  ========  ======================================================================

``LOC_WRITE`` writes an entry. It returns ``BAD`` and changes nothing when the
state is 3, or the state is 1 and the bank is not below ``NUM_BANKS``. Bits
[13:12] are stored as zero, and for states 0 and 2 so are the bank and slot
fields. It returns ``BUSY``
for the handle under migration. ``LOC_READ`` returns the entry, or, for the
handle under migration, state 3 with the bank and slot of its source (zero if
the source is host memory).

5. Meter records
================

Each bank slot holds one 128-bit record of a two-rate three-color meter
(RFC 2698, color-blind). Its fields are listed in the following table. After
reset every record is all zero, and so not valid.

===========  ===========  ==========================================================
Bits         Field        Meaning
===========  ===========  ==========================================================
[19:0]       ``tc``       Committed bucket tokens, bytes
[39:20]      ``tp``       Peak bucket tokens, bytes
[59:40]      ``cbs``      Committed burst size, bytes
[79:60]      ``pbs``      Peak burst size, bytes
[87:80]      ``cir``      Committed rate code
[95:88]      ``pir``      Peak rate code
[119:96]     ``last``     Time of the last update, extended time units
[126:120]    reserved     Stored as written
[127]        ``valid``    Record valid
===========  ===========  ==========================================================

A rate code holds a mantissa in bits [3:0] and an exponent in bits [7:4]. The
rate is mantissa times 2 to the exponent bytes per unit, so code 0x00 is rate
zero.

5.1 Extended time
-----------------

The block keeps a 24-bit time. Its low 16 bits are the timestamp of the last
``UPDATE`` or ``TIME`` beat accepted. Its high 8 bits count wraps: they are
incremented when an accepted timestamp is smaller than the low 16 bits before
it. Timestamps must not decrease except at a wrap. After reset the time is
zero. The extended time ``T`` of an ``UPDATE`` is the block's time after its
own timestamp has been taken.

5.2 Metering
------------

An ``UPDATE`` of length ``L`` at time ``T`` to a valid record is computed as
follows, with all values unsigned.

1. ``elapsed = min((T - last) mod 2^24, 2^20 - 1)``
2. ``refill_c = min((elapsed * cir[3:0]) << cir[7:4], 2^20 - 1)``, and ``refill_p`` alike with ``pir``
3. ``c = min(tc + refill_c, cbs)`` and ``p = min(tp + refill_p, pbs)``
4. If ``p < L`` the color is red and the buckets stay ``c`` and ``p``.
   Otherwise, if ``c < L`` the color is yellow and ``p`` becomes ``p - L``.
   Otherwise the color is green and both become ``c - L`` and ``p - L``.
5. The record's ``tc`` and ``tp`` take the new bucket values and ``last``
   takes ``T``. The other fields are unchanged.

The elapsed time saturates at 2^20 - 1 units, at which every bucket with a
nonzero rate is full, because no burst size exceeds 2^20 - 1. A meter left
idle for longer than 2^24 units (134 ms at 8 ns) sees its idle time modulo
2^24. Software that can leave a meter idle that long must update it before
then (an ``UPDATE`` of length 0 will do), because a ``RECORD_READ`` changes no
field.

An ``UPDATE`` to a handle in host memory returns ``HOST``, one to an unmapped
handle returns ``UNMAPPED`` and one to an invalid record returns
``NO_RECORD``. None of them changes a record.

5.3 Record access
-----------------

``RECORD_READ`` returns the record with every earlier accepted operation on
it applied. It does not refill the buckets. ``RECORD_WRITE`` writes bits
[95:0] and [127:120] as given and sets ``last`` to the block's time when the
request was accepted. Writing ``valid`` as 0 frees the slot. Both return
``UNMAPPED`` or ``HOST`` and do nothing when the handle is not in a bank.
Both return ``BUSY`` and do nothing for the handle under migration, and
``RECORD_WRITE`` also for any handle that maps to the source or destination
slot of the migration in progress.

6. Migration
============

``MIGRATE`` moves the handle's record from where it is to the destination
given by its entry (state 1 with a bank and slot, or state 2 for host
memory). The destination entry is stored, and read back by ``LOC_READ``, as
given, so it must hold zero in bits [13:12], and for state 2 also in the bank
and slot fields. Commands wait in a queue of four and run one at a time in
their order of acceptance. The running command keeps its place in the queue
until its result is sent, so four commands in all can be queued or running,
and ``STATUS[18:16]`` counts it. A command that finds the queue full returns
``BUSY`` at once. The result of a command is sent when it ends. The outcomes
are listed in the following table, checked in this order when the command
starts.

================================================================  ===============
Case                                                              Status
================================================================  ===============
Destination state 0 or 3, or state 1 with a bank not below
``NUM_BANKS``                                                     ``BAD``
Handle unmapped                                                   ``UNMAPPED``
Destination equal to the source, or host to host                  ``BAD``
Destination slot holds a valid record                             ``SLOT_BUSY``
AXI response other than OKAY (0) or EXOKAY (1)                    ``AXI_ERROR``
Otherwise                                                         ``OK``
================================================================  ===============

A source record whose valid bit is clear is moved like any other, with
``OK``.

Every command that runs, except one with a bad destination, freezes its handle
from its start until its result is sent, whatever the outcome. Its ``UPDATE``
requests accepted after the freeze are held in the pending-update log of 256
entries and are applied at the destination, in their order of acceptance, once
the record is there. Requests accepted before the freeze are applied at the
source before the record is copied. Every update is applied exactly once,
whatever the outcome. In the design with the guard, an update that finds 193
or more entries in the log is refused instead of held, and is never applied
(section 11). On success, the location entry becomes the destination, and a
source bank slot is cleared to an all-zero record. The source slot is cleared
for moves to another bank and for moves to host memory alike, so that it can
be the destination of a later load. A ``HOST`` status is returned for a logged
update whose handle has moved to host memory. On an error the record stays at
its source, the entry is unchanged, and the logged updates are applied there.

Software must not send an ``UPDATE`` or ``RECORD_READ`` through another
handle that names the source or destination slot of the migration in
progress. Such an update meets the source slot as it stands and is lost by
the source clear.

A record in host memory lives at byte address ``HOST_BASE * 2^16 + handle * 16``,
as 16 bytes in little-endian order (record bit 0 is bit 0 of the lowest
byte). A move to host memory writes one 32-byte beat at
``AWADDR = {HOST_BASE, handle[11:1], 5'b0}`` with ``WSTRB`` 0x0000FFFF for an
even handle and 0xFFFF0000 for an odd one, the record in the selected half
and zero in the other. A load from host memory reads the same beat and takes
the selected half. The write's response has been received before the load
of a later command is issued, so the load returns the written record.

7. Registers
============

``REG_WRITE`` and ``REG_READ`` reach the registers in the following table by
their 8-bit address. An address not listed, or a write to a read-only
register, returns ``BAD`` and changes nothing. A read returns zero data with
``BAD`` for an address not listed. Address 0x07 is listed in the design with
the guard only, so the closed design treats it as not listed.

=========  ====================  ======  =========  ===============================================
Address    Name                  Access  Reset      Contents
=========  ====================  ======  =========  ===============================================
0x00       ``ID``                RO      see text   [31:16] 0x4D4D, [15:8] version, [7:0] ``NUM_BANKS``
0x01       ``HOST_BASE``         RW      0          Host address bits [47:16]
0x02       ``STATUS``            RO      0          [8:0] log occupancy, [12] migration running,
                                                    [18:16] commands queued or running, other
                                                    bits zero
0x03       ``UPDATES``           RO      0          ``UPDATE`` requests metered with status OK, wrapping
0x04       ``LOGGED``            RO      0          Requests written to the log, wrapping
0x05       ``MIGRATIONS``        RO      0          Migrations ended with OK, wrapping
0x06       ``MIGRATION_ERRORS``  RO      0          Migrations ended with ``AXI_ERROR`` or ``SLOT_BUSY``, wrapping
0x07       ``GUARDED``           RO      0          [15:0] updates refused by the guard, saturating,
                                                    [31:16] zero (design with the guard only)
=========  ====================  ======  =========  ===============================================

The version field of ``ID`` reads 0x01 in the closed design and 0x02 in the
design with the guard.

Counter and status reads are not ordered against requests still in the
pipeline. A read returns the value of some cycle between the acceptance of
the read and its result. ``HOST_BASE`` must be written only while no
migration is queued or running.

8. Ordering where requests meet
===============================

The outcome wherever two requests meet on one meter, location word or
resource is given in the following table. "Earlier" and "later" refer to the
order of acceptance at the ingress port.

==========================================================  =========================================================
Requests                                                    Outcome
==========================================================  =========================================================
Two ``UPDATE`` requests to one handle                       The later sees the buckets and time that the earlier left
``UPDATE`` and ``RECORD_READ`` of one handle                The read includes every earlier update and no later one
``UPDATE`` and ``RECORD_WRITE`` of one handle               Applied in order of acceptance
``UPDATE`` and each step of a migration of its handle       Applied once, in order, at source or destination as in
                                                            section 6, unless the guard refuses it
Refused ``UPDATE`` and earlier logged requests, one handle  The refused result may leave first (design with the
                                                            guard, section 11.3)
``RECORD_WRITE`` or ``RECORD_READ`` during a migration      ``BUSY`` as in section 5.3
Two ``LOC_WRITE`` requests to handles of one table word     Both take effect, in order of acceptance
``LOC_WRITE`` and any later request to the same handle      The later request sees the new entry
``LOC_WRITE`` to the handle under migration                 ``BUSY``, entry unchanged
A move to host memory and a later load of the same handle   The load returns the record that was written
Two ``MIGRATE`` commands of one handle                      Run in order, the second from where the first left it
Two ``MIGRATE`` commands to one destination slot            The second returns ``SLOT_BUSY`` if the first succeeded
Register reads and requests in flight                       Free, as in section 7
Results of different handles                                Free, as in section 3
==========================================================  =========================================================

9. Rates and latency
====================

The block accepts one ingress beat per cycle while ``res_ready`` is high and
no bank receives more than half of the bank operations, counted over any
eight consecutive requests. A longer run of requests to one bank fills its
queue, and ingress then pauses until the bank has caught up. A bank takes one
operation every second cycle, so a single meter is updated at most every
second cycle and a hot meter holds ingress to that rate.

The result port carries one beat per cycle, so the rate of one request per
cycle holds for requests whose result is one beat (``UPDATE``,
``RECORD_WRITE``, ``MIGRATE``). Each further beat of a longer
result (four for ``RECORD_READ``, one for ``LOC_READ`` and ``REG_READ``)
takes a cycle of the result port, and over a sustained stream ingress gives
at least that cycle back as a pause. A sustained stream of ``LOC_READ`` and
``REG_READ`` requests is accepted at 0.45 per cycle, with the result port busy
in 90% of cycles. A probe with one ``RECORD_READ`` among forty
requests to the loaded bank paused ingress for about four cycles a read
(MME top-level testbench, section 6).

A ``LOC_WRITE`` needs a read and a write cycle of its single-port location
SRAM, so a stream of ``LOC_WRITE`` requests is accepted at 0.45 per cycle or
more. Under ``UPDATE`` requests at one per cycle to handles that share one
location SRAM (equal handle bits [3:2]), a location write finds every cycle
of that SRAM taken by lookups, and waits until ingress pauses for it as
listed below. With no bank taking more than two of any eight such requests,
each ``LOC_WRITE`` among them costs one ingress cycle and each migration
three, and more where the replay of its log meets a bank queue that the
traffic has filled to its stop: an operation that the replay holds for a
bank counts in that queue's stop (MME design specification, section 3.3).

An ``UPDATE`` to a bank-resident handle, accepted when no other request is in
the block and with ``res_ready`` high, returns its result at most 12 cycles
after its acceptance, counted from the edge that accepts the request to the
edge that takes its result.

Ingress pauses, and no result or request is ever lost, in these cases:

- the result FIFO of 64 beats cannot take the results of every request
  already accepted,
- two location writes wait for their SRAM,
- a location write or a migration's access to the table has waited 64
  cycles for its SRAM (one cycle each time),
- a replayed request finds fewer free result credits than its result beats
  plus the 5 kept for ingress,
- a bank queue or the log could overflow from the requests in flight,
- a frozen handle's update meets a full log (closed design, see
  section 11.5 for the design with the guard),
- a migration has held 15 requests of its handle in the log after its
  outcome was decided,
- the reset sweep is running.

While the result port is fully loaded, each replayed request delays one
result beat. At full rate the result FIFO carries a backlog of about 45 such
beats before ingress pauses. This is the 64 beats less the 12 or 13 held by
the results of the requests accepted in the last 12 or 13 cycles, the 5 kept
for ingress and the replayed beat itself. From then on each further replay
pauses ingress for one cycle with ``res_ready`` high, or for up to five
cycles when its result has five beats.

The outcome of a migration is decided when its record has reached the
destination, or when the command is found to end with ``UNMAPPED``, ``BAD``,
``SLOT_BUSY`` or ``AXI_ERROR``. A request of the handle that is accepted
after that is held in the log only while earlier requests of the handle are
still held (section 6). The fifteenth request held in this way pauses
ingress until the migration has replayed the log and unfrozen the handle.
With ``res_ready`` high the pause lasts at most one cycle for each result
beat that the block owes when it begins (beats in the result FIFO, and the
results of accepted requests, held ones included), plus 3 cycles for each
held request, plus 20 cycles. With a full result FIFO and the 257 requests
that the log can hold, all ``RECORD_READ``, that is at most 2,140 cycles. A
migration therefore ends within a bound of its outcome under any traffic to
its handle, and the next command then starts.

10. Reset
=========

``rst_n`` is synchronized inside the block, both as it falls and as it
rises. It must be held low for at least 4 cycles of ``clk``. From the second
rising edge after ``rst_n`` falls (the third when the fall comes too close
to the first edge to be sampled there), ``ing_ready``, ``res_valid`` and every AXI valid and ready output are
low, and they change only at rising edges of ``clk``. Every request, result
and migration in flight is then discarded. The bridge's AXI port must be
reset by the same ``rst_n``.

After ``rst_n`` rises the block clears every location entry and every bank
record in a sweep of 256 cycles, during which ``ing_ready`` stays low. It
rises at most 270 cycles after ``rst_n`` rises. The registers then hold their
reset values and the time is zero.

11. Overflow guard
==================

The design with the guard keeps a long migration under traffic from filling
the pending-update log. While the log holds more than 192 of its 256
entries, an ``UPDATE`` that would be written to the log is refused instead of
logged. Nothing in this section applies to the closed design.

11.1 Refused updates
--------------------

The guard acts only on an ``UPDATE`` that would otherwise be written to the
log, that is an update whose handle is frozen by the running migration
(section 6). Updates to handles that are not frozen, requests of other kinds
to the frozen handle and every other request behave as in the closed design.
A refused update has the outcome given in the following table.

==========================  ===============================================================
Item                        Outcome
==========================  ===============================================================
Result                      One beat with its tag, status ``OK``, kind ``UPDATE`` and
                            color 2 (red)
Record                      Unchanged at source and destination, buckets and ``last``
                            alike
Log                         Not written, and never replayed
Block time                  Advanced by its timestamp, as for every ``UPDATE`` (section 5.1)
``UPDATES``, ``LOGGED``     Not counted
``GUARDED``                 Incremented by one, up to 65,535
==========================  ===============================================================

A later update of the handle therefore sees the buckets and time that the
last applied update left, as if the refused update had not been sent. Note
that a red result with status ``OK`` is also the outcome of an applied update
whose length exceeds the peak bucket. Only the record and the counters tell
the two apart.

11.2 Threshold
--------------

The guard compares the log occupancy, the value that ``STATUS[8:0]`` shows,
as it stands at the start of the cycle in which the update reaches the log's
write decision. An entry that replay frees in that same cycle does not change
the decision. The outcomes are listed in the following table.

=====================================  ===========  ===================================
Occupancy at the start of the cycle    Update       Occupancy at the end of the cycle
=====================================  ===========  ===================================
192 or less, no entry freed            Logged       One more
192, one entry freed                   Logged       192
193 or more, no entry freed            Refused      Unchanged
193, one entry freed                   Refused      192
=====================================  ===========  ===================================

Requests reach the write decision in their order of acceptance, so the
occupancy that decides an update counts every request of its handle logged
before it and none accepted after it. No entry is freed before replay begins,
that is before the read response of a load, the write response of a move to
host memory, or the copy of a move between banks. Until then the occupancy
equals the number of requests logged since the freeze. With 192 entries held,
the next update is logged and the log holds 193, and every later update is
refused until replay frees an entry. Replay frees one entry at a time, so
while updates arrive faster than replay frees entries, each freed entry lets
one more update be logged. Refusal ends once the occupancy is back at 192.

Requests of other kinds that name the frozen handle also take entries in the
log (they are counted by ``LOGGED``). They count toward the occupancy, and the
guard never refuses them.

11.3 Result order
-----------------

The result of a refused update is sent without waiting for the migration. It
may therefore leave before the results of requests of the same handle that
were accepted earlier and are still in the log. This is the only exception to
the per-handle order of sections 3 and 8. A refused result still follows the
results of earlier requests of its handle that were not logged, and precedes
those of every later request of the handle.

11.4 ``GUARDED`` register
-------------------------

``GUARDED`` (address 0x07) holds the number of refused updates in bits [15:0]
and zero in bits [31:16]. It is incremented by one for each refused update,
and at 65,535 it stays at 65,535. A read does not clear it, and a
``REG_WRITE`` to it returns ``BAD`` and changes nothing. A read returns the
value of some cycle between the acceptance of the read and its result
(section 7), so an increment in the same cycle as the read, or while the
read is in the block, may or may not be included. A later read includes it,
and no refusal is left uncounted. Reset clears ``GUARDED`` to 0 with the other
registers (section 10).

11.5 Flow control
-----------------

A refused update takes one beat of result credit, as every one-beat result
does, and its result goes through the result FIFO like any other. Under
result back-pressure it waits there, is never lost and is counted once.
Ingress pauses by the rules of section 9 and resumes when the port takes
results again.

Updates stop being logged at 193 entries, so in the design with the guard
updates alone cannot fill the log. Requests of other kinds that name the
frozen handle are still logged above 192 entries, and only they can fill it.
Ingress then pauses as in the closed design.

11.6 End of a migration while updates are refused
-------------------------------------------------

A migration whose copy or host transfer ends, with ``OK`` or with an error,
while updates are being refused goes on as in section 6. Replay applies the
logged requests at the destination, or at the source after an error, and
the migration ends when the log is empty. The refused updates stay refused.
They are applied neither at the source nor at the destination, are not
replayed, and keep their count in ``GUARDED``. An update of the handle
accepted after the edge that takes the migration's result is metered at the
handle's new location, or after an error at its unchanged location, with no
guard decision.
