// Unit bench of the pilot loop with its gear shift, cycle by cycle against the model
module pilot_tb;

  localparam int SWITCH_ERRORS = 2048;
  localparam int TRACK_OFFSET_P = 1;
  localparam int TRACK_OFFSET_I = 1;

  logic               core_clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [9:0]  in_i = '0;
  logic signed [9:0]  in_q = '0;
  logic               loop_closed = 1'b0;
  logic [3:0]         gain_p = '0;
  logic [3:0]         gain_i = '0;
  logic               freq_load = 1'b0;
  logic signed [23:0] freq_start = '0;
  logic               locked = 1'b0;
  logic               signal_present = 1'b1;
  logic               rot_valid;
  logic signed [11:0] rot_i;
  logic signed [11:0] rot_q;
  logic signed [23:0] freq_now;

  always #5 core_clk = ~core_clk;

  pilot_loop dut (.*);

  // the loop filter's inputs
  wire       filter_err_valid = dut.u_filter.err_valid;
  wire [3:0] filter_gain_p = dut.u_filter.gain_p;
  wire [3:0] filter_gain_i = dut.u_filter.gain_i;

  longint cycle = 0;
  int     errors = 0;
  int     gear_errors = 0;
  int     samples = 0;
  int     updates = 0;

  // gear seen by the bench alone, and what the vectors reached
  int     since_hold = 0;
  logic   closed_before = 1'b0;
  logic   open_before = 1'b0;
  logic   started = 1'b0;
  logic [23:0] last_start = '0;
  logic [7:0]  last_gains = '0;
  int     switches = 0;
  int     tracking_errors = 0;
  int     tracking_run = 0;
  int     longest_tracking = 0;
  int     top_p = 0;
  int     top_i = 0;
  int     saturated_p = 0;
  int     saturated_i = 0;
  int     load_clears = 0;
  int     open_clears = 0;
  int     reset_clears = 0;
  int     early_loads = 0;
  int     early_opens = 0;
  int     early_resets = 0;
  int     near_switch_holds = 0;
  int     load_cycle_errors = 0;
  int     fall_cycle_errors = 0;
  int     held_loads = 0;
  int     closes = 0;
  int     tracking_writes = 0;
  int     acquisition_writes = 0;
  int     error_cycle_writes = 0;

  // the lock as the vectors drove it
  logic   locked_before = 1'b0;
  logic   locked_two_before = 1'b0;
  logic   tracking_at_fall = 1'b0;
  logic   low_from_reset = 1'b0;
  int     reset_low_errors = 0;
  longint last_error = -10;
  longint last_rise = -10;
  longint last_fall = -10;
  int     lock_clears = 0;
  int     early_unlocks = 0;
  int     unlocked_errors = 0;
  int     reset_lows = 0;
  int     rises_at_error [3] = '{0, 0, 0};
  int     falls_at_error [3] = '{0, 0, 0};
  int     single_lows = 0;
  int     single_highs = 0;
  int     unlocked_loads = 0;
  int     unlocked_opens = 0;
  int     rises_while_open = 0;

  // the presence flag as the vectors drove it, and the windows of four rotated samples
  logic   present_before = 1'b1;
  logic   present_two_before = 1'b1;
  logic [1:0] window_samples = '0;
  logic   window_end_before = 1'b0;
  logic   window_end_two_before = 1'b0;
  logic [1:0] errors_before = '0;
  logic   load_before = 1'b0;
  logic [23:0] freq_before = '0;
  logic   fade_since_hold = 1'b0;
  logic   tracking_at_fade = 1'b0;
  int     flag_falls = 0;
  int     flag_rises = 0;
  int     blocked_windows = 0;
  int     pulse_at_end [3] = '{0, 0, 0};
  int     high_pulses = 0;
  int     tracking_fades = 0;
  int     kept_after_fade = 0;
  int     switches_over_fade = 0;
  int     unlocked_fades = 0;
  int     open_fades = 0;
  int     load_fades = 0;
  int     fade_resets = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("pilot: cycle %0d: %s", cycle, text);
  endtask

  logic   core_rst_n_before = 1'b0;

  function automatic logic hold_now();
    return freq_load | ~loop_closed | ~locked;
  endfunction

  function automatic string fade_counts();
    return $sformatf({"%0d flag falls and %0d rises, %0d windows ended with the flag low, the flag low only in a window's ",
                      "last cycle %0d, the cycle before %0d, after %0d, high only in it %0d, %0d fades while tracking, ",
                      "%0d of them kept the tracking gains, %0d switches with a fade since the hold, fades with the lock ",
                      "low %0d, the loop open %0d, a load in a fade %0d, resets in a fade %0d"},
                     flag_falls, flag_rises, blocked_windows, pulse_at_end[1], pulse_at_end[0], pulse_at_end[2],
                     high_pulses, tracking_fades, kept_after_fade, switches_over_fade, unlocked_fades, open_fades,
                     load_fades, fade_resets);
  endfunction

  function automatic logic [3:0] plus_saturated(input logic [3:0] gain, input int offset);
    return gain + offset > 15 ? 4'd15 : 4'(gain + offset);
  endfunction

  initial begin
    string line;
    string path;
    int    file;
    int    count;
    int    kind;
    int    header_switch;
    int    header_p;
    int    header_i;
    int    in_fields [10];
    int    want [7];
    logic [3:0] gear_p;
    logic [3:0] gear_i;
    logic       hold;
    logic       on_tracking;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "pilot: no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "pilot: cannot open %s", path);
    void'($fgets(line, file));
    if ($fscanf(file, "%h %h %h %h\n", header_switch, header_p, header_i, count) != 4)
      $fatal(1, "pilot: bad header in %s", path);
    if (header_switch != SWITCH_ERRORS || header_p != TRACK_OFFSET_P || header_i != TRACK_OFFSET_I)
      $fatal(1, "pilot: the model switches after %0d errors with offsets %0d %0d, the plan after %0d with %0d %0d",
             header_switch, header_p, header_i, SWITCH_ERRORS, TRACK_OFFSET_P, TRACK_OFFSET_I);

    @(negedge core_clk);
    repeat (3) @(negedge core_clk);

    for (int record = 0; record < count; record++) begin
      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", kind,
                  in_fields[0], in_fields[1], in_fields[2], in_fields[3], in_fields[4], in_fields[5],
                  in_fields[6], in_fields[7], in_fields[8], in_fields[9],
                  want[0], want[1], want[2], want[3], want[4], want[5], want[6]) != 18) begin
        $fatal(1, "pilot: short vector file at record %0d", record);
      end

      core_rst_n = kind != 1;
      in_valid = in_fields[0][0];
      in_i = in_fields[1][9:0];
      in_q = in_fields[2][9:0];
      loop_closed = in_fields[3][0];
      gain_p = in_fields[4][3:0];
      gain_i = in_fields[5][3:0];
      freq_load = in_fields[6][0];
      freq_start = in_fields[7][23:0];
      locked = in_fields[8][0];
      signal_present = in_fields[9][0];
      #1;

      // this cycle's outputs
      if ($isunknown({rot_valid, freq_now, filter_err_valid})) begin
        fail("unknown rot_valid, freq_now or error strobe");
      end else begin
        if (rot_valid !== want[0][0]) fail($sformatf("rot_valid %b, model %b", rot_valid, want[0][0]));
        if (rot_valid && (rot_i !== want[1][11:0] || rot_q !== want[2][11:0]))
          fail($sformatf("rotated %0d %0d, model %0d %0d", rot_i, rot_q, $signed(want[1][11:0]),
                         $signed(want[2][11:0])));
        if (freq_now !== want[3][23:0])
          fail($sformatf("freq_now %0d, model %0d", freq_now, $signed(want[3][23:0])));
        if (filter_err_valid !== want[4][0])
          fail($sformatf("filter error strobe %b, model %b", filter_err_valid, want[4][0]));
        if (filter_err_valid && (filter_gain_p !== want[5][3:0] || filter_gain_i !== want[6][3:0]))
          fail($sformatf("filter gains %0d %0d, model %0d %0d", filter_gain_p, filter_gain_i, want[5], want[6]));
      end
      if (kind == 0 && in_valid) samples++;
      if (kind == 0 && filter_err_valid) updates++;

      // The presence flag on the bench's own reading of the plan: a window's error needs the flag
      // high in the cycle of its last rotated sample, and freq_now moves only 2 cycles after an error
      // or after a load, so the integrator holds while the flag keeps the errors out.
      if (kind == 0 && !$isunknown({filter_err_valid, freq_now})) begin
        if (filter_err_valid && !present_before) fail("fade: an error from a window that ended with the flag low");
        if (freq_now !== freq_before && !errors_before[1] && !load_before)
          fail($sformatf("fade: freq_now moved from %0d to %0d without an error or a load", freq_before, freq_now));
        if (window_end_before && closed_before && !present_before) blocked_windows++;
        if (window_end_before && !present_before && present_two_before && signal_present) pulse_at_end[1]++;
        if (window_end_two_before && present_two_before && !present_before && signal_present) pulse_at_end[2]++;
        if (window_end_before && present_before && !present_two_before && signal_present) pulse_at_end[0]++;
        if (window_end_before && present_before && !present_two_before && !signal_present) high_pulses++;
        if (present_before && !signal_present) begin
          flag_falls++;
          tracking_at_fade = since_hold >= SWITCH_ERRORS;
          if (tracking_at_fade) tracking_fades++;
          fade_since_hold = 1'b1;
        end
        if (!signal_present && !locked && locked_before) unlocked_fades++;
        if (!signal_present && !loop_closed && closed_before) open_fades++;
        if (!present_before && signal_present) flag_rises++;
        if (!signal_present && freq_load) load_fades++;
        if (filter_err_valid && tracking_at_fade && since_hold >= SWITCH_ERRORS && !hold_now()) begin
          kept_after_fade++;
          tracking_at_fade = 1'b0;
        end
        if (filter_err_valid && fade_since_hold && since_hold == SWITCH_ERRORS - 1 && !hold_now()) switches_over_fade++;
      end

      // The gear on the bench's own count: the programmed gains for the first SWITCH_ERRORS errors
      // after a hold (a load, the loop open, the lock low or a reset), the tracking gains from the
      // next one. An error in a hold's own cycle still takes the gear from before it.
      if (kind == 1) begin
        if (!present_before && core_rst_n_before) fade_resets++;
        if (since_hold >= SWITCH_ERRORS) reset_clears++;
        else if (since_hold > 0) early_resets++;
        since_hold = 0;
        tracking_run = 0;
        closed_before = 1'b0;
        open_before = 1'b0;
        locked_before = 1'b0;
        locked_two_before = 1'b0;
        low_from_reset = 1'b1;
        reset_low_errors = 0;
      end else if (!$isunknown(filter_err_valid)) begin
        hold = freq_load | ~loop_closed | ~locked;

        // lock edges, and where they fall against the errors
        if (locked && !locked_before) begin
          last_rise = cycle;
          if (last_error == cycle - 1) rises_at_error[2]++;
          if (!loop_closed) rises_while_open++;
          if (low_from_reset && reset_low_errors > 0) reset_lows++;
          low_from_reset = 1'b0;
        end
        if (!locked && locked_before) begin
          last_fall = cycle;
          tracking_at_fall = since_hold >= SWITCH_ERRORS;
          if (tracking_at_fall && last_error == cycle - 1) falls_at_error[2]++;
        end
        if (locked == locked_two_before && locked != locked_before) begin
          if (locked) single_lows++;
          else single_highs++;
        end
        if (!locked && freq_load) unlocked_loads++;
        if (!locked && !loop_closed && closed_before) unlocked_opens++;
        if (filter_err_valid) begin
          last_error = cycle;
          if (last_rise == cycle) rises_at_error[1]++;
          if (last_rise == cycle - 1) rises_at_error[0]++;
          if (tracking_at_fall && last_fall == cycle) falls_at_error[1]++;
          if (tracking_at_fall && last_fall == cycle - 1) falls_at_error[0]++;
          if (!locked) unlocked_errors++;
          if (!locked && low_from_reset) reset_low_errors++;
        end
        if (started && {gain_p, gain_i} != last_gains) begin
          if (since_hold >= SWITCH_ERRORS) tracking_writes++;
          else acquisition_writes++;
          if (filter_err_valid) error_cycle_writes++;
        end
        last_gains = {gain_p, gain_i};
        started = 1'b1;
        if (filter_err_valid) begin
          if (!closed_before) fail("an error reached the filter while the loop was open");
          on_tracking = since_hold >= SWITCH_ERRORS;
          gear_p = on_tracking ? plus_saturated(gain_p, TRACK_OFFSET_P) : gain_p;
          gear_i = on_tracking ? plus_saturated(gain_i, TRACK_OFFSET_I) : gain_i;
          if (filter_gain_p !== gear_p || filter_gain_i !== gear_i) begin
            gear_errors++;
            fail($sformatf("gear: error %0d after the last hold%s on gains %0d %0d, not %0d %0d", since_hold + 1,
                           hold ? ", in a hold's cycle" : "", filter_gain_p, filter_gain_i, gear_p, gear_i));
          end
          if (on_tracking) begin
            if (since_hold == SWITCH_ERRORS) switches++;
            tracking_errors++;
            tracking_run++;
            if (tracking_run > longest_tracking) longest_tracking = tracking_run;
            if (gain_p == 14) top_p++;
            if (gain_i == 14) top_i++;
            if (gain_p == 15) saturated_p++;
            if (gain_i == 15) saturated_i++;
            if (freq_load) load_cycle_errors++;
            if (!loop_closed && closed_before) fall_cycle_errors++;
          end
        end
        if (freq_load) begin
          if (freq_start == last_start) held_loads++;
          last_start = freq_start;
        end
        if (loop_closed && open_before) closes++;
        if (hold) begin
          fade_since_hold = 1'b0;
          if (since_hold >= SWITCH_ERRORS - 1 && since_hold <= SWITCH_ERRORS) near_switch_holds++;
          if (since_hold >= SWITCH_ERRORS) begin
            if (freq_load) load_clears++;
            else if (!loop_closed) open_clears++;
            else lock_clears++;
          end else if (since_hold > 0) begin
            if (freq_load) early_loads++;
            else if (!loop_closed) early_opens++;
            else early_unlocks++;
          end
          since_hold = 0;
          tracking_run = 0;
        end else if (filter_err_valid) begin
          since_hold++;
        end
        closed_before = loop_closed;
        open_before = !loop_closed;
        locked_two_before = locked_before;
        locked_before = locked;
      end

      // the flag and the windows for the next cycle
      if (kind == 1) begin
        window_samples = '0;
        window_end_before = 1'b0;
        window_end_two_before = 1'b0;
        errors_before = '0;
        load_before = 1'b0;
        present_before = 1'b1;
        present_two_before = 1'b1;
        fade_since_hold = 1'b0;
        tracking_at_fade = 1'b0;
      end else begin
        window_end_two_before = window_end_before;
        window_end_before = rot_valid === 1'b1 && window_samples == 2'd3;
        if (rot_valid === 1'b1) window_samples++;
        errors_before = {errors_before[0], filter_err_valid === 1'b1};
        load_before = freq_load;
        present_two_before = present_before;
        present_before = signal_present;
      end
      freq_before = freq_now;
      core_rst_n_before = core_rst_n;

      @(negedge core_clk);
      cycle++;
    end

    if (samples == 0 || updates < 1000) fail($sformatf("too little checked: %0d samples, %0d errors", samples, updates));
    if (switches < 5 || longest_tracking < 1000 || top_p < 10 || top_i < 10 || saturated_p < 10 || saturated_i < 10
        || load_clears < 2 || open_clears < 2 || reset_clears < 1 || early_loads < 2 || early_opens < 1
        || early_resets < 1 || near_switch_holds < 4 || load_cycle_errors < 1 || fall_cycle_errors < 1
        || held_loads < 2 || closes < 3 || tracking_writes < 5 || acquisition_writes < 3 || error_cycle_writes < 2)
      fail($sformatf("too little of the gear reached: %0d switches, longest run on the tracking gains %0d errors, tracking errors on gain_p 14 and 15 %0d %0d, on gain_i 14 and 15 %0d %0d, tracking cleared by %0d loads, %0d opens, %0d resets, count cleared by %0d loads, %0d opens, %0d resets, %0d holds at the switch, tracking errors in a load's cycle %0d, in the loop's fall %0d, %0d loads of the held frequency, %0d re-closes, gain writes %0d tracking, %0d acquiring, %0d in an error's cycle",
                     switches, longest_tracking, top_p, saturated_p, top_i, saturated_i, load_clears, open_clears,
                     reset_clears, early_loads, early_opens, early_resets, near_switch_holds, load_cycle_errors,
                     fall_cycle_errors, held_loads, closes, tracking_writes, acquisition_writes, error_cycle_writes));
    if (lock_clears < 3 || early_unlocks < 2 || reset_lows < 2 || unlocked_errors < 100
        || rises_at_error[0] < 1 || rises_at_error[1] < 1 || rises_at_error[2] < 1
        || falls_at_error[0] < 1 || falls_at_error[1] < 1 || falls_at_error[2] < 1
        || single_lows < 3 || single_highs < 1 || unlocked_loads < 1 || unlocked_opens < 1 || rises_while_open < 1)
      fail($sformatf("too little of the lock reached: tracking cleared by %0d falls, count cleared by %0d, %0d lows from reset over errors, %0d errors with the lock low, rises a cycle before, in and a cycle after an error's cycle %0d %0d %0d, falls while tracking %0d %0d %0d, %0d single low cycles, %0d single high, %0d loads and %0d opens with the lock low, %0d rises with the loop open",
                     lock_clears, early_unlocks, reset_lows, unlocked_errors, rises_at_error[0], rises_at_error[1],
                     rises_at_error[2], falls_at_error[0], falls_at_error[1], falls_at_error[2], single_lows,
                     single_highs, unlocked_loads, unlocked_opens, rises_while_open));
    if (flag_falls < 50 || flag_rises < 50 || blocked_windows < 1000 || pulse_at_end[0] < 3 || pulse_at_end[1] < 3
        || pulse_at_end[2] < 3 || high_pulses < 1 || tracking_fades < 5 || kept_after_fade < 5 || switches_over_fade < 1
        || unlocked_fades < 1 || open_fades < 1 || load_fades < 1 || fade_resets < 1)
      fail($sformatf("too little of the fade handling reached: %s", fade_counts()));
    if (errors == 0) begin
      $display("UNIT pilot_loop PASS %0d samples, %0d errors, %0d switches, %0d errors on the tracking gains (longest run %0d, gain_p 14 and 15 %0d %0d, gain_i 14 and 15 %0d %0d), tracking cleared by %0d loads, %0d opens, %0d resets, count cleared by %0d loads, %0d opens, %0d resets, %0d holds at the switch, tracking errors in a load's cycle %0d and the loop's fall %0d, %0d held loads, %0d re-closes, %0d gain writes tracking, %0d acquiring, %0d in an error's cycle; fades: %s",
               samples, updates, switches, tracking_errors, longest_tracking, top_p, saturated_p, top_i, saturated_i,
               load_clears, open_clears, reset_clears, early_loads, early_opens, early_resets, near_switch_holds,
               load_cycle_errors, fall_cycle_errors, held_loads, closes, tracking_writes, acquisition_writes,
               error_cycle_writes, fade_counts());
      $display("pilot: lock: tracking cleared by %0d falls, count cleared by %0d, %0d lows from reset over errors, %0d errors with the lock low, rises a cycle before, in and a cycle after an error's cycle %0d %0d %0d, falls while tracking %0d %0d %0d, %0d single low cycles, %0d single high, %0d loads and %0d opens with the lock low, %0d rises with the loop open",
               lock_clears, early_unlocks, reset_lows, unlocked_errors, rises_at_error[0], rises_at_error[1],
               rises_at_error[2], falls_at_error[0], falls_at_error[1], falls_at_error[2], single_lows,
               single_highs, unlocked_loads, unlocked_opens, rises_while_open);
    end else $display("UNIT pilot_loop FAIL %0d errors (%0d from the gear count), %0d samples", errors, gear_errors, samples);
    $finish;
  end

endmodule
