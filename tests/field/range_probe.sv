// Range probe for the field runs: how often each stage of the datapath sits at its limit
//
// Lines start with RANGE, the instance and the time in ns, then the samples taken so far, those at or
// beyond the stage's limit and the largest magnitude seen. A line comes every 65,536 samples and once
// at the end, so the counts over any stretch of the run are the difference of two lines.
module range_count #(
  parameter int      W = 10,
  parameter longint  HIGH = 511,
  parameter longint  LOW = -512
) (
  input logic                core_clk,
  input logic                core_rst_n,
  input logic                valid,
  input logic signed [W-1:0] value
);

  longint samples;
  longint limited;
  longint largest;
  longint magnitude;

  assign magnitude = value < 0 ? -longint'(value) : longint'(value);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      samples <= 0;
      limited <= 0;
      largest <= 0;
    end else if (valid) begin
      samples <= samples + 1;
      if (longint'(value) >= HIGH || longint'(value) <= LOW)
        limited <= limited + 1;
      if (magnitude > largest)
        largest <= magnitude;
      if (samples % 65536 == 65535)
        $display("RANGE %m %0.1f %0d %0d %0d", $realtime, samples + 1,
                 limited + ((longint'(value) >= HIGH || longint'(value) <= LOW) ? 1 : 0),
                 magnitude > largest ? magnitude : largest);
    end
  end

  final
    $display("RANGE %m end %0d %0d %0d", samples, limited, largest);

endmodule

// input codes at the 10-bit rails
bind vfe_branch range_count #(.W(10), .HIGH(511), .LOW(-512)) u_input_i (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(in_valid_reg), .value(in_i_reg));
bind vfe_branch range_count #(.W(10), .HIGH(511), .LOW(-512)) u_input_q (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(in_valid_reg), .value(in_q_reg));

// the pilot rotator's 12-bit output
bind pilot_rotator range_count #(.W(12), .HIGH(2047), .LOW(-2048)) u_rotated_i (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(rot_valid), .value(rot_i));
bind pilot_rotator range_count #(.W(12), .HIGH(2047), .LOW(-2048)) u_rotated_q (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(rot_valid), .value(rot_q));

// The interpolator's sum before it is saturated to the 15-bit T/2 sample, I then Q in turn.
bind farrow_interpolator range_count #(.W(19), .HIGH(16384), .LOW(-16385)) u_interpolated (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(stage[5] || stage[7]), .value(shifted));

// correlator codes at +-7, where the quantizer limits an on-time sample
bind fs_correlator range_count #(.W(15), .HIGH(1920), .LOW(-1921)) u_code_i (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(sample_valid), .value(sample_i));
bind fs_correlator range_count #(.W(15), .HIGH(1920), .LOW(-1921)) u_code_q (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(sample_valid), .value(sample_q));

// the delay buffer's 15-bit samples on their way to the combiner
bind delay_buffer range_count #(.W(15), .HIGH(16383), .LOW(-16384)) u_buffered_i (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(out_valid), .value(out_i));
bind delay_buffer range_count #(.W(15), .HIGH(16383), .LOW(-16384)) u_buffered_q (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(out_valid), .value(out_q));

// the combined sample against the 16 bits that the phase tracker keeps
bind combiner range_count #(.W(18), .HIGH(32768), .LOW(-32769)) u_combined_i (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(comb_valid), .value(comb_i));
bind combiner range_count #(.W(18), .HIGH(32768), .LOW(-32769)) u_combined_q (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(comb_valid), .value(comb_q));

// the equalizer sample before its 12-bit saturation, and the tracker's clamped small-angle step
bind phase_tracker range_count #(.W(14), .HIGH(2048), .LOW(-2049)) u_output_i (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(final_stage), .value(shifted_i));
bind phase_tracker range_count #(.W(14), .HIGH(2048), .LOW(-2049)) u_output_q (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(final_stage), .value(shifted_q));
bind phase_tracker range_count #(.W(2), .HIGH(1), .LOW(-2)) u_clamped (
  .core_clk(core_clk), .core_rst_n(core_rst_n), .valid(final_stage), .value({1'b0, clamped}));
