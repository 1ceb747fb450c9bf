// Two-state models of the kit's flops and clock gate, for Verilator, which
// cannot read the kit's UDP tables. These flops have no output delay,
// because the simulator settles every derived clock before it runs any flop,
// and a delay on 7,600 flops makes its C++ too large to compile.
`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= !D;
endmodule

// Set wins over reset, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule
