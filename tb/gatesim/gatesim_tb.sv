// ======================================================================
// gatesim_tb.sv
// Gate-level harness around the top-level testbench
// ======================================================================

`timescale 1ns/1ps

module gatesim_tb;

  mme_tb bench_top ();

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("GATESIM FAIL %0t: %s", $realtime, message);
  endfunction

  // ====================================================================
  // Handshake outputs change at rising edges only
  // ====================================================================

  wire [6:0] handshakes = {bench_top.ing_ready, bench_top.res_valid, bench_top.axi_awvalid,
                           bench_top.axi_wvalid, bench_top.axi_bready, bench_top.axi_arvalid,
                           bench_top.axi_rready};

  // Rising edges come at half a period and every period after it
  always @(handshakes) begin
    real cycles;
    cycles = $realtime / bench_top.period_ns - 0.5;
    if ($realtime > 0.0 && cycles - $floor(cycles + 0.001) > 0.001)
      fail($sformatf("handshake outputs changed to %07b between clock edges", handshakes));
  end

  // ====================================================================
  // Scan held off
  // ====================================================================

  always @(posedge bench_top.clk) begin
    if (bench_top.scan_en !== 1'b0) fail("scan_en is not low");
  end

  final begin
    if (errors == 0) $display("GATESIM PASS harness checks");
    else             $display("GATESIM FAIL harness checks: %0d errors", errors);
  end

endmodule
