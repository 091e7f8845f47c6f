// ----------------------------------------------------------------------
// mme_host.sv
// AXI4 manager for record moves to and from host memory
// ----------------------------------------------------------------------

module mme_host (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [31:0]  host_base,

  // Request and response
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [11:0]  req_handle,
  input  logic [127:0] req_record,
  output logic         rsp_valid,
  output logic         rsp_error,
  output logic [127:0] rsp_record,
  output logic         busy,

  // Write address
  output logic [3:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // Write data
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // Write response. The ID is ignored because every transfer uses ID 0 and
  // only one is outstanding. RESP bit 0 only tells EXOKAY from OKAY.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // Read address
  output logic [3:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // Read data. ID and RLAST are ignored for the same reason as on B, since
  // every burst is a single beat.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  // --------------------------------------------------------------------
  // Transaction sequence
  // --------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    WRITE_STAGE,
    WRITE_FETCH,
    WRITE_LOAD,
    WRITE_RESPONSE,
    READ_ISSUE,
    READ_WAIT,
    READ_STAGE,
    READ_FETCH,
    READ_LOAD
  } state_t;

  state_t state;
  logic   accept;
  logic   write_fire;
  logic   read_fire;

  assign req_ready  = state == IDLE && !rst;
  assign accept     = req_valid && req_ready;
  assign busy       = state != IDLE;
  assign write_fire = axi_bvalid && axi_bready;
  assign read_fire  = axi_rvalid && axi_rready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept && req_write) begin
            state <= WRITE_STAGE;
          end else if (accept) begin
            state <= READ_ISSUE;
          end
        end
        WRITE_STAGE: begin
          state <= WRITE_FETCH;
        end
        WRITE_FETCH: begin
          state <= WRITE_LOAD;
        end
        WRITE_LOAD: begin
          state <= WRITE_RESPONSE;
        end
        WRITE_RESPONSE: begin
          if (write_fire) begin
            state <= IDLE;
          end
        end
        READ_ISSUE: begin
          state <= READ_WAIT;
        end
        READ_WAIT: begin
          if (read_fire) begin
            state <= READ_STAGE;
          end
        end
        READ_STAGE: begin
          state <= READ_FETCH;
        end
        READ_FETCH: begin
          state <= READ_LOAD;
        end
        READ_LOAD: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------
  // Request register and address port registers
  // --------------------------------------------------------------------

  logic         request_clk;
  logic         write_address_clk;
  logic         read_address_clk;
  logic         request_odd;
  logic [127:0] request_record;
  logic [47:5]  write_address;
  logic [47:5]  read_address;

  // Every register on a gated clock here loads at each pulse, so the gate
  // enable is its load enable and the register needs no hold multiplexer.
  mme_icg u_icg_request (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_odd    <= req_handle[0];
    request_record <= req_record;
  end

  // Each address register loads straight from the request and sits at its
  // own pins. Their separate gates also keep synthesis from merging them.
  mme_icg u_icg_write_address (
    .clk         (clk),
    .enable      (accept && req_write),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  mme_icg u_icg_read_address (
    .clk         (clk),
    .enable      (accept && !req_write),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address <= {host_base, req_handle[11:1]};
  end

  always_ff @(posedge read_address_clk) begin
    read_address <= {host_base, req_handle[11:1]};
  end

  // --------------------------------------------------------------------
  // Write staging
  // --------------------------------------------------------------------

  logic         write_stage_enable;
  logic [255:0] write_stage_data;
  logic [255:0] write_stage_read;
  logic         write_clk;
  logic [255:0] write_data;
  logic [31:0]  write_strobe;

  // The record goes in the half that the handle selects, zero in the other.
  // Only one transfer is in flight, so both staging SRAMs use word 0 alone.
  assign write_stage_enable = state == WRITE_STAGE || state == WRITE_FETCH;
  assign write_stage_data   = request_odd ? {request_record, 128'd0} : {128'd0, request_record};

  mme_sram_64x256 u_wstage (
    .clk   (clk),
    .ce    (write_stage_enable),
    .we    (state == WRITE_STAGE),
    .addr  (6'd0),
    .wdata (write_stage_data),
    .rdata (write_stage_read)
  );

  mme_icg u_icg_write (
    .clk         (clk),
    .enable      (state == WRITE_LOAD),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data   <= write_stage_read;
    write_strobe <= request_odd ? 32'hFFFF_0000 : 32'h0000_FFFF;
  end

  // --------------------------------------------------------------------
  // Read capture and staging
  // --------------------------------------------------------------------

  logic         read_clk;
  logic [255:0] read_data;
  logic         read_error;
  logic         read_stage_enable;
  logic [255:0] read_stage_read;
  logic         response_clk;

  // The capture register follows R while RREADY is high, so it holds the
  // beat of the handshake once RREADY drops.
  mme_icg u_icg_read (
    .clk         (clk),
    .enable      (axi_rready),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data  <= axi_rdata;
    read_error <= axi_rresp[1];
  end

  assign read_stage_enable = state == READ_STAGE || state == READ_FETCH;

  mme_sram_64x256 u_rstage (
    .clk   (clk),
    .ce    (read_stage_enable),
    .we    (state == READ_STAGE),
    .addr  (6'd0),
    .wdata (read_data),
    .rdata (read_stage_read)
  );

  mme_icg u_icg_response (
    .clk         (clk),
    .enable      (state == READ_LOAD),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_record <= request_odd ? read_stage_read[255:128] : read_stage_read[127:0];
  end

  // --------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------

  // OKAY and EXOKAY have bit 1 clear, SLVERR and DECERR have it set
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= (state == WRITE_RESPONSE && write_fire) || state == READ_LOAD;
      rsp_error <= (state == WRITE_RESPONSE && write_fire && axi_bresp[1]) || (state == READ_LOAD && read_error);
    end
  end

  // --------------------------------------------------------------------
  // AXI handshake port registers
  // --------------------------------------------------------------------

  logic aw_valid;
  logic w_valid;
  logic b_ready;
  logic ar_valid;
  logic r_ready;

  // A valid drops on the edge that sees its ready, so the ready inputs feed
  // these flops directly.
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid <= 1'b0;
      w_valid  <= 1'b0;
      b_ready  <= 1'b0;
      ar_valid <= 1'b0;
      r_ready  <= 1'b0;
    end else begin
      aw_valid <= state == WRITE_STAGE || (aw_valid && !axi_awready);
      w_valid  <= state == WRITE_LOAD || (w_valid && !axi_wready);
      b_ready  <= state == WRITE_LOAD || (b_ready && !axi_bvalid);
      ar_valid <= state == READ_ISSUE || (ar_valid && !axi_arready);
      r_ready  <= state == READ_ISSUE || (r_ready && !axi_rvalid);
    end
  end

  // Handshake outputs are held low through reset
  assign axi_awvalid = aw_valid && !rst;
  assign axi_wvalid  = w_valid && !rst;
  assign axi_bready  = b_ready && !rst;
  assign axi_arvalid = ar_valid && !rst;
  assign axi_rready  = r_ready && !rst;

  // --------------------------------------------------------------------
  // AXI payload
  // --------------------------------------------------------------------

  assign axi_awid    = 4'd0;
  assign axi_awaddr  = {write_address, 5'd0};
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awlock  = 1'b0;
  assign axi_awcache = 4'b0010;
  assign axi_awprot  = 3'd0;
  assign axi_awqos   = 4'd0;

  assign axi_wdata = write_data;
  assign axi_wstrb = write_strobe;
  assign axi_wlast = 1'b1;

  assign axi_arid    = 4'd0;
  assign axi_araddr  = {read_address, 5'd0};
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arlock  = 1'b0;
  assign axi_arcache = 4'b0010;
  assign axi_arprot  = 3'd0;
  assign axi_arqos   = 4'd0;

endmodule
