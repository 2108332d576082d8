// Unit bench of the phase tracker: rotation, loop and the generator's service to the weight unit
module tracker_tb;

  logic               core_clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic               tracker_enable = 1'b0;
  logic [3:0]         gain_p = '0;
  logic [3:0]         gain_i = '0;
  logic               phase_valid = 1'b0;
  logic [9:0]         phase_err = '0;
  logic               read_strobe = 1'b0;
  logic               comb_start = 1'b0;
  logic               comb_valid = 1'b0;
  logic signed [17:0] comb_i = '0;
  logic signed [17:0] comb_q = '0;
  logic               comb_seg_sync = 1'b0;
  logic               comb_field_sync = 1'b0;
  logic               cophase_request = 1'b0;
  logic [15:0]        cophase_angle = '0;
  logic               cophase_grant;
  logic               cophase_valid;
  logic signed [15:0] cophase_cos;
  logic signed [15:0] cophase_sin;
  logic               eq_valid;
  logic signed [11:0] eq_i;
  logic signed [11:0] eq_q;
  logic               eq_seg_sync;
  logic               eq_field_sync;
  logic [15:0]        status_phase;

  always #5 core_clk = ~core_clk;

  phase_tracker dut (.*);

  longint cycle = 0;
  int     errors = 0;
  int     grants = 0;
  int     answers = 0;
  int     outputs = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("tracker: cycle %0d: %s", cycle, text);
  endtask

  initial begin
    string line;
    string path;
    int    file;
    int    count;
    int    grant_wait;
    int    kind;
    int    in_fields [14];
    int    want [10];
    int    waiting;
    logic  grant_before;
    logic  start_before;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "tracker: no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "tracker: cannot open %s", path);
    void'($fgets(line, file));
    if ($fscanf(file, "%h %h\n", grant_wait, count) != 2) $fatal(1, "tracker: bad header in %s", path);

    @(negedge core_clk);
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    waiting = 0;
    grant_before = 1'b0;
    start_before = 1'b0;

    for (int record = 0; record < count; record++) begin
      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", kind,
                  in_fields[0], in_fields[1], in_fields[2], in_fields[3], in_fields[4], in_fields[5],
                  in_fields[6], in_fields[7], in_fields[8], in_fields[9], in_fields[10], in_fields[11],
                  in_fields[12], in_fields[13], want[0], want[1], want[2], want[3], want[4], want[5], want[6],
                  want[7], want[8], want[9]) != 25) begin
        $fatal(1, "tracker: short vector file at record %0d", record);
      end

      // this cycle's inputs
      core_rst_n = kind != 1;
      tracker_enable = in_fields[0][0];
      gain_p = in_fields[1][3:0];
      gain_i = in_fields[2][3:0];
      phase_valid = in_fields[3][0];
      phase_err = in_fields[4][9:0];
      read_strobe = in_fields[5][0];
      comb_start = in_fields[6][0];
      comb_valid = in_fields[7][0];
      comb_i = in_fields[8][17:0];
      comb_q = in_fields[9][17:0];
      comb_seg_sync = in_fields[10][0];
      comb_field_sync = in_fields[11][0];
      cophase_request = in_fields[12][0];
      cophase_angle = in_fields[13][15:0];
      #1;

      // this cycle's outputs; a reset drops every request and sample in flight
      if (kind == 1) begin
        if (cophase_valid !== 1'b0 || eq_valid !== 1'b0) fail("result during reset");
        waiting = 0;
        grant_before = 1'b0;
        start_before = 1'b0;
      end else if ($isunknown({cophase_grant, cophase_valid, eq_valid, status_phase})) begin
        fail("unknown output");
      end else begin
        if (cophase_grant !== want[0][0]) fail($sformatf("cophase_grant %b, model %b", cophase_grant, want[0][0]));
        grants += cophase_grant;

        // schedule rules: a grant only on a request, never within a cycle of a combined sample, and
        // within the stated wait
        if (cophase_grant && !cophase_request) fail("grant without a request");
        if (cophase_grant && (comb_start || start_before)) fail("grant next to a combined sample");
        if (comb_start && grant_before) fail("combined sample right after a grant");
        waiting = cophase_request && !cophase_grant ? waiting + 1 : 0;
        if (waiting > grant_wait) fail($sformatf("request waiting %0d cycles", waiting));
        grant_before = cophase_grant;
        start_before = comb_start;

        if (cophase_valid !== want[1][0]) begin
          fail($sformatf("cophase_valid %b, model %b", cophase_valid, want[1][0]));
        end else if (cophase_valid) begin
          answers++;
          if (cophase_cos !== want[2][15:0] || cophase_sin !== want[3][15:0]) begin
            fail($sformatf("cophase %h %h, model %h %h", cophase_cos, cophase_sin, want[2][15:0], want[3][15:0]));
          end
        end
        if (eq_valid !== want[4][0]) begin
          fail($sformatf("eq_valid %b, model %b", eq_valid, want[4][0]));
        end else if (eq_valid) begin
          outputs++;
          if (eq_i !== want[5][11:0] || eq_q !== want[6][11:0] || eq_seg_sync !== want[7][0]
              || eq_field_sync !== want[8][0]) begin
            fail($sformatf("eq %h %h markers %b%b, model %h %h %b%b", eq_i, eq_q, eq_seg_sync, eq_field_sync,
                           want[5][11:0], want[6][11:0], want[7][0], want[8][0]));
          end
        end
        if (status_phase !== want[9][15:0]) fail($sformatf("status_phase %h, model %h", status_phase, want[9][15:0]));
      end

      @(negedge core_clk);
      cycle++;
    end

    if (grants == 0 || answers == 0 || outputs == 0) fail("nothing checked");
    if (errors == 0) $display("UNIT phase_tracker PASS %0d samples, %0d weight requests", outputs, answers);
    else $display("UNIT phase_tracker FAIL %0d errors, %0d samples", errors, outputs);
    $finish;
  end

endmodule
