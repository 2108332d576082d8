// Top survivor 105, third part: the register bus time-out never taken, against the original. Each
// branch answers within 28 cycles of its request and only while it is open, as the second part
// proved, and the top registers are the design's own. A request names one of the five targets, as
// the master's own assertion states; the master reads req_target only then, so we assume it in every
// cycle. The master must make one access at a time, which the second part assumed.
module wrap (
  input logic        core_clk,
  input logic        rst_in,
  input logic        req_n,
  input logic        req_write,
  input logic [2:0]  req_target,
  input logic [10:0] req_addr,
  input logic [15:0] req_wdata,
  input logic [3:0]  branch_ack,
  input logic [3:0][15:0] branch_rdata,
  input logic [1:0]       rx_locked,
  input logic [1:0]       rx_reference_b,
  input logic [1:0]       rx_weighted_a,
  input logic [1:0]       rx_weighted_b,
  input logic [1:0]       rx_parity,
  input logic [1:0]       rx_present_a,
  input logic [1:0]       rx_present_b,
  input logic [1:0][15:0] rx_weight_a,
  input logic [1:0][15:0] rx_weight_b,
  input logic [1:0][15:0] rx_delay,
  input logic [1:0][15:0] rx_phase,
  input logic [1:0][15:0] rx_fill
);
  localparam int BRANCH_LIMIT = 28;
  logic init = 1'b1;
  logic core_rst_n;
  logic [6:0] waited [4];

  assign core_rst_n = rst_in && !init;

  logic ack [2], idle [2], core_down [2], answer_error [2], rb_we [2], top_req [2];
  logic [15:0] answer_rdata [2], rb_wdata [2], top_rdata;
  logic [10:0] rb_addr [2];
  logic [3:0] branch_req [2];
  logic top_ack;

  regbus_master u_original (.core_clk, .core_rst_n, .req_n, .req_write, .req_target, .req_addr, .req_wdata,
                            .ack(ack[0]), .idle(idle[0]), .core_down(core_down[0]),
                            .answer_error(answer_error[0]), .answer_rdata(answer_rdata[0]), .rb_we(rb_we[0]),
                            .rb_addr(rb_addr[0]), .rb_wdata(rb_wdata[0]), .top_req(top_req[0]), .top_ack,
                            .top_rdata, .branch_req(branch_req[0]), .branch_ack, .branch_rdata);
  regbus_master_mutant u_mutant (.core_clk, .core_rst_n, .req_n, .req_write, .req_target, .req_addr, .req_wdata,
                                 .ack(ack[1]), .idle(idle[1]), .core_down(core_down[1]),
                                 .answer_error(answer_error[1]), .answer_rdata(answer_rdata[1]), .rb_we(rb_we[1]),
                                 .rb_addr(rb_addr[1]), .rb_wdata(rb_wdata[1]), .top_req(top_req[1]), .top_ack,
                                 .top_rdata, .branch_req(branch_req[1]), .branch_ack, .branch_rdata);

  top_regs u_top_regs (.core_clk, .core_rst_n, .rb_req(top_req[0]), .rb_we(rb_we[0]), .rb_addr(rb_addr[0]),
                       .rb_wdata(rb_wdata[0]), .rb_ack(top_ack), .rb_rdata(top_rdata), .combine_enable(),
                       .track_enable(), .pt_gain_p(), .pt_gain_i(), .ref_gap(), .rx_locked, .rx_reference_b,
                       .rx_weighted_a, .rx_weighted_b, .rx_parity, .rx_present_a, .rx_present_b,
                       .rx_weight_a, .rx_weight_b, .rx_delay, .rx_phase, .rx_fill);

  always_ff @(posedge core_clk) begin
    init <= 1'b0;
  end

  // cycles since each branch's open request, 0 while none is open
  for (genvar k = 0; k < 4; k++) begin : branch
    always_ff @(posedge core_clk) begin
      if (init || !core_rst_n || branch_ack[k]) begin
        waited[k] <= '0;
      end else if (branch_req[0][k]) begin
        waited[k] <= 7'd1;
      end else if (waited[k] != 7'd0 && waited[k] != 7'd127) begin
        waited[k] <= waited[k] + 7'd1;
      end
    end

    always_comb begin
      assume (waited[k] <= BRANCH_LIMIT);
      assume (!(branch_ack[k] && waited[k] == 7'd0));
      if (core_rst_n) begin
        assert (!(branch_req[0][k] && waited[k] != 7'd0));
      end
    end
  end

  always_comb begin
    assume (req_target <= 3'd4);
  end

  always_comb begin
    if (core_rst_n) begin
      assert (ack[0] == ack[1] && idle[0] == idle[1] && core_down[0] == core_down[1]);
      assert (answer_error[0] == answer_error[1] && answer_rdata[0] == answer_rdata[1]);
      assert (rb_we[0] == rb_we[1] && rb_addr[0] == rb_addr[1] && rb_wdata[0] == rb_wdata[1]);
      assert (top_req[0] == top_req[1] && branch_req[0] == branch_req[1]);
    end
  end
endmodule
