// Negative case: a branch stand-in whose output sample register is never loaded
module vfe_branch
  import vfe_pkg::BRANCH_SCAN_CHAINS;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic [BRANCH_SCAN_CHAINS-1:0] scan_in,
  output logic [BRANCH_SCAN_CHAINS-1:0] scan_out,
  input  logic signed [9:0] in_i,
  input  logic signed [9:0] in_q,
  input  logic in_valid,
  input  logic rb_req,
  input  logic rb_we,
  input  logic [10:0] rb_addr,
  input  logic [15:0] rb_wdata,
  output logic rb_ack,
  output logic [15:0] rb_rdata,
  input  logic tb_rd_strobe,
  input  logic tb_rd_load,
  input  logic [8:0] tb_rd_addr,
  input  logic tb_acquire,
  output logic out_valid,
  output logic signed [14:0] out_i,
  output logic signed [14:0] out_q,
  output logic out_seg_sync,
  output logic out_field_sync,
  output logic out_parity,
  output logic out_present,
  output logic [8:0] buf_wr_addr,
  output logic [8:0] buf_rd_addr,
  output logic buf_rd_half,
  output logic peak_valid,
  output logic peak_found,
  output logic [8:0] peak_lag,
  output logic [15:0] peak_phase,
  output logic [15:0] peak_gain,
  output logic [11:0] peak_age,
  output logic peak_settled,
  output logic locked
);

  logic [9:0] write_count;
  logic [14:0] sample;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_count <= '0;
      out_valid <= 1'b0;
      rb_ack <= 1'b0;
    end else begin
      write_count <= write_count + 10'd1;
      out_valid <= tb_rd_strobe;
      rb_ack <= rb_req;
    end
  end

  // datapath register without a load, so each valid sample is unknown
  always_ff @(posedge core_clk) begin
    sample <= sample;
  end

  assign rb_rdata = '0;
  assign scan_out = '0;
  assign out_i = sample;
  assign out_q = sample;
  assign {out_seg_sync, out_field_sync, out_parity, out_present} = '0;
  assign buf_wr_addr = write_count[9:1];
  assign buf_rd_addr = '0;
  assign buf_rd_half = 1'b0;
  assign {peak_valid, peak_found, peak_lag, peak_phase, peak_gain} = '0;
  assign peak_age = 12'hFFF;
  assign peak_settled = 1'b1;
  assign locked = 1'b0;

endmodule
