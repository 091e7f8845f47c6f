// ----------------------------------------------------------------------
// mme_cfg.sv
// Configuration and status registers
// ----------------------------------------------------------------------

module mme_cfg
  import mme_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst,

  // Register access from the dispatch station
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  output logic        read_bad,
  output logic        write_bad,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  // Settings
  output logic [31:0] host_base,

  // Status
  input  logic [8:0]  log_occupancy,
  input  logic        migration_running,
  input  logic [2:0]  command_count,

  // Events
  input  logic [1:0]  count_update,
  input  logic        count_logged,
  input  logic        count_migration,
  input  logic        count_migration_error
);

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [7:0] REG_ID               = 8'h00;
  localparam logic [7:0] REG_HOST_BASE        = 8'h01;
  localparam logic [7:0] REG_STATUS           = 8'h02;
  localparam logic [7:0] REG_UPDATES          = 8'h03;
  localparam logic [7:0] REG_LOGGED           = 8'h04;
  localparam logic [7:0] REG_MIGRATIONS       = 8'h05;
  localparam logic [7:0] REG_MIGRATION_ERRORS = 8'h06;

  localparam logic [15:0] ID_CODE = 16'h4D4D;
  localparam logic [7:0]  VERSION = 8'h01;

  // ====================================================================
  // Registers and counters
  // ====================================================================

  logic [31:0] updates;
  logic [31:0] logged;
  logic [31:0] migrations;
  logic [31:0] migration_errors;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_base        <= 32'd0;
      updates          <= 32'd0;
      logged           <= 32'd0;
      migrations       <= 32'd0;
      migration_errors <= 32'd0;
    end else begin
      if (write_valid & (write_address == REG_HOST_BASE)) begin
        host_base <= write_data;
      end
      updates          <= updates + {30'd0, count_update};
      logged           <= logged + 32'(count_logged);
      migrations       <= migrations + 32'(count_migration);
      migration_errors <= migration_errors + 32'(count_migration_error);
    end
  end

  // ====================================================================
  // Read data
  // ====================================================================

  assign write_bad = write_address != REG_HOST_BASE;

  always_comb begin
    read_bad = 1'b0;
    case (read_address)
      REG_ID:               read_data = {ID_CODE, VERSION, 8'(NUM_BANKS)};
      REG_HOST_BASE:        read_data = host_base;
      REG_STATUS:           read_data = {13'd0, command_count, 3'd0, migration_running, 3'd0, log_occupancy};
      REG_UPDATES:          read_data = updates;
      REG_LOGGED:           read_data = logged;
      REG_MIGRATIONS:       read_data = migrations;
      REG_MIGRATION_ERRORS: read_data = migration_errors;
      default: begin
        read_data = 32'd0;
        read_bad  = 1'b1;
      end
    endcase
  end

endmodule
