// Branch survivor 102: bank 1's wrapper also captures two edges after each write. One correlator
// runs as written, and beside it a shadow of bank 1's capture register as the mutant times it, which
// captures the same macro output. Every cycle in which the correlator takes bank 1's read data must
// find both capture registers equal, so the mutant runs as the original does. The input rules are
// those of survivor 107.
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

  fs_correlator u_corr (.core_clk, .core_rst_n, .scan_en(1'b0), .t2_valid, .t2_i, .t2_q, .t2_ontime,
    .sym_seq, .threshold, .field_segments, .acquire, .rd_req, .rd_addr, .rd_ack(rd_ack), .rd_data(),
    .align_valid(), .align_seq(), .peak_valid(), .peak_found(), .peak_lag(), .peak_phase(),
    .peak_gain(), .peak_seq(), .locked(), .acquiring(), .parity_valid(), .parity(), .field_count());

  // bank 1's capture as the mutant times it
  logic        shadow_read_done;
  logic        shadow_capture_due;
  logic        shadow_clk;
  logic [31:0] shadow_rdata;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_read_done <= 1'b0;
      shadow_capture_due <= 1'b0;
    end else begin
      shadow_read_done <= u_corr.bank_req[1];
      shadow_capture_due <= shadow_read_done;
    end
  end

  clock_gate u_shadow_gate (.clk(core_clk), .enable(shadow_capture_due), .scan_en(1'b0), .gated_clk(shadow_clk));

  always_ff @(posedge shadow_clk) begin
    shadow_rdata <= u_corr.port[1].u_sram.macro_dout;
  end

  // cycles that take bank 1's read data
  logic taken;

  assign taken = (u_corr.fetch[4] && u_corr.peak_bank) || ((u_corr.fetch[5] || u_corr.fetch[6]) && !u_corr.peak_bank)
              || (u_corr.readback_flight[3] && u_corr.readback_addr[1]);

  always_comb begin
    if (core_rst_n) begin
      assert (!taken || shadow_rdata == u_corr.bank_rdata[1]);
      assert (!(shadow_read_done && u_corr.bank_req[1]));
    end
  end

endmodule
