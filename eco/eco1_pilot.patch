diff -ruN -x __pycache__ a/model/pilot.py b/model/pilot.py
--- a/model/pilot.py
+++ b/model/pilot.py
@@ -25,6 +25,9 @@
 UPDATE_LATENCY = 3
 RESET_GAIN_P = 6
 RESET_GAIN_I = 13
+SWITCH_ERRORS = 2048
+TRACK_OFFSET_P = 1
+TRACK_OFFSET_I = 1
 
 # rates
 CORE_CLOCK_HZ = 129.15e6
@@ -94,12 +97,14 @@
 
 
 def run_loop(in_i, in_q, cycles=None, gain_p=RESET_GAIN_P, gain_i=RESET_GAIN_I,
-             freq_start=0, loop_closed=True, window=WINDOW, err_w=ERR_W):
+             freq_start=0, loop_closed=True, window=WINDOW, err_w=ERR_W, switch_errors=SWITCH_ERRORS):
     """Run the pilot loop sample by sample.
 
     cycles gives the core cycle of each input sample (default every 4th cycle). Returns the rotated
     samples, the frequency used for each sample's NCO step, the NCO phase of each sample and the
-    detector errors with the cycles at which their updates reach freq_now."""
+    detector errors with the cycles at which their updates reach freq_now. The errors from
+    switch_errors on use the tracking gains, the programmed shifts plus the offsets held at 15, as
+    the gear shift does after a reset or start frequency load; None keeps the programmed gains."""
     count = len(in_i)
     if cycles is None:
         cycles = 4 * np.arange(count)
@@ -113,13 +118,20 @@
     freq = np.zeros(count, dtype=np.int64)
     phases = np.zeros(count, dtype=np.int64)
     errors = []
+    updates = 0
+    track_p = min(gain_p + TRACK_OFFSET_P, 15)
+    track_i = min(gain_i + TRACK_OFFSET_I, 15)
     for n in range(count):
         cycle = int(cycles[n])
 
         # updates that reached freq_now by this sample's cycle
         while pending and pending[0][0] <= cycle:
             _, err = pending.pop(0)
-            pi.update(err, gain_p, gain_i)
+            if switch_errors is not None and updates >= switch_errors:
+                pi.update(err, track_p, track_i)
+            else:
+                pi.update(err, gain_p, gain_i)
+            updates += 1
 
         # NCO
         phases[n] = phase
@@ -183,10 +195,11 @@
     return np.arctan2(mean_q, mean_i) / (2 * np.pi)
 
 
-def acquisition(offset_hz, phase_turns, symbols, seed, level_lsb=40, snr_db=20):
+def acquisition(offset_hz, phase_turns, symbols, seed, level_lsb=40, snr_db=20,
+                switch_errors=SWITCH_ERRORS):
     """Symbols until the NCO phase error stays within 30 degrees, and the rms error after that."""
     in_i, in_q = vsb_signal(symbols, offset_hz, phase_turns, snr_db, level_lsb, seed)
-    rot_i, rot_q, freq, phases, errors = run_loop(in_i, in_q)
+    rot_i, rot_q, freq, phases, errors = run_loop(in_i, in_q, switch_errors=switch_errors)
     n = np.arange(len(in_i))
     truth = offset_hz * n / SAMPLE_RATE_HZ + phase_turns
     error = (truth - (phases >> (NCO_BITS - 16)) / 65536.0 + 0.5) % 1.0 - 0.5
@@ -197,7 +210,7 @@
     return locked_at, float(np.sqrt(np.mean(tail ** 2))), float(np.mean(tail))
 
 
-def selftest():
+def selftest(switch_errors=SWITCH_ERRORS, symbols=4000):
     failures = 0
 
     # sincos_gen over every phase
@@ -230,7 +243,7 @@
     # acquisition at the reset gains
     cases = [(20e3, 170 / 360), (-20e3, 0.25), (0.0, 170 / 360), (12e3, 0.5), (-7e3, 0.9)]
     for seed, (offset, phase) in enumerate(cases):
-        locked_at, rms, mean = acquisition(offset, phase, 4000, 11 + seed)
+        locked_at, rms, mean = acquisition(offset, phase, symbols, 11 + seed, switch_errors=switch_errors)
         good = locked_at <= 3000 and rms < 8.0
         print(f"acquisition: offset {offset / 1e3:+6.1f} kHz, start {360 * phase:5.1f} deg: "
               f"locked after {locked_at:6.0f} symbols, then {rms:4.1f} deg rms, mean {mean:+5.1f} deg"
@@ -242,18 +255,26 @@
     return 1 if failures else 0
 
 
-def sweep(level_lsb):
+def sweep(level_lsb, switch_errors=SWITCH_ERRORS, symbols=4000,
+          offsets=(-20e3, -12e3, -5e3, 0.0, 5e3, 12e3, 20e3)):
     """Acquisition over offsets, start phases and noise seeds at one input level."""
     results = []
     for seed in range(3):
-        for offset in [-20e3, -12e3, -5e3, 0.0, 5e3, 12e3, 20e3]:
+        for offset in offsets:
             for phase in [0.0, 170 / 360, 0.5, 0.75]:
-                results.append(acquisition(offset, phase, 4000, 100 + seed, level_lsb))
+                results.append(acquisition(offset, phase, symbols, 100 + seed, level_lsb,
+                                           switch_errors=switch_errors))
     table = np.array(results)
     jitter = np.sqrt(np.mean(table[:, 1] ** 2 - table[:, 2] ** 2))
     print(f"level {level_lsb:g} LSB per unit, {len(results)} runs: worst lock {table[:, 0].max():.0f} "
           f"symbols, median {np.median(table[:, 0]):.0f}, jitter after lock {jitter:.1f} deg rms, "
-          f"mean {table[:, 2].mean():+.1f} deg")
+          f"mean {table[:, 2].mean():+.1f} deg"
+          f"{'' if switch_errors is None else ', gear after %d errors' % switch_errors}")
+    labels = [offset for seed in range(3) for offset in offsets for phase in range(4)]
+    for offset in sorted(set(offsets)):
+        rows = table[[label == offset for label in labels]]
+        print(f"  offset {offset / 1e3:+6.1f} kHz: worst lock {rows[:, 0].max():.0f} symbols, "
+              f"median {np.median(rows[:, 0]):.0f}, jitter {np.sqrt(np.mean(rows[:, 1] ** 2 - rows[:, 2] ** 2)):.1f} deg rms")
     return 1 if table[:, 0].max() > 3000 else 0
 
 
@@ -277,11 +298,16 @@
     parser.add_argument("--gain-i", type=int, default=RESET_GAIN_I)
     parser.add_argument("--freq-start", type=int, default=0)
     parser.add_argument("--open", action="store_true", help="loop open")
+    parser.add_argument("--gear", type=int, metavar="ERRORS", default=SWITCH_ERRORS,
+                        help=f"tracking gains from this error on (default {SWITCH_ERRORS})")
+    parser.add_argument("--no-gear", dest="gear", action="store_const", const=None,
+                        help="the programmed gains throughout, as before the gear shift")
+    parser.add_argument("--symbols", type=int, default=4000, help="symbols a sweep run")
     args = parser.parse_args()
     if args.selftest:
-        return selftest()
+        return selftest(args.gear, args.symbols)
     if args.sweep:
-        return sweep(args.sweep)
+        return sweep(args.sweep, args.gear, args.symbols)
     if args.run:
         run_file(args.run[0], args.run[1], args.gain_p, args.gain_i, args.freq_start, not args.open)
         return 0
diff -ruN -x __pycache__ a/rtl/branch/pilot_loop.sv b/rtl/branch/pilot_loop.sv
--- a/rtl/branch/pilot_loop.sv
+++ b/rtl/branch/pilot_loop.sv
@@ -4,6 +4,8 @@
 // positive I axis. The detector sums the rotated Q over windows of four samples, and the PI filter
 // turns each sum into a new NCO frequency. A sample waits in one of two slots while the sine/cosine
 // generator works on its phase, which is enough because samples come at most once every 4 cycles.
+// The filter pulls in on the programmed gains and moves to narrower tracking gains once a fixed count
+// of errors has passed since the last start frequency load, reset or re-close of the loop.
 module pilot_loop (
   input  logic               core_clk,
   input  logic               core_rst_n,
@@ -22,6 +24,9 @@
 );
 
   localparam int ERR_W = 14;
+  localparam int SWITCH_ERRORS = 2048;
+  localparam logic [4:0] TRACK_OFFSET_P = 5'd1;
+  localparam logic [4:0] TRACK_OFFSET_I = 5'd1;
 
   // NCO
   logic [23:0] nco_phase;
@@ -129,6 +134,40 @@
     end
   end
 
+  // gear shift
+  logic        gear_hold;
+  logic [10:0] switch_count;
+  logic        tracking_gains;
+  logic [4:0]  track_p_sum;
+  logic [4:0]  track_i_sum;
+  logic [3:0]  filter_gain_p;
+  logic [3:0]  filter_gain_i;
+
+  // A start frequency load or an open loop holds the acquisition gains and clears the count.
+  assign gear_hold = freq_load | ~loop_closed;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      switch_count <= '0;
+      tracking_gains <= 1'b0;
+    end else if (gear_hold) begin
+      switch_count <= '0;
+      tracking_gains <= 1'b0;
+    end else if (err_valid && !tracking_gains) begin
+      switch_count <= switch_count + 11'd1;
+      if (switch_count == 11'(SWITCH_ERRORS - 1)) begin
+        tracking_gains <= 1'b1;
+      end
+    end
+  end
+
+  assign track_p_sum = {1'b0, gain_p} + TRACK_OFFSET_P;
+  assign track_i_sum = {1'b0, gain_i} + TRACK_OFFSET_I;
+  // The gains follow the gear register alone, as in the timing loop, so an error in a hold's own
+  // cycle still takes the gains of the cycle before.
+  assign filter_gain_p = !tracking_gains ? gain_p : track_p_sum[4] ? 4'd15 : track_p_sum[3:0];
+  assign filter_gain_i = !tracking_gains ? gain_i : track_i_sum[4] ? 4'd15 : track_i_sum[3:0];
+
   // loop filter
   logic               update_valid;
   logic signed [23:0] integ;
@@ -141,8 +180,8 @@
     .core_rst_n (core_rst_n),
     .err_valid  (err_valid),
     .err        (err),
-    .gain_p     (gain_p),
-    .gain_i     (gain_i),
+    .gain_p     (filter_gain_p),
+    .gain_i     (filter_gain_i),
     .integ_load (freq_load),
     .integ_value(freq_start),
     .out_valid  (update_valid),
@@ -157,4 +196,13 @@
       && !$past(freq_load) |-> update_valid)
     else $error("pilot loop update late");
 
+  // The gains change only between errors, so a switch never steps the frequency by itself.
+  assert property (@(posedge core_clk) disable iff (!core_rst_n)
+    $rose(tracking_gains) |-> $past(err_valid) && !$past(gear_hold))
+    else $error("pilot loop gear switched without an error");
+
+  assert property (@(posedge core_clk) disable iff (!core_rst_n)
+    $past(gear_hold) |-> !tracking_gains && switch_count == '0)
+    else $error("pilot loop tracking gains kept through a load or an open loop");
+
 endmodule
