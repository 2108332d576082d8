// Branch survivor 107: bank 0 also read at every read-back of bank 1, against the original. Both
// copies run from a start of zeros with the SRAM model of sram_formal.sv, on the same correlation,
// and a macro gives the same word in both where both read the same address at the same edge, which
// holds while their writes are equal (checked below). The input rules are those of top survivor 95.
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

  logic init = 1'b1;
  logic core_rst_n;
  logic ontime;
  logic [6:0] recent = '0;
  logic [9:0] last_addr = '0;
  logic open = 1'b0;
  logic running = 1'b0;
  logic rd_ack;

  assign core_rst_n = rst_in && !init;
  assign ontime = t2_valid && t2_ontime;

  always_ff @(posedge core_clk) begin
    init <= 1'b0;
    recent <= {recent[5:0], ontime};
    last_addr <= rd_addr;
    running <= core_rst_n;
    if (!core_rst_n || rd_ack) begin
      open <= 1'b0;
    end else if (rd_req) begin
      open <= 1'b1;
    end
  end

  always_comb begin
    assume (!(ontime && recent != 7'd0));
    assume (!(rd_req && open));
    assume (!rd_req || running);
    if (rd_req || open) begin
      assume (rd_addr == last_addr);
    end
  end

  // outputs of both copies
  logic               o_rd_ack [2];
  logic [15:0]        o_rd_data [2];
  logic               o_align_valid [2];
  logic [11:0]        o_align_seq [2];
  logic               o_peak_valid [2];
  logic               o_peak_found [2];
  logic [8:0]         o_peak_lag [2];
  logic [15:0]        o_peak_phase [2];
  logic [15:0]        o_peak_gain [2];
  logic [11:0]        o_peak_seq [2];
  logic               o_locked [2];
  logic               o_acquiring [2];
  logic               o_parity_valid [2];
  logic               o_parity [2];
  logic [15:0]        o_field_count [2];

  assign rd_ack = o_rd_ack[0];

  fs_correlator u_original (.core_clk, .core_rst_n, .scan_en(1'b0), .t2_valid, .t2_i, .t2_q, .t2_ontime,
    .sym_seq, .threshold, .field_segments, .acquire, .rd_req, .rd_addr, .rd_ack(o_rd_ack[0]),
    .rd_data(o_rd_data[0]), .align_valid(o_align_valid[0]), .align_seq(o_align_seq[0]),
    .peak_valid(o_peak_valid[0]), .peak_found(o_peak_found[0]), .peak_lag(o_peak_lag[0]),
    .peak_phase(o_peak_phase[0]), .peak_gain(o_peak_gain[0]), .peak_seq(o_peak_seq[0]), .locked(o_locked[0]),
    .acquiring(o_acquiring[0]), .parity_valid(o_parity_valid[0]), .parity(o_parity[0]),
    .field_count(o_field_count[0]));
  fs_correlator_mutant u_mutant (.core_clk, .core_rst_n, .scan_en(1'b0), .t2_valid, .t2_i, .t2_q, .t2_ontime,
    .sym_seq, .threshold, .field_segments, .acquire, .rd_req, .rd_addr, .rd_ack(o_rd_ack[1]),
    .rd_data(o_rd_data[1]), .align_valid(o_align_valid[1]), .align_seq(o_align_seq[1]),
    .peak_valid(o_peak_valid[1]), .peak_found(o_peak_found[1]), .peak_lag(o_peak_lag[1]),
    .peak_phase(o_peak_phase[1]), .peak_gain(o_peak_gain[1]), .peak_seq(o_peak_seq[1]), .locked(o_locked[1]),
    .acquiring(o_acquiring[1]), .parity_valid(o_parity_valid[1]), .parity(o_parity[1]),
    .field_count(o_field_count[1]));

  // Read tracking of each bank in both copies: whether the macro output holds a settled word, and
  // whether both copies' last reads were of the same address at the same edge.
  logic read_now [2][2];
  logic pending [2][2];
  logic settled [2][2];
  logic same_read [2];

  assign read_now[0][0] = u_original.port[0].u_sram.access && !u_original.port[0].u_sram.we;
  assign read_now[0][1] = u_original.port[1].u_sram.access && !u_original.port[1].u_sram.we;
  assign read_now[1][0] = u_mutant.port[0].u_sram.access && !u_mutant.port[0].u_sram.we;
  assign read_now[1][1] = u_mutant.port[1].u_sram.access && !u_mutant.port[1].u_sram.we;

  for (genvar b = 0; b < 2; b++) begin : bank
    logic same_addr;
    if (b == 0) begin : pick
      assign same_addr = u_original.port[0].u_sram.addr == u_mutant.port[0].u_sram.addr;
    end else begin : pick
      assign same_addr = u_original.port[1].u_sram.addr == u_mutant.port[1].u_sram.addr;
    end

    always_ff @(posedge core_clk) begin
      for (int c = 0; c < 2; c++) begin
        pending[c][b] <= read_now[c][b];
        settled[c][b] <= !read_now[c][b] && (pending[c][b] || settled[c][b]);
      end
      if (read_now[0][b] && read_now[1][b]) begin
        same_read[b] <= same_addr;
      end else if (read_now[0][b] || read_now[1][b]) begin
        same_read[b] <= 1'b0;
      end
    end
  end

  always_comb begin
    assume (u_original.corr_i == u_mutant.corr_i && u_original.corr_q == u_mutant.corr_q);
    if (settled[0][0] && settled[1][0] && same_read[0]) begin
      assume (u_original.port[0].u_sram.macro_dout == u_mutant.port[0].u_sram.macro_dout);
    end
    if (settled[0][1] && settled[1][1] && same_read[1]) begin
      assume (u_original.port[1].u_sram.macro_dout == u_mutant.port[1].u_sram.macro_dout);
    end
  end

  always_comb begin
    if (core_rst_n) begin
      assert (u_original.u_chain.shift == u_mutant.u_chain.shift);
      assert (u_original.u_chain.code_i == u_mutant.u_chain.code_i && u_original.u_chain.code_q == u_mutant.u_chain.code_q);
      assert ((u_original.port[0].u_sram.access && u_original.port[0].u_sram.we) == (u_mutant.port[0].u_sram.access && u_mutant.port[0].u_sram.we));
      assert ((u_original.port[1].u_sram.access && u_original.port[1].u_sram.we) == (u_mutant.port[1].u_sram.access && u_mutant.port[1].u_sram.we));
      if (u_original.port[0].u_sram.access && u_original.port[0].u_sram.we) begin
        assert (u_original.port[0].u_sram.addr == u_mutant.port[0].u_sram.addr && u_original.port[0].u_sram.wdata == u_mutant.port[0].u_sram.wdata);
      end
      if (u_original.port[1].u_sram.access && u_original.port[1].u_sram.we) begin
        assert (u_original.port[1].u_sram.addr == u_mutant.port[1].u_sram.addr && u_original.port[1].u_sram.wdata == u_mutant.port[1].u_sram.wdata);
      end
      assert (o_rd_ack[0] == o_rd_ack[1] && o_rd_data[0] == o_rd_data[1]);
      assert (o_align_valid[0] == o_align_valid[1] && o_align_seq[0] == o_align_seq[1]);
      assert (o_peak_valid[0] == o_peak_valid[1] && o_peak_found[0] == o_peak_found[1]);
      assert (o_peak_lag[0] == o_peak_lag[1] && o_peak_phase[0] == o_peak_phase[1]);
      assert (o_peak_gain[0] == o_peak_gain[1] && o_peak_seq[0] == o_peak_seq[1]);
      assert (o_locked[0] == o_locked[1] && o_acquiring[0] == o_acquiring[1]);
      assert (o_parity_valid[0] == o_parity_valid[1] && o_parity[0] == o_parity[1]);
      assert (o_field_count[0] == o_field_count[1]);
    end
  end

endmodule
