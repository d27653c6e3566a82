// clock gates
// The enable latch is open while CLK is low, so an enable that changes on the
// rising edge reaches GCLK only in the next cycle.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE, CLK;

  reg enable_latch;

  always @(CLK or GATE)
    if (!CLK) enable_latch = GATE;

  assign GCLK = CLK & enable_latch;
endmodule

// signal pads
module sg13g2_IOPadIn (pad, p2c);
  inout  pad;
  output p2c;

  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (pad, c2p);
  inout pad;
  input c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (pad, c2p);
  inout pad;
  input c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (pad, c2p);
  inout pad;
  input c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut4mA (pad, c2p, c2p_en);
  inout pad;
  input c2p, c2p_en;

  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadTriOut16mA (pad, c2p, c2p_en);
  inout pad;
  input c2p, c2p_en;

  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadTriOut30mA (pad, c2p, c2p_en);
  inout pad;
  input c2p, c2p_en;

  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadInOut4mA (pad, c2p, c2p_en, p2c);
  inout  pad;
  input  c2p, c2p_en;
  output p2c;

  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule

module sg13g2_IOPadInOut16mA (pad, c2p, c2p_en, p2c);
  inout  pad;
  input  c2p, c2p_en;
  output p2c;

  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule

module sg13g2_IOPadInOut30mA (pad, c2p, c2p_en, p2c);
  inout  pad;
  input  c2p, c2p_en;
  output p2c;

  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule

// the analog path is not simulated
module sg13g2_IOPadAnalog (pad, padres);
  inout pad, padres;
endmodule

// supply pads, corners, fillers and bond pads
module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule

module bondpad_70x70 (pad);
  inout pad;
endmodule

// two-port SRAM
// BIST ports and DLY are ignored. A read of an address never written returns
// X, as the contents are unknown after power-up.
module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
  B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY, B_DOUT, B_BM,
  B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM
);
  input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY;
  input  [9:0]  A_ADDR;
  input  [31:0] A_DIN, A_BM;
  output [31:0] A_DOUT;
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
  input  [9:0]  A_BIST_ADDR;
  input  [31:0] A_BIST_DIN, A_BIST_BM;
  input         B_CLK, B_MEN, B_WEN, B_REN, B_DLY;
  input  [9:0]  B_ADDR;
  input  [31:0] B_DIN, B_BM;
  output [31:0] B_DOUT;
  input         B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN;
  input  [9:0]  B_BIST_ADDR;
  input  [31:0] B_BIST_DIN, B_BIST_BM;

  reg [31:0] memory [0:1023];
  reg [31:0] a_data;
  reg [31:0] b_data;

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

  always @(posedge A_CLK)
    if (A_MEN) begin
      if (A_WEN) memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (A_REN) a_data <= memory[A_ADDR];
    end

  always @(posedge B_CLK)
    if (B_MEN) begin
      if (B_WEN) memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
      if (B_REN) b_data <= memory[B_ADDR];
    end
endmodule
