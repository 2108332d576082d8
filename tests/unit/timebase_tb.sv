// Unit bench of one receiver's time base, cycle by cycle against the model's time base
module timebase_tb;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        combine_enable = 1'b0;
  logic [8:0]  ref_gap = '0;
  logic [8:0]  a_buf_wr_addr = '0;
  logic [8:0]  b_buf_wr_addr = '0;
  logic [11:0] a_peak_age = '0;
  logic [11:0] b_peak_age = '0;
  logic        a_locked = 1'b0;
  logic        b_locked = 1'b0;
  logic        a_active = 1'b0;
  logic        b_active = 1'b0;
  logic        a_present = 1'b0;
  logic        b_present = 1'b0;
  logic        tb_rd_strobe;
  logic        a_rd_load;
  logic [8:0]  a_rd_addr;
  logic        a_acquire;
  logic        a_recentre;
  logic        b_rd_load;
  logic [8:0]  b_rd_addr;
  logic        b_acquire;
  logic        b_recentre;
  logic        a_combine;
  logic        b_combine;
  logic        reference_valid;
  logic        reference_b;
  logic        a_filled;
  logic        b_filled;
  logic        status_reference_b;
  logic [9:0]  status_delay;
  logic [9:0]  status_fill;

  always #5 core_clk = ~core_clk;

  time_base dut (.*);

  localparam int INPUTS = 12;
  localparam int OUTPUTS = 18;

  longint cycle = 0;
  int     errors = 0;
  int     runs = 0;
  int     loads = 0;
  int     acquires = 0;
  int     recentres = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("timebase: cycle %0d: %s", cycle, text);
  endtask

  initial begin
    string       line;
    string       path;
    int          file;
    int          count;
    int          inputs;
    int          outputs;
    int          kind;
    int          repeat_count;
    int          value [INPUTS + OUTPUTS];
    logic [31:0] seen [OUTPUTS];
    string       names [OUTPUTS] = '{"tb_rd_strobe", "a_rd_load", "a_rd_addr", "a_acquire", "a_recentre",
                                     "b_rd_load", "b_rd_addr", "b_acquire", "b_recentre", "a_combine",
                                     "b_combine", "reference_valid", "reference_b", "a_filled", "b_filled",
                                     "status_reference_b", "status_delay", "status_fill"};

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "timebase: no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "timebase: cannot open %s", path);
    void'($fgets(line, file));
    if ($fscanf(file, "%h %h\n", inputs, outputs) != 2 || inputs != INPUTS || outputs != OUTPUTS) begin
      $fatal(1, "timebase: bad header in %s", path);
    end
    if ($fscanf(file, "%h\n", count) != 1) $fatal(1, "timebase: no line count in %s", path);

    @(negedge core_clk);
    for (int record = 0; record < count; record++) begin
      if ($fscanf(file, {"%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h ",
                         "%h %h %h %h %h %h\n"},
                  kind, repeat_count, value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                  value[7], value[8], value[9], value[10], value[11], value[12], value[13], value[14],
                  value[15], value[16], value[17], value[18], value[19], value[20], value[21], value[22],
                  value[23], value[24], value[25], value[26], value[27], value[28], value[29]) != 32) begin
        $fatal(1, "timebase: short vector file at line %0d", record);
      end

      // a reset line starts a run: three cycles in reset, then the run's first cycle
      if (kind == 1) begin
        core_rst_n = 1'b0;
        repeat (3) @(negedge core_clk);
        core_rst_n = 1'b1;
        runs++;
        continue;
      end

      for (int k = 0; k < repeat_count; k++) begin
        {combine_enable, ref_gap, a_buf_wr_addr, b_buf_wr_addr} = {value[0][0], value[1][8:0], value[2][8:0],
                                                                  value[3][8:0]};
        {a_peak_age, b_peak_age, a_locked, b_locked} = {value[4][11:0], value[5][11:0], value[6][0], value[7][0]};
        {a_active, b_active, a_present, b_present} = {value[8][0], value[9][0], value[10][0], value[11][0]};
        #1;

        seen = '{32'(tb_rd_strobe), 32'(a_rd_load), 32'(a_rd_addr), 32'(a_acquire), 32'(a_recentre),
                 32'(b_rd_load), 32'(b_rd_addr), 32'(b_acquire), 32'(b_recentre), 32'(a_combine),
                 32'(b_combine), 32'(reference_valid), 32'(reference_b), 32'(a_filled), 32'(b_filled),
                 32'(status_reference_b), 32'(status_delay), 32'(status_fill)};
        for (int n = 0; n < OUTPUTS; n++) begin
          if (seen[n] !== 32'(value[INPUTS + n])) begin
            fail($sformatf("%s %0h, model %0h", names[n], seen[n], value[INPUTS + n]));
          end
        end
        loads += int'(a_rd_load) + int'(b_rd_load);
        acquires += int'(a_acquire) + int'(b_acquire);
        recentres += int'(a_recentre) + int'(b_recentre);

        @(negedge core_clk);
        cycle++;
      end
    end

    if (runs < 77 || loads < 10 || acquires == 0 || recentres == 0) begin
      fail($sformatf("too little checked: %0d runs, %0d loads, %0d acquisitions, %0d re-centrings", runs, loads,
                     acquires, recentres));
    end
    if (errors == 0) begin
      $display("UNIT time_base PASS %0d runs, %0d cycles, %0d loads, %0d acquisitions, %0d re-centrings", runs, cycle,
               loads, acquires, recentres);
    end else begin
      $display("UNIT time_base FAIL %0d errors, %0d runs", errors, runs);
    end
    $finish;
  end

endmodule
