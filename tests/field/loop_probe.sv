// Timing loop trace for the field runs: every detector error with the filter's state, and the loop's events
//
// Lines start with LOOP, the event, the instance and the time in ns. The on-time index counts the
// on-time outputs from reset, as the timing probe does, so the two logs can be joined.
module loop_probe (
  input logic               core_clk,
  input logic               core_rst_n,
  input logic               rot_valid,
  input logic               carry,
  input logic [23:0]        acc,
  input logic               issue,
  input logic               label_ontime,
  input logic               sample_valid,
  input logic [11:0]        held_seq,
  input logic [9:0]         held_pos,
  input logic [9:0]         held_seg,
  input logic               err_valid,
  input logic signed [15:0] err,
  input logic               rate_updated,
  input logic               integ_load,
  input logic signed [24:0] integ,
  input logic [23:0]        rate_now,
  input logic               align_valid,
  input logic [11:0]        align_seq,
  input logic               aligned,
  input logic               active,
  input logic               rate_load,
  input logic               loop_closed
);

  longint ontime;
  longint inputs;
  longint outputs;

  // detector sample labels, then the error, until the step takes it
  longint     sample_index;
  logic [9:0] sample_pos;
  logic [9:0] sample_seg;
  logic [11:0] sample_seq;
  logic signed [15:0] taken_err;
  longint     taken_index;
  logic [9:0] taken_pos;
  logic [9:0] taken_seg;
  logic [11:0] taken_seq;
  bit         waiting;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ontime <= 0;
      inputs <= 0;
      outputs <= 0;
      waiting <= 1'b0;
    end else begin
      if (rot_valid)
        inputs <= inputs + 1;

      // Every 16th on-time output, as the timing probe gives every 104th: on-time index, the
      // carrying input, the accumulator before its addition.
      if (rot_valid && carry) begin
        if (outputs % 32 == 0)
          $display("LOOP TIME %m %0.1f %0d %0d %0d", $realtime, outputs / 2, inputs, acc);
        outputs <= outputs + 1;
      end
      if (issue && label_ontime)
        ontime <= ontime + 1;

      if (sample_valid) begin
        sample_index <= ontime - longint'(12'(ontime[11:0] - held_seq));
        sample_pos <= held_pos;
        sample_seg <= held_seg;
        sample_seq <= held_seq;
      end

      if (err_valid) begin
        if (waiting)
          $display("LOOP DROP %m %0.1f %0d %0d %0d %0d", $realtime, taken_index, taken_seg, taken_pos,
                   taken_err);
        taken_err <= err;
        taken_index <= sample_index;
        taken_pos <= sample_pos;
        taken_seg <= sample_seg;
        taken_seq <= sample_seq;
        waiting <= 1'b1;
      end

      // The error and the filter's state after its update: on-time index, segment, position, error,
      // integrator, step.
      if (rate_updated && waiting) begin
        $display("LOOP ERR %m %0.1f %0d %0d %0d %0d %0d %0d", $realtime, taken_index, taken_seg,
                 taken_pos, taken_err, integ, rate_now);
        waiting <= 1'b0;
      end else if (integ_load && waiting) begin
        $display("LOOP DROP %m %0.1f %0d %0d %0d %0d", $realtime, taken_index, taken_seg, taken_pos,
                 taken_err);
        waiting <= 1'b0;
      end
    end
  end

  // alignments and state changes
  logic aligned_seen;
  logic active_seen;
  logic rate_load_seen;
  logic closed_seen;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aligned_seen <= 1'b0;
      active_seen <= 1'b0;
      rate_load_seen <= 1'b0;
      closed_seen <= 1'b0;
    end else begin
      if (align_valid)
        $display("LOOP ALIGN %m %0.1f %0d %0d", $realtime, ontime, align_seq);
      if (aligned !== aligned_seen)
        $display("LOOP ALIGNED %m %0.1f %0d %0d", $realtime, ontime, aligned);
      if (active !== active_seen)
        $display("LOOP ACTIVE %m %0.1f %0d %0d", $realtime, ontime, active);
      if (rate_load !== rate_load_seen)
        $display("LOOP RATE_LOAD %m %0.1f %0d %0d", $realtime, ontime, rate_load);
      if (loop_closed !== closed_seen)
        $display("LOOP CLOSED %m %0.1f %0d %0d", $realtime, ontime, loop_closed);
      aligned_seen <= aligned;
      active_seen <= active;
      rate_load_seen <= rate_load;
      closed_seen <= loop_closed;
    end
  end

  // Sample skips: at a step near 2/3 the carries run 1 1 0. A step above 2/3 now and then gives three
  // carrying inputs in a row (3), one below it a lone carry between two inputs without (1). Two inputs
  // without a carry (0) would need a step below 1/2.
  logic [1:0] carries;
  int         seen;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carries <= 2'b00;
      seen <= 0;
    end else if (rot_valid) begin
      carries <= {carries[0], carry};
      if (seen < 2)
        seen <= seen + 1;
      if (seen >= 2 && carry && carries == 2'b11)
        $display("LOOP SKIP %m %0.1f %0d %0d 3", $realtime, ontime, inputs);
      if (seen >= 2 && !carry && carries == 2'b01)
        $display("LOOP SKIP %m %0.1f %0d %0d 1", $realtime, ontime, inputs);
      if (seen >= 1 && !carry && !carries[0])
        $display("LOOP SKIP %m %0.1f %0d %0d 0", $realtime, ontime, inputs);
    end
  end

endmodule

// The correlator's lock and window results, reported from the correlator itself
module lock_probe (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       locked,
  input logic       peak_valid,
  input logic       peak_found,
  input logic [8:0] peak_lag
);

  logic locked_seen;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      locked_seen <= 1'b0;
    end else begin
      if (locked !== locked_seen)
        $display("LOOP LOCKED %m %0.1f %0d", $realtime, locked);
      if (peak_valid)
        $display("LOOP PEAK %m %0.1f %0d %0d", $realtime, peak_found, peak_lag);
      locked_seen <= locked;
    end
  end

endmodule

bind timing_loop loop_probe u_loop_probe (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .rot_valid(rot_valid),
  .carry(carry),
  .acc(acc),
  .issue(issue),
  .label_ontime(label_ontime),
  .sample_valid(i_valid & held_detect),
  .held_seq(held_seq),
  .held_pos(held_pos),
  .held_seg(held_seg),
  .err_valid(err_valid),
  .err(err),
  .rate_updated(rate_updated),
  .integ_load(integ_load),
  .integ(filter_integ),
  .rate_now(rate_now),
  .align_valid(align_valid),
  .align_seq(align_seq),
  .aligned(aligned),
  .active(active),
  .rate_load(rate_load),
  .loop_closed(loop_closed)
);

bind fs_correlator lock_probe u_lock_probe (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .locked(locked),
  .peak_valid(peak_valid),
  .peak_found(peak_found),
  .peak_lag(peak_lag)
);
