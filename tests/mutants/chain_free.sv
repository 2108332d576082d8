// Correlator chain with open outputs, so the proof takes any correlation in every cycle
module corr_chain (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               shift,
  input  logic signed [3:0]  code_i,
  input  logic signed [3:0]  code_q,
  output logic signed [11:0] corr_i,
  output logic signed [11:0] corr_q
);
endmodule
