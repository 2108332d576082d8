// Branch survivor 107: bank 0 also read at every read-back of bank 1. One correlator runs as
// written, and beside it a shadow of bank 0's port, macro output and capture register as the mutant
// drives them. The shadow macro output equals the real one from the edge where a read that both
// made settles until the next shadow read, and takes any value otherwise. Every cycle in which the
// correlator takes bank 0's read data must find both capture registers equal, and the real port's
// accesses must be the shadow's, so the mutant runs as the original does. The input rules are the
// correlator's own assertions and those of top survivor 95. The wrapper's assertion of no access in
// the cycle after a read is assumed for the real bank 0 and checked for the shadow.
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
  input logic [9:0]         rd_addr,
  input logic [31:0]        shadow_open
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
    if (core_rst_n) begin
      assume (!(u_corr.port[0].u_sram.read_done && u_corr.bank_req[0]));
    end
  end

  fs_correlator u_corr (.core_clk, .core_rst_n, .scan_en(1'b0), .t2_valid, .t2_i, .t2_q, .t2_ontime,
    .sym_seq, .threshold, .field_segments, .acquire, .rd_req, .rd_addr, .rd_ack(rd_ack), .rd_data(),
    .align_valid(), .align_seq(), .peak_valid(), .peak_found(), .peak_lag(), .peak_phase(),
    .peak_gain(), .peak_seq(), .locked(), .acquiring(), .parity_valid(), .parity(), .field_count());

  // bank 0's port as the mutant drives it
  logic       shadow_req;
  logic       shadow_we;
  logic [7:0] shadow_addr;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_req <= 1'b0;
      shadow_we <= 1'b0;
      shadow_addr <= '0;
    end else begin
      shadow_req <= u_corr.port[0].write_here | u_corr.port[0].fetch_first | u_corr.port[0].fetch_second
                  | u_corr.readback_issue;
      shadow_we <= u_corr.port[0].write_here;
      if (u_corr.port[0].write_here) begin
        shadow_addr <= u_corr.window_lag[8:1];
      end else if (u_corr.port[0].fetch_first) begin
        shadow_addr <= !u_corr.peak_bank ? u_corr.job_lag[8:1] : u_corr.lag_before[8:1];
      end else if (u_corr.port[0].fetch_second) begin
        shadow_addr <= u_corr.lag_after[8:1];
      end else if (u_corr.readback_issue) begin
        shadow_addr <= u_corr.readback_addr[9:2];
      end
    end
  end

  // shadow macro output, which has no reset
  logic        real_read;
  logic        shadow_read;
  logic        shadow_reading = 1'b0;
  logic        shadow_shared = 1'b0;
  logic        shadow_apart = 1'b0;
  logic [31:0] shadow_dout;

  assign real_read = u_corr.bank_req[0] && !u_corr.bank_we[0];
  assign shadow_read = shadow_req && !shadow_we;
  assign shadow_dout = shadow_apart ? shadow_open : u_corr.port[0].u_sram.macro_dout;

  always_ff @(posedge core_clk) begin
    shadow_reading <= shadow_read;
    shadow_shared <= shadow_read && real_read;
    if (shadow_read) begin
      shadow_apart <= 1'b1;
    end else if (shadow_reading) begin
      shadow_apart <= !shadow_shared;
    end
  end

  // shadow capture, timed as in the wrapper
  logic        shadow_read_done;
  logic        shadow_capture_due;
  logic        shadow_clk;
  logic [31:0] shadow_rdata;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_read_done <= 1'b0;
      shadow_capture_due <= 1'b0;
    end else begin
      shadow_read_done <= shadow_read;
      shadow_capture_due <= shadow_read_done;
    end
  end

  clock_gate u_shadow_gate (.clk(core_clk), .enable(shadow_capture_due), .scan_en(1'b0), .gated_clk(shadow_clk));

  always_ff @(posedge shadow_clk) begin
    shadow_rdata <= shadow_dout;
  end

  // cycles that take bank 0's read data
  logic taken;

  assign taken = (u_corr.fetch[4] && !u_corr.peak_bank) || ((u_corr.fetch[5] || u_corr.fetch[6]) && u_corr.peak_bank)
              || (u_corr.readback_flight[3] && !u_corr.readback_addr[1]);

  always_comb begin
    if (core_rst_n) begin
      assert (!taken || shadow_rdata == u_corr.bank_rdata[0]);
      assert ((shadow_req && shadow_we) == (u_corr.bank_req[0] && u_corr.bank_we[0]));
      if (u_corr.bank_req[0]) begin
        assert (shadow_req && shadow_addr == u_corr.bank_addr[0]);
      end
      assert (!(shadow_read_done && shadow_req));
    end
  end

endmodule
