.. ----------------------------------------------------------------------
.. design_review.rst
.. Findings of the MME design reviews and their dispositions
.. ----------------------------------------------------------------------

=============================
MME design review
=============================

The plan of the MME was reviewed before design work by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and its area,
pin, timing and power budgets. A second review of the revised plan worked the
migration, flow control and reset again. The message-level Murphi model of
the migration protocol then found faults of its own. Each finding is entered
once, with the fix now in the MME design specification or the reason why
there is none.

1. Findings
===========

The findings are listed in the following table. Rows R1 to R13 come from the
first review, rows S1 to S5 from the second, and rows M1 to M5 from the
Murphi model (MME migration protocol and its Murphi models, sections 5 and
6). A test is named by the run of
the testbench that exercises it (``+test=NAME``). Whether a run passes is
recorded in the run table, not here. Cases that need a routed layout are due
with the first full pass of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covering test or run
   * - R1
     - A copy-read, record read or record write one or two cycles after an
       update to the same slot reads the record before the update's
       write-back, and a replay after a copy-write reads the old record.
     - high
     - Every bank operation passes the refill, token and return stages and
       writes at its read edge plus 3. Forwarding compares slots for every
       kind, and reads take the token register.
     - ``hazards`` (each kind one and two cycles after an update)
   * - R2
     - Location writes to two handles of one table word on consecutive cycles
       lose the first entry, and an update one cycle after a location write
       sees the old entry.
     - high
     - One read-modify-write station. Lookups and read-modify-write reads
       take the newer of the SRAM word and the words waiting to be written.
     - ``hazards`` (back-to-back writes to one word, an update on each of the
       three cycles after a location write)
   * - R3
     - Under full-rate traffic a migration finds no free dispatch or
       location SRAM cycle, so it stalls or costs ingress cycles that grow
       with the log.
     - high
     - An override register freezes and redirects the handle at the lookup.
       Sequencer operations have their own dispatch lane. The location write
       waits for a free SRAM cycle, or takes one ingress cycle after 64.
     - ``workload`` (rate with migrations of loaded handles in the window)
   * - R4
     - A hot meter at one request per cycle overruns its 8-entry queue,
       because several requests are already in flight when the full signal
       reaches ingress. A frozen handle overruns the log alike.
     - high
     - Ingress stops while any queue or the log has fewer free entries than
       the 5 requests that can still reach it.
     - ``logfull`` (a full log, one meter at full rate)
   * - R5
     - Port registers clear only edges after ``rst_n`` falls, so
       ``ing_ready`` accepts requests that are then lost, and an AXI
       transaction cut by reset pairs stale responses with new requests.
     - high
     - Port handshake outputs are gated by the synchronized reset. The
       bridge's AXI port shares ``rst_n``. See S5.
     - ``reset`` (mid-traffic, mid-AXI, mid-migration, access in the first
       cycle after reset). Port gating in gate simulation is due with the
       first full pass.
   * - R6
     - The refill stage (forwarding mux, elapsed time, a 16x8 multiply)
       cannot close at SS after the SRAM's clock-to-output within the SLVT
       cap.
     - high
     - Rate codes of a 4-bit mantissa and exponent make the refill a short
       multiply and shift. A registered SRAM output with write-back at plus 5
       is the fallback, inside the latency bound.
     - Run record "First synthesis at eight banks": the stage misses by
       151 ps before any wire, so the fallback is the planned fix. Placed
       timing with the SLVT share is planned for the placement run.
   * - R7
     - Record reads while ``res_ready`` is low produce five beats each
       against one credit each, and the result FIFO overflows.
     - medium
     - One credit per result beat, counted from the kind at decode.
     - ``readback`` (record reads at full rate with the result port held)
   * - R8
     - After a move within the banks, and after reset, slots still look
       valid, so a later migration into them fails. A gate simulation from
       all ones fails the first migration.
     - medium
     - The reset sweep clears every slot, and every successful migration
       out of a bank clears its source slot (see S4).
     - ``migrate`` (a move into a slot freed by an earlier move). Gate
       simulation from all ones is due with the first full pass.
   * - R9
     - The unit estimates were mis-summed and left out the hold buffers of
       the 2,216 SRAM inputs, so the bank count chosen from them was wrong.
     - medium
     - The sum is corrected to about 40,400 cells at 8 banks, hold buffers
       are counted apart, and the floorplan takes any bank count from 6 to
       10.
     - Run record "First synthesis at eight banks": 155,214 cells at 8
       banks and 124,445 at 6, far above the estimate, so the sizing rule
       picks 6
   * - R10
     - The latency count missed the edge at which the result is taken and
       the result FIFO's edge, so it was one or two cycles short.
     - medium
     - Latency counts from handshake to handshake, and the output register
       takes the merge with the FIFO bypassed when empty: 9 or 10 cycles.
     - ``latency`` (largest count over uncontended requests)
   * - R11
     - With the AXI pins packed over the staging SRAMs, the ingress and
       result pins landed about 65 um west of the centre that the long-run
       lengths assumed.
     - medium
     - Pins at a 0.192 um pitch, AXI from 5 to 143 um, ingress and result at
       about 150 to 170 um, location SRAMs east of them.
     - Pin script and the floorplan check in CI. The pin landing in the
       layout picture is due with the first full pass.
   * - R12
     - A meter idle for longer than the timestamp's wrap period computes a
       short elapsed time and refills too little.
     - medium
     - A 24-bit extended time and an elapsed time saturated at 2^20 - 1
       units. Idle times beyond 2^24 units are a stated limit.
     - ``time`` (idle across one wrap, many wraps and the extended range)
   * - R13
     - A location write maps a frozen handle to a bank, and its next
       requests overtake the logged ones.
     - medium
     - A location write to the handle under migration returns ``BUSY``.
     - ``migrate`` (location writes during a held move)
   * - S1
     - Replays overrun a bank queue, because its reserve covers ingress
       only: with five requests in flight and three queued, five replays in
       the same cycles need 10 entries of 8.
     - high
     - The sequencer sends to a bank only when that queue's free entries
       exceed the ingress reserve plus its own operations in flight to it.
     - ``logfull`` (a full log replayed into one bank with ingress waiting)
       and ``migrate`` (moves under live traffic)
   * - S2
     - At full ingress rate the result port has no spare cycle for replayed
       results. A quarter of the traffic to a handle frozen for 600 cycles
       logs 150 updates whose results must wait.
     - medium
     - No fix. Replay takes credits ahead of ingress, so full-rate ingress
       holds while the backlog fits the 64-beat FIFO and pauses beyond it,
       a stated limit. A 256-beat store (about 8,000 flops) is not worth its
       area.
     - ``workload`` (a migrating handle's share kept within the limit)
   * - S3
     - A record write to a handle under migration was lost without an
       error.
     - high
     - Record writes and reads of the migrating handle, and record writes to
       any handle mapped to its source or destination slot, return
       ``BUSY``.
     - ``migrate`` (record access during held moves to and from host)
   * - S4
     - An eviction to host memory left its source slot valid, so the record
       could not be loaded back into it.
     - medium
     - The source slot is cleared after every successful migration out of a
       bank, evictions included.
     - ``migrate`` (a load into a slot freed by an eviction)
   * - S5
     - The asynchronous assertion of reset changed the port handshake
       outputs between clock edges.
     - high
     - The assertion is synchronized too, by flops without asynchronous
       clear, and the handshakes are gated from that clocked signal. The
       minimum reset length of 4 cycles includes the added cycles.
     - ``reset`` (pulses of exactly 4 cycles at a random phase, outputs
       checked at every edge)
   * - M1
     - A move between banks commits while its copy-write waits for room in
       the destination queue. An update looked up then goes straight to the
       destination, reaches the empty slot first and returns ``NO_RECORD``.
     - high
     - The handle's requests go to the log until the copy-write has passed
       the dispatch station, and the override is not dropped before that.
     - Planned for ``migrate`` (a move between banks with the destination
       queue held near its reserve and updates through the commit)
   * - M2
     - An update's result waits in a bank's skid buffer while the handle
       moves to host, and a later ``HOST`` result from the dispatch return
       leaves first.
     - high
     - The copy data and the slot-check answer return through the bank's
       return path, behind every earlier result of the handle.
     - Planned for ``migrate`` (``res_ready`` held through a move to host
       and back)
   * - M3
     - A ``HOST`` result of a host-resident handle waits in the dispatch
       return while the handle is loaded, and a replayed result from the
       bank leaves first.
     - high
     - A drain marker for a host source passes the dispatch return before
       the copy is taken.
     - Planned for ``migrate`` (``res_ready`` held through a load)
   * - M4
     - A ``RECORD_READ`` of the frozen handle refused at lookup returns
       ``BUSY`` ahead of the results of updates logged before it.
     - medium
     - Refused requests of the frozen handle take the route of its updates
       and get ``BUSY`` where they end.
     - Planned for ``migrate`` (refused requests between logged updates,
       results checked in order)
   * - M5
     - A ``LOC_WRITE`` that moves a handle out of a bank outside a
       migration lets the immediate result of a later request overtake the
       results still in the bank pipeline.
     - medium
     - Open. Either the per-handle result order exempts remaps outside a
       migration, or the lookup holds such results back. Neither Murphi
       model covers remaps outside a migration.
     - None yet
