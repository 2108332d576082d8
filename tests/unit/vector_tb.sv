// Unit bench of vector_cordic: model results at the stated latency, inputs at every allowed spacing
module vector_tb;

  logic               core_clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic               in_ready;
  logic signed [15:0] x = '0;
  logic signed [15:0] y = '0;
  logic               out_valid;
  logic [16:0]        magnitude;
  logic [15:0]        angle;

  always #5 core_clk = ~core_clk;

  vector_cordic dut (.*);

  // expected results by the cycle they are due
  longint      due [$];
  logic [16:0] want_magnitude [$];
  logic [15:0] want_angle [$];
  logic [31:0] sent [$];
  longint      cycle = 0;
  longint      last_input = -1000;
  int          errors = 0;
  int          checked = 0;
  int          latency;
  int          spacing;
  int          magnitude_hold;
  int          angle_hold;

  // results that must hold after out_valid
  longint      magnitude_until = -1;
  longint      angle_until = -1;
  logic [16:0] held_magnitude;
  logic [15:0] held_angle;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("vector: cycle %0d: %s", cycle, text);
  endtask

  // outputs of the current cycle, after this cycle's inputs are driven
  task automatic check_cycle();
    #1;
    if (core_rst_n && in_ready !== (cycle == last_input || cycle - last_input >= spacing)) begin
      fail($sformatf("in_ready %b %0d cycles after an input", in_ready, cycle - last_input));
    end
    if (cycle <= magnitude_until && magnitude !== held_magnitude) fail("magnitude not held");
    if (cycle <= angle_until && angle !== held_angle) fail("angle not held");
    if ($isunknown(out_valid)) begin
      fail("out_valid unknown");
    end else if (out_valid) begin
      if (due.size() == 0 || due[0] != cycle) begin
        fail("out_valid without an input LATENCY cycles before");
      end else begin
        if (magnitude !== want_magnitude[0] || angle !== want_angle[0]) begin
          fail($sformatf("x, y %h: magnitude %h angle %h, model %h %h", sent[0], magnitude, angle,
                         want_magnitude[0], want_angle[0]));
        end
        checked++;
        held_magnitude = magnitude;
        held_angle = angle;
        magnitude_until = cycle + magnitude_hold;
        angle_until = cycle + angle_hold;
      end
    end
    if (due.size() != 0 && due[0] == cycle) begin
      if (out_valid !== 1'b1) fail($sformatf("x, y %h: no result %0d cycles after it", sent[0], latency));
      void'(due.pop_front());
      void'(want_magnitude.pop_front());
      void'(want_angle.pop_front());
      void'(sent.pop_front());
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
    logic [15:0] value_x;
    logic [15:0] value_y;
    logic [16:0] value_magnitude;
    logic [15:0] value_angle;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "vector: no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "vector: cannot open %s", path);
    void'($fgets(line, file));
    if ($fscanf(file, "%h %h %h %h %h\n", latency, spacing, magnitude_hold, angle_hold, count) != 5) begin
      $fatal(1, "vector: bad header in %s", path);
    end

    @(negedge core_clk);
    repeat (3) next_cycle();
    core_rst_n = 1'b1;
    repeat (2) next_cycle();

    for (int record = 0; record < count; record++) begin
      if ($fscanf(file, "%h %h %h %h %h %h\n", kind, gap, value_x, value_y, value_magnitude, value_angle) != 6) begin
        $fatal(1, "vector: short vector file at record %0d", record);
      end

      // reset in the middle of the stream: nothing in flight may come out
      if (kind == 1) begin
        core_rst_n = 1'b0;
        due.delete();
        want_magnitude.delete();
        want_angle.delete();
        sent.delete();
        magnitude_until = -1;
        angle_until = -1;
        last_input = -1000;
        repeat (gap) next_cycle();
        core_rst_n = 1'b1;
        continue;
      end

      repeat (gap - 1) next_cycle();
      in_valid = 1'b1;
      x = value_x;
      y = value_y;
      last_input = cycle;
      due.push_back(cycle + latency);
      want_magnitude.push_back(value_magnitude);
      want_angle.push_back(value_angle);
      sent.push_back({value_x, value_y});
      next_cycle();
      x = 16'hxxxx;
      y = 16'hxxxx;
    end
    repeat (latency + 4) next_cycle();

    if (checked == 0) fail("no result checked");
    if (errors == 0) $display("UNIT vector_cordic PASS %0d results", checked);
    else $display("UNIT vector_cordic FAIL %0d errors, %0d results", errors, checked);
    $finish;
  end

endmodule
