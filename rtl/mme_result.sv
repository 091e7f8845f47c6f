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
    for (genvar k = 0; k < RETURN_DEPTH; k++) begin : g_entry
      logic         entry_clk;
      bank_result_t entry;

      mme_icg u_icg (
        .clk         (clk),
        .enable      (bank_result_valid[i] & (station_tail[i] == 2'(k))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= bank_result[i];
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

    assign station_ready[i] = station_count[i] != 3'd0;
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

  for (genvar k = 0; k < SHORT_DEPTH; k++) begin : g_short
    logic          entry_clk;
    short_result_t entry;

    mme_icg u_icg (
      .clk         (clk),
      .enable      (short_valid & (short_tail == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= short_result;
    end

    assign short_queue[k] = entry;
  end

  // Room for the requests in flight, and the sequencer sends only into a
  // nearly empty queue
  always_ff @(posedge clk) begin
    if (rst) begin
      short_stop   <= 1'b1;
      short_seq_ok <= 1'b0;
    end else begin
      short_stop   <= short_count_next > 4'(SHORT_DEPTH - IN_FLIGHT);
      short_seq_ok <= short_count_next <= 4'd1;
    end
  end

  // ====================================================================
  // Merge
  // ====================================================================

  // The packet that the output register waits for goes first, then short
  // results, and the banks take turns. A packet keeps the merge until its
  // last beat, one beat a cycle. Banks are selected by one-hot vectors,
  // and every per-bank term is formed before the choice, so the choice
  // only drives AND-OR multiplexers.
  logic [INDEX_BITS-1:0] head;
  logic                  locked;
  logic                  locked_short;
  logic [NUM_BANKS-1:0]  locked_bank;
  logic [2:0]            locked_beat;
  logic                  locked_last;
  logic [INDEX_BITS-1:0] locked_index;
  logic [NUM_BANKS-1:0]  last_bank;

  // Per-bank terms
  logic [NUM_BANKS-1:0]        bank_is_head;
  logic [NUM_BANKS-1:0]        bank_one_beat;
  logic [NUM_BANKS-1:0]        bank_single;
  logic [NUM_BANKS-1:0]        bank_to_seq;
  logic [NUM_BANKS-1:0]        bank_counted;
  logic [NUM_BANKS-1:0]        bank_record_credit;
  logic [NUM_BANKS-1:0][31:0]  bank_head_word;
  logic [NUM_BANKS-1:0][31:0]  bank_beat_word;
  logic [2:0]                  beat;

  assign beat = locked ? locked_beat : 3'd0;

  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      bank_is_head[i]       = station_ready[i] & ~station_front[i].to_seq & (station_front[i].index == head);
      bank_one_beat[i]      = ~record_beats(station_front[i].to_seq, station_front[i].kind);
      bank_single[i]        = station_ready[i] & ~station_front[i].to_seq & bank_one_beat[i];
      bank_to_seq[i]        = station_front[i].to_seq;
      bank_counted[i]       = ~station_front[i].to_seq & ({2'd0, station_front[i].kind} == KIND_UPDATE) &
                              ~station_front[i].no_record;
      bank_record_credit[i] = record_beats(station_front[i].to_seq, station_front[i].kind) | station_front[i].to_seq;
      bank_head_word[i]     = bank_header(station_front[i].tag, station_front[i].no_record,
                                          station_front[i].kind, station_front[i].color);
      case (beat)
        3'd0:    bank_beat_word[i] = bank_head_word[i];
        3'd1:    bank_beat_word[i] = station_record[i][31:0];
        3'd2:    bank_beat_word[i] = station_record[i][63:32];
        3'd3:    bank_beat_word[i] = station_record[i][95:64];
        default: bank_beat_word[i] = station_record[i][127:96];
      endcase
      if (station_front[i].no_record & (beat != 3'd0)) begin
        bank_beat_word[i] = 32'd0;
      end
    end
  end

  // Lowest set bit
  function automatic logic [NUM_BANKS-1:0] lowest(input logic [NUM_BANKS-1:0] request_bits);
    logic below;
    below = 1'b0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      lowest[i] = request_bits[i] & ~below;
      below     = below | request_bits[i];
    end
  endfunction

  // Banks in turn, starting after the last bank served
  logic [NUM_BANKS-1:0] after_last;
  logic [NUM_BANKS-1:0] turn_bank;
  logic                 any_bank;

  always_comb begin
    after_last = '0;
    for (int i = 1; i < NUM_BANKS; i++) begin
      after_last[i] = after_last[i-1] | last_bank[i-1];
    end
  end

  assign any_bank  = |station_ready;
  assign turn_bank = (|(station_ready & after_last)) ? lowest(station_ready & after_last) : lowest(station_ready);

  // The packet at the head of the buffer
  logic                 short_first;
  logic                 bank_first;
  logic [NUM_BANKS-1:0] first_bank;

  assign short_first = short_ready & (short_front.index == head);
  assign bank_first  = |bank_is_head;
  assign first_bank  = lowest(bank_is_head);

  logic                 pick_valid;
  logic                 pick_short;
  logic [NUM_BANKS-1:0] pick_choice;
  logic [NUM_BANKS-1:0] pick_bank;

  always_comb begin
    if (locked) begin
      pick_valid  = 1'b1;
      pick_short  = locked_short;
      pick_choice = locked_bank;
    end else if (bank_first & ~short_first) begin
      pick_valid  = 1'b1;
      pick_short  = 1'b0;
      pick_choice = first_bank;
    end else begin
      pick_valid  = short_ready | any_bank;
      pick_short  = short_ready;
      pick_choice = turn_bank;
    end
  end

  // The bank that the first channel takes, none for a short result
  assign pick_bank = (pick_valid & ~pick_short) ? pick_choice : '0;

  // First channel
  logic                  to_seq;
  logic                  last_beat;
  logic                  last_beat_unlocked;
  logic                  write_valid;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] pick_index;
  logic [31:0]           write_data;
  logic [31:0]           bank_word;
  logic [127:0]          bank_data;
  logic                  first_update;
  logic                  first_record_credit;

  always_comb begin
    to_seq              = 1'b0;
    last_beat_unlocked  = 1'b0;
    pick_index          = '0;
    bank_word           = 32'd0;
    bank_data           = 128'd0;
    first_update        = 1'b0;
    first_record_credit = 1'b0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      if (pick_bank[i]) begin
        to_seq              = to_seq | bank_to_seq[i];
        last_beat_unlocked  = last_beat_unlocked | bank_one_beat[i];
        pick_index          = pick_index | station_front[i].index;
        bank_word           = bank_word | bank_beat_word[i];
        bank_data           = bank_data | station_record[i];
        first_update        = first_update | bank_counted[i];
        first_record_credit = first_record_credit | bank_record_credit[i];
      end
    end
    if (pick_short) begin
      last_beat_unlocked = short_front.beats == 3'd1;
      pick_index         = short_front.index;
    end
  end

  assign last_beat   = locked ? locked_last : last_beat_unlocked;
  assign write_index = locked ? locked_index : pick_index;
  assign write_valid = pick_valid & ~to_seq;
  assign short_pop   = pick_valid & pick_short & last_beat;

  always_comb begin
    case (beat)
      3'd0:    write_data = short_front.header;
      3'd1:    write_data = short_front.data;
      default: write_data = 32'd0;
    endcase
    if (~pick_short) begin
      write_data = bank_word;
    end
  end

  // Beats of the packet on the first channel
  logic [2:0] packet_beats;

  always_comb begin
    packet_beats = 3'd1;
    for (int i = 0; i < NUM_BANKS; i++) begin
      if (pick_bank[i] & ~bank_one_beat[i]) begin
        packet_beats = 3'd5;
      end
    end
    if (pick_short) begin
      packet_beats = short_front.beats;
    end
  end

  // A second channel takes a one-beat bank result in the same cycle, from
  // another bank and for the other half of the result buffer, so the
  // merge can outpace the port and a replay backlog moves into the buffer.
  // The lowest two candidates of each half are found from registers, and
  // the first channel's choice then only removes its own bank.
  logic [NUM_BANKS-1:0]       single_half [2];
  logic [NUM_BANKS-1:0]       single_any;
  logic [NUM_BANKS-1:0]       candidate_one;
  logic [NUM_BANKS-1:0]       candidate_two;
  logic [NUM_BANKS-1:0]       second_bank;
  logic                       second_valid;
  logic [INDEX_BITS-1:0]      second_index;
  logic [31:0]                second_data;
  logic                       second_update;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < NUM_BANKS; i++) begin
        single_half[h][i] = bank_single[i] & (station_front[i].index[0] == 1'(h));
      end
    end
    single_any = bank_single;
    if (write_valid) begin
      single_any = write_index[0] ? single_half[0] : single_half[1];
    end
    candidate_one = lowest(single_any);
    candidate_two = lowest(single_any & ~candidate_one);
    second_bank   = (|(candidate_one & pick_bank)) ? candidate_two : candidate_one;
    second_valid  = |second_bank;
  end

  always_comb begin
    second_index  = '0;
    second_data   = 32'd0;
    second_update = 1'b0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      if (second_bank[i]) begin
        second_index  = second_index | station_front[i].index;
        second_data   = second_data | bank_head_word[i];
        second_update = second_update | bank_counted[i];
      end
    end
  end

  assign station_pop = ((pick_valid & last_beat) ? pick_bank : '0) | second_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked      <= 1'b0;
      locked_beat <= 3'd0;
      locked_last <= 1'b0;
      last_bank   <= NUM_BANKS'(1) << (NUM_BANKS - 1);
    end else begin
      locked      <= pick_valid & ~last_beat;
      locked_beat <= beat + 3'd1;
      locked_last <= (beat + 3'd2) == packet_beats;
      if ((|pick_bank) & ~locked) begin
        last_bank <= pick_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    locked_index <= write_index + INDEX_BITS'(1);
    if (pick_valid & ~locked) begin
      locked_short <= pick_short;
      locked_bank  <= pick_choice;
    end
  end

  // Credits go back to the bank as the station entries leave
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_return_credit <= '0;
      bank_data_credit   <= '0;
      copy_valid         <= 1'b0;
      count_update       <= 2'd0;
    end else begin
      bank_return_credit <= station_pop;
      bank_data_credit   <= (last_beat & first_record_credit) ? pick_bank : '0;
      copy_valid         <= (|pick_bank) & to_seq;
      count_update       <= {first_update & ~locked & second_update, (first_update & ~locked) ^ second_update};
    end
  end

  // Read by the sequencer only in the cycle of copy_valid
  always_ff @(posedge clk) begin
    copy_record <= bank_data;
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
  logic [RESULT_DEPTH-1:0]        head_select;
  logic [31:0]                    head_data;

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
  assign from_buffer = |(buffer_valid & head_select);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      from_half[h] = merged_valid[h] & ({merged_index[h], 1'(h)} == head);
    end
  end

  assign advance = load & (from_buffer | (|from_half));

  // A merged beat that goes straight to the output register is not kept
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      head         <= '0;
      head_select  <= RESULT_DEPTH'(1);
      output_valid <= 1'b0;
      result_taken <= 1'b0;
    end else begin
      result_taken <= res_valid & res_ready;
      if (load) begin
        output_valid <= from_buffer | (|from_half);
      end
      head <= head + INDEX_BITS'(advance);
      if (advance) begin
        head_select <= {head_select[RESULT_DEPTH-2:0], head_select[RESULT_DEPTH-1]};
      end
      for (int k = 0; k < RESULT_DEPTH; k++) begin
        if (advance & head_select[k]) begin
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

  // The head is also kept one-hot, so the read of the buffer is an
  // AND-OR tree without a decoder.
  always_comb begin
    head_data = 32'd0;
    for (int k = 0; k < RESULT_DEPTH; k++) begin
      head_data = head_data | ({32{head_select[k]}} & buffer[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      output_data <= from_buffer ? head_data : (from_half[1] ? merged_data[1] : merged_data[0]);
    end
  end

endmodule
