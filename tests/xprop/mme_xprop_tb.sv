// ----------------------------------------------------------------------
// mme_xprop_tb.sv
// Unknown port controls after reset, four-state
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module mme_xprop_tb;

  localparam integer RESET_CYCLES = 4;
  localparam integer CYCLE_LIMIT  = 1500;
  localparam integer RESULT_BEATS = 22;

  reg          clk;
  reg          rst_n;
  reg          ing_valid;
  wire         ing_ready;
  reg  [63:0]  ing_data;
  wire         res_valid;
  reg          res_ready;
  wire [31:0]  res_data;

  wire [3:0]   axi_awid;
  wire [47:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire         axi_awlock;
  wire [3:0]   axi_awcache;
  wire [2:0]   axi_awprot;
  wire [3:0]   axi_awqos;
  wire         axi_awvalid;
  reg          axi_awready;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_wvalid;
  reg          axi_wready;
  reg  [1:0]   axi_bresp;
  reg          axi_bvalid;
  wire         axi_bready;
  wire [3:0]   axi_arid;
  wire [47:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_arlock;
  wire [3:0]   axi_arcache;
  wire [2:0]   axi_arprot;
  wire [3:0]   axi_arqos;
  wire         axi_arvalid;
  reg          axi_arready;
  reg  [255:0] axi_rdata;
  reg  [1:0]   axi_rresp;
  reg          axi_rvalid;
  wire         axi_rready;
  wire [15:0]  scan_out;

  mme dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (4'd0),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (4'd0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (1'b1),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ====================================================================
  // Clock and cycle count
  // ====================================================================

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  integer cycle;
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ====================================================================
  // Unknown check
  // ====================================================================

  // Handshake and control outputs, and the fields that are fixed
  wire [6:0] handshakes = {ing_ready, res_valid, axi_awvalid, axi_wvalid,
                           axi_bready, axi_arvalid, axi_rready};
  wire [60:0] fixed_fields = {axi_wlast,
                              axi_awid, axi_awlen, axi_awsize, axi_awburst,
                              axi_awlock, axi_awcache, axi_awprot, axi_awqos,
                              axi_arid, axi_arlen, axi_arsize, axi_arburst,
                              axi_arlock, axi_arcache, axi_arprot, axi_arqos};

  reg     checking;
  integer unknowns;
  integer checked_cycles;
  initial begin
    checking       = 1'b0;
    unknowns       = 0;
    checked_cycles = 0;
  end

  // Sampled at the falling edge, half a cycle after the outputs settle
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (^handshakes === 1'bx || ^fixed_fields === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20) begin
          $display("XPROP FAIL cycle %0d: ing_ready=%b res_valid=%b axi_awvalid=%b axi_wvalid=%b axi_bready=%b axi_arvalid=%b axi_rready=%b fixed=%b",
                   cycle, ing_ready, res_valid, axi_awvalid, axi_wvalid, axi_bready,
                   axi_arvalid, axi_rready, fixed_fields);
        end
      end
      if ((res_valid === 1'b1 && ^res_data === 1'bx) ||
          (axi_awvalid === 1'b1 && ^axi_awaddr === 1'bx) ||
          (axi_wvalid === 1'b1 && ^{axi_wdata, axi_wstrb} === 1'bx) ||
          (axi_arvalid === 1'b1 && ^axi_araddr === 1'bx)) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20) begin
          $display("XPROP FAIL cycle %0d: unknown payload under a valid", cycle);
        end
      end
    end
  end

  // ====================================================================
  // AXI subordinate, one transaction at a time
  // ====================================================================

  reg          write_address_seen;
  reg          write_data_seen;
  reg  [255:0] host_beat;
  integer      writes;
  integer      reads;

  initial begin
    axi_awready        = 1'b1;
    axi_wready         = 1'b1;
    axi_arready        = 1'b1;
    axi_bvalid         = 1'b0;
    axi_bresp          = 2'd0;
    axi_rvalid         = 1'b0;
    axi_rresp          = 2'd0;
    axi_rdata          = 256'd0;
    write_address_seen = 1'b0;
    write_data_seen    = 1'b0;
    host_beat          = 256'd0;
    writes             = 0;
    reads              = 0;
  end

  always @(posedge clk) begin
    if (axi_awvalid === 1'b1 && axi_awready) begin
      write_address_seen <= 1'b1;
    end
    if (axi_wvalid === 1'b1 && axi_wready) begin
      write_data_seen <= 1'b1;
      host_beat       <= axi_wdata;
    end
    if (write_address_seen && write_data_seen && !axi_bvalid) begin
      axi_bvalid         <= 1'b1;
      write_address_seen <= 1'b0;
      write_data_seen    <= 1'b0;
    end
    if (axi_bvalid && axi_bready === 1'b1) begin
      axi_bvalid <= 1'b0;
      writes     <= writes + 1;
    end
    if (axi_arvalid === 1'b1 && axi_arready && !axi_rvalid) begin
      axi_rvalid <= 1'b1;
      axi_rdata  <= host_beat;
    end
    if (axi_rvalid && axi_rready === 1'b1) begin
      axi_rvalid <= 1'b0;
      reads      <= reads + 1;
    end
  end

  // ====================================================================
  // Results
  // ====================================================================

  integer results;
  initial begin
    res_ready = 1'b1;
    results   = 0;
  end

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      results <= results + 1;
    end
  end

  // ====================================================================
  // Ingress
  // ====================================================================

  task send(input [63:0] beat);
    begin
      @(negedge clk);
      ing_valid = 1'b1;
      ing_data  = beat;
      @(posedge clk);
      while (ing_ready !== 1'b1) begin
        @(posedge clk);
      end
      @(negedge clk);
      ing_valid = 1'b0;
      ing_data  = 64'd0;
    end
  endtask

  // First beat: kind, handle, field, timestamp, tag
  function [63:0] packet(input [3:0] kind, input [11:0] handle,
                         input [15:0] field, input [15:0] timestamp,
                         input [15:0] tag);
    packet = {kind, handle, field, timestamp, tag};
  endfunction

  // Record: valid, last, pir, cir, pbs, cbs, tp, tc
  localparam [127:0] RECORD = {1'b1, 7'd0, 24'd0, 8'h12, 8'h11,
                               20'd8000, 20'd4000, 20'd2000, 20'd1000};

  // ====================================================================
  // Sequence
  // ====================================================================

  integer fall_cycle;
  integer ready_cycle;

  initial begin
    rst_n     = 1'b1;
    ing_valid = 1'b0;
    ing_data  = 64'd0;

    // Reset falls mid-cycle after two cycles of unknown state, and the
    // check starts at the second rising edge after the fall.
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b0;
    fall_cycle = cycle;
    @(posedge clk);
    @(posedge clk);
    #0.1 checking = 1'b1;
    while (cycle < fall_cycle + RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    // Sweep
    ready_cycle = cycle;
    while (ing_ready !== 1'b1 && cycle < ready_cycle + 400) begin
      @(posedge clk);
    end
    if (ing_ready !== 1'b1) begin
      $display("XPROP FAIL ing_ready still low %0d cycles after reset", cycle - ready_cycle);
      $finish;
    end
    $display("XPROP ing_ready rose %0d cycles after rst_n rose", cycle - ready_cycle);

    // Traffic: registers, a record, an update, reads, and a migration
    // to host memory and back
    send({4'h5, 4'h0, 8'h01, 32'h0000_0012, 16'h0001});
    send(packet(4'h3, 12'd5, 16'h4103, 16'd0, 16'h0002));
    send(packet(4'h1, 12'd5, 16'd0, 16'd0, 16'h0003));
    send(RECORD[63:0]);
    send(RECORD[127:64]);
    send(packet(4'h0, 12'd5, 16'd100, 16'd10, 16'h0004));
    send(packet(4'h2, 12'd5, 16'd0, 16'd0, 16'h0005));
    send(packet(4'h4, 12'd5, 16'd0, 16'd0, 16'h0006));
    send({4'h6, 4'h0, 8'h00, 32'd0, 16'h0007});
    send(packet(4'h7, 12'd5, 16'h8000, 16'd0, 16'h0008));
    send(packet(4'h0, 12'd5, 16'd50, 16'd20, 16'h0009));
    send(packet(4'h8, 12'd0, 16'd0, 16'd30, 16'h0000));
    send(packet(4'h7, 12'd5, 16'h4207, 16'd0, 16'h000a));
    send(packet(4'h0, 12'd5, 16'd60, 16'd40, 16'h000b));
    send(packet(4'h2, 12'd5, 16'd0, 16'd0, 16'h000c));

    while (results < RESULT_BEATS) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    #0.1;

    if (writes != 1 || reads != 1) begin
      $display("XPROP FAIL %0d AXI writes and %0d reads, expected one each", writes, reads);
    end else if (unknowns != 0) begin
      $display("XPROP FAIL %0d unknown samples in %0d cycles", unknowns, checked_cycles);
    end else begin
      $display("XPROP PASS %0d cycles checked, %0d result beats, %0d write, %0d read",
               checked_cycles, results, writes, reads);
    end
    $finish;
  end

  // Time-out
  initial begin
    #(CYCLE_LIMIT);
    $display("XPROP FAIL time-out at cycle %0d with %0d of %0d result beats", cycle, results, RESULT_BEATS);
    $finish;
  end

endmodule
