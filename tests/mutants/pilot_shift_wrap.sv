// Top survivor 7: the pilot loop's saturated tracking integral shift 13 in place of 15. Not
// equivalent. The proof shows that the filter's integral shift, the only signal that the mutant
// changes, agrees in every cycle while the programmed integral shift stays below 15.
module wrap (
  input logic               core_clk,
  input logic               rst_in,
  input logic               in_valid,
  input logic signed [9:0]  in_i,
  input logic signed [9:0]  in_q,
  input logic               loop_closed,
  input logic [3:0]         gain_p,
  input logic [3:0]         gain_i,
  input logic               freq_load,
  input logic signed [23:0] freq_start,
  input logic               locked,
  input logic               signal_present
);

  logic init = 1'b1;
  logic core_rst_n;
  logic gain_differs;

  assign core_rst_n = rst_in && !init;

  always_ff @(posedge core_clk) begin
    init <= 1'b0;
  end

  always_comb begin
    assume (gain_i != 4'd15);
  end

  pilot_loop_pair u_pair (.*, .rot_valid(), .rot_i(), .rot_q(), .freq_now(), .gain_differs(gain_differs));

  always_comb begin
    if (core_rst_n) begin
      assert (!gain_differs);
    end
  end

endmodule
