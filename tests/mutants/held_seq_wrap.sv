// Top survivor 15: bit 6 of held_seq inverted at its output, which also feeds its hold path. Inputs
// come at least 4 cycles apart, as the loop's own assertion states.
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

  assign core_rst_n = rst_in && !init;

  always_ff @(posedge core_clk) begin
    init <= 1'b0;
    recent <= {recent[1:0], rot_valid};
  end

  always_comb begin
    assume (!(rot_valid && recent != 3'b000));
  end

  logic [11:0] sym_seq;
  logic [11:0] shadow_sym;

  timing_loop_pair u_pair (.*, .t2_valid(), .t2_i(), .t2_q(), .t2_ontime(), .sym_pos(), .seg_pos(),
                           .tracking(), .rate_now(), .signal_present(), .faded(), .waiting(), .settled(),
                           .sym_seq(sym_seq), .shadow_sym(shadow_sym));

  always_comb begin
    if (core_rst_n) begin
      assert (shadow_sym == sym_seq);
    end
  end

endmodule
