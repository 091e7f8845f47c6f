// ----------------------------------------------------------------------
// mme_loc.sv
// Location table, lookup and read-modify-write station
// ----------------------------------------------------------------------

module mme_loc
  import mme_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // SRAM read, one cycle ahead of the request register
  input  logic         lookup_valid,
  input  logic [9:0]   lookup_word,

  // Request register
  input  logic         request_valid,
  input  request_t     request,
  input  logic [127:0] request_data,

  // Handle under migration
  input  logic         override_valid,
  input  logic [11:0]  override_handle,
  input  logic         override_redirect,
  input  entry_t       override_target,
  input  entry_t       override_source,

  // Sequencer port
  input  logic         seq_loc_valid,
  input  logic         seq_loc_write,
  input  logic [11:0]  seq_loc_handle,
  input  entry_t       seq_loc_entry,
  output logic         seq_loc_ready,
  output logic         seq_entry_valid,
  output entry_t       seq_entry,

  // Lookup register
  output logic         routed_valid,
  output request_t     routed_request,
  output logic [127:0] routed_data,
  output entry_t       routed_entry,
  output logic         routed_hit,
  output logic         routed_redirect,
  output entry_t       routed_target,
  output entry_t       routed_source,
  output logic         routed_write_bad,

  // Flow control
  output logic         loc_stop,
  output logic         loc_starved
);

  localparam int PENDING = 6;

  // ====================================================================
  // Reset sweep
  // ====================================================================

  logic [8:0] sweep_count;
  logic       sweeping;

  assign sweeping = ~sweep_count[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= 9'd0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  // ====================================================================
  // SRAM cycles
  // ====================================================================

  logic [PENDING-1:0]       pending_valid;
  logic [PENDING-1:0][9:0]  pending_word;
  logic [PENDING-1:0][63:0] pending_data;

  logic [3:0]               read_select;
  logic [3:0]               side_select;
  logic [3:0]               write_select;
  logic                     write_any;
  logic [2:0]               write_entry;
  logic [PENDING-1:0]       pending_written;
  logic [1:0]               candidate_sram;
  logic [9:0]               written_word;

  // Lookups take their SRAM first and the sequencer port reads an SRAM
  // that the lookup leaves free. One pending word a cycle is written to an
  // SRAM that neither uses, the lowest-numbered that can go.
  always_comb begin
    read_select     = 4'd0;
    side_select     = 4'd0;
    write_select    = 4'd0;
    write_any       = 1'b0;
    write_entry     = 3'd0;
    pending_written = '0;
    if (lookup_valid) begin
      read_select[lookup_word[1:0]] = 1'b1;
    end
    if (seq_loc_valid & ~sweeping & ~read_select[seq_loc_handle[3:2]]) begin
      side_select[seq_loc_handle[3:2]] = 1'b1;
    end
    for (int k = PENDING - 1; k >= 0; k--) begin
      candidate_sram = 2'(pending_word[k]);
      if (pending_valid[k] & ~read_select[candidate_sram] & ~side_select[candidate_sram]) begin
        write_any   = ~sweeping;
        write_entry = 3'(k);
      end
    end
    written_word = pending_word[write_entry];
    if (write_any) begin
      write_select[written_word[1:0]] = 1'b1;
      pending_written[write_entry]    = 1'b1;
    end
  end

  assign seq_loc_ready = |side_select;

  // ====================================================================
  // Location SRAMs
  // ====================================================================

  logic [3:0]       ram_ce;
  logic [3:0]       ram_we;
  logic [3:0][7:0]  ram_addr;
  logic [3:0][63:0] ram_wdata;
  logic [3:0][63:0] read_data;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ram_ce[j]    = read_select[j] | side_select[j] | write_select[j] | sweeping;
      ram_we[j]    = write_select[j] | sweeping;
      ram_addr[j]  = written_word[9:2];
      ram_wdata[j] = pending_data[write_entry];
      if (side_select[j]) begin
        ram_addr[j] = seq_loc_handle[11:4];
      end
      if (read_select[j]) begin
        ram_addr[j] = lookup_word[9:2];
      end
      if (sweeping) begin
        ram_addr[j]  = sweep_count[7:0];
        ram_wdata[j] = 64'd0;
      end
    end
  end

  mme_sram_256x64 u_ram [3:0] (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (read_data)
  );

  // ====================================================================
  // Newest copy of a word
  // ====================================================================

  logic        routed_word_write;
  logic [9:0]  routed_word;
  logic [63:0] routed_word_data;
  logic        side_valid;
  logic        side_write;
  logic [11:0] side_handle;
  entry_t      side_new;
  logic        side_routed_valid;
  logic        side_routed_write;
  logic [9:0]  side_routed_word;
  logic [63:0] side_routed_data;

  // The word written by the lookup or sequencer register ahead is newer
  // than a pending word, which is newer than the SRAM. A lookup and a
  // sequencer read never take one word in the same cycle, since they would
  // need the same SRAM.
  function automatic logic [63:0] newest(input logic [9:0] address, input logic [63:0] stored);
    newest = stored;
    for (int k = 0; k < PENDING; k++) begin
      if (pending_valid[k] & (pending_word[k] == address)) begin
        newest = pending_data[k];
      end
    end
    if (routed_valid & routed_word_write & (routed_word == address)) begin
      newest = routed_word_data;
    end
    if (side_routed_valid & side_routed_write & (side_routed_word == address)) begin
      newest = side_routed_data;
    end
  endfunction

  // ====================================================================
  // Lookup
  // ====================================================================

  logic [63:0] word;
  logic [63:0] new_word;
  entry_t      entry;
  entry_t      written;
  logic        hit;
  logic        write_bad;
  logic        write_accept;

  assign word  = newest(request.handle[11:2], read_data[request.handle[3:2]]);
  assign entry = word[16 * request.handle[1:0] +: 16];

  // Entry as stored
  always_comb begin
    written       = request.argument[31:16];
    written.zero  = 2'd0;
    if (written.state != STATE_BANK) begin
      written.bank = 4'd0;
      written.slot = 8'd0;
    end
  end

  assign hit          = override_valid & (override_handle == request.handle);
  assign write_bad    = (written.state == STATE_FROZEN) |
                        ((written.state == STATE_BANK) & (written.bank >= 4'(NUM_BANKS)));
  assign write_accept = request_valid & (request.kind == KIND_LOC_WRITE) & ~write_bad & ~hit;

  always_comb begin
    new_word = word;
    new_word[16 * request.handle[1:0] +: 16] = written;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      routed_valid      <= 1'b0;
      routed_word_write <= 1'b0;
    end else begin
      routed_valid      <= request_valid;
      routed_word_write <= write_accept;
    end
  end

  // Read only in the cycle after a request enters
  always_ff @(posedge clk) begin
    routed_request   <= request;
    routed_data      <= request_data;
    routed_entry     <= entry;
    routed_hit       <= hit;
    routed_redirect  <= override_redirect;
    routed_target    <= override_target;
    routed_source    <= override_source;
    routed_write_bad <= write_bad;
    routed_word      <= request.handle[11:2];
    routed_word_data <= new_word;
  end

  // ====================================================================
  // Sequencer port
  // ====================================================================

  logic [63:0] side_word;
  logic [63:0] side_new_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_valid        <= 1'b0;
      side_routed_valid <= 1'b0;
    end else begin
      side_valid        <= seq_loc_ready;
      side_routed_valid <= side_valid;
    end
  end

  always_ff @(posedge clk) begin
    side_write  <= seq_loc_write;
    side_handle <= seq_loc_handle;
    side_new    <= seq_loc_entry;
  end

  assign side_word = newest(side_handle[11:2], read_data[side_handle[3:2]]);

  always_comb begin
    side_new_word = side_word;
    side_new_word[16 * side_handle[1:0] +: 16] = side_new;
  end

  always_ff @(posedge clk) begin
    side_routed_write <= side_write;
    side_routed_word  <= side_handle[11:2];
    side_routed_data  <= side_new_word;
    seq_entry         <= side_word[16 * side_handle[1:0] +: 16];
  end

  assign seq_entry_valid = side_routed_valid;

  // ====================================================================
  // Pending word update
  // ====================================================================

  // The lookup and sequencer registers never hold the same word, so each
  // either updates its own pending word or takes a free one.
  logic               insert_lane;
  logic               insert_side;
  logic [PENDING-1:0] lane_match;
  logic [PENDING-1:0] side_match;
  logic [PENDING-1:0] lane_select;
  logic [PENDING-1:0] side_select_pending;
  logic [PENDING-1:0] free_after_lane;

  assign insert_lane = routed_valid & routed_word_write;
  assign insert_side = side_routed_valid & side_routed_write;

  always_comb begin
    lane_select         = '0;
    side_select_pending = '0;
    for (int k = 0; k < PENDING; k++) begin
      lane_match[k] = pending_valid[k] & (pending_word[k] == routed_word);
      side_match[k] = pending_valid[k] & (pending_word[k] == side_routed_word);
    end
    for (int k = PENDING - 1; k >= 0; k--) begin
      if (~pending_valid[k]) begin
        lane_select    = '0;
        lane_select[k] = 1'b1;
      end
    end
    if (|lane_match) begin
      lane_select = lane_match;
    end
    free_after_lane = ~pending_valid & ~(insert_lane ? lane_select : '0);
    for (int k = PENDING - 1; k >= 0; k--) begin
      if (free_after_lane[k]) begin
        side_select_pending    = '0;
        side_select_pending[k] = 1'b1;
      end
    end
    if (|side_match) begin
      side_select_pending = side_match;
    end
  end

  // A word updated in the cycle of its SRAM write stays pending with the
  // new data, since the SRAM took the old one.
  logic [PENDING-1:0] pending_valid_next;

  always_comb begin
    for (int k = 0; k < PENDING; k++) begin
      pending_valid_next[k] = (pending_valid[k] & ~pending_written[k]) |
                              (insert_lane & lane_select[k]) |
                              (insert_side & side_select_pending[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= pending_valid_next;
    end
  end

  for (genvar k = 0; k < PENDING; k++) begin : g_pending
    logic        entry_clk;
    logic        from_lane;
    logic [9:0]  word_entry;
    logic [63:0] data_entry;

    assign from_lane = insert_lane & lane_select[k];

    mme_icg u_icg (
      .clk         (clk),
      .enable      (from_lane | (insert_side & side_select_pending[k])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_entry <= from_lane ? routed_word : side_routed_word;
      data_entry <= from_lane ? routed_word_data : side_routed_data;
    end

    assign pending_word[k] = word_entry;
    assign pending_data[k] = data_entry;
  end

  // ====================================================================
  // Flow control
  // ====================================================================

  // Four location writes of the ingress and one of the sequencer can still
  // arrive after the stop is registered.
  logic [2:0] pending_count;

  always_comb begin
    pending_count = 3'd0;
    for (int k = 0; k < PENDING; k++) begin
      pending_count = pending_count + 3'(pending_valid_next[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loc_stop <= 1'b1;
    end else begin
      loc_stop <= sweeping | (pending_count >= 3'd2);
    end
  end

  // A word or a sequencer access that finds no free SRAM cycle asks the
  // ingress for one after a while.
  assign loc_starved = ((|pending_valid) & ~write_any) | (seq_loc_valid & ~seq_loc_ready);

endmodule
