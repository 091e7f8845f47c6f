// ----------------------------------------------------------------------
// mme_icg.sv
// Integrated clock gate with test enable
// ----------------------------------------------------------------------

module mme_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // This latch is intended. It is open while clk is low, so the gated clock
  // can change only on a rising edge of clk and never glitches. Synthesis
  // replaces the whole module by the kit's integrated clock gate cell.
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
