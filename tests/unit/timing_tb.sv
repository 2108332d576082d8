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
  logic               t2_valid;
  logic signed [14:0] t2_i;
  logic signed [14:0] t2_q;
  logic               t2_ontime;
  logic [11:0]        sym_seq;
  logic [9:0]         sym_pos;
  logic [9:0]         seg_pos;
  logic               tracking;
  logic [23:0]        rate_now;

  always #5 core_clk = ~core_clk;

  timing_loop dut (.*);

  // the loop filter's inputs
  wire       filter_err_valid = dut.u_filter.err_valid;
  wire       filter_load = dut.u_filter.integ_load;
  wire [3:0] filter_gain_p = dut.u_filter.gain_p;
  wire [3:0] filter_gain_i = dut.u_filter.gain_i;

  longint cycle = 0;
  int     errors = 0;
  int     gear_errors = 0;
  int     samples = 0;
  int     updates = 0;

  // gear seen by the bench alone: errors since the last hold, the open wait, and what was reached
  int     since_hold = 0;
  logic   waiting = 1'b0;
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

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("timing: cycle %0d: %s", cycle, text);
  endtask

  task automatic close_wait();
    if (wait_errors > switch_errors) long_waits++;
    if (wait_errors > longest_wait) longest_wait = wait_errors;
    if (after_start > most_after_start) most_after_start = after_start;
    waiting = 1'b0;
  endtask

  function automatic logic [3:0] plus_saturated(input logic [3:0] gain, input int offset);
    return gain + offset > 15 ? 4'd15 : 4'(gain + offset);
  endfunction

  initial begin
    string line;
    string path;
    int    file;
    int    count;
    int    kind;
    int    in_fields [12];
    int    want [13];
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
    if ($fscanf(file, "%h %h %h\n", latency, switch_errors, count) != 3) $fatal(1, "timing: bad header in %s", path);

    @(negedge core_clk);
    repeat (3) @(negedge core_clk);
    last_rate = 'x;
    inputs_before = '0;

    for (int record = 0; record < count; record++) begin
      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", kind,
                  in_fields[0], in_fields[1], in_fields[2], in_fields[3], in_fields[4], in_fields[5],
                  in_fields[6], in_fields[7], in_fields[8], in_fields[9], in_fields[10], in_fields[11],
                  want[0], want[1], want[2], want[3], want[4], want[5], want[6], want[7], want[8],
                  want[9], want[10], want[11], want[12]) != 26) begin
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

      // The gear on the bench's own count: the programmed gains for the first switch_errors errors
      // after a hold, the tracking gains from the next one. A hold is a cycle with the integrator
      // loaded, a pull-in start or an open wait. An error in the hold's own cycle still takes the gear
      // from before it, because the gains follow the gear register alone.
      if (kind == 1) begin
        if (since_hold >= switch_errors) reset_clears++;
        if (waiting) close_wait();
        since_hold = 0;
        tracking_run = 0;
      end else if (!$isunknown({filter_err_valid, filter_load})) begin
        hold = filter_load | pull_in_start | waiting;
        if (filter_err_valid) begin
          on_tracking = since_hold >= switch_errors;
          gear_p = on_tracking ? plus_saturated(gain_p, 1) : gain_p;
          gear_i = on_tracking ? plus_saturated(gain_i, 3) : gain_i;
          if (filter_gain_p !== gear_p || filter_gain_i !== gear_i) begin
            gear_errors++;
            fail($sformatf("gear: error %0d after the last hold%s on gains %0d %0d, not %0d %0d", since_hold + 1,
                           hold ? ", in a hold's cycle" : "", filter_gain_p, filter_gain_i, gear_p, gear_i));
          end
          if (on_tracking) begin
            if (since_hold == switch_errors) switches++;
            tracking_errors++;
            tracking_run++;
            if (tracking_run > longest_tracking) longest_tracking = tracking_run;
            if (gain_p == 15 || gain_i >= 13) saturated++;
            if (hold) hold_cycle_errors++;
          end
          if (waiting) begin
            wait_errors++;
            after_start++;
          end
        end
        if (hold) begin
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
          if (waiting) starts_in_wait++;
          else wait_errors = 0;
          if (align_valid) starts_on_alignment++;
          waiting = 1'b1;
          after_start = 0;
        end else if (align_valid && waiting) begin
          waits_ended++;
          close_wait();
        end
      end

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
    if (errors == 0)
      $display("UNIT timing_loop PASS %0d samples, %0d step changes, %0d switches, %0d errors on the tracking gains (%0d saturated, longest run %0d), gear cleared by %0d pull-in starts, %0d loads, %0d resets, %0d holds next to the switch, %0d errors in a hold's cycle, %0d waits ended (%0d over more than %0d errors, longest %0d, at most %0d after the last start), %0d starts in a wait, %0d with an alignment",
               samples, updates, switches, tracking_errors, saturated, longest_tracking, start_clears, load_clears,
               reset_clears, near_switch_holds, hold_cycle_errors, waits_ended, long_waits, switch_errors, longest_wait,
               most_after_start, starts_in_wait, starts_on_alignment);
    else $display("UNIT timing_loop FAIL %0d errors (%0d from the gear count), %0d samples", errors, gear_errors, samples);
    $finish;
  end

endmodule
