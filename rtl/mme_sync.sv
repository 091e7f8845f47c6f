// ----------------------------------------------------------------------
// mme_sync.sv
// Two-flop synchronizer
// ----------------------------------------------------------------------

module mme_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset, since the input is asynchronous and may be the reset itself
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
