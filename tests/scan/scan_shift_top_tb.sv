// Scan shift of the routed vfe_top with its four partitions
`timescale 1ns / 1ps

module scan_shift_top_tb;
  import scan_plan::CHAINS;

  logic scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift mode: the tester clock on both clock ports, raw resets released, functional inputs at 0
  vfe_top dut (
    .core_clk(scan_clk),
    .ctrl_clk(scan_clk),
    .core_rst_n(1'b1),
    .ctrl_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dc0_i('0),
    .dc0_q('0),
    .dc0_valid(1'b0),
    .dc1_i('0),
    .dc1_q('0),
    .dc1_valid(1'b0),
    .dc2_i('0),
    .dc2_q('0),
    .dc2_valid(1'b0),
    .dc3_i('0),
    .dc3_q('0),
    .dc3_valid(1'b0),
    .eq0_phase_err('0),
    .eq0_phase_valid(1'b0),
    .eq1_phase_err('0),
    .eq1_phase_valid(1'b0),
    .cfg_data('0),
    .cfg_valid(1'b0),
    .sts_ready(1'b0)
  );

  scan_shift_driver driver (.scan_clk, .scan_in, .scan_out);

endmodule
