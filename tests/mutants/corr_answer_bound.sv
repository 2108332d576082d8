// The correlator as the first part of the register bus proof leaves it: a window read is answered
// within 24 cycles and only while it is open, and every other output is open
module fs_correlator (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               t2_valid,
  input  logic signed [14:0] t2_i,
  input  logic signed [14:0] t2_q,
  input  logic               t2_ontime,
  input  logic [11:0]        sym_seq,
  input  logic [15:0]        threshold,
  input  logic [9:0]         field_segments,
  input  logic               acquire,
  input  logic               settled,
  input  logic               rd_req,
  input  logic [9:0]         rd_addr,
  output logic               rd_ack,
  output logic [15:0]        rd_data,
  output logic               align_valid,
  output logic [11:0]        align_seq,
  output logic               align_moved,
  output logic               peak_valid,
  output logic               peak_found,
  output logic [8:0]         peak_lag,
  output logic [15:0]        peak_phase,
  output logic [15:0]        peak_gain,
  output logic [11:0]        peak_seq,
  output logic               peak_settled,
  output logic               locked,
  output logic               acquiring,
  output logic               parity_valid,
  output logic               parity,
  output logic [15:0]        field_count
);

  localparam int ANSWER_LIMIT = 24;

  logic [6:0] waited = '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || rd_ack) begin
      waited <= '0;
    end else if (rd_req) begin
      waited <= 7'd1;
    end else if (waited != 7'd0 && waited != 7'd127) begin
      waited <= waited + 7'd1;
    end
  end

  always_comb begin
    assume (waited <= ANSWER_LIMIT);
    assume (!(rd_ack && waited == 7'd0));
    if (core_rst_n) begin
      assert (!(rd_req && waited != 7'd0));
    end
  end

endmodule
