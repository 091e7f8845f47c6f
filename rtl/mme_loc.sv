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

  // Entry read for the sequencer
  output logic         seq_entry_valid,
  output entry_t       seq_entry,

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
  // Pending words
  // ====================================================================

  logic [PENDING-1:0]       pending_valid;
  logic [PENDING-1:0][9:0]  pending_word;
  logic [PENDING-1:0][63:0] pending_data;

  logic [3:0]               read_select;
  logic [3:0]               write_select;
  logic [3:0][2:0]          write_entry;
  logic [PENDING-1:0]       pending_written;

  // Lookups take their SRAM, and any other SRAM writes its
  // lowest-numbered pending word.
  always_comb begin
    read_select     = 4'd0;
    write_select    = 4'd0;
    write_entry     = '0;
    pending_written = '0;
    if (lookup_valid) begin
      read_select[lookup_word[1:0]] = 1'b1;
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = PENDING - 1; k >= 0; k--) begin
        if (pending_valid[k] & (pending_word[k][1:0] == 2'(j))) begin
          write_entry[j]  = 3'(k);
          write_select[j] = ~read_select[j] & ~sweeping;
        end
      end
      if (write_select[j]) begin
        pending_written[write_entry[j]] = 1'b1;
      end
    end
  end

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
      ram_ce[j]    = read_select[j] | write_select[j] | sweeping;
      ram_we[j]    = write_select[j] | sweeping;
      ram_addr[j]  = pending_word[write_entry[j]][9:2];
      ram_wdata[j] = pending_data[write_entry[j]];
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
  // Lookup
  // ====================================================================

  logic [9:0]  word_address;
  logic        routed_word_write;
  logic [9:0]  routed_word;
  logic [63:0] routed_word_data;
  logic [63:0] word;
  logic [63:0] new_word;
  entry_t      entry;
  entry_t      written;
  logic        hit;
  logic        write_bad;
  logic        write_accept;

  assign word_address = request.handle[11:2];

  // Newest copy of the word: the write in the lookup register, then a
  // pending word, then the SRAM
  always_comb begin
    word = read_data[request.handle[3:2]];
    for (int k = 0; k < PENDING; k++) begin
      if (pending_valid[k] & (pending_word[k] == word_address)) begin
        word = pending_data[k];
      end
    end
    if (routed_valid & routed_word_write & (routed_word == word_address)) begin
      word = routed_word_data;
    end
  end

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

  assign hit          = override_valid & (override_handle == request.handle) & ~request.internal;
  assign write_bad    = (written.state == STATE_FROZEN) |
                        ((written.state == STATE_BANK) & (written.bank >= 4'(NUM_BANKS)));
  assign write_accept = request_valid & (request.kind == KIND_LOC_WRITE) &
                        (request.internal | (~write_bad & ~hit));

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

  always_ff @(posedge clk) begin
    if (request_valid) begin
      routed_request   <= request;
      routed_data      <= request_data;
      routed_entry     <= entry;
      routed_hit       <= hit;
      routed_redirect  <= override_redirect;
      routed_target    <= override_target;
      routed_source    <= override_source;
      routed_write_bad <= write_bad;
      routed_word      <= word_address;
      routed_word_data <= new_word;
    end
  end

  assign seq_entry_valid = routed_valid & routed_request.internal;
  assign seq_entry       = routed_entry;

  // ====================================================================
  // Pending word update
  // ====================================================================

  logic               insert;
  logic [PENDING-1:0] insert_match;
  logic [PENDING-1:0] insert_select;

  assign insert = routed_valid & routed_word_write;

  always_comb begin
    insert_select = '0;
    for (int k = 0; k < PENDING; k++) begin
      insert_match[k] = pending_valid[k] & (pending_word[k] == routed_word);
    end
    for (int k = PENDING - 1; k >= 0; k--) begin
      if (~pending_valid[k]) begin
        insert_select    = '0;
        insert_select[k] = 1'b1;
      end
    end
    if (|insert_match) begin
      insert_select = insert_match;
    end
  end

  // A word updated in the cycle of its SRAM write stays pending with the
  // new data, since the SRAM took the old one.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      for (int k = 0; k < PENDING; k++) begin
        pending_valid[k] <= (pending_valid[k] & ~pending_written[k]) | (insert & insert_select[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PENDING; k++) begin
      if (insert & insert_select[k]) begin
        pending_word[k] <= routed_word;
        pending_data[k] <= routed_word_data;
      end
    end
  end

  // ====================================================================
  // Flow control
  // ====================================================================

  logic [2:0] pending_count;

  always_comb begin
    pending_count = 3'd0;
    for (int k = 0; k < PENDING; k++) begin
      pending_count = pending_count + 3'(pending_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loc_stop <= 1'b1;
    end else begin
      loc_stop <= sweeping | (pending_count >= 3'd2);
    end
  end

  assign loc_starved = (|pending_valid) & (write_select == 4'd0);

endmodule
