// Unit bench of the configuration crossing, handler and register bus master as in the top, under resets
module crossing_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint CTRL_PERIOD = 20000;
  localparam longint CORE_PERIOD = 7742;
  localparam int     CTRL_OFFSETS = 36;
  localparam int     CORE_OFFSETS = 96;
  localparam int     WATCHDOG = 600;

  // answer kinds a request may get
  localparam int GOOD = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  logic             ctrl_clk = 1'b0;
  logic             core_clk = 1'b0;
  logic             ctrl_rst_pin = 1'b0;
  logic             core_rst_pin = 1'b0;
  logic             ctrl_rst_n;
  logic             core_rst_n;
  logic [15:0]      cfg_data = '0;
  logic             cfg_valid = 1'b0;
  logic             cfg_ready;
  logic [15:0]      sts_data;
  logic             sts_valid;
  logic             sts_ready = 1'b0;
  logic             req_n;
  logic             req_write;
  logic [2:0]       req_target;
  logic [10:0]      req_addr;
  logic [15:0]      req_wdata;
  logic             ack;
  logic             idle;
  logic             core_down;
  logic             answer_error;
  logic [15:0]      answer_rdata;
  logic             rb_we;
  logic [10:0]      rb_addr;
  logic [15:0]      rb_wdata;
  logic             top_req;
  logic             top_ack = 1'b0;
  logic [15:0]      top_rdata = '0;
  logic [3:0]       branch_req;
  logic [3:0]       branch_ack = '0;
  logic [3:0][15:0] branch_rdata = '0;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n_raw  (core_rst_pin),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_ctrl_reset_sync (
    .clk        (ctrl_clk),
    .rst_n_raw  (ctrl_rst_pin),
    .test_mode  (1'b0),
    .rst_n_sync (ctrl_rst_n)
  );

  cfg_handler u_cfg (.*);

  regbus_master u_regbus (.*);

  // ctrl_clk rises on odd multiples of 10 ns, core_clk on odd picoseconds from the file's phase
  always #(CTRL_PERIOD / 2) ctrl_clk = ~ctrl_clk;

  typedef struct {
    logic [15:0] header;
    logic [15:0] wdata;
    longint      taken;
    int          launches;
    longint      launched;
    int          resets;
    bit          core_down_at_launch;
    longint      first_edge;
    longint      strobe_edge;
    bit          on_way;
    bit          expected;
    longint      acked;
    int          strobes;
    longint      strobed;
    logic [15:0] rdata;
  } request_t;

  typedef struct {
    logic [15:0] status;
    logic [15:0] data;
    longint      at;
  } response_t;

  request_t    book [int];
  response_t   responses [$];
  int          requests = 0;
  int          current = -1;
  int          launched = -1;
  int          launches = 0;
  int          core_resets = 0;
  longint      reset_at = 0;
  longint      released_at = 0;
  bit          released = 1'b0;
  int          ready_percent = 100;
  bit          have_status = 1'b0;
  logic [15:0] status_word;

  longint cycle = 0;
  int     trial = -1;
  int     errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("crossing: cycle %0d: trial %0d: %s", cycle, trial, text);
  endfunction

  // launches, the master's sampling edges and the handler's acknowledge edge
  task automatic follow(input int index, input longint at);
    bit up;
    book[index].launches++;
    book[index].launched = at;
    book[index].resets = core_resets;
    book[index].core_down_at_launch = core_down === 1'b1;
    @(posedge core_clk);
    book[index].first_edge = $time;
    book[index].on_way = req_n === 1'b0;
    up = core_rst_n === 1'b1;
    repeat (3) begin
      @(posedge core_clk);
      up &= core_rst_n === 1'b1;
    end
    // the target samples the strobe at the fourth core_clk edge after the launch
    book[index].strobe_edge = $time;
    book[index].expected = book[index].on_way && up && core_resets == book[index].resets;
  endtask

  task automatic watch_ack(input int index);
    book[index].acked = 0;
    forever begin
      @(posedge ctrl_clk);
      if (ack === 1'b1) begin
        book[index].acked = $time;
        return;
      end
      if (req_n !== 1'b0) return;
    end
  endtask

  always @(negedge req_n) begin
    launches++;
    launched = current;
    if (current < 0) begin
      fail("request raised before any request was taken");
    end else begin
      fork
        follow(current, $time);
        watch_ack(current);
      join_none
    end
  end

  // Outside a control reset the request falls only after its acknowledge or a core reset. The handler can
  // launch into a core reset that began just before, while its synchronized idle is still high.
  always @(posedge req_n) begin
    if (ctrl_rst_n === 1'b1 && launched >= 0 && book[launched].acked == 0 && book[launched].resets == core_resets
        && !book[launched].core_down_at_launch) begin
      fail($sformatf("request %0d withdrawn before its acknowledge", launched));
    end
  end

  always @(negedge core_rst_n) core_resets++;

  // target stand-in: one answer per strobe after 1 to 64 cycles, random read data in other cycles
  int          standin_left [5];
  logic [15:0] standin_data [5];
  logic [27:0] standin_bus [5];

  function automatic int standin_delay();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 60) return $urandom_range(1, 3);
    if (pick < 95) return $urandom_range(4, 16);
    return $urandom_range(17, 64);
  endfunction

  function automatic void take_strobe(input logic [4:0] lines);
    int          index;
    int          target;
    logic [15:0] header;
    if ($countones(lines) != 1) begin
      fail($sformatf("strobes %b at once", lines));
      return;
    end
    for (int t = 0; t < 5; t++) begin
      if (lines[t]) target = t;
    end
    index = launched;
    if (index < 0) begin
      fail("write strobe with no launched request");
      return;
    end
    if (book[index].strobes > 0) begin
      fail($sformatf("request %0d reached the register bus twice", index));
      return;
    end
    if (!book[index].on_way) fail($sformatf("request %0d served after its withdrawal", index));
    header = book[index].header;
    book[index].strobes++;
    book[index].strobed = $time;
    if (target != header[14:12]) fail($sformatf("strobe of target %0d for header %h", target, header));
    if (rb_we !== header[15] || rb_addr !== header[10:0] || (header[15] && rb_wdata !== book[index].wdata)) begin
      fail($sformatf("bus we %b addr %h data %h for header %h data %h", rb_we, rb_addr, rb_wdata, header,
                     book[index].wdata));
    end
    if (standin_left[target] > 0) fail($sformatf("second request to target %0d before its answer", target));
    standin_left[target] = standin_delay() + 1;
    standin_data[target] = 16'($urandom);
    standin_bus[target] = {rb_we, rb_addr, rb_wdata};
    book[index].rdata = standin_data[target];
  endfunction

  // an unknown reset counts as asserted, since the synchronizers start unknown until the first edge
  always @(posedge core_clk or negedge core_rst_n) begin
    if (core_rst_n !== 1'b1) begin
      foreach (standin_left[t]) standin_left[t] = 0;
      top_ack <= 1'b0;
      branch_ack <= '0;
    end else begin
      top_ack <= 1'b0;
      branch_ack <= '0;
      top_rdata <= 16'($urandom);
      for (int k = 0; k < 4; k++) branch_rdata[k] <= 16'($urandom);
      if ($isunknown({branch_req, top_req})) begin
        fail("request strobe unknown");
      end else if ({branch_req, top_req} != '0) begin
        take_strobe({branch_req, top_req});
      end

      // answers, with the bus held through the answer's cycle
      for (int t = 0; t < 5; t++) begin
        if (standin_left[t] > 0) begin
          if ({rb_we, rb_addr, rb_wdata} !== standin_bus[t]) fail("bus registers changed before the answer");
          standin_left[t]--;
          if (standin_left[t] == 1) begin
            if (t == 0) begin
              top_ack <= 1'b1;
              top_rdata <= standin_data[t];
            end else begin
              branch_ack[t - 1] <= 1'b1;
              branch_rdata[t - 1] <= standin_data[t];
            end
          end
        end
      end
    end
  end

  // status link receiver with random back-pressure, and the request data, which changes only at a launch
  logic [30:0] request_data;
  int          launches_before = 0;

  always @(posedge ctrl_clk) begin
    cycle++;
    if ({req_write, req_target, req_addr, req_wdata} !== request_data && launches == launches_before) begin
      fail("request data changed away from a launch");
    end
    request_data = {req_write, req_target, req_addr, req_wdata};
    launches_before = launches;
    if (ctrl_rst_pin !== 1'b1 || ctrl_rst_n !== 1'b1) begin
      if (ctrl_rst_n === 1'b0 && (cfg_ready !== 1'b0 || sts_valid !== 1'b0)) fail("link handshake high in control reset");
    end else if ($isunknown({cfg_ready, sts_valid})) begin
      fail("link handshake unknown");
    end else if (sts_valid && sts_ready) begin
      if (!have_status) begin
        status_word = sts_data;
        have_status = 1'b1;
      end else begin
        responses.push_back('{status_word, sts_data, $time});
        have_status = 1'b0;
      end
    end
    sts_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // a response cut by the control reset is dropped
  always @(negedge ctrl_rst_pin) have_status = 1'b0;

  // request link driver
  task automatic abort(input string text);
    fail($sformatf("%s, with req_n %b, ack %b, idle %b", text, req_n, ack, idle));
    $display("UNIT crossing FAIL %0d errors, stopped in trial %0d", errors, trial);
    $finish;
  endtask

  task automatic send(input int index);
    int words;
    int waited;
    words = book[index].header[15] ? 2 : 1;
    for (int word = 0; word < words; word++) begin
      if (word > 0 && $urandom_range(0, 3) == 0) repeat ($urandom_range(1, 2)) @(posedge ctrl_clk);
      cfg_data <= word == 0 ? book[index].header : book[index].wdata;
      cfg_valid <= 1'b1;
      waited = 0;
      do begin
        @(posedge ctrl_clk);
        if (++waited > WATCHDOG) abort($sformatf("word %0d of request %0d not taken", word, index));
      end while (cfg_ready !== 1'b1 || ctrl_rst_n !== 1'b1);
      cfg_valid <= 1'b0;
    end
    book[index].taken = $time;
    current = index;
  endtask

  function automatic int add_request(input logic [15:0] header, input logic [15:0] wdata);
    request_t blank;
    blank.header = header;
    blank.wdata = wdata;
    blank.launches = 0;
    blank.strobes = 0;
    blank.acked = 0;
    blank.expected = 1'b0;
    book[requests] = blank;
    return requests++;
  endfunction

  // reset pin pulse and the link handshake around it
  task automatic pulse(input int kind, input longint at, input longint length);
    #(at - $time);
    if (kind == 1) ctrl_rst_pin = 1'b0;
    else core_rst_pin = 1'b0;
    reset_at = $time;
    #1;
    if (kind == 1 && (cfg_ready !== 1'b0 || sts_valid !== 1'b0)) fail("link handshake high after the control reset");
    if (kind == 1 && req_n !== 1'b1) fail("request not withdrawn by the control reset");
    #(length - 1);
    if (kind == 1) ctrl_rst_pin = 1'b1;
    else core_rst_pin = 1'b1;
    released_at = $time;
    released = 1'b1;
  endtask

  task automatic link_after_reset();
    repeat (2) @(posedge ctrl_clk);
    #1;
    if (cfg_ready !== 1'b0) fail("cfg_ready high before the third edge after the control reset");
    @(posedge ctrl_clk);
    #1;
    if (cfg_ready !== 1'b1) fail("cfg_ready low after the third edge after the control reset");
  endtask

  function automatic bit answer_of(input int index, input response_t response, input int want,
                                   input string name);
    logic [15:0] header;
    logic [15:0] data;
    header = book[index].header;
    if (response.status[14:0] !== header[14:0]) begin
      fail($sformatf("%s: status %h for header %h", name, response.status, header));
      return 1'b1;
    end
    if (response.status[15]) begin
      if (response.data !== 16'h0000) fail($sformatf("%s: error answer with data %h", name, response.data));
      if (want == GOOD) fail($sformatf("%s: error answer, a good one was due", name));
      return 1'b1;
    end
    data = header[15] ? book[index].wdata : book[index].rdata;
    if (book[index].strobes != 1) fail($sformatf("%s: good answer after %0d accesses", name, book[index].strobes));
    else if (response.data !== data) fail($sformatf("%s: answer data %h, %h was due", name, response.data, data));
    if (want == ERROR) fail($sformatf("%s: good answer, an error was due", name));
    return 1'b0;
  endfunction

  function automatic bit bad_header(input logic [15:0] header);
    return header[14:12] > 3'd4 || header[11];
  endfunction

  // every request: one launch at most, and an access exactly at the edge the launch predicts
  function automatic void check_access(input int index, input string name);
    if (book[index].launches > 1) fail($sformatf("%s: launched %0d times", name, book[index].launches));
    if (book[index].strobes != 0 && book[index].strobed != book[index].strobe_edge) begin
      fail($sformatf("%s: access at %0d ps, the fourth core_clk edge after the launch was at %0d ps", name,
                     book[index].strobed, book[index].strobe_edge));
    end
    if (book[index].launches == 1 && (book[index].strobes != 0) != book[index].expected) begin
      fail($sformatf("%s: %0d accesses, %0d due (first core_clk edge with the request %s)", name, book[index].strobes,
                     book[index].expected, book[index].on_way ? "low" : "high"));
    end
    if (book[index].launches == 0 && book[index].strobes != 0) fail($sformatf("%s: access without a launch", name));
  endfunction

  // per offset: writes, writes delivered, error answers
  int     tally [3][CORE_OFFSETS][3];
  longint closest_in [3];
  longint closest_out [3];
  int     in_count [3];
  int     out_count [3];
  int     middle_good = 0;
  int     middle_error = 0;

  initial begin
    string     line;
    string     path;
    string     name;
    string     answer;
    int        file;
    int        log;
    int        count;
    longint    phase;
    int        kind;
    int        offset;
    longint    start;
    longint    length;
    int        pause;
    int        follow_gap;
    int        fields [6];
    int        first;
    int        second;
    int        third;
    int        waited;
    int        want;
    bit        error;
    longint    edge_after;
    longint    margin;
    response_t answers_before [$];
    response_t answers_after [$];

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "crossing: no +vectors=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "crossing: cannot open %s", path);
    void'($fgets(line, file));
    if ($fscanf(file, "%h %h\n", phase, count) != 2) $fatal(1, "crossing: bad header in %s", path);
    name = {path.substr(0, path.len() - 5), ".trials"};
    log = $fopen(name, "w");
    if (log == 0) $fatal(1, "crossing: cannot write %s", name);
    $fdisplay(log, "# trial kind offset reset_after_word_ps reset_after_launch_ps reset_after_first_core_edge_ps",
              " reset_after_strobe_edge_ps write on_way delivered answer");
    foreach (tally[k, o, c]) tally[k][o][c] = 0;
    foreach (in_count[k]) begin
      in_count[k] = 0;
      out_count[k] = 0;
      closest_in[k] = 64'h7fffffffffffffff;
      closest_out[k] = 64'h7fffffffffffffff;
    end

    fork
      begin
        #(phase);
        forever begin
          core_clk = 1'b1;
          #(CORE_PERIOD / 2);
          core_clk = 1'b0;
          #(CORE_PERIOD - CORE_PERIOD / 2);
        end
      end
    join_none

    // both domains from reset
    #100000;
    core_rst_pin = 1'b1;
    #30000;
    ctrl_rst_pin = 1'b1;
    repeat (10) @(posedge ctrl_clk);

    for (trial = 0; trial < count; trial++) begin
      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", kind, offset, start, length, pause, follow_gap,
                  ready_percent, fields[0], fields[1], fields[2], fields[3], fields[4], fields[5]) != 13) begin
        $fatal(1, "crossing: short vector file at trial %0d", trial);
      end
      repeat (pause) @(posedge ctrl_clk);
      responses.delete();
      first = add_request(fields[0], fields[1]);
      second = add_request(fields[2], fields[3]);
      third = add_request(fields[4], fields[5]);

      // the request under test, the reset and the next two requests, from the first cycle after it
      send(first);
      if (kind != 0) begin
        released = 1'b0;
        fork
          pulse(kind, book[first].taken + start, length);
        join_none
        wait (released);
        if (kind == 1) begin
          fork
            link_after_reset();
          join_none
        end
        repeat (follow_gap) @(posedge ctrl_clk);
      end
      send(second);
      send(third);
      waited = 0;
      while (responses.size() == 0 || responses[$].at < book[third].taken) begin
        @(posedge ctrl_clk);
        if (++waited > WATCHDOG) abort("no answer to the last request");
      end
      repeat (8) @(posedge ctrl_clk);
      if (req_n !== 1'b1 || ack !== 1'b0 || idle !== 1'b1 || cfg_ready !== 1'b1 || sts_valid !== 1'b0
          || have_status) begin
        fail($sformatf("crossing not idle after the trial: req_n %b ack %b idle %b cfg_ready %b sts_valid %b", req_n,
                       ack, idle, cfg_ready, sts_valid));
      end
      foreach (standin_left[t]) begin
        if (standin_left[t] != 0) fail($sformatf("target %0d still owes an answer", t));
      end

      // answers: one for each request, but the first one's when the control reset cut it
      answers_before.delete();
      answers_after.delete();
      foreach (responses[n]) begin
        if (kind == 1 && responses[n].at < reset_at) answers_before.push_back(responses[n]);
        else answers_after.push_back(responses[n]);
      end
      if (kind == 1) begin
        if (answers_before.size() > 1 || answers_after.size() != 2) begin
          fail($sformatf("%0d answers before the control reset and %0d after it", answers_before.size(), answers_after.size()));
          continue;
        end
        error = answers_before.size() == 0 ? 1'b0 : answer_of(first, answers_before[0], GOOD, "request under test");
        answer = answers_before.size() == 0 ? "none" : "good";
        void'(answer_of(second, answers_after[0], GOOD, "request after the reset"));
        void'(answer_of(third, answers_after[1], GOOD, "second request after the reset"));
      end else begin
        if (answers_after.size() != 3) begin
          fail($sformatf("%0d answers to 3 requests", answers_after.size()));
          continue;
        end
        if (kind == 0) want = bad_header(book[first].header) ? ERROR : GOOD;
        else want = book[first].acked != 0 ? GOOD : ERROR;
        if (kind == 2 && book[first].acked != 0 && reset_at < book[first].acked) begin
          fail("acknowledge sampled after the core reset");
        end
        error = answer_of(first, answers_after[0], want, "request under test");
        answer = error ? "error" : "good";

        // within 3 ctrl_clk periods of the core reset's release the answer may be either
        want = GOOD;
        if (kind == 2) begin
          edge_after = ((released_at - CTRL_PERIOD / 2) / CTRL_PERIOD + 1) * CTRL_PERIOD + CTRL_PERIOD / 2;
          if (book[second].taken <= edge_after) want = ERROR;
          else if (book[second].taken < released_at + 3 * CTRL_PERIOD) want = EITHER;
        end
        if (answer_of(second, answers_after[1], want, "request after the reset")) begin
          if (book[second].strobes != 0) fail("request after the reset took effect and got an error");
          if (want == EITHER) middle_error++;
        end else if (want == EITHER) begin
          middle_good++;
        end
        void'(answer_of(third, answers_after[2], GOOD, "second request after the reset"));
      end
      check_access(first, "request under test");
      check_access(second, "request after the reset");
      check_access(third, "second request after the reset");
      if (book[third].strobes != 1) fail("second request after the reset not delivered");

      // log and tallies of the writes under test
      if (kind != 0 && book[first].header[15]) begin
        tally[kind][offset][0]++;
        if (book[first].strobes != 0) tally[kind][offset][1]++;
        if (answer == "error") tally[kind][offset][2]++;
        if (book[first].launches == 1) begin
          margin = reset_at - (kind == 1 ? book[first].first_edge : book[first].strobe_edge);
          if (book[first].strobes != 0) begin
            in_count[kind]++;
            if (margin < closest_in[kind]) closest_in[kind] = margin;
          end else begin
            out_count[kind]++;
            if (-margin < closest_out[kind]) closest_out[kind] = -margin;
          end
        end else begin
          out_count[kind]++;
        end
      end
      if (kind != 0) begin
        if (book[first].launches == 1) begin
          $fdisplay(log, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %s", trial, kind, offset, reset_at - book[first].taken,
                    reset_at - book[first].launched, reset_at - book[first].first_edge,
                    reset_at - book[first].strobe_edge, book[first].header[15], book[first].on_way,
                    book[first].strobes, answer);
        end else begin
          $fdisplay(log, "%0d %0d %0d %0d - - - %0d - %0d %s", trial, kind, offset, reset_at - book[first].taken,
                    book[first].header[15], book[first].strobes, answer);
        end
      end
    end

    // delivery of the writes under test by reset offset
    for (int k = 1; k < 3; k++) begin
      for (int o = 0; o < (k == 1 ? CTRL_OFFSETS : CORE_OFFSETS); o++) begin
        $display("crossing: %s reset %0d %s periods after the last word: %0d writes, %0d delivered, %0d error answers",
                 k == 1 ? "control" : "core", o, k == 1 ? "ctrl_clk" : "core_clk", tally[k][o][0], tally[k][o][1],
                 tally[k][o][2]);
      end
    end
    $display("crossing: control reset: %0d writes delivered, the closest %0d ps after the first core_clk edge after the launch; %0d lost, the closest %0d ps before it",
             in_count[1], closest_in[1], out_count[1], closest_out[1]);
    $display("crossing: core reset: %0d writes delivered, the closest %0d ps after the edge that takes the strobe; %0d lost, the closest %0d ps before it",
             in_count[2], closest_in[2], out_count[2], closest_out[2]);
    $display("crossing: requests taken 1 to 3 ctrl_clk periods after the core reset: %0d good, %0d error answers",
             middle_good, middle_error);
    $fclose(log);

    if (in_count[1] == 0 || out_count[1] == 0 || in_count[2] == 0 || out_count[2] == 0) begin
      fail("too little checked: a reset kind without both delivered and lost writes");
    end
    if (errors == 0) begin
      $display("UNIT crossing PASS %0d trials in %0d ctrl_clk cycles, %0d and %0d writes delivered under a control and a core reset, %0d and %0d lost",
               count, cycle, in_count[1], in_count[2], out_count[1], out_count[2]);
    end else begin
      $display("UNIT crossing FAIL %0d errors in %0d trials", errors, count);
    end
    $finish;
  end

endmodule
