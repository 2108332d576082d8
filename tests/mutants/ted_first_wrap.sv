// Top survivor 26: first written at every detector sample against the original
module wrap (
  input logic               core_clk,
  input logic               rst_in,
  input logic               sample_valid,
  input logic               sample_first,
  input logic signed [14:0] sample
);

  logic init = 1'b1;
  logic core_rst_n;

  assign core_rst_n = rst_in && !init;

  always_ff @(posedge core_clk) begin
    init <= 1'b0;
  end

  logic               valid_original;
  logic               valid_mutant;
  logic signed [15:0] err_original;
  logic signed [15:0] err_mutant;

  ted_segment_sync u_original (.core_clk, .core_rst_n, .sample_valid, .sample_first, .sample,
                               .err_valid(valid_original), .err(err_original));
  ted_segment_sync_mutant u_mutant (.core_clk, .core_rst_n, .sample_valid, .sample_first, .sample,
                                    .err_valid(valid_mutant), .err(err_mutant));

  always_comb begin
    if (core_rst_n) begin
      assert (valid_original == valid_mutant && err_original == err_mutant);
    end
  end

endmodule
