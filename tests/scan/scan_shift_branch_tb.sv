// Scan shift of the routed vfe_branch
`timescale 1ns / 1ps

module scan_shift_branch_tb;
  import scan_plan::CHAINS;

  logic scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift mode, functional inputs held at 0
  vfe_branch dut (
    .core_clk(scan_clk),
    .core_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_i('0),
    .in_q('0),
    .rb_req(1'b0),
    .rb_we(1'b0),
    .rb_addr('0),
    .rb_wdata('0),
    .tb_rd_strobe(1'b0),
    .tb_rd_load(1'b0),
    .tb_rd_addr('0),
    .tb_acquire(1'b0)
  );

  scan_shift_driver driver (.scan_clk, .scan_in, .scan_out);

endmodule
