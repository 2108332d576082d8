// Unit bench of the weight unit shared by both receivers, cycle by cycle against the model's unit
module weight_tb;

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic [1:0]             a_peak_valid = '0;
  logic [1:0]             a_peak_found = '0;
  logic [1:0]             a_peak_settled = '0;
  logic [1:0][15:0]       a_peak_phase = '0;
  logic [1:0][15:0]       a_peak_gain = '0;
  logic [1:0]             b_peak_valid = '0;
  logic [1:0]             b_peak_found = '0;
  logic [1:0]             b_peak_settled = '0;
  logic [1:0][15:0]       b_peak_phase = '0;
  logic [1:0][15:0]       b_peak_gain = '0;
  logic [1:0]             a_absent = '0;
  logic [1:0]             b_absent = '0;
  logic [1:0]             a_recentre = '0;
  logic [1:0]             b_recentre = '0;
  logic [1:0]             cophase_grant = '0;
  logic [1:0]             cophase_valid = '0;
  logic [1:0][15:0]       cophase_cos = '0;
  logic [1:0][15:0]       cophase_sin = '0;
  logic [1:0]             cophase_request;
  logic [15:0]            cophase_angle;
  logic [1:0][15:0]       pending_single_a_re;
  logic [1:0][15:0]       pending_single_a_im;
  logic [1:0][15:0]       pending_single_b_re;
  logic [1:0][15:0]       pending_single_b_im;
  logic [1:0][15:0]       pending_double_a_re;
  logic [1:0][15:0]       pending_double_a_im;
  logic [1:0][15:0]       pending_double_b_re;
  logic [1:0][15:0]       pending_double_b_im;
  logic [1:0][14:0]       pending_weight_a;
  logic [1:0][14:0]       pending_weight_b;
  logic [1:0]             pending_ready_a;
  logic [1:0]             pending_ready_b;

  always #5 core_clk = ~core_clk;

  comb_weight dut (.*);

  longint cycle = 0;
  int     errors = 0;
  int     runs = 0;
  int     requests = 0;
  int     ready_rises = 0;
  int     ready_falls = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("weight: cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [157:0] pending_of(input int r);
    return {pending_single_a_re[r], pending_single_a_im[r], pending_single_b_re[r], pending_single_b_im[r],
            pending_double_a_re[r], pending_double_a_im[r], pending_double_b_re[r], pending_double_b_im[r],
            pending_weight_a[r], pending_weight_b[r]};
  endfunction

  initial begin
    string      line;
    string      path;
    int         file;
    int         count;
    int         grant_wait;
    int         kind;
    int         peak [2][2][7];
    int         want_ready;
    logic [3:0] ready;
    logic [3:0] last_ready;
    int         fields [8];
    logic [157:0] want_pending [2];
    logic [157:0] last_pending [2];

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "weight: no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "weight: cannot open %s", path);
    void'($fgets(line, file));
    if ($fscanf(file, "%h %h\n", grant_wait, count) != 2) $fatal(1, "weight: bad header in %s", path);

    @(negedge core_clk);
    repeat (3) @(negedge core_clk);
    last_pending[0] = '0;
    last_pending[1] = '0;
    last_ready = '0;

    for (int record = 0; record < count; record++) begin
      if ($fscanf(file, {"%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h ",
                         "%h %h %h %h %h %h %h %h %h %h %h\n"},
                  kind, peak[0][0][0], peak[0][0][1], peak[0][0][2], peak[0][0][3], peak[0][0][4], peak[0][0][5],
                  peak[0][0][6], peak[1][0][0], peak[1][0][1], peak[1][0][2], peak[1][0][3], peak[1][0][4],
                  peak[1][0][5], peak[1][0][6], peak[0][1][0], peak[0][1][1], peak[0][1][2], peak[0][1][3],
                  peak[0][1][4], peak[0][1][5], peak[0][1][6], peak[1][1][0], peak[1][1][1], peak[1][1][2],
                  peak[1][1][3], peak[1][1][4], peak[1][1][5], peak[1][1][6],
                  fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6], fields[7],
                  want_pending[0], want_pending[1], want_ready) != 40) begin
        $fatal(1, "weight: short vector file at record %0d", record);
      end

      // this cycle's inputs; peak[R][X] is branch X of receiver R
      core_rst_n = kind != 1;
      for (int r = 0; r < 2; r++) begin
        a_peak_valid[r] = peak[r][0][0][0];
        a_peak_found[r] = peak[r][0][1][0];
        a_peak_settled[r] = peak[r][0][2][0];
        a_peak_phase[r] = peak[r][0][3][15:0];
        a_peak_gain[r] = peak[r][0][4][15:0];
        a_absent[r] = peak[r][0][5][0];
        a_recentre[r] = peak[r][0][6][0];
        b_peak_valid[r] = peak[r][1][0][0];
        b_peak_found[r] = peak[r][1][1][0];
        b_peak_settled[r] = peak[r][1][2][0];
        b_peak_phase[r] = peak[r][1][3][15:0];
        b_peak_gain[r] = peak[r][1][4][15:0];
        b_absent[r] = peak[r][1][5][0];
        b_recentre[r] = peak[r][1][6][0];
      end
      cophase_grant = fields[0][1:0];
      cophase_valid = fields[1][1:0];
      cophase_cos[0] = fields[2][15:0];
      cophase_cos[1] = fields[3][15:0];
      cophase_sin[0] = fields[4][15:0];
      cophase_sin[1] = fields[5][15:0];
      #1;

      // this cycle's outputs
      ready = {pending_ready_b, pending_ready_a};
      if (kind == 1) begin
        if (cophase_request !== 2'b00) fail("request during reset");
        if (ready !== 4'b0000) fail($sformatf("ready bits %b during reset", ready));
        last_ready = '0;
      end else if ($isunknown(cophase_request)) begin
        fail("unknown request");
      end else begin
        if (cophase_request !== fields[6][1:0]) fail($sformatf("cophase_request %b, model %b", cophase_request, fields[6][1:0]));
        if (cophase_request == 2'b11) fail("both trackers asked at once");
        if (cophase_request != 2'b00 && cophase_angle !== fields[7][15:0]) begin
          fail($sformatf("cophase_angle %h, model %h", cophase_angle, fields[7][15:0]));
        end
        for (int r = 0; r < 2; r++) begin
          if (cophase_request[r] && cophase_grant[r]) requests++;
          if (pending_of(r) !== want_pending[r]) begin
            fail($sformatf("receiver %0d pending set %h, model %h", r, pending_of(r), want_pending[r]));
          end
          if (want_pending[r] !== last_pending[r]) runs++;
          last_pending[r] = want_pending[r];
        end

        // ready bits, {b1, b0, a1, a0}
        if (ready !== want_ready[3:0]) begin
          fail($sformatf("ready bits %b, model %b", ready, want_ready[3:0]));
        end
        ready_rises += $countones(want_ready[3:0] & ~last_ready);
        ready_falls += $countones(~want_ready[3:0] & last_ready);
        last_ready = want_ready[3:0];
      end

      @(negedge core_clk);
      cycle++;
    end

    if (runs < 10 || requests == 0) fail($sformatf("too little checked: %0d pending sets", runs));
    if (ready_rises < 10 || ready_falls < 10) begin
      fail($sformatf("too little checked: %0d ready rises, %0d falls", ready_rises, ready_falls));
    end
    if (errors == 0) begin
      $display("UNIT comb_weight PASS %0d pending sets, %0d requests, ready %0d rises %0d falls", runs, requests,
               ready_rises, ready_falls);
    end else begin
      $display("UNIT comb_weight FAIL %0d errors, %0d pending sets", errors, runs);
    end
    $finish;
  end

endmodule
