// Unit bench of sincos_gen: model results at the stated latency, inputs at every allowed spacing
module sincos_tb;

  logic               core_clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic [15:0]        phase = '0;
  logic               out_valid;
  logic signed [15:0] cos_out;
  logic signed [15:0] sin_out;

  always #5 core_clk = ~core_clk;

  sincos_gen dut (.*);

  // expected results by the cycle they are due
  longint      due [$];
  logic [15:0] want_cos [$];
  logic [15:0] want_sin [$];
  logic [15:0] sent_phase [$];
  longint      cycle = 0;
  int          errors = 0;
  int          checked = 0;
  int          latency;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("sincos: cycle %0d: %s", cycle, text);
  endtask

  // outputs of the current cycle, after this cycle's inputs are driven
  task automatic check_cycle();
    #1;
    if ($isunknown(out_valid)) begin
      fail("out_valid unknown");
    end else if (out_valid) begin
      if (due.size() == 0 || due[0] != cycle) begin
        fail("out_valid without an input LATENCY cycles before");
      end else begin
        if (cos_out !== want_cos[0] || sin_out !== want_sin[0]) begin
          fail($sformatf("phase %h: cos %h sin %h, model %h %h", sent_phase[0], cos_out, sin_out,
                         want_cos[0], want_sin[0]));
        end
        checked++;
      end
    end
    if (due.size() != 0 && due[0] == cycle) begin
      if (out_valid !== 1'b1) fail($sformatf("phase %h: no result %0d cycles after it", sent_phase[0], latency));
      void'(due.pop_front());
      void'(want_cos.pop_front());
      void'(want_sin.pop_front());
      void'(sent_phase.pop_front());
    end
  endtask

  task automatic next_cycle();
    check_cycle();
    @(negedge core_clk);
    cycle++;
    in_valid = 1'b0;
  endtask

  initial begin
    string  path;
    string  line;
    int     file;
    int     count;
    int     kind;
    int     gap;
    logic [15:0] value_phase;
    logic [15:0] value_cos;
    logic [15:0] value_sin;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "sincos: no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "sincos: cannot open %s", path);
    void'($fgets(line, file));
    if ($fscanf(file, "%h %h\n", latency, count) != 2) $fatal(1, "sincos: bad header in %s", path);

    @(negedge core_clk);
    repeat (3) next_cycle();
    core_rst_n = 1'b1;
    repeat (2) next_cycle();

    for (int record = 0; record < count; record++) begin
      if ($fscanf(file, "%h %h %h %h %h\n", kind, gap, value_phase, value_cos, value_sin) != 5) begin
        $fatal(1, "sincos: short vector file at record %0d", record);
      end

      // reset in the middle of the stream: nothing in flight may come out
      if (kind == 1) begin
        core_rst_n = 1'b0;
        due.delete();
        want_cos.delete();
        want_sin.delete();
        sent_phase.delete();
        repeat (gap) next_cycle();
        core_rst_n = 1'b1;
        continue;
      end

      repeat (gap - 1) next_cycle();
      in_valid = 1'b1;
      phase = value_phase;
      due.push_back(cycle + latency);
      want_cos.push_back(value_cos);
      want_sin.push_back(value_sin);
      sent_phase.push_back(value_phase);
      next_cycle();
      phase = 16'hxxxx;
    end
    repeat (latency + 4) next_cycle();

    if (checked == 0) fail("no result checked");
    if (errors == 0) $display("UNIT sincos_gen PASS %0d results", checked);
    else $display("UNIT sincos_gen FAIL %0d errors, %0d results", errors, checked);
    $finish;
  end

endmodule
