// Sequential cells of the kit for Verilator, which reads no UDP tables, and for four-state runs
// Written for the RVT flavour; the model script copies them to the other flavours.
// An unknown clock, clear or set makes the state unknown where it could change it.

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= CLK === 1'b1 ? ~D : (QN === ~D ? QN : 1'bx);
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= CLK === 1'b1 ? ~D : (QN === ~D ? QN : 1'bx);
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= CLK === 1'b1 ? ~D : (QN === ~D ? QN : 1'bx);
endmodule

// The clear (RESETN) wins where both act, as in the kit's model.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (RESETN === 1'b0) QN <= 1'b1;
    else if (RESETN === 1'b1 && SETN === 1'b0) QN <= 1'b0;
    else if (RESETN === 1'b1 && SETN === 1'b1) QN <= CLK === 1'b1 ? ~D : (QN === ~D ? QN : 1'bx);
    else QN <= 1'bx;
  end
endmodule

// Mux-D scan flops: SE picks SI, and the output is inverted
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  wire next = SE ? ~SI : ~D;

  always @(posedge CLK) QN <= CLK === 1'b1 ? next : (QN === next ? QN : 1'bx);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  wire next = SE ? ~SI : ~D;

  always @(posedge CLK) QN <= CLK === 1'b1 ? next : (QN === next ? QN : 1'bx);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  wire next = SE ? ~SI : ~D;

  always @(posedge CLK) QN <= CLK === 1'b1 ? next : (QN === next ? QN : 1'bx);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  wire next = SE ? ~SI : ~D;

  always @(posedge CLK) QN <= CLK === 1'b1 ? next : (QN === next ? QN : 1'bx);
endmodule

// Clock gate: the enable latch is open while CLK is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(*) begin
    if (CLK === 1'b0) enable_latch = ENA | SE;
    else if (CLK !== 1'b1) enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Clock gate x2, as ICGx1
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(*) begin
    if (CLK === 1'b0) enable_latch = ENA | SE;
    else if (CLK !== 1'b1) enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Clock gate x3, as ICGx1
module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(*) begin
    if (CLK === 1'b0) enable_latch = ENA | SE;
    else if (CLK !== 1'b1) enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Clock gate x4, as ICGx1
module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(*) begin
    if (CLK === 1'b0) enable_latch = ENA | SE;
    else if (CLK !== 1'b1) enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Clock gate x5, as ICGx1
module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(*) begin
    if (CLK === 1'b0) enable_latch = ENA | SE;
    else if (CLK !== 1'b1) enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Clock gate x6p67DC, as ICGx1
module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(*) begin
    if (CLK === 1'b0) enable_latch = ENA | SE;
    else if (CLK !== 1'b1) enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Clock gate x8DC, as ICGx1
module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(*) begin
    if (CLK === 1'b0) enable_latch = ENA | SE;
    else if (CLK !== 1'b1) enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Clock gate x2p67DC, as ICGx1
module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(*) begin
    if (CLK === 1'b0) enable_latch = ENA | SE;
    else if (CLK !== 1'b1) enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Clock gate x4DC, as ICGx1
module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(*) begin
    if (CLK === 1'b0) enable_latch = ENA | SE;
    else if (CLK !== 1'b1) enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// Clock gate x5p33DC, as ICGx1
module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(*) begin
    if (CLK === 1'b0) enable_latch = ENA | SE;
    else if (CLK !== 1'b1) enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;
endmodule
