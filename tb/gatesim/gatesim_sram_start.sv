// ======================================================================
// gatesim_sram_start.sv
// Start-state check of every SRAM model
// ======================================================================

`timescale 1ns/1ps

module gatesim_sram_start #(
  parameter int WIDTH = 64,
  parameter int WORDS = 256
) (
  input logic [WIDTH-1:0] memory [WORDS]
);

  int state;
  int wrong;

  // Read before the first rising edge, at 0.5 ns
  initial begin
    if ($value$plusargs("gatesim_state=%d", state)) begin
      #0.2;
      wrong = 0;
      foreach (memory[word]) begin
        if (memory[word] !== {WIDTH{state[0]}}) wrong++;
      end
      if (wrong == 0) $display("GATESIM SRAM %m every word at %0d", state[0]);
      else            $display("GATESIM FAIL SRAM %m: %0d of %0d words not at %0d", wrong, WORDS, state[0]);
    end
  end

endmodule

bind fakeram_256x128    gatesim_sram_start #(.WIDTH(128), .WORDS(256)) u_start (.memory(memory));
bind fakeram_256x64     gatesim_sram_start #(.WIDTH(64),  .WORDS(256)) u_start (.memory(memory));
bind fakeram7_64x256    gatesim_sram_start #(.WIDTH(256), .WORDS(64))  u_start (.memory(memory));
bind fakeregfile_128x64 gatesim_sram_start #(.WIDTH(64),  .WORDS(128)) u_start (.memory(memory));
