// Branch survivor 4: the buffer's word_done also on an on-time sample after an on-time sample. The
// buffer's have_ontime is the on-time flag of the last valid sample, so the mutant changes nothing
// if the timing loop never gives two on-time samples in a row. Inputs come at least 4 cycles apart.
module wrap (
  input logic               core_clk,
  input logic               rst_in,
  input logic               rot_valid,
  input logic signed [11:0] rot_i,
  input logic signed [11:0] rot_q,
  input logic               loop_closed,
  input logic [3:0]         gain_p,
  input logic [3:0]         gain_i,
  input logic               rate_load,
  input logic               pull_in_start,
  input logic [23:0]        rate_nominal,
  input logic [9:0]         field_segments,
  input logic               align_valid,
  input logic [11:0]        align_seq,
  input logic               align_moved
);

  logic init = 1'b1;
  logic [2:0] recent = '0;
  logic core_rst_n;
  logic t2_valid;
  logic t2_ontime;
  logic have_ontime = 1'b0;

  assign core_rst_n = rst_in && !init;

  always_ff @(posedge core_clk) begin
    init <= 1'b0;
    recent <= {recent[1:0], rot_valid};
    if (!core_rst_n) begin
      have_ontime <= 1'b0;
    end else if (t2_valid) begin
      have_ontime <= t2_ontime;
    end
  end

  always_comb begin
    assume (!(rot_valid && recent != 3'b000));
  end

  timing_loop_copy u_loop (.*, .t2_i(), .t2_q(), .sym_seq(), .sym_pos(), .seg_pos(), .tracking(),
                           .rate_now(), .signal_present(), .faded(), .waiting(), .settled());

  always_comb begin
    if (core_rst_n) begin
      assert (!(t2_valid && t2_ontime && have_ontime));
    end
  end

endmodule
