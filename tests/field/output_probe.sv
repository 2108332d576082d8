// On-time equalizer samples of every receiver, for judging the field runs block by block
//
// With +output_log=PREFIX each receiver writes PREFIX.rxR.txt: one line IIIQQQM a sample (12-bit I
// and Q in hex, M the markers, bit 0 segment and bit 1 field sync) and, before a field sync, a line
// @ CYCLE with its cycle from the stream start, as the monitor places fields.
module output_probe (
  input logic        core_clk,
  input logic        core_rst_n,
  input longint      cycle,
  input longint      epoch,
  input int          rx,
  input logic        eq_valid,
  input logic [11:0] eq_i,
  input logic [11:0] eq_q,
  input logic        eq_seg_sync,
  input logic        eq_field_sync
);

  string prefix = "";
  int    file = 0;
  bit    ontime = 1'b1;
  bit    in_reset = 1'b0;

  initial begin
    if (!$value$plusargs("output_log=%s", prefix))
      prefix = "";
  end

  // The monitor counts on-time samples from the core reset, one in every two valid samples.
  always @(posedge core_clk) begin
    in_reset <= !core_rst_n;
    if (!core_rst_n) begin
      ontime <= 1'b1;
      if (file != 0 && !in_reset)
        $fwrite(file, "reset %0d\n", cycle - epoch);
    end else if (eq_valid) begin
      ontime <= !ontime;
      if (prefix != "") begin
        if (file == 0)
          file = $fopen($sformatf("%s.rx%0d.txt", prefix, rx), "w");
        if (eq_field_sync)
          $fwrite(file, "@ %0d\n", cycle - epoch);
        if (ontime)
          $fwrite(file, "%03h%03h%0d\n", eq_i, eq_q, {eq_field_sync, eq_seg_sync});
        else if (eq_seg_sync || eq_field_sync)
          $fwrite(file, "midway %0d\n", cycle - epoch);
      end
    end
  end

  final begin
    if (file != 0)
      $fclose(file);
  end

endmodule

bind eq_monitor output_probe u_output_probe (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .cycle(cycle),
  .epoch(epoch),
  .rx(rx),
  .eq_valid(eq_valid),
  .eq_i(eq_i),
  .eq_q(eq_q),
  .eq_seg_sync(eq_seg_sync),
  .eq_field_sync(eq_field_sync)
);
