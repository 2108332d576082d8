// Top survivor 105, second part: a branch answers a register access within 28 cycles of rb_req, and
// only while one is open, with the correlator bounded as the first part proved. The bus master makes
// one access at a time (the third part checks it), and scan_en is held low.
module wrap (
  input logic              core_clk,
  input logic              rst_in,
  input logic signed [9:0] in_i,
  input logic signed [9:0] in_q,
  input logic              in_valid,
  input logic              rb_req,
  input logic              rb_we,
  input logic [10:0]       rb_addr,
  input logic [15:0]       rb_wdata,
  input logic              tb_rd_strobe,
  input logic              tb_rd_load,
  input logic [8:0]        tb_rd_addr,
  input logic              tb_acquire
);

  localparam int ANSWER_LIMIT = 28;

  logic init = 1'b1;
  logic core_rst_n;
  logic [6:0] waited = '0;
  logic rb_ack;

  assign core_rst_n = rst_in && !init;

  always_ff @(posedge core_clk) begin
    init <= 1'b0;
    if (!core_rst_n || rb_ack) begin
      waited <= '0;
    end else if (rb_req) begin
      waited <= 7'd1;
    end else if (waited != 7'd0 && waited != 7'd127) begin
      waited <= waited + 7'd1;
    end
  end

  always_comb begin
    assume (!(rb_req && waited != 7'd0));
  end

  vfe_branch u_branch (.core_clk, .core_rst_n, .scan_en(1'b0), .scan_in('0), .scan_out(), .in_i, .in_q,
                       .in_valid, .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack(rb_ack), .rb_rdata(),
                       .tb_rd_strobe, .tb_rd_load, .tb_rd_addr, .tb_acquire, .out_valid(), .out_i(), .out_q(),
                       .out_seg_sync(), .out_field_sync(), .out_parity(), .out_present(), .buf_wr_addr(),
                       .buf_rd_addr(), .buf_rd_half(), .peak_valid(), .peak_found(), .peak_lag(),
                       .peak_phase(), .peak_gain(), .peak_age(), .peak_settled(), .locked());

  always_comb begin
    if (core_rst_n) begin
      assert (waited <= ANSWER_LIMIT);
      assert (!(rb_ack && waited == 7'd0));
    end
  end

endmodule
