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

  // One register per unit, placed beside the unit that it resets. Each is a
  // flop of its own so that synthesis can mark the copies to be kept apart.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic reset_copy;

    always_ff @(posedge clk) begin
      reset_copy <= reset_sync;
    end

    assign unit_reset[unit] = reset_copy;
  end

endmodule
