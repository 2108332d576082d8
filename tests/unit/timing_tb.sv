// Unit bench of the timing loop with its Farrow weights and interpolator, cycle by cycle against the model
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

  longint cycle = 0;
  int     errors = 0;
  int     samples = 0;
  int     updates = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("timing: cycle %0d: %s", cycle, text);
  endtask

  initial begin
    string line;
    string path;
    int    file;
    int    count;
    int    kind;
    int    in_fields [11];
    int    want [9];
    logic [23:0] last_rate;
    int    latency;
    logic [31:0] inputs_before;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "timing: no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "timing: cannot open %s", path);
    void'($fgets(line, file));
    if ($fscanf(file, "%h %h\n", latency, count) != 2) $fatal(1, "timing: bad header in %s", path);

    @(negedge core_clk);
    repeat (3) @(negedge core_clk);
    last_rate = 'x;
    inputs_before = '0;

    for (int record = 0; record < count; record++) begin
      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", kind,
                  in_fields[0], in_fields[1], in_fields[2], in_fields[3], in_fields[4], in_fields[5],
                  in_fields[6], in_fields[7], in_fields[8], in_fields[9], in_fields[10],
                  want[0], want[1], want[2], want[3], want[4], want[5], want[6], want[7], want[8]) != 21) begin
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

      inputs_before = {inputs_before[30:0], rot_valid && core_rst_n};
      @(negedge core_clk);
      cycle++;
    end

    if (samples == 0 || updates < 10) fail($sformatf("too little checked: %0d samples, %0d step changes", samples, updates));
    if (errors == 0) $display("UNIT timing_loop PASS %0d samples, %0d step changes", samples, updates);
    else $display("UNIT timing_loop FAIL %0d errors, %0d samples", errors, samples);
    $finish;
  end

endmodule
