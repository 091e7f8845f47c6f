// ----------------------------------------------------------------------
// mme_rst.sv
// Reset synchronizer and unit reset distribution
// ----------------------------------------------------------------------

module mme_rst #(
  parameter int UNITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             reset_sync,
  output logic [UNITS-1:0] unit_reset
);

  logic rst_n_sync;

  mme_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign reset_sync = ~rst_n_sync;

  // One register per unit, placed beside the unit it resets
  always_ff @(posedge clk) begin
    unit_reset <= {UNITS{reset_sync}};
  end

endmodule
