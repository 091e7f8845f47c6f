// ----------------------------------------------------------------------
// mme_result.sv
// Return stations, result merge, result buffer and port
// ----------------------------------------------------------------------

module mme_result
  import mme_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         reset_sync,
  input  logic                         scan_en,

  // Result port
  output logic                         res_valid,
  input  logic                         res_ready,
  output logic [31:0]                  res_data,

  // Bank token registers
  input  logic [NUM_BANKS-1:0]         bank_result_valid,
  input  bank_result_t [NUM_BANKS-1:0] bank_result,
  input  logic [NUM_BANKS-1:0][127:0]  bank_record,
  output logic [NUM_BANKS-1:0]         bank_return_credit,
  output logic [NUM_BANKS-1:0]         bank_data_credit,

  // Results without a bank operation
  input  logic                         short_valid,
  input  short_result_t                short_result,
  output logic                         short_stop,
  output logic                         short_seq_ok,

  // Copy data for the sequencer
  output logic                         copy_valid,
  output logic [127:0]                 copy_record,

  // Credits and counters
  output logic                         result_taken,
  output logic [1:0]                   count_update
);

  localparam int SHORT_DEPTH = 8;
  localparam int BANK_BITS   = $clog2(NUM_BANKS);

  // ====================================================================
  // Return stations
  // ====================================================================

  bank_result_t [NUM_BANKS-1:0][RETURN_DEPTH-1:0] station;
  logic [NUM_BANKS-1:0][1:0]                      station_head;
  logic [NUM_BANKS-1:0][1:0]                      station_tail;
  logic [NUM_BANKS-1:0][2:0]                      station_count;
  logic [NUM_BANKS-1:0][127:0]                    station_record;
  logic [NUM_BANKS-1:0]                           station_pop;
  logic [NUM_BANKS-1:0]                           station_ready;
  bank_result_t [NUM_BANKS-1:0]                   station_front;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_station
    always_ff @(posedge clk) begin
      if (rst) begin
        station_head[i]  <= 2'd0;
        station_tail[i]  <= 2'd0;
        station_count[i] <= 3'd0;
      end else begin
        station_head[i]  <= station_head[i] + 2'(station_pop[i]);
        station_tail[i]  <= station_tail[i] + 2'(bank_result_valid[i]);
        station_count[i] <= station_count[i] + 3'(bank_result_valid[i]) - 3'(station_pop[i]);
      end
    end

    // Entries and the record register load through their own clock gates.
    // The bank holds one record-carrying operation at a time in flight.
    // The fields that the merge's controls read are reset, because the
    // merge reads the front of an empty station too, and a four-state
    // simulation of the netlist does not always mask an unknown front
    // with the ready flag.
    for (genvar k = 0; k < RETURN_DEPTH; k++) begin : g_entry
      logic         entry_clk;
      bank_result_t entry;

      mme_icg u_icg (
        .clk         (clk),
        .enable      (rst | (bank_result_valid[i] & (station_tail[i] == 2'(k)))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= bank_result[i];
        if (rst) begin
          entry.to_seq    <= 1'b0;
          entry.index     <= '0;
          entry.no_record <= 1'b0;
          entry.kind      <= '0;
        end
      end

      assign station[i][k] = entry;
    end

    logic         record_clk;
    logic [127:0] record;

    mme_icg u_icg (
      .clk         (clk),
      .enable      (bank_result_valid[i] & (record_beats(bank_result[i].to_seq, bank_result[i].kind) | bank_result[i].to_seq)),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= bank_record[i];
    end

    assign station_record[i] = record;

    assign station_front[i] = station[i][station_head[i]];
  end

  // ====================================================================
  // Short result queue
  // ====================================================================

  short_result_t [SHORT_DEPTH-1:0] short_queue;
  logic [2:0]                      short_head;
  logic [2:0]                      short_tail;
  logic [3:0]                      short_count;
  logic [3:0]                      short_count_next;
  logic                            short_pop;
  logic                            short_ready;
  short_result_t                   short_front;

  assign short_count_next = short_count + 4'(short_valid) - 4'(short_pop);
  assign short_ready      = short_count != 4'd0;
  assign short_front      = short_queue[short_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      short_head  <= 3'd0;
      short_tail  <= 3'd0;
      short_count <= 4'd0;
    end else begin
      short_head  <= short_head + 3'(short_pop);
      short_tail  <= short_tail + 3'(short_valid);
      short_count <= short_count_next;
    end
  end

  // Beat count and index are reset, as in the return stations
  for (genvar k = 0; k < SHORT_DEPTH; k++) begin : g_short
    logic          entry_clk;
    short_result_t entry;

    mme_icg u_icg (
      .clk         (clk),
      .enable      (rst | (short_valid & (short_tail == 3'(k)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= short_result;
      if (rst) begin
        entry.beats <= '0;
        entry.index <= '0;
      end
    end

    assign short_queue[k] = entry;
  end

  // Ingress stops while the queue has no room for IN_FLIGHT requests and
  // one more, because the flag reaches the port through the ingress ready
  // register and a low flag still admits a request. Five-beat packets can
  // hold the merge while every one of them arrives. The sequencer sends
  // only into a nearly empty queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      short_stop   <= 1'b1;
      short_seq_ok <= 1'b0;
    end else begin
      short_stop   <= short_count_next > 4'(SHORT_DEPTH - IN_FLIGHT - 1);
      short_seq_ok <= short_count_next <= 4'd1;
    end
  end

  // ====================================================================
  // Merge
  // ====================================================================

  // The packet that the output register waits for goes first, then short
  // results, and the banks take turns. A packet keeps the merge until its
  // last beat, one beat a cycle.
  logic [INDEX_BITS-1:0]   head;
  logic [RESULT_DEPTH-1:0] head_hot;
  logic                    locked;
  logic                    locked_short;
  logic [BANK_BITS-1:0]    locked_bank;
  logic [2:0]              locked_beat;
  logic [BANK_BITS-1:0]    last_bank;

  logic                 pick_valid;
  logic                 pick_short;
  logic [BANK_BITS-1:0] pick_bank;
  logic [NUM_BANKS-1:0] pick_hot;
  logic [NUM_BANKS-1:0] bank_pick;
  logic                 short_pick;
  logic                 any_bank;
  logic [BANK_BITS-1:0] turn_bank;
  logic [NUM_BANKS-1:0] turn_hot;
  logic [NUM_BANKS-1:0] after_last;

  logic                 short_first;
  logic                 bank_first;
  logic [NUM_BANKS-1:0] first_hot;
  logic [NUM_BANKS-1:0] first_set;
  logic                 short_match;
  logic [NUM_BANKS-1:0] station_match;

  // Front flags, registered a cycle early in the lookahead below
  logic [NUM_BANKS-1:0] front_to_seq;
  logic [NUM_BANKS-1:0] front_record;
  logic [NUM_BANKS-1:0] front_odd;

  // One-hot vector of the lowest set bit
  function automatic logic [NUM_BANKS-1:0] lowest_bit(input logic [NUM_BANKS-1:0] set);
    logic [NUM_BANKS-1:0] below;
    below = '0;
    for (int i = 1; i < NUM_BANKS; i++) begin
      below[i] = below[i-1] | set[i-1];
    end
    lowest_bit = set & ~below;
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_number(input logic [NUM_BANKS-1:0] hot);
    bank_number = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      bank_number = bank_number | (hot[i] ? BANK_BITS'(i) : BANK_BITS'(0));
    end
  endfunction

  // Bank in turn: the first ready bank after the last one picked
  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      after_last[i] = BANK_BITS'(i) > last_bank;
    end
    any_bank = |station_ready;
    turn_hot = lowest_bit(station_ready);
    if (|(station_ready & after_last)) begin
      turn_hot = lowest_bit(station_ready & after_last);
    end
    if (!any_bank) begin
      turn_hot = NUM_BANKS'(1);
    end
    turn_bank = bank_number(turn_hot);
  end

  always_comb begin
    short_first = short_ready & short_match;
    first_set   = station_ready & ~front_to_seq & station_match;
    bank_first  = |first_set;
    first_hot   = lowest_bit(first_set);
  end

  // The pick is one-hot, and bank_pick holds it only while a bank is
  // picked, so the pops need no bank number.
  always_comb begin
    if (locked) begin
      pick_valid = 1'b1;
      pick_short = locked_short;
      pick_hot   = NUM_BANKS'(1) << locked_bank;
      bank_pick  = locked_short ? '0 : pick_hot;
    end else if (bank_first & ~short_first) begin
      pick_valid = 1'b1;
      pick_short = 1'b0;
      pick_hot   = first_hot;
      bank_pick  = first_hot;
    end else begin
      pick_valid = short_ready | any_bank;
      pick_short = short_ready;
      pick_hot   = turn_hot;
      bank_pick  = short_ready ? '0 : (turn_hot & station_ready);
    end
    short_pick = pick_valid & pick_short;
    pick_bank  = bank_number(pick_hot);
  end

  bank_result_t          bank_front;
  logic [2:0]            beat;
  logic [NUM_BANKS-1:0]  bank_last;
  logic                  short_last;
  logic                  last_beat;
  logic                  copy_pick;
  logic                  write_valid;
  logic [INDEX_BITS-1:0] write_index;
  logic [31:0]           write_data;

  assign beat = locked ? locked_beat : 3'd0;

  // Each bank's beat is selected from registers before the pick, so the
  // late pick drives a 32-bit multiplexer and not every record bit.
  // Every bank has its own one-hot copy of the beat (bit k for beat k,
  // none above beat 4) beside its multiplexer, because the beat decoded
  // from locked drove a buffer tree across the bank row. Yosys merges
  // registers with equal inputs, so the copies carry keep attributes: the
  // one on the register block keeps the cells apart, and the one on the
  // signal keeps their names.
  logic                       beat_next;
  logic [NUM_BANKS-1:0][4:0]  beat_hot;
  logic [NUM_BANKS-1:0][31:0] bank_word;

  assign beat_next = pick_valid & ~last_beat;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_bank_word
    (* keep *) logic [4:0] select;
    logic [31:0]           record_word;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        select <= 5'd1;
      end else begin
        select <= beat_next ? {select[3:0], 1'b0} : 5'd1;
      end
    end

    assign beat_hot[i] = select;

    assign record_word = ({32{select[1]}} & station_record[i][31:0]) |
                         ({32{select[2]}} & station_record[i][63:32]) |
                         ({32{select[3]}} & station_record[i][95:64]) |
                         ({32{select[4]}} & station_record[i][127:96]);

    assign bank_word[i] = select[0] ? bank_header(station_front[i].tag, station_front[i].no_record,
                                                  station_front[i].kind, station_front[i].color) :
                          station_front[i].no_record ? 32'd0 : record_word;
    assign bank_last[i] = front_record[i] ? select[4] : select[0];
  end

  // Picked front and word
  logic [31:0] bank_data;

  always_comb begin
    bank_front = '0;
    bank_data  = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      bank_front = bank_front | (pick_hot[i] ? station_front[i] : '0);
      bank_data  = bank_data | (pick_hot[i] ? bank_word[i] : 32'd0);
    end
  end

  assign short_last  = beat == short_front.beats - 3'd1;
  assign last_beat   = pick_short ? short_last : |(pick_hot & bank_last);
  assign copy_pick   = |(bank_pick & front_to_seq);
  assign write_valid = short_pick | (|(bank_pick & ~front_to_seq));
  assign short_pop   = short_pick & short_last;

  always_comb begin
    if (pick_short) begin
      write_index = short_front.index + INDEX_BITS'(beat);
      case (beat)
        3'd0:    write_data = short_front.header;
        3'd1:    write_data = short_front.data;
        default: write_data = 32'd0;
      endcase
    end else begin
      write_index = bank_front.index + INDEX_BITS'(beat);
      write_data  = bank_data;
    end
  end

  // A second channel takes a one-beat bank result in the same cycle, from
  // another bank and for the other half of the result buffer, so the
  // merge can outpace the port and a replay backlog moves into the buffer.
  logic                  second_valid;
  logic [NUM_BANKS-1:0]  second_hot;
  // The second channel takes no copy data, so its to_seq bit is not read
  /* verilator lint_off UNUSEDSIGNAL */
  bank_result_t          second_front;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [INDEX_BITS-1:0] second_index;
  logic [31:0]           second_data;

  // The second channel's choice is found from registers for every pick,
  // so the pick only selects it: the lowest single-beat front of the half
  // that the first channel leaves, other than the picked bank.
  logic [NUM_BANKS-1:0]                single;
  logic [NUM_BANKS-1:0]                short_second;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] bank_second;

  always_comb begin
    single       = station_ready & ~front_to_seq & ~front_record;
    short_second = lowest_bit(single & ((short_front.index[0] ^ beat[0]) ? ~front_odd : front_odd));
    for (int p = 0; p < NUM_BANKS; p++) begin
      bank_second[p] = lowest_bit(single & ~(NUM_BANKS'(1) << p) &
                                  (front_to_seq[p] ? '1 : ((front_odd[p] ^ beat[0]) ? ~front_odd : front_odd)));
    end
  end

  always_comb begin
    second_hot = short_pick ? short_second : '0;
    for (int p = 0; p < NUM_BANKS; p++) begin
      second_hot = second_hot | (bank_pick[p] ? bank_second[p] : '0);
    end
    second_valid = |second_hot;
  end

  always_comb begin
    second_front = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      second_front = second_front | (second_hot[i] ? station_front[i] : '0);
    end
  end

  assign second_index = second_front.index;
  assign second_data  = bank_header(second_front.tag, second_front.no_record, second_front.kind, second_front.color);

  assign station_pop = (bank_pick & bank_last) | second_hot;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked      <= 1'b0;
      locked_beat <= 3'd0;
      last_bank   <= BANK_BITS'(NUM_BANKS - 1);
    end else begin
      locked      <= pick_valid & ~last_beat;
      locked_beat <= beat + 3'd1;
      if (pick_valid & ~pick_short & ~locked) begin
        last_bank <= pick_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid & ~locked) begin
      locked_short <= pick_short;
      locked_bank  <= pick_bank;
    end
  end

  logic first_update;
  logic second_update;

  assign first_update  = (|bank_pick) & ~bank_front.to_seq & (beat == 3'd0) &
                         ({2'd0, bank_front.kind} == KIND_UPDATE) & ~bank_front.no_record;
  assign second_update = second_valid & ({2'd0, second_front.kind} == KIND_UPDATE) & ~second_front.no_record;

  // Credits go back to the bank as the station entries leave
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_return_credit <= '0;
      bank_data_credit   <= '0;
      copy_valid         <= 1'b0;
      count_update       <= 2'd0;
    end else begin
      bank_return_credit <= station_pop;
      bank_data_credit   <= bank_pick & bank_last & (front_record | front_to_seq);
      copy_valid         <= copy_pick;
      count_update <= {first_update & second_update, first_update ^ second_update};
    end
  end

  // Read by the sequencer only in the cycle of copy_valid. A copy is never
  // the head packet and never locked, so it is always the bank in turn,
  // which is known from registers.
  always_ff @(posedge clk) begin
    copy_record <= station_record[turn_bank];
  end

  // The checks start at the first unit reset, since a random start state
  // can hold a copy in any station. Only the checks read the flags. The
  // match and front registers skip the cycle after each reset edge,
  // because they hold the lookahead of the state before it while every
  // queue is empty.
  bit reset_seen = 1'b0;
  bit reset_last;

  always_ff @(posedge clk) begin
    reset_last <= rst;
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!copy_pick || (pick_bank == turn_bank));
      assert (head_hot == RESULT_DEPTH'(1) << head);
      // The beat copies are read only while no short result is picked.
      // They stop at beat 4, while the beat of a short packet with a wrong
      // beat count can run on to 7 and round to 0.
      for (int i = 0; i < NUM_BANKS; i++) begin
        assert (pick_short || (beat_hot[i] == 5'(1) << beat));
      end
      for (int i = 0; i < NUM_BANKS; i++) begin
        assert (station_ready[i] == (station_count[i] != 3'd0));
      end
      if (!reset_last) begin
        assert (short_match == (short_front.index == head));
        for (int i = 0; i < NUM_BANKS; i++) begin
          assert (station_match[i] == (station_front[i].index == head));
          assert (front_to_seq[i] == station_front[i].to_seq);
          assert (front_record[i] == record_beats(station_front[i].to_seq, station_front[i].kind));
          assert (front_odd[i] == station_front[i].index[0]);
        end
      end
    end
  end

  // ====================================================================
  // Result buffer
  // ====================================================================

  // Every result beat has a place reserved in order of acceptance, so
  // results leave in that order whatever the bank latencies. Places of
  // even and odd index form two halves, each with one write port, which
  // the merge channels share out. The merge is registered before the
  // write, and the output register takes a beat from the buffer or from
  // that register.
  logic [RESULT_DEPTH-1:0]        buffer_valid;
  logic [RESULT_DEPTH-1:0][31:0]  buffer;
  logic [31:0]                    head_word;
  logic                           output_valid;
  logic [31:0]                    output_data;
  logic                           load;
  logic                           from_buffer;
  logic [1:0]                     from_half;
  logic                           advance;
  logic [1:0]                     half_write;
  logic [1:0][INDEX_BITS-2:0]     half_index;
  logic [1:0][31:0]               half_data;
  logic [1:0]                     merged_valid;
  logic [1:0][INDEX_BITS-2:0]     merged_index;
  logic [1:0][31:0]               merged_data;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_write[h] = 1'b0;
      half_index[h] = write_index[INDEX_BITS-1:1];
      half_data[h]  = write_data;
      if (write_valid & (write_index[0] == 1'(h))) begin
        half_write[h] = 1'b1;
      end else if (second_valid & (second_index[0] == 1'(h))) begin
        half_write[h] = 1'b1;
        half_index[h] = second_index[INDEX_BITS-1:1];
        half_data[h]  = second_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merged_valid <= 2'd0;
    end else begin
      merged_valid <= half_write;
    end
  end

  always_ff @(posedge clk) begin
    merged_index <= half_index;
    merged_data  <= half_data;
  end

  assign res_valid   = output_valid & ~reset_sync & ~rst;
  assign res_data    = output_data;
  assign load        = ~output_valid | (res_valid & res_ready);
  assign from_buffer = |(buffer_valid & head_hot);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      from_half[h] = merged_valid[h] & ({merged_index[h], 1'(h)} == head);
    end
  end

  assign advance = load & (from_buffer | (|from_half));

  // A one-hot copy of head selects the buffer entry, so that each select
  // bit stays beside its entry and the read is an AND-OR tree. The binary
  // head would drive every entry's multiplexer across the buffer.
  // A merged beat that goes straight to the output register is not kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      head         <= '0;
      head_hot     <= RESULT_DEPTH'(1);
      output_valid <= 1'b0;
      result_taken <= 1'b0;
    end else begin
      result_taken <= res_valid & res_ready;
      if (load) begin
        output_valid <= from_buffer | (|from_half);
      end
      head <= head + INDEX_BITS'(advance);
      if (advance) begin
        head_hot <= {head_hot[RESULT_DEPTH-2:0], head_hot[RESULT_DEPTH-1]};
      end
      for (int k = 0; k < RESULT_DEPTH; k++) begin
        if (advance & head_hot[k]) begin
          buffer_valid[k] <= 1'b0;
        end else if (merged_valid[k % 2] & (merged_index[k % 2] == (INDEX_BITS-1)'(k / 2))) begin
          buffer_valid[k] <= 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < RESULT_DEPTH; k++) begin : g_buffer
    logic        entry_clk;
    logic [31:0] entry;

    mme_icg u_icg (
      .clk         (clk),
      .enable      (merged_valid[k % 2] & (merged_index[k % 2] == (INDEX_BITS-1)'(k / 2))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= merged_data[k % 2];
    end

    assign buffer[k] = entry;
  end

  always_comb begin
    head_word = 32'd0;
    for (int k = 0; k < RESULT_DEPTH; k++) begin
      head_word = head_word | (head_hot[k] ? buffer[k] : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      output_data <= from_buffer ? head_word : (from_half[1] ? merged_data[1] : merged_data[0]);
    end
  end

  // ====================================================================
  // Head match lookahead
  // ====================================================================

  // The merge's compares of each front index with head are registered a
  // cycle early, from the next head and the next front, so the pick starts
  // from flops. Each front that can come next is compared with head and
  // with head plus one, and the late pop and advance only select. A front
  // written in this cycle is taken from the write. The ready flag and the
  // front flags that the pick reads are registered the same way.
  logic [INDEX_BITS-1:0] head_plus;

  assign head_plus = head + INDEX_BITS'(1);

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_station_match
    logic [1:0]            behind;
    bank_result_t          stay_front;
    bank_result_t          pop_front;
    logic [INDEX_BITS-1:0] stay_index;
    logic [INDEX_BITS-1:0] pop_index;
    logic [1:0]            stay_match;
    logic [1:0]            pop_match;
    logic [2:0]            stay_count;

    assign behind     = station_head[i] + 2'd1;
    assign stay_front = (bank_result_valid[i] & (station_tail[i] == station_head[i])) ?
                        bank_result[i] : station_front[i];
    assign pop_front  = (bank_result_valid[i] & (station_tail[i] == behind)) ?
                        bank_result[i] : station[i][behind];
    assign stay_index = stay_front.index;
    assign pop_index  = pop_front.index;
    assign stay_match = {stay_index == head_plus, stay_index == head};
    assign pop_match  = {pop_index == head_plus, pop_index == head};
    assign stay_count = station_count[i] + 3'(bank_result_valid[i]);

    always_ff @(posedge clk) begin
      station_match[i] <= station_pop[i] ? pop_match[advance] : stay_match[advance];
      front_to_seq[i]  <= station_pop[i] ? pop_front.to_seq : stay_front.to_seq;
      front_record[i]  <= station_pop[i] ? record_beats(pop_front.to_seq, pop_front.kind) :
                                           record_beats(stay_front.to_seq, stay_front.kind);
      front_odd[i]     <= station_pop[i] ? pop_index[0] : stay_index[0];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        station_ready[i] <= 1'b0;
      end else begin
        station_ready[i] <= station_pop[i] ? (stay_count != 3'd1) : (stay_count != 3'd0);
      end
    end
  end

  logic [2:0]            short_behind;
  logic [INDEX_BITS-1:0] short_stay_index;
  logic [INDEX_BITS-1:0] short_pop_index;
  logic [1:0]            short_stay_match;
  logic [1:0]            short_pop_match;

  assign short_behind     = short_head + 3'd1;
  assign short_stay_index = (short_valid & (short_tail == short_head)) ? short_result.index : short_front.index;
  assign short_pop_index  = (short_valid & (short_tail == short_behind)) ?
                            short_result.index : short_queue[short_behind].index;
  assign short_stay_match = {short_stay_index == head_plus, short_stay_index == head};
  assign short_pop_match  = {short_pop_index == head_plus, short_pop_index == head};

  always_ff @(posedge clk) begin
    short_match <= short_pop ? short_pop_match[advance] : short_stay_match[advance];
  end

endmodule
