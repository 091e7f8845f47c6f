// ----------------------------------------------------------------------
// mme_ingress.sv
// Ingress port register, packet decode and result credits
// ----------------------------------------------------------------------

module mme_ingress
  import mme_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_sync,

  // Ingress port
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [63:0]  ing_data,

  // Stop flags
  input  logic         bank_stop,
  input  logic         loc_stop,
  input  logic         loc_starved,
  input  logic         short_stop,
  input  logic [8:0]   log_occupancy,

  // Credits
  input  logic         result_taken,
  input  logic [2:0]   credit_return,
  input  logic [2:0]   seq_credit_request,
  output logic         seq_credit_grant,

  // Sequencer access to the location table
  input  logic         seq_loc_valid,
  input  logic         seq_loc_write,
  input  logic [11:0]  seq_loc_handle,
  input  entry_t       seq_loc_entry,
  output logic         seq_loc_ready,

  // Location SRAM read, one cycle ahead of the request register
  output logic         lookup_valid,
  output logic [9:0]   lookup_word,

  // Request register
  output logic         request_valid,
  output request_t     request,
  output logic [127:0] request_data
);

  // ====================================================================
  // Port register
  // ====================================================================

  logic        ready_q;
  logic        beat_valid;
  logic [63:0] beat;
  logic        accept;

  assign ing_ready = ready_q & ~reset_sync & ~rst;
  assign accept    = ing_valid & ing_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat <= ing_data;
    end
  end

  // ====================================================================
  // Packet decode
  // ====================================================================

  logic [1:0]  data_beats;
  logic        header;
  logic [3:0]  kind;
  logic [63:0] header_beat;
  logic [63:0] record_low;

  assign header = beat_valid & (data_beats == 2'd0);
  assign kind   = beat[63:60];

  // Beats of a record write
  always_ff @(posedge clk) begin
    if (rst) begin
      data_beats <= 2'd0;
    end else if (beat_valid) begin
      if (header & (kind == KIND_RECORD_WRITE)) begin
        data_beats <= 2'd2;
      end else if (data_beats != 2'd0) begin
        data_beats <= data_beats - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      header_beat <= beat;
    end
    if (beat_valid & (data_beats == 2'd2)) begin
      record_low <= beat;
    end
  end

  // ====================================================================
  // Extended time
  // ====================================================================

  logic [23:0] time_now;
  logic [23:0] time_next;
  logic        time_beat;

  assign time_beat = header & ((kind == KIND_UPDATE) | (kind == KIND_TIME));

  always_comb begin
    time_next = time_now;
    if (time_beat) begin
      time_next[15:0] = beat[31:16];
      if (beat[31:16] < time_now[15:0]) begin
        time_next[23:16] = time_now[23:16] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      time_now <= 24'd0;
    end else begin
      time_now <= time_next;
    end
  end

  // ====================================================================
  // Request issue
  // ====================================================================

  logic        issue;
  logic        issue_record;
  logic        seq_slot;
  logic [63:0] issue_beat;

  // A record write issues on its last beat with the header kept aside
  assign issue_record = beat_valid & (data_beats == 2'd1);
  assign issue        = (header & (kind != KIND_TIME) & (kind != KIND_RECORD_WRITE)) | issue_record;
  assign issue_beat   = issue_record ? header_beat : beat;

  // The sequencer takes the location table in a cycle without a request
  assign seq_slot      = seq_loc_valid & ~issue;
  assign seq_loc_ready = seq_slot;

  assign lookup_valid  = issue | seq_slot;
  assign lookup_word  = issue ? issue_beat[59:50] : seq_loc_handle[11:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request.internal <= 1'b0;
      request.kind     <= issue_beat[63:60];
      request.handle   <= issue_beat[59:48];
      request.argument <= issue_beat[47:16];
      request.address  <= issue_beat[55:48];
      request.time_ext <= time_next;
      request.tag      <= issue_beat[15:0];
    end else if (seq_slot) begin
      request.internal <= 1'b1;
      request.kind     <= seq_loc_write ? KIND_LOC_WRITE : KIND_LOC_READ;
      request.handle   <= seq_loc_handle;
      request.argument <= {seq_loc_entry, 16'd0};
      request.address  <= 8'd0;
      request.time_ext <= time_now;
      request.tag      <= 16'd0;
    end
    if (issue_record) begin
      request_data <= {beat, record_low};
    end
  end

  // ====================================================================
  // Result credits
  // ====================================================================

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_after_decode;
  logic [CREDIT_BITS-1:0] credits_next;
  logic [2:0]             decode_beats;
  logic [CREDIT_BITS-1:0] reserve;

  assign decode_beats = header ? result_beats(kind) : 3'd0;

  // Room is kept for a beat that the port may accept at the next edge
  assign credits_after_decode = credits - CREDIT_BITS'(decode_beats);
  assign reserve              = ready_q ? CREDIT_BITS'(5) : CREDIT_BITS'(0);
  assign seq_credit_grant     = (seq_credit_request != 3'd0) &
                                (credits_after_decode >= reserve + CREDIT_BITS'(seq_credit_request));

  always_comb begin
    credits_next = credits_after_decode + CREDIT_BITS'(credit_return) + CREDIT_BITS'(result_taken);
    if (seq_credit_grant) begin
      credits_next = credits_next - CREDIT_BITS'(seq_credit_request);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(RESULT_DEPTH);
    end else begin
      credits <= credits_next;
    end
  end

  // ====================================================================
  // Back-pressure
  // ====================================================================

  logic       credit_ok;
  logic       log_ok;
  logic [5:0] starve_count;
  logic       bubble;

  assign credit_ok = credits_next >= (ready_q ? CREDIT_BITS'(10) : CREDIT_BITS'(5));
  assign log_ok    = log_occupancy <= 9'(LOG_DEPTH - IN_FLIGHT);

  // A sequencer or pending location write that has waited 64 cycles
  // takes one ingress cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      starve_count <= 6'd0;
    end else if ((seq_loc_valid & ~seq_slot) | loc_starved) begin
      starve_count <= starve_count + 6'd1;
    end else begin
      starve_count <= 6'd0;
    end
  end

  assign bubble = starve_count == 6'd63;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= credit_ok & log_ok & ~bank_stop & ~loc_stop & ~short_stop & ~bubble;
    end
  end

endmodule
