// Branch survivor 99: tracking loaded in every cycle without label_load in place of those with it.
// Not equivalent. The proof shows that the mutant's bit is never low where the original's is high,
// and that it runs ahead of it by at most three cycles in a row, after which both hold 1.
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

  logic       tracking;
  logic       shadow_tracking;
  logic [2:0] early = '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || shadow_tracking == tracking) begin
      early <= '0;
    end else if (early != 3'd7) begin
      early <= early + 3'd1;
    end
  end

  timing_loop_pair u_pair (.*, .t2_valid(), .t2_i(), .t2_q(), .t2_ontime(), .sym_seq(), .sym_pos(),
                           .seg_pos(), .rate_now(), .signal_present(), .faded(), .waiting(), .settled(),
                           .tracking(tracking),
                           .shadow_tracking(shadow_tracking));

  always_comb begin
    if (core_rst_n) begin
      assert (!(tracking && !shadow_tracking));
      assert (early <= 3'd3);
    end
  end

endmodule
