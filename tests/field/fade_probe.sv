// Loop states of every branch through a fade, for the field runs (FIELD_PROBES)
//
// Lines start with FADE, the kind, the instance and the time in ns, so that the three kinds of one
// branch can be joined on time.

// timing loop: every 104th on-time output, eight a segment, as the timing probe gives them
module fade_timing_probe (
  input logic               core_clk,
  input logic               core_rst_n,
  input logic               rot_valid,
  input logic               carry,
  input logic [23:0]        acc,
  input logic [23:0]        rate_now,
  input logic signed [24:0] integ,
  input logic               tracking_gains,
  input logic               pull_in_wait,
  input logic               err_valid,
  input logic signed [15:0] err
);

  longint inputs;
  longint outputs;
  longint error_sum;
  int     error_count;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inputs <= 0;
      outputs <= 0;
    end else if (rot_valid) begin
      if (carry)
        outputs <= outputs + 1;
      inputs <= inputs + 1;
    end
  end

  // on-time index, carrying input, accumulator, step, integrator, gear, pull-in wait, and the sum and
  // count of the detector errors since the line before
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_sum <= 0;
      error_count <= 0;
    end else if (rot_valid && carry && outputs % 208 == 0) begin
      $display("FADE T %m %0.1f %0d %0d %0d %0d %0d %0d %0d %0d %0d", $realtime, outputs / 2, inputs, acc,
               rate_now, integ, tracking_gains, pull_in_wait, error_sum, error_count);
      error_sum <= err_valid ? longint'(err) : 0;
      error_count <= err_valid ? 1 : 0;
    end else if (err_valid) begin
      error_sum <= error_sum + longint'(err);
      error_count <= error_count + 1;
    end
  end

endmodule

// pilot loop: every 624th error, about one a segment, and each change of its gear or of the lock
module fade_pilot_probe (
  input logic               core_clk,
  input logic               core_rst_n,
  input logic               err_valid,
  input logic signed [23:0] freq_now,
  input logic signed [23:0] integ,
  input logic               tracking_gains,
  input logic               locked
);

  int   errors;
  logic gear_seen;
  logic locked_seen;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      errors <= 0;
      gear_seen <= 1'b0;
      locked_seen <= 1'b0;
    end else begin
      if (err_valid) begin
        if (errors % 624 == 0)
          $display("FADE P %m %0.1f %0d %0d %0d %0d", $realtime, freq_now, integ, tracking_gains, locked);
        errors <= errors + 1;
      end
      if (tracking_gains !== gear_seen || locked !== locked_seen)
        $display("FADE G %m %0.1f %0d %0d %0d %0d", $realtime, freq_now, integ, tracking_gains, locked);
      gear_seen <= tracking_gains;
      locked_seen <= locked;
    end
  end

endmodule

// correlator: every window result
module fade_window_probe (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       peak_valid,
  input logic       peak_found,
  input logic [8:0] peak_lag,
  input logic       locked
);

  always @(posedge core_clk) begin
    if (core_rst_n && peak_valid)
      $display("FADE W %m %0.1f %0d %0d %0d", $realtime, peak_found, peak_lag, locked);
  end

endmodule

bind timing_loop fade_timing_probe u_fade_probe (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .rot_valid(rot_valid),
  .carry(carry),
  .acc(acc),
  .rate_now(rate_now),
  .integ(filter_integ),
  .tracking_gains(tracking_gains),
  .pull_in_wait(pull_in_wait),
  .err_valid(err_valid),
  .err(err)
);

bind pilot_loop fade_pilot_probe u_fade_probe (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .err_valid(err_valid),
  .freq_now(freq_now),
  .integ(integ),
  .tracking_gains(tracking_gains),
  .locked(locked)
);

bind fs_correlator fade_window_probe u_fade_probe (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .peak_valid(peak_valid),
  .peak_found(peak_found),
  .peak_lag(peak_lag),
  .locked(locked)
);
