// SRAM macro and clock gate as the wrappers assume them. The word read at an edge is valid from the
// next edge on and holds until the next read; until then the output takes any value. A write leaves
// the output alone. The word itself is open.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] word;
  logic [31:0] unsettled;
  logic        reading;

  always_ff @(posedge A_CLK) begin
    reading <= A_MEN & A_REN;
    if (A_MEN & A_REN) begin
      A_DOUT <= unsettled;
    end else if (reading) begin
      A_DOUT <= word;
    end
  end

endmodule

module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
