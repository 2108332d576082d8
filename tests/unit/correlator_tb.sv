// Unit bench of the correlator's vectoring of the window result, with read-backs of the window
// issued while the candidate and its neighbours are being vectored
module correlator_tb;

  logic               core_clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               t2_valid = 1'b0;
  logic signed [14:0] t2_i = '0;
  logic signed [14:0] t2_q = '0;
  logic               t2_ontime = 1'b0;
  logic [11:0]        sym_seq = '0;
  logic [15:0]        threshold = '0;
  logic [9:0]         field_segments = '0;
  logic               acquire = 1'b0;
  logic               settled = 1'b1;
  logic               rd_req = 1'b0;
  logic [9:0]         rd_addr = '0;
  logic               rd_ack;
  logic [15:0]        rd_data;
  logic               align_valid;
  logic [11:0]        align_seq;
  logic               align_moved;
  logic               peak_valid;
  logic               peak_found;
  logic [8:0]         peak_lag;
  logic [15:0]        peak_phase;
  logic [15:0]        peak_gain;
  logic [11:0]        peak_seq;
  logic               peak_settled;
  logic               locked;
  logic               acquiring;
  logic               parity_valid;
  logic               parity;
  logic [15:0]        field_count;

  always #5 core_clk = ~core_clk;

  fs_correlator dut (.*);

  // longest wait for a read-back's answer
  localparam int READ_WAIT = 64;

  longint cycle = 0;
  int     errors = 0;
  int     reports = 0;
  int     reads = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("correlator: cycle %0d: %s", cycle, text);
  endtask

  // expected reports in order, with the cycle each is due
  logic [53:0] want_report [$];
  logic        want_settled [$];
  int          settled_reports = 0;
  int          unsettled_reports = 0;
  int          moved_aligns = 0;
  int          kept_aligns = 0;
  longint      want_due [$];

  // read-backs waiting to be issued, and the one in flight
  logic [9:0]  read_addr [$];
  logic [15:0] read_value [$];
  logic        in_flight = 1'b0;
  logic [9:0]  flight_addr;
  logic [15:0] flight_value;
  int          flight_age;
  int          longest_wait = 0;
  int          shortest_wait = 1000;

  initial begin
    string line;
    string path;
    int    file;
    int    report_count;
    int    count;
    int    kind;
    int    value_threshold;
    int    value_segments;
    int    fields [9];
    int    report [7];

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "correlator: no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "correlator: cannot open %s", path);
    void'($fgets(line, file));
    if ($fscanf(file, "%h %h %h %h\n", value_threshold, value_segments, report_count, count) != 4) begin
      $fatal(1, "correlator: bad header in %s", path);
    end
    for (int index = 0; index < report_count; index++) begin
      if ($fscanf(file, "%h %h %h %h %h %h %h\n", report[0], report[1], report[2], report[3], report[4], report[5],
                  report[6]) != 7) begin
        $fatal(1, "correlator: short report list");
      end
      want_report.push_back({report[0][0], report[1][8:0], report[2][15:0], report[3][15:0], report[4][11:0]});
      want_due.push_back(report[5]);
      want_settled.push_back(report[6][0]);
    end

    threshold = value_threshold[15:0];
    field_segments = value_segments[9:0];
    @(negedge core_clk);
    repeat (3) @(negedge core_clk);

    for (int record = 0; record < count; record++) begin
      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", kind, fields[0], fields[1], fields[2], fields[3],
                  fields[4], fields[5], fields[6], fields[7], fields[8]) != 10) begin
        $fatal(1, "correlator: short vector file at record %0d", record);
      end

      // a reset drops the reads in flight and brings the next part's threshold
      core_rst_n = kind != 1;
      if (kind == 1) begin
        read_addr.delete();
        read_value.delete();
        in_flight = 1'b0;
        threshold = fields[7][15:0];
      end
      t2_valid = fields[0][0];
      t2_ontime = fields[1][0];
      t2_i = fields[2][14:0];
      t2_q = fields[3][14:0];
      sym_seq = fields[4][11:0];
      settled = fields[8][0];
      if (fields[5][0]) begin
        read_addr.push_back(fields[6][9:0]);
        read_value.push_back(fields[7][15:0]);
      end

      // the read-back stand-in issues the next read once the last one is answered
      rd_req = 1'b0;
      if (!in_flight && read_addr.size() != 0 && core_rst_n) begin
        rd_req = 1'b1;
        rd_addr = read_addr.pop_front();
        flight_addr = rd_addr;
        flight_value = read_value.pop_front();
        flight_age = 0;
      end
      #1;

      if ($isunknown({rd_ack, peak_valid})) fail("unknown output");
      if (rd_ack) begin
        if (!in_flight) begin
          fail("rd_ack without a read");
        end else begin
          reads++;
          if (flight_age + 1 > longest_wait) longest_wait = flight_age + 1;
          if (flight_age + 1 < shortest_wait) shortest_wait = flight_age + 1;
          if (rd_data !== flight_value) begin
            fail($sformatf("read-back of %h: %h, model %h", flight_addr, rd_data, flight_value));
          end
        end
        in_flight = 1'b0;
      end
      if (in_flight) begin
        flight_age++;
        if (flight_age > READ_WAIT) begin
          fail($sformatf("read-back of %h not answered within %0d cycles", flight_addr, READ_WAIT));
          in_flight = 1'b0;
        end
      end
      if (rd_req) in_flight = 1'b1;

      if (peak_valid) begin
        if (want_report.size() == 0) begin
          fail("report beyond the model's");
        end else begin
          if ({peak_found, peak_lag, peak_phase, peak_gain, peak_seq} !== want_report[0]) begin
            fail($sformatf("report found %b lag %0d phase %h gain %h seq %h, model %b %0d %h %h %h", peak_found,
                           peak_lag, peak_phase, peak_gain, peak_seq, want_report[0][53], want_report[0][52:44],
                           want_report[0][43:28], want_report[0][27:12], want_report[0][11:0]));
          end
          if (cycle != want_due[0]) fail($sformatf("report %0d cycles from its due cycle", cycle - want_due[0]));
          if (peak_settled !== want_settled[0]) fail($sformatf("peak_settled %b, expected %b", peak_settled, want_settled[0]));
          // an alignment moves the labels when its peak lies away from lag 256
          if (align_valid !== want_report[0][53]) fail($sformatf("align_valid %b with a report found %b", align_valid,
                                                                  want_report[0][53]));
          if (align_valid && align_moved !== (want_report[0][52:44] != 9'd256))
            fail($sformatf("align_moved %b at lag %0d", align_moved, want_report[0][52:44]));
          if (align_valid && want_report[0][52:44] != 9'd256) moved_aligns++;
          if (align_valid && want_report[0][52:44] == 9'd256) kept_aligns++;
          if (want_settled[0]) settled_reports++;
          else unsettled_reports++;
          void'(want_settled.pop_front());
          void'(want_report.pop_front());
          void'(want_due.pop_front());
          reports++;
        end
      end

      @(negedge core_clk);
      cycle++;
    end

    if (want_report.size() != 0) fail($sformatf("%0d reports missing", want_report.size()));
    if (read_addr.size() != 0 || in_flight) fail("read-backs left unanswered");
    if (reports == 0 || reads == 0) fail("nothing checked");
    if (settled_reports < 5 || unsettled_reports < 5 || moved_aligns < 5 || kept_aligns < 5)
      fail($sformatf("too few reports each way: %0d settled, %0d not, %0d alignments moving the labels, %0d not",
                     settled_reports, unsettled_reports, moved_aligns, kept_aligns));
    if (errors == 0) $display("UNIT fs_correlator PASS %0d reports (%0d settled, %0d not, %0d alignments moving the labels, %0d not), %0d read-backs answered in %0d to %0d cycles",
                              reports, settled_reports, unsettled_reports, moved_aligns, kept_aligns, reads, shortest_wait,
                              longest_wait);
    else $display("UNIT fs_correlator FAIL %0d errors, %0d reports", errors, reports);
    $finish;
  end

endmodule
