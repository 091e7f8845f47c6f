// ======================================================================
// asap7_seq.sv
// Two-state models of the kit's flops and clock gates
// ======================================================================

`timescale 1ns/1ps

// Stand-ins for the kit's table models, which the two-state build cannot
// take at this size in useful time. They follow the kit's function without
// its timing checks. With +gatesim_state=STATE every flop starts at
// Q = STATE and every clock-gate latch at STATE, and without it they start
// at the simulator's initial value.

// ======================================================================
// Flops
// ======================================================================

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) QN = ~state[0];
  end

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) QN = ~state[0];
  end

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) QN = ~state[0];
  end

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) Q = state[0];
  end

  always @(posedge CLK) Q <= D;
endmodule

// ======================================================================
// Scan flops
// ======================================================================

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) QN = ~state[0];
  end

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) QN = ~state[0];
  end

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) QN = ~state[0];
  end

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) QN = ~state[0];
  end

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

// ======================================================================
// Clock gates
// ======================================================================

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) enabled = state[0];
  end

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) enabled = state[0];
  end

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) enabled = state[0];
  end

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) enabled = state[0];
  end

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) enabled = state[0];
  end

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) enabled = state[0];
  end

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) enabled = state[0];
  end

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) enabled = state[0];
  end

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) enabled = state[0];
  end

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  initial begin
    int state;
    if ($value$plusargs("gatesim_state=%d", state)) enabled = state[0];
  end

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
