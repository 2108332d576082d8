// Top survivor 105, first part: the correlator answers a window read within 24 cycles of rd_req, and
// only while one is open. On-time samples come at least 8 cycles apart and a read never comes while
// one is open, as the correlator's own assertions state. scan_en is held low, as the sign-off holds
// it, and the correlation values and read data are left open.
module wrap (
  input logic               core_clk,
  input logic               rst_in,
  input logic               t2_valid,
  input logic signed [14:0] t2_i,
  input logic signed [14:0] t2_q,
  input logic               t2_ontime,
  input logic [11:0]        sym_seq,
  input logic [15:0]        threshold,
  input logic [9:0]         field_segments,
  input logic               acquire,
  input logic               rd_req,
  input logic [9:0]         rd_addr
);

  localparam int ANSWER_LIMIT = 24;

  logic init = 1'b1;
  logic core_rst_n;
  logic ontime;
  logic [6:0] recent = '0;
  logic [6:0] waited = '0;
  logic rd_ack;

  assign core_rst_n = rst_in && !init;
  assign ontime = t2_valid && t2_ontime;

  // cycles since the open read's request, 0 while none is open
  always_ff @(posedge core_clk) begin
    init <= 1'b0;
    recent <= {recent[5:0], ontime};
    if (!core_rst_n || rd_ack) begin
      waited <= '0;
    end else if (rd_req) begin
      waited <= 7'd1;
    end else if (waited != 7'd0 && waited != 7'd127) begin
      waited <= waited + 7'd1;
    end
  end

  always_comb begin
    assume (!(ontime && recent != 7'd0));
    assume (!(rd_req && waited != 7'd0));
  end

  fs_correlator u_corr (.core_clk, .core_rst_n, .scan_en(1'b0), .t2_valid, .t2_i, .t2_q, .t2_ontime, .sym_seq,
                        .threshold, .field_segments, .acquire, .rd_req, .rd_addr, .rd_ack(rd_ack), .rd_data(),
                        .align_valid(), .align_seq(), .peak_valid(), .peak_found(), .peak_lag(),
                        .peak_phase(), .peak_gain(), .peak_seq(), .locked(), .acquiring(), .parity_valid(),
                        .parity(), .field_count());

  always_comb begin
    if (core_rst_n) begin
      assert (waited <= ANSWER_LIMIT);
      assert (!(rd_ack && waited == 7'd0));
    end
  end

endmodule
