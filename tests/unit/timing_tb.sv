// Unit bench of the timing loop with its Farrow weights, interpolator and gear shift, cycle by cycle against the model
module timing_tb;

  logic               core_clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic               rot_valid = 1'b0;
  logic signed [11:0] rot_i = '0;
  logic signed [11:0] rot_q = '0;
  logic               loop_closed = 1'b0;
  logic [3:0]         gain_p = '0;
  logic [3:0]         gain_i = '0;
  logic               rate_load = 1'b0;
  logic               pull_in_start = 1'b0;
  logic [23:0]        rate_nominal = '0;
  logic [9:0]         field_segments = '0;
  logic               align_valid = 1'b0;
  logic [11:0]        align_seq = '0;
  logic               align_moved = 1'b0;
  logic               t2_valid;
  logic signed [14:0] t2_i;
  logic signed [14:0] t2_q;
  logic               t2_ontime;
  logic [11:0]        sym_seq;
  logic [9:0]         sym_pos;
  logic [9:0]         seg_pos;
  logic               tracking;
  logic [23:0]        rate_now;
  logic               signal_present;
  logic               faded;
  logic               waiting;
  logic               settled;

  always #5 core_clk = ~core_clk;

  timing_loop dut (.*);

  // the loop filter's inputs
  wire       filter_err_valid = dut.u_filter.err_valid;
  wire       filter_load = dut.u_filter.integ_load;
  wire [3:0] filter_gain_p = dut.u_filter.gain_p;
  wire [3:0] filter_gain_i = dut.u_filter.gain_i;
  wire       filter_out_valid = dut.u_filter.out_valid;
  wire signed [24:0] filter_integ = dut.u_filter.integ;
  wire       counter_aligned = dut.u_counter.aligned;

  longint cycle = 0;
  int     errors = 0;
  int     gear_errors = 0;
  int     samples = 0;
  int     updates = 0;

  // gear seen by the bench alone: errors since the last hold, the open wait, and what was reached
  int     since_hold = 0;
  logic   gear_wait = 1'b0;
  int     wait_errors = 0;
  int     after_start = 0;
  int     switches = 0;
  int     tracking_errors = 0;
  int     longest_tracking = 0;
  int     tracking_run = 0;
  int     saturated = 0;
  int     start_clears = 0;
  int     load_clears = 0;
  int     reset_clears = 0;
  int     near_switch_holds = 0;
  int     hold_cycle_errors = 0;
  int     starts_in_wait = 0;
  int     starts_on_alignment = 0;
  int     waits_ended = 0;
  int     long_waits = 0;
  int     longest_wait = 0;
  int     most_after_start = 0;
  int     switch_errors = 0;

  // fade state seen by the bench alone: the flag from the inputs, the fade, the long fade, the wait and
  // the integrator's bounds, and the detector's permission a cycle at a time for the errors 7 cycles on
  int     presence_sum = 0;
  int     long_fade_blocks = 0;
  int     margin = 0;
  int     settle_segments = 0;
  int     steady_needed = 0;
  int     trust_errors = 0;
  int     steady_blocks = 0;
  int     own_trust = 0;
  logic   own_untrusted = 1'b0;
  logic   gear_tracking = 1'b0;
  logic   own_moved = 1'b0;
  int     moved_aligns = 0;
  int     waits_untrusted = 0;
  int     faded_kept = 0;
  int     faded_cleared = 0;
  int     last_untrusted_falls = 0;
  int     block_inputs = 0;
  int     block_sum = 0;
  logic   own_present = 1'b1;
  int     quiet_blocks = 0;
  logic   own_faded = 1'b0;
  logic   own_long = 1'b0;
  logic   own_waiting;
  logic [23:0] bound_nominal = 24'hAAAAAB;
  logic [23:0] bound_before = 24'hAAAAAB;
  logic [23:0] nominal_before = 24'hAAAAAB;
  logic [6:0]  detect_allowed = '1;
  logic   coast_before = 1'b0;
  logic   out_valid_before = 1'b0;
  logic   load_before = 1'b1;
  logic   align_before = 1'b0;
  logic signed [24:0] integ_before = '0;
  logic   present_seen = 1'b1;
  logic   waiting_seen = 1'b0;
  logic   settled_seen = 1'b1;
  int     low_blocks = 0;
  int     lows_ended = 0;
  logic [23:0] rate_before = 24'hAAAAAB;
  logic   reset_seen = 1'b0;
  int     fade_starts = 0;

  // fade handling reached
  int     given [8];
  int     flag_falls = 0;
  int     flag_rises = 0;
  int     one_block_lows = 0;
  int     long_lows = 0;
  int     aligned_in_fade = 0;
  int     waits_in_fade = 0;
  int     waits_after_return = 0;
  int     waits_long = 0;
  int     lost_lock_waits = 0;
  int     waits_aligned = 0;
  int     coast_steps = 0;
  int     high_hits = 0;
  int     low_hits = 0;
  int     latched_hits = 0;
  int     bound_moves = 0;
  int     lone_writes = 0;
  int     settled_falls = 0;
  int     settled_rises = 0;
  int     unsettled_fades = 0;
  int     wait_segments = 0;
  logic   kept_pending = 1'b0;
  int     kept_over_fades = 0;
  int     fade_resets = 0;
  int     wait_resets = 0;
  int     settling_resets = 0;
  int     bound_resets = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("timing: cycle %0d: %s", cycle, text);
  endtask

  task automatic close_wait();
    if (wait_errors > switch_errors) long_waits++;
    if (wait_errors > longest_wait) longest_wait = wait_errors;
    if (after_start > most_after_start) most_after_start = after_start;
    gear_wait = 1'b0;
  endtask

  function automatic int level(input logic signed [11:0] value);
    return value < 0 ? int'(~value) : int'(value);
  endfunction

  function automatic logic [3:0] plus_saturated(input logic [3:0] gain, input int offset);
    return gain + offset > 15 ? 4'd15 : 4'(gain + offset);
  endfunction

  function automatic string fade_counts();
    return $sformatf({"%0d flag falls and %0d rises (%0d after one block, %0d long fades), fades given %0d at a block's start, ",
                      "%0d inside a block, %0d shorter than a block, %0d within 4 blocks of a return, blocks at the threshold ",
                      "-1, 0, +1: %0d %0d %0d, %0d alignments with the flag low, waits %0d on a window missed in the fade, ",
                      "%0d on one missed after the return, %0d on the fade's length, %0d on a fade before the integrator was ",
                      "trusted, %0d with 3 misses in the fade, %0d alignments that moved the labels, %0d that left the fade ",
                      "set and %0d that ended it, %0d falls one error before the integrator was trusted, ",
                      "%0d ended by an alignment, %0d coasting steps, integrator at the high bound %0d, at the low %0d, ",
                      "%0d at a bound kept over a lone write, %0d loads moving the bounds, %0d lone writes, settled ",
                      "%0d falls %0d rises, %0d fades before settling, %0d segments in a wait with the flag high, %0d fades without a wait kept the tracking gains, resets in a fade %0d, a wait %0d, settling %0d, ",
                      "at a bound %0d"},
                     flag_falls, flag_rises, one_block_lows, long_lows, given[0], given[1], given[2], given[3], given[5],
                     given[6], given[7], aligned_in_fade, waits_in_fade, waits_after_return, waits_long, waits_untrusted, lost_lock_waits,
                     moved_aligns, faded_kept, faded_cleared, last_untrusted_falls,
                     waits_aligned, coast_steps, high_hits, low_hits, latched_hits, bound_moves, lone_writes,
                     settled_falls, settled_rises, unsettled_fades, wait_segments, kept_over_fades, fade_resets, wait_resets, settling_resets,
                     bound_resets);
  endfunction

  initial begin
    string line;
    string path;
    int    file;
    int    count;
    int    kind;
    int    in_fields [13];
    int    want [18];
    logic [23:0] last_rate;
    int    latency;
    logic [31:0] inputs_before;
    logic [3:0]  gear_p;
    logic [3:0]  gear_i;
    logic        hold;
    logic        on_tracking;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "timing: no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "timing: cannot open %s", path);
    void'($fgets(line, file));
    if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", latency, switch_errors, count,
                presence_sum, long_fade_blocks, margin, settle_segments, steady_needed, trust_errors, given[0], given[1],
                given[2], given[3], given[4], given[5], given[6], given[7]) != 17)
      $fatal(1, "timing: bad header in %s", path);

    @(negedge core_clk);
    repeat (3) @(negedge core_clk);
    last_rate = 'x;
    inputs_before = '0;

    for (int record = 0; record < count; record++) begin
      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                  kind, in_fields[0], in_fields[1], in_fields[2], in_fields[3], in_fields[4], in_fields[5],
                  in_fields[6], in_fields[7], in_fields[8], in_fields[9], in_fields[10], in_fields[11],
                  in_fields[12], want[0], want[1], want[2], want[3], want[4], want[5], want[6], want[7], want[8],
                  want[9], want[10], want[11], want[12], want[13], want[14], want[15], want[16],
                  want[17]) != 32) begin
        $fatal(1, "timing: short vector file at record %0d", record);
      end

      // this cycle's inputs
      core_rst_n = kind != 1;
      rot_valid = in_fields[0][0];
      rot_i = in_fields[1][11:0];
      rot_q = in_fields[2][11:0];
      loop_closed = in_fields[3][0];
      gain_p = in_fields[4][3:0];
      gain_i = in_fields[5][3:0];
      rate_load = in_fields[6][0];
      rate_nominal = in_fields[7][23:0];
      field_segments = in_fields[8][9:0];
      align_valid = in_fields[9][0];
      align_seq = in_fields[10][11:0];
      pull_in_start = in_fields[11][0];
      align_moved = in_fields[12][0];
      #1;

      // this cycle's outputs
      if ($isunknown({t2_valid, tracking, rate_now})) begin
        fail("unknown output");
      end else begin
        if (t2_valid !== want[0][0]) begin
          fail($sformatf("t2_valid %b, model %b", t2_valid, want[0][0]));
        end else if (t2_valid) begin
          samples++;
          if (!inputs_before[latency-1]) fail($sformatf("output not %0d cycles after an input", latency));
          if (t2_i !== want[1][14:0] || t2_q !== want[2][14:0] || t2_ontime !== want[3][0]
              || sym_seq !== want[4][11:0] || sym_pos !== want[5][9:0] || seg_pos !== want[6][9:0]) begin
            fail($sformatf("sample %h %h ontime %b seq %h pos %0d seg %0d, model %h %h %b %h %0d %0d",
                           t2_i, t2_q, t2_ontime, sym_seq, sym_pos, seg_pos, want[1][14:0], want[2][14:0],
                           want[3][0], want[4][11:0], want[5], want[6]));
          end
        end
        if (tracking !== want[7][0]) fail($sformatf("tracking %b, model %b", tracking, want[7][0]));
        if (rate_now !== want[8][23:0]) begin
          fail($sformatf("rate_now %h, model %h", rate_now, want[8][23:0]));
        end else if (kind == 0 && rate_now !== last_rate) begin
          updates++;
        end
        last_rate = rate_now;
      end

      // the filter's inputs against the model
      if (kind == 0) begin
        if ($isunknown({filter_err_valid, filter_load})) begin
          fail("unknown error strobe or integrator load");
        end else begin
          if (filter_err_valid !== want[9][0] || filter_load !== want[10][0])
            fail($sformatf("filter error strobe %b load %b, model %b %b", filter_err_valid, filter_load,
                           want[9][0], want[10][0]));
          if (filter_err_valid && (filter_gain_p !== want[11][3:0] || filter_gain_i !== want[12][3:0]))
            fail($sformatf("filter gains %0d %0d, model %0d %0d", filter_gain_p, filter_gain_i, want[11],
                           want[12]));
        end
      end

      // the fade state and the integrator against the model
      own_waiting = own_faded & (gear_wait | own_long | own_untrusted);
      own_moved = align_valid & align_moved & counter_aligned & ~gear_wait;
      gear_tracking = since_hold >= switch_errors;
      if (kind == 0) begin
        if ($isunknown({signal_present, faded, waiting, settled, filter_integ})) begin
          fail("unknown fade state or integrator");
        end else begin
          if ({signal_present, faded, waiting, settled} !== {want[13][0], want[14][0], want[15][0], want[16][0]})
            fail($sformatf("flag %b faded %b waiting %b settled %b, model %b %b %b %b", signal_present, faded,
                           waiting, settled, want[13][0], want[14][0], want[15][0], want[16][0]));
          if (filter_integ !== want[17][24:0])
            fail($sformatf("integrator %h, model %h", filter_integ, want[17][24:0]));
        end
      end

      // The fade on the bench's own reading of the plan: the flag from the inputs' blocks, the fade
      // from the flag and the alignments after 32 blocks with it, the wait from the fade, the pull-in
      // wait, the long fade and a fade before 64 errors on the tracking gains. No error may reach the
      // filter from a sample issued with the flag low or the detector waiting, the cycle after an
      // update must clamp the integrator to the bounds of the last step load, and while the loop
      // coasts with no filter output due the step must take the integrator.
      if (kind == 0) begin
        if (signal_present !== own_present || faded !== own_faded || waiting !== own_waiting)
          fail($sformatf("fade: flag %b faded %b waiting %b, the plan's %b %b %b", signal_present, faded, waiting,
                         own_present, own_faded, own_waiting));
        if (filter_err_valid === 1'b1 && !detect_allowed[6])
          fail("fade: an error from a sample issued with the flag low or the detector waiting");
        if (out_valid_before && !load_before) begin
          if (filter_integ > $signed({1'b0, bound_before}) + margin || filter_integ < $signed({1'b0, bound_before}) - margin)
            fail($sformatf("fade: integrator %h outside %h +- %0d after its clamp", filter_integ, bound_before, margin));
          if (filter_integ == $signed({1'b0, bound_before}) + margin) high_hits++;
          if (filter_integ == $signed({1'b0, bound_before}) - margin) low_hits++;
          if ((filter_integ == $signed({1'b0, bound_before}) + margin || filter_integ == $signed({1'b0, bound_before}) - margin)
              && bound_before != nominal_before)
            latched_hits++;
        end
        if (coast_before && !out_valid_before && !load_before) begin
          if (rate_now !== (integ_before < 0 ? 24'd0 : integ_before[23:0]))
            fail($sformatf("fade: coasting step %h, not the integrator %h", rate_now, integ_before));
          else if (rate_now !== rate_before)
            coast_steps++;
        end

        // what was reached
        if (present_seen && !signal_present) begin
          flag_falls++;
          if (counter_aligned && gear_tracking && own_trust == trust_errors - 1) last_untrusted_falls++;
          if (!settled) unsettled_fades++;
        end
        if (!present_seen && signal_present) begin
          flag_rises++;
          kept_pending = since_hold >= switch_errors && !own_waiting;
          if (lows_ended == 1) one_block_lows++;
        end
        if (!waiting_seen && own_waiting) begin
          if (!gear_wait && own_long) waits_long++;
          else if (!gear_wait) waits_untrusted++;
          else if (own_present) waits_after_return++;
          else waits_in_fade++;
        end
        if (waiting_seen && !own_waiting && align_before) waits_aligned++;
        if (settled_seen && !settled) settled_falls++;
        if (!settled_seen && settled) settled_rises++;
        if (align_valid && !own_present) aligned_in_fade++;
        if (own_moved) moved_aligns++;
        if (align_valid && own_faded && steady_blocks < steady_needed) faded_kept++;
        if (align_valid && own_faded && steady_blocks == steady_needed) faded_cleared++;
        if (t2_valid && t2_ontime && sym_pos == 10'd0 && own_waiting && own_present) wait_segments++;
        if (rate_load && rate_nominal != bound_nominal) bound_moves++;
        if (!rate_load && rate_nominal != nominal_before && !load_before) lone_writes++;
        present_seen = signal_present;
        waiting_seen = own_waiting;
        settled_seen = settled;
      end

      // The gear on the bench's own count: the programmed gains for the first switch_errors errors
      // after a hold, the tracking gains from the next one. A hold is a cycle with the integrator
      // loaded, a pull-in start or an open wait. An error in the hold's own cycle still takes the gear
      // from before it, because the gains follow the gear register alone.
      if (kind == 1) begin
        if (since_hold >= switch_errors) reset_clears++;
        if (gear_wait) close_wait();
        since_hold = 0;
        tracking_run = 0;
      end else if (!$isunknown({filter_err_valid, filter_load})) begin
        hold = filter_load | pull_in_start | gear_wait | own_waiting | own_moved;
        if (filter_err_valid) begin
          on_tracking = since_hold >= switch_errors;
          gear_p = on_tracking ? plus_saturated(gain_p, 1) : gain_p;
          gear_i = on_tracking ? plus_saturated(gain_i, 3) : gain_i;
          if (filter_gain_p !== gear_p || filter_gain_i !== gear_i) begin
            gear_errors++;
            fail($sformatf("gear: error %0d after the last hold%s on gains %0d %0d, not %0d %0d", since_hold + 1,
                           hold ? ", in a hold's cycle" : "", filter_gain_p, filter_gain_i, gear_p, gear_i));
          end
          if (kept_pending && on_tracking && !hold) kept_over_fades++;
          kept_pending = 1'b0;
          if (on_tracking) begin
            if (since_hold == switch_errors) switches++;
            tracking_errors++;
            tracking_run++;
            if (tracking_run > longest_tracking) longest_tracking = tracking_run;
            if (gain_p == 15 || gain_i >= 13) saturated++;
            if (hold) hold_cycle_errors++;
          end
          if (gear_wait) begin
            wait_errors++;
            after_start++;
          end
        end
        if (hold) begin
          kept_pending = 1'b0;
          if (since_hold >= switch_errors - 1 && since_hold <= switch_errors + 1) near_switch_holds++;
          if (since_hold >= switch_errors && filter_load) load_clears++;
          if (since_hold >= switch_errors && !filter_load) start_clears++;
          since_hold = 0;
          tracking_run = 0;
        end else if (filter_err_valid) begin
          since_hold++;
        end

        // the wait: opened by a pull-in start, closed by the next alignment, and a start wins
        if (pull_in_start) begin
          if (gear_wait) starts_in_wait++;
          else wait_errors = 0;
          if (align_valid) starts_on_alignment++;
          gear_wait = 1'b1;
          after_start = 0;
        end else if (align_valid && gear_wait) begin
          waits_ended++;
          close_wait();
        end
      end

      // the bench's fade state for the next cycle
      if (kind == 1) begin
        if (!reset_seen) begin
          if (!own_present) fade_resets++;
          if (own_waiting) wait_resets++;
          if (!settled_seen) settling_resets++;
          if (integ_before == $signed({1'b0, bound_before}) + margin || integ_before == $signed({1'b0, bound_before}) - margin)
            bound_resets++;
        end
        block_inputs = 0;
        block_sum = 0;
        own_present = 1'b1;
        quiet_blocks = 0;
        low_blocks = 0;
        own_faded = 1'b0;
        own_long = 1'b0;
        own_untrusted = 1'b0;
        own_trust = 0;
        steady_blocks = 0;
        kept_pending = 1'b0;
        fade_starts = 0;
        bound_nominal = 24'hAAAAAB;
        detect_allowed = '1;
        coast_before = 1'b0;
        load_before = 1'b1;
        align_before = 1'b0;
        present_seen = 1'b1;
        waiting_seen = 1'b0;
        settled_seen = 1'b1;
        nominal_before = 24'hAAAAAB;
      end else begin
        detect_allowed = {detect_allowed[5:0], own_present & ~own_waiting};
        coast_before = ~own_present | own_waiting;
        out_valid_before = filter_out_valid;
        load_before = filter_load;
        integ_before = filter_integ;
        rate_before = rate_now;
        bound_before = bound_nominal;
        nominal_before = rate_nominal;
        align_before = align_valid;
        if (pull_in_start && own_faded) begin
          fade_starts++;
          if (fade_starts == 3) lost_lock_waits++;
        end
        if (align_valid) fade_starts = 0;
        own_untrusted = align_valid ? 1'b0 : own_untrusted | counter_aligned & ~own_present & own_trust != trust_errors;
        if (!gear_tracking) own_trust = 0;
        else if (filter_err_valid === 1'b1 && own_trust != trust_errors) own_trust++;
        own_faded = align_valid && steady_blocks == steady_needed ? 1'b0 : own_faded | ~own_present;
        own_long = align_valid ? 1'b0 : own_long;
        if (rot_valid) begin
          block_sum += level(rot_i) + level(rot_q);
          block_inputs++;
          if (block_inputs == 64) begin
            own_present = block_sum >= presence_sum;
            steady_blocks = !own_present ? 0 : steady_blocks == steady_needed ? steady_blocks : steady_blocks + 1;
            quiet_blocks = own_present ? 0 : quiet_blocks + 1;
            if (own_present && low_blocks > 0) lows_ended = low_blocks;
            low_blocks = own_present ? 0 : low_blocks + 1;
            if (quiet_blocks == long_fade_blocks) long_lows++;
            if (quiet_blocks >= long_fade_blocks && !align_valid) own_long = 1'b1;
            block_inputs = 0;
            block_sum = 0;
          end
        end
        if (rate_load) bound_nominal = rate_nominal;
      end

      reset_seen = kind == 1;
      inputs_before = {inputs_before[30:0], rot_valid && core_rst_n};
      @(negedge core_clk);
      cycle++;
    end

    if (samples == 0 || updates < 10) fail($sformatf("too little checked: %0d samples, %0d step changes", samples, updates));
    if (switches < 50 || longest_tracking < 16 || saturated < 20 || start_clears < 10 || load_clears < 10
        || reset_clears < 3 || near_switch_holds < 20 || hold_cycle_errors < 5 || waits_ended < 20
        || starts_in_wait < 10 || starts_on_alignment < 10 || long_waits < 5 || most_after_start <= switch_errors)
      fail($sformatf("too little of the gear reached: %0d switches, %0d clears by a pull-in start, %0d by a load, %0d by a reset, %0d holds next to the switch, %0d errors in a hold's cycle, %0d saturated errors, longest run on the tracking gains %0d errors, %0d waits ended by an alignment, %0d starts in a wait, %0d with an alignment, %0d waits over more than %0d errors, at most %0d errors after a wait's last start",
                     switches, start_clears, load_clears, reset_clears, near_switch_holds, hold_cycle_errors, saturated,
                     longest_tracking, waits_ended, starts_in_wait, starts_on_alignment, long_waits, switch_errors,
                     most_after_start));
    if (flag_falls < 30 || flag_rises < 30 || one_block_lows < 5 || long_lows < 2 || aligned_in_fade < 1 || waits_in_fade < 3
        || waits_after_return < 1 || waits_long < 1 || waits_untrusted < 3 || moved_aligns < 5 || faded_kept < 5
        || faded_cleared < 5 || last_untrusted_falls < 2 || lost_lock_waits < 1 || waits_aligned < 5 || coast_steps < 20
        || high_hits < 10 || low_hits < 10 || latched_hits < 2 || bound_moves < 3 || lone_writes < 3 || settled_falls < 10
        || settled_rises < 3 || unsettled_fades < 3 || wait_segments < 3 || kept_over_fades < 1 || fade_resets < 1 || wait_resets < 1 || settling_resets < 1
        || bound_resets < 1 || given[0] < 1 || given[1] < 1 || given[2] < 1 || given[3] < 1 || given[4] < 2 || given[5] < 1
        || given[6] < 1 || given[7] < 1)
      fail($sformatf("too little of the fade handling reached: %s", fade_counts()));
    if (errors == 0)
      $display("UNIT timing_loop PASS %0d samples, %0d step changes, %0d switches, %0d errors on the tracking gains (%0d saturated, longest run %0d), gear cleared by %0d pull-in starts, %0d loads, %0d resets, %0d holds next to the switch, %0d errors in a hold's cycle, %0d waits ended (%0d over more than %0d errors, longest %0d, at most %0d after the last start), %0d starts in a wait, %0d with an alignment; fades: %s",
               samples, updates, switches, tracking_errors, saturated, longest_tracking, start_clears, load_clears,
               reset_clears, near_switch_holds, hold_cycle_errors, waits_ended, long_waits, switch_errors, longest_wait,
               most_after_start, starts_in_wait, starts_on_alignment, fade_counts());
    else $display("UNIT timing_loop FAIL %0d errors (%0d from the gear count), %0d samples", errors, gear_errors, samples);
    $finish;
  end

endmodule
