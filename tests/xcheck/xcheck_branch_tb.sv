// Unknown-value check of the branch partition under traffic
`timescale 1ns / 1ps

module xcheck_branch_tb;
  import vfe_pkg::BRANCH_SCAN_CHAINS;

  localparam real PERIOD = 7.742;
  localparam int REPORT_LIMIT = 20;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic scan_en = 1'b0;
  logic [BRANCH_SCAN_CHAINS-1:0] scan_in = '0;
  logic [BRANCH_SCAN_CHAINS-1:0] scan_out;

  logic signed [9:0] in_i = '0;
  logic signed [9:0] in_q = '0;
  logic in_valid = 1'b0;

  logic rb_req = 1'b0;
  logic rb_we = 1'b0;
  logic [10:0] rb_addr = '0;
  logic [15:0] rb_wdata = '0;
  logic rb_ack;
  logic [15:0] rb_rdata;

  logic tb_rd_strobe = 1'b0;
  logic tb_rd_load = 1'b0;
  logic [8:0] tb_rd_addr = '0;
  logic tb_acquire = 1'b0;

  logic out_valid;
  logic signed [14:0] out_i;
  logic signed [14:0] out_q;
  logic out_seg_sync;
  logic out_field_sync;
  logic out_parity;
  logic out_present;
  logic [8:0] buf_wr_addr;
  logic [8:0] buf_rd_addr;
  logic buf_rd_half;
  logic peak_valid;
  logic peak_found;
  logic [8:0] peak_lag;
  logic [15:0] peak_phase;
  logic [15:0] peak_gain;
  logic [11:0] peak_age;
  logic peak_settled;
  logic locked;

  vfe_branch dut (.*);

  always #(PERIOD / 2) core_clk = ~core_clk;

  // run length and state of the check
  int cycles = 4000;
  int cycle = 0;
  bit checking = 1'b0;
  int unknowns = 0;
  int answers = 0;
  int samples = 0;

  task automatic unknown(input string name);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $error("XCHECK cycle %0d: %s is unknown", cycle, name);
    end
  endtask

  // Outputs are sampled mid-cycle, away from the clock edge. The markers come
  // out of the delay buffer with the sample, so they count as data.
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(out_valid)) unknown("out_valid");
      if ($isunknown(rb_ack)) unknown("rb_ack");
      if ($isunknown(buf_wr_addr)) unknown("buf_wr_addr");
      if ($isunknown(buf_rd_addr)) unknown("buf_rd_addr");
      if ($isunknown(buf_rd_half)) unknown("buf_rd_half");
      if ($isunknown(peak_valid)) unknown("peak_valid");
      if ($isunknown(peak_age)) unknown("peak_age");
      if ($isunknown(locked)) unknown("locked");

      if (out_valid === 1'b1) begin
        samples++;
        if ($isunknown({out_i, out_q})) unknown("out_i/out_q with out_valid");
        if ($isunknown({out_seg_sync, out_field_sync, out_parity, out_present})) unknown("markers with out_valid");
      end
      // A correlation word reads as unknown until the correlator has first written
      // its lag, since the SRAM model starts unknown, so only register reads count.
      if (rb_ack === 1'b1) begin
        answers++;
        if (rb_addr < 11'h400 && $isunknown(rb_rdata)) unknown($sformatf("rb_rdata at address %h", rb_addr));
      end
      if (peak_valid === 1'b1) begin
        if ($isunknown({peak_found, peak_lag, peak_phase, peak_gain})) unknown("peak result with peak_valid");
      end
    end
  end

  // down-converter stream: a sample every fourth cycle, 8-VSB levels and pilot
  always @(posedge core_clk) begin
    int level;
    int noise;
    level = 2 * int'($urandom_range(0, 7)) - 7;
    noise = int'($urandom_range(0, 128)) - 64;
    in_valid <= (cycle % 4) == 0;
    in_i <= 10'(50 + 40 * level);
    in_q <= 10'(noise);
  end

  // Time-base reads, one T/2 sample every six cycles. As the top's time base does,
  // we read only symbols that were written, 32 behind the write pointer.
  int written = 0;
  logic [8:0] last_wr_addr = '0;
  bit reading = 1'b0;

  always @(posedge core_clk) begin
    if (checking && buf_wr_addr !== last_wr_addr) begin
      written++;
    end
    last_wr_addr <= buf_wr_addr;
    tb_rd_load <= written >= 40 && (!reading || (cycle % 1500) == 700);
    tb_rd_addr <= 9'(buf_wr_addr - 9'd32);
    if (tb_rd_load) begin
      reading <= 1'b1;
    end
    tb_rd_strobe <= reading && (cycle % 6) == 3;
    tb_acquire <= (cycle % 2500) == 1900;
  end

  // register bus: one access at a time, held until the answer
  task automatic access(input logic write, input logic [10:0] address, input logic [15:0] data);
    int wait_cycles;
    @(posedge core_clk);
    rb_req <= 1'b1;
    rb_we <= write;
    rb_addr <= address;
    rb_wdata <= data;
    @(posedge core_clk);
    rb_req <= 1'b0;
    wait_cycles = 0;
    while (rb_ack !== 1'b1 && wait_cycles < 80) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (rb_ack !== 1'b1) begin
      unknowns++;
      $error("XCHECK cycle %0d: no rb_ack for address %h", cycle, address);
    end
  endtask

  initial begin : bus_traffic
    wait (checking);
    repeat (20) @(posedge core_clk);
    forever begin
      case ($urandom_range(0, 5))
        0: access(1'b1, 11'h001, 16'h0003);
        1: access(1'b1, 11'h008, 16'd313);
        2: access(1'b0, 11'(11'h400 + $urandom_range(0, 1023)), 16'h0000);
        3: access(1'b0, 11'($urandom_range(0, 17)), 16'h0000);
        4: access(1'b0, 11'($urandom_range(18, 1023)), 16'h0000);
        default: access(1'b1, 11'h004, 16'h00D6);
      endcase
      repeat ($urandom_range(2, 40)) @(posedge core_clk);
    end
  end

  // cycle count, reset and the end of the run
  always @(posedge core_clk) cycle <= cycle + 1;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(negedge core_clk);
    checking = 1'b1;
    repeat (cycles) @(posedge core_clk);
    $display("XCHECK vfe_branch cycles %0d unknown %0d samples %0d answers %0d", cycles, unknowns, samples, answers);
    if (samples == 0 || answers == 0) begin
      $error("XCHECK no traffic seen, so the check is void");
    end
    if (unknowns != 0 || samples == 0 || answers == 0) begin
      $fatal(1, "XCHECK vfe_branch FAIL");
    end
    $display("XCHECK vfe_branch PASS");
    $finish;
  end

endmodule
