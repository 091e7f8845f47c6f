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
  // Words waiting to be written
  // ====================================================================

  logic [PENDING-1:0]       pending_valid;
  logic [PENDING-1:0][9:0]  pending_word;
  logic [PENDING-1:0][63:0] pending_data;
  logic [PENDING-1:0]       pending_written;
  logic [PENDING-1:0]       load_lane;
  logic [PENDING-1:0]       load_side;

  logic                     routed_word_write;
  logic [9:0]               routed_word;
  logic [63:0]              routed_word_data;
  logic                     side_valid;
  logic                     side_write;
  logic [11:0]              side_handle;
  entry_t                   side_new;
  logic                     side_routed_valid;
  logic                     side_routed_write;
  logic [9:0]               side_routed_word;
  logic [63:0]              side_routed_data;

  // ====================================================================
  // SRAM cycles
  // ====================================================================

  logic [PENDING-1:0]       write_choice;
  logic [PENDING-1:0]       choice_next;
  logic [PENDING-1:0]       choice_others;
  logic [9:0]               written_word;
  logic [63:0]              written_data;
  logic                     write_ready;
  logic [3:0]               read_select;
  logic [3:0]               side_select;
  logic [3:0]               write_select;
  logic                     write_any;

  // The word to write is chosen a cycle ahead from registers only, so the
  // lookup decode reaches the SRAM enables but not the write data. The
  // choice moves on while another word waits, so that a word held back
  // by reads of its SRAM does not hold back the others.
  always_comb begin
    choice_others = (pending_valid | load_lane | load_side) & ~write_choice;
    choice_next   = write_choice;
    for (int k = PENDING - 1; k >= 0; k--) begin
      if (choice_others[k]) begin
        choice_next    = '0;
        choice_next[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_choice <= '0;
    end else begin
      write_choice <= choice_next;
    end
  end

  always_comb begin
    written_word = '0;
    written_data = '0;
    for (int k = 0; k < PENDING; k++) begin
      written_word = written_word | ({10{write_choice[k]}} & pending_word[k]);
      written_data = written_data | ({64{write_choice[k]}} & pending_data[k]);
    end
  end

  assign write_ready = |(write_choice & pending_valid);

  // Lookups take their SRAM first and the sequencer port reads an SRAM
  // that the lookup leaves free. The chosen word is written when neither
  // uses its SRAM.
  always_comb begin
    read_select  = 4'd0;
    side_select  = 4'd0;
    write_select = 4'd0;
    if (lookup_valid) begin
      read_select[lookup_word[1:0]] = 1'b1;
    end
    if (seq_loc_valid & ~sweeping & ~read_select[seq_loc_handle[3:2]]) begin
      side_select[seq_loc_handle[3:2]] = 1'b1;
    end
    write_any = write_ready & ~sweeping & ~read_select[written_word[1:0]] & ~side_select[written_word[1:0]];
    if (write_any) begin
      write_select[written_word[1:0]] = 1'b1;
    end
  end

  assign pending_written = write_any ? write_choice : '0;
  assign seq_loc_ready   = |side_select;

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
      ram_wdata[j] = written_data;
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

  // Copies that can be newer than the SRAM in the next cycle: each pending
  // word as it will stand, then the lookup and sequencer registers.
  function automatic logic [PENDING+1:0] copies_of(input logic [9:0] address);
    for (int k = 0; k < PENDING; k++) begin
      if (load_lane[k]) begin
        copies_of[k] = routed_word == address;
      end else if (load_side[k]) begin
        copies_of[k] = side_routed_word == address;
      end else begin
        copies_of[k] = pending_word[k] == address;
      end
    end
    copies_of[PENDING]   = request.handle[11:2] == address;
    copies_of[PENDING+1] = side_handle[11:2] == address;
  endfunction

  // A reader's word is known a cycle before its SRAM data returns, so it
  // is compared then and only the match bits are registered.
  logic [PENDING+1:0] lookup_copies;
  logic [PENDING+1:0] side_copies;

  always_ff @(posedge clk) begin
    lookup_copies <= copies_of(lookup_word);
    side_copies   <= copies_of(seq_loc_handle[11:2]);
  end

  // The word written by the lookup or sequencer register ahead is newer
  // than a pending word, which is newer than the SRAM. Valid pending
  // entries hold distinct words, so at most one of them matches.
  function automatic logic [63:0] newest(input logic [PENDING+1:0] copies, input logic [63:0] stored);
    logic        pending_hit;
    logic [63:0] pending_copy;
    pending_hit  = 1'b0;
    pending_copy = 64'd0;
    for (int k = 0; k < PENDING; k++) begin
      if (pending_valid[k] & copies[k]) begin
        pending_hit  = 1'b1;
        pending_copy = pending_copy | pending_data[k];
      end
    end
    newest = pending_hit ? pending_copy : stored;
    if (routed_valid & routed_word_write & copies[PENDING]) begin
      newest = routed_word_data;
    end
    if (side_routed_valid & side_routed_write & copies[PENDING+1]) begin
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

  assign word  = newest(lookup_copies, read_data[request.handle[3:2]]);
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

  // Constant part-selects, since Yosys writes a variable part-select on
  // the left as a shift by a negative amount, which Verilator reads as zero
  // for every entry but the first.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      new_word[16*lane +: 16] = (request.handle[1:0] == 2'(lane)) ? written : word[16*lane +: 16];
    end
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

  assign side_word = newest(side_copies, read_data[side_handle[3:2]]);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      side_new_word[16*lane +: 16] = (side_handle[1:0] == 2'(lane)) ? side_new : side_word[16*lane +: 16];
    end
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

  assign load_lane = insert_lane ? lane_select : '0;
  assign load_side = insert_side ? side_select_pending : '0;

  // A word updated in the cycle of its SRAM write stays pending with the
  // new data, since the SRAM took the old one.
  logic [PENDING-1:0] pending_valid_next;

  assign pending_valid_next = (pending_valid & ~pending_written) | load_lane | load_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= pending_valid_next;
    end
  end

  for (genvar k = 0; k < PENDING; k++) begin : g_pending
    logic        entry_clk;
    logic [9:0]  word_entry;
    logic [63:0] data_entry;

    mme_icg u_icg (
      .clk         (clk),
      .enable      (load_lane[k] | load_side[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_entry <= load_lane[k] ? routed_word : side_routed_word;
      data_entry <= load_lane[k] ? routed_word_data : side_routed_data;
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
