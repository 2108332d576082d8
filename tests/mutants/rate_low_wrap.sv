// Branch survivor 90: the lower integrator bound loaded in every cycle without rate_load in place of
// those with it. Not equivalent. The proof shows that the two bounds agree in every cycle unless
// the nominal step has changed since its last load or was loaded in the cycle before.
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

  logic               bound_differs;
  logic               load_before = 1'b0;
  logic [23:0]        nominal_before = 24'hAAAAAB;
  logic [23:0]        loaded = 24'hAAAAAB;

  always_ff @(posedge core_clk) begin
    load_before <= rate_load;
    nominal_before <= rate_nominal;
    if (!core_rst_n) begin
      loaded <= 24'hAAAAAB;
    end else if (rate_load) begin
      loaded <= rate_nominal;
    end
  end

  timing_loop_pair u_pair (.*, .t2_valid(), .t2_i(), .t2_q(), .t2_ontime(), .sym_seq(), .sym_pos(),
                           .seg_pos(), .rate_now(), .signal_present(), .faded(), .waiting(), .settled(),
                           .tracking(),
                           .bound_differs(bound_differs));

  always_comb begin
    if (core_rst_n && !load_before && nominal_before == loaded) begin
      assert (!bound_differs);
    end
  end

endmodule
