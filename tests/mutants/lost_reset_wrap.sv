// Branch survivors 29 and 104: peak_lag and locked never reset. Both copy a register that is reset
// in every cycle, so they can differ only while the reset is asserted, where the top's readers of
// locked are held in reset as well and peak_lag is left open.
module wrap (
  input logic              core_clk,
  input logic              rst_in,
  input logic              scan_en,
  input logic [7:0]        scan_in,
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

  logic init = 1'b1;
  logic core_rst_n;
  logic shadow_differs;

  assign core_rst_n = rst_in && !init;

  always_ff @(posedge core_clk) begin
    init <= 1'b0;
  end

  vfe_branch_pair u_pair (.*, .scan_out(), .rb_ack(), .rb_rdata(), .out_valid(), .out_i(), .out_q(),
                          .out_seg_sync(), .out_field_sync(), .out_parity(), .out_present(),
                          .buf_wr_addr(), .buf_rd_addr(), .buf_rd_half(), .peak_valid(), .peak_found(),
                          .peak_lag(), .peak_phase(), .peak_gain(), .peak_age(), .peak_settled(), .locked(),
                          .shadow_differs(shadow_differs));

  always_comb begin
    if (core_rst_n) begin
      assert (!shadow_differs);
    end
  end

endmodule
