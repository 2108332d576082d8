// Top survivor 95: readback_addr loaded in every cycle but the request's. The branch's registers
// hold the window address from the cycle before the request until the answer, and a request never
// comes while a readback is open, nor in the first cycle after reset,
// since the request register follows the bus request of the cycle before. The SRAMs give any read data.
module wrap (
  input logic               core_clk,
  input logic               rst_in,
  input logic               scan_en,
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
  logic [9:0] last_addr = '0;
  logic open = 1'b0;
  logic running = 1'b0;
  logic rd_ack;
  logic shadow_differs;

  assign core_rst_n = rst_in && !init;

  always_ff @(posedge core_clk) begin
    init <= 1'b0;
    last_addr <= rd_addr;
    running <= core_rst_n;
    if (!core_rst_n || rd_ack) begin
      open <= 1'b0;
    end else if (rd_req) begin
      open <= 1'b1;
    end
  end

  always_comb begin
    assume (!(rd_req && open));
    assume (!rd_req || running);
    if (rd_req || open) begin
      assume (rd_addr == last_addr);
    end
  end

  fs_correlator_pair u_pair (.core_clk, .core_rst_n, .scan_en, .t2_valid, .t2_i, .t2_q, .t2_ontime, .sym_seq,
                             .threshold, .field_segments, .acquire, .rd_req, .rd_addr, .rd_ack(rd_ack),
                             .rd_data(), .align_valid(), .align_seq(), .peak_valid(), .peak_found(),
                             .peak_lag(), .peak_phase(), .peak_gain(), .peak_seq(), .locked(),
                             .acquiring(), .parity_valid(), .parity(), .field_count(),
                             .shadow_differs(shadow_differs));

  always_comb begin
    if (core_rst_n) begin
      assert (!shadow_differs);
    end
  end

endmodule
