// Bench of sincos_gen against the model's table at input spacings of 2 to 9 cycles
module sincos_tb;

  logic               core_clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic [15:0]        phase = '0;
  logic               out_valid;
  logic signed [15:0] cos_out;
  logic signed [15:0] sin_out;

  sincos_gen dut (.*);

  always #4 core_clk = ~core_clk;

  logic [31:0] expected [65536];
  logic [15:0] sent [$];
  int          sent_cycle [$];
  int          cycle = 0;
  int          checked = 0;
  int          errors = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // output check
  always @(posedge core_clk) begin
    if (core_rst_n && out_valid) begin
      if (sent.size() == 0) begin
        $error("out_valid with no sample in flight");
        errors++;
      end else begin
        automatic logic [15:0] p = sent.pop_front();
        automatic int start = sent_cycle.pop_front();
        if (cycle - start != vfe_pkg::SINCOS_LATENCY) begin
          $error("phase %h out after %0d cycles", p, cycle - start);
          errors++;
        end
        if ({cos_out, sin_out} !== expected[p]) begin
          $error("phase %h: cos %0d sin %0d, model %0d %0d", p, cos_out, sin_out,
                 $signed(expected[p][31:16]), $signed(expected[p][15:0]));
          errors++;
        end
        checked++;
      end
    end
  end

  // inputs change on the falling edge
  task automatic send(input logic [15:0] value, input int spacing);
    in_valid = 1'b1;
    phase = value;
    sent.push_back(value);
    sent_cycle.push_back(cycle);
    @(negedge core_clk);
    in_valid = 1'b0;
    phase = 16'($urandom());
    repeat (spacing - 1) @(negedge core_clk);
  endtask

  initial begin
    static string table_file;
    static int    collide_at = -1;
    if (!$value$plusargs("table=%s", table_file)) $fatal(1, "no +table");
    void'($value$plusargs("collide=%d", collide_at));
    $readmemh(table_file, expected);

    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // every phase at the shortest spacing, then a random spacing of 2 to 9 for each phase
    for (int p = 0; p < 65536; p++) begin
      send(16'(p), (p == collide_at) ? 1 : 2);
    end
    for (int p = 0; p < 65536; p++) begin
      send(16'($urandom()), 2 + ($urandom() % 8));
    end
    repeat (12) @(negedge core_clk);

    if (errors != 0 || checked != 2 * 65536 || sent.size() != 0) begin
      $fatal(1, "SINCOS FAIL: %0d checked, %0d errors", checked, errors);
    end
    $display("SINCOS PASS: %0d samples bit-exact, latency %0d", checked, vfe_pkg::SINCOS_LATENCY);
    $finish;
  end

endmodule
