diff -ruN -x __pycache__ a/model/pilot.py b/model/pilot.py
--- a/model/pilot.py
+++ b/model/pilot.py
@@ -2,6 +2,7 @@
 """Bit-exact model of the pilot carrier loop, sincos_gen and pi_filter."""
 
 import argparse
+import collections
 import math
 import sys
 
@@ -25,6 +26,9 @@
 UPDATE_LATENCY = 3
 RESET_GAIN_P = 6
 RESET_GAIN_I = 13
+SWITCH_ERRORS = 2048
+TRACK_OFFSET_P = 1
+TRACK_OFFSET_I = 1
 
 # rates
 CORE_CLOCK_HZ = 129.15e6
@@ -93,52 +97,100 @@
 COS_TABLE, SIN_TABLE = sincos(np.arange(65536))
 
 
+class PilotLoop:
+    """pilot_loop one input sample at a time, with its gear shift.
+
+    The gear holds in every cycle for which held(first, last) reports a hold between first and last,
+    which the branch model answers from the correlator's lock as it goes. A start frequency load,
+    an open loop and a reset only come before the stream here, where they leave the count at 0."""
+
+    def __init__(self, gain_p=RESET_GAIN_P, gain_i=RESET_GAIN_I, freq_start=0, loop_closed=True,
+                 window=WINDOW, err_w=ERR_W, switch_errors=SWITCH_ERRORS, held=None):
+        self.gains = (gain_p, gain_i)
+        self.tracking_gains = (min(gain_p + TRACK_OFFSET_P, 15), min(gain_i + TRACK_OFFSET_I, 15))
+        self.loop_closed = loop_closed
+        self.window = window
+        self.switch_errors = switch_errors
+        self.held = held
+        self.pi = PiFilter(err_w)
+        self.pi.load(freq_start)
+        self.phase = 0
+        self.pending = collections.deque()
+        self.window_sum = 0
+        self.samples = 0
+        self.errors = []
+        self.switch_count = 0
+        self.tracking = False
+        self.gear_cycle = None
+
+    def gear(self, err_cycle):
+        """Gains of the error whose err_valid falls in err_cycle, and the gear's edge at its end."""
+        held = self.held
+        if held is not None and self.gear_cycle is not None and err_cycle > self.gear_cycle + 1:
+            if held(self.gear_cycle + 1, err_cycle - 1):
+                self.switch_count = 0
+                self.tracking = False
+        gains = self.tracking_gains if self.tracking else self.gains
+        if held is not None and held(err_cycle, err_cycle):
+            self.switch_count = 0
+            self.tracking = False
+        elif not self.tracking and self.switch_errors is not None:
+            self.switch_count += 1
+            if self.switch_count >= self.switch_errors:
+                self.tracking = True
+        self.gear_cycle = err_cycle
+        return gains
+
+    def sample(self, in_i, in_q, cycle):
+        """One input sample at its arrival cycle: its rotated value, NCO step and NCO phase."""
+        pi = self.pi
+
+        # updates that reached freq_now by this sample's cycle
+        while self.pending and self.pending[0][0] <= cycle:
+            due, err = self.pending.popleft()
+            pi.update(err, *self.gear(due - UPDATE_LATENCY + 1))
+
+        # NCO
+        phase = self.phase
+        freq = pi.out
+        word = phase >> (NCO_BITS - 16)
+        self.phase = (phase + freq) & ((1 << NCO_BITS) - 1)
+
+        # rotator
+        rot_i, rot_q = rotate(in_i, in_q, COS_TABLE[word], SIN_TABLE[word])
+
+        # detector window
+        self.window_sum += int(rot_q)
+        if self.samples % self.window == self.window - 1:
+            if self.loop_closed:
+                due = cycle + ROT_LATENCY + UPDATE_LATENCY
+                self.pending.append((due, self.window_sum))
+                self.errors.append((due, self.window_sum))
+            self.window_sum = 0
+        self.samples += 1
+        return rot_i, rot_q, freq, phase
+
+
 def run_loop(in_i, in_q, cycles=None, gain_p=RESET_GAIN_P, gain_i=RESET_GAIN_I,
-             freq_start=0, loop_closed=True, window=WINDOW, err_w=ERR_W):
-    """Run the pilot loop sample by sample.
+             freq_start=0, loop_closed=True, window=WINDOW, err_w=ERR_W, switch_errors=SWITCH_ERRORS):
+    """Run the pilot loop sample by sample, locked throughout.
 
     cycles gives the core cycle of each input sample (default every 4th cycle). Returns the rotated
     samples, the frequency used for each sample's NCO step, the NCO phase of each sample and the
-    detector errors with the cycles at which their updates reach freq_now."""
+    detector errors with the cycles at which their updates reach freq_now. The errors from
+    switch_errors on use the tracking gains, the programmed shifts plus the offsets held at 15; None
+    keeps the programmed gains."""
     count = len(in_i)
     if cycles is None:
         cycles = 4 * np.arange(count)
-    pi = PiFilter(err_w)
-    pi.load(freq_start)
-    phase = 0
-    pending = []
-    window_sum = 0
+    loop = PilotLoop(gain_p, gain_i, freq_start, loop_closed, window, err_w, switch_errors)
     rot_i = np.zeros(count, dtype=np.int64)
     rot_q = np.zeros(count, dtype=np.int64)
     freq = np.zeros(count, dtype=np.int64)
     phases = np.zeros(count, dtype=np.int64)
-    errors = []
     for n in range(count):
-        cycle = int(cycles[n])
-
-        # updates that reached freq_now by this sample's cycle
-        while pending and pending[0][0] <= cycle:
-            _, err = pending.pop(0)
-            pi.update(err, gain_p, gain_i)
-
-        # NCO
-        phases[n] = phase
-        freq[n] = pi.out
-        word = phase >> (NCO_BITS - 16)
-        phase = (phase + pi.out) & ((1 << NCO_BITS) - 1)
-
-        # rotator
-        rot_i[n], rot_q[n] = rotate(in_i[n], in_q[n], COS_TABLE[word], SIN_TABLE[word])
-
-        # detector window
-        window_sum += int(rot_q[n])
-        if n % window == window - 1:
-            if loop_closed:
-                due = cycle + ROT_LATENCY + UPDATE_LATENCY
-                pending.append((due, window_sum))
-                errors.append((due, window_sum))
-            window_sum = 0
-    return rot_i, rot_q, freq, phases, errors
+        rot_i[n], rot_q[n], freq[n], phases[n] = loop.sample(in_i[n], in_q[n], int(cycles[n]))
+    return rot_i, rot_q, freq, phases, loop.errors
 
 
 def raised_cosine(t, alpha):
@@ -183,10 +235,11 @@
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
@@ -197,7 +250,7 @@
     return locked_at, float(np.sqrt(np.mean(tail ** 2))), float(np.mean(tail))
 
 
-def selftest():
+def selftest(switch_errors=SWITCH_ERRORS, symbols=4000):
     failures = 0
 
     # sincos_gen over every phase
@@ -230,7 +283,7 @@
     # acquisition at the reset gains
     cases = [(20e3, 170 / 360), (-20e3, 0.25), (0.0, 170 / 360), (12e3, 0.5), (-7e3, 0.9)]
     for seed, (offset, phase) in enumerate(cases):
-        locked_at, rms, mean = acquisition(offset, phase, 4000, 11 + seed)
+        locked_at, rms, mean = acquisition(offset, phase, symbols, 11 + seed, switch_errors=switch_errors)
         good = locked_at <= 3000 and rms < 8.0
         print(f"acquisition: offset {offset / 1e3:+6.1f} kHz, start {360 * phase:5.1f} deg: "
               f"locked after {locked_at:6.0f} symbols, then {rms:4.1f} deg rms, mean {mean:+5.1f} deg"
@@ -242,18 +295,26 @@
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
 
 
@@ -277,11 +338,16 @@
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
diff -ruN -x __pycache__ a/model/vfe.py b/model/vfe.py
--- a/model/vfe.py
+++ b/model/vfe.py
@@ -2,6 +2,7 @@
 """Cycle-based, bit-exact model of vfe_top in the core domain, chained from the unit models."""
 
 import argparse
+import bisect
 import collections
 import os
 import re
@@ -144,6 +145,10 @@
         self.dbuf = branch_model.DelayBuffer()
         self.age = branch_model.PeakAge()
         self.rot = {}
+        self.stream = None
+        self.pilot = None
+        self.unlocked = []
+        self.lock_cycle = 0
         self.pulses = set()
         self.config = config
         self.buffer_out = self.dbuf.outputs()
@@ -164,21 +169,46 @@
                 "peak_age": 0xFFF, "locked": 0}
 
     def load_stream(self, cycles, in_i, in_q):
-        """Run the pilot loop over the whole stream; cycles are those at the dcK pins."""
+        """Take the stream for the pilot loop; cycles are those at the dcK pins.
+
+        The loop runs a sample at a time as the cycles come, because its gear holds while the
+        correlator is not locked. A sample's rotated value is due PILOT_LATENCY cycles after its
+        arrival, and depends on errors whose gear decisions lie further back still."""
         config = self.regs.config()
         arrival = np.asarray(cycles, dtype=np.int64) + DC_PORT + BRANCH_IN
-        rot_i, rot_q, _, _, _ = pilot_model.run_loop(
-            np.asarray(in_i), np.asarray(in_q), cycles=arrival, gain_p=config["pilot_gain_p"],
-            gain_i=config["pilot_gain_i"], freq_start=config["freq_start"],
-            loop_closed=bool(config["pilot_closed"]))
-        self.rot = {int(c) + PILOT_LATENCY: (int(i), int(q)) for c, i, q in zip(arrival, rot_i, rot_q)}
+        self.stream = (arrival, np.asarray(in_i), np.asarray(in_q))
+        self.stream_next = 0
+        self.pilot = pilot_model.PilotLoop(
+            gain_p=config["pilot_gain_p"], gain_i=config["pilot_gain_i"], freq_start=config["freq_start"],
+            loop_closed=bool(config["pilot_closed"]), held=self.unlocked_between)
         if self.trace is not None:
-            self.trace["rot"] = sorted((c, i, q) for c, (i, q) in self.rot.items())
+            self.trace["rot"] = []
+
+    def unlocked_between(self, first, last):
+        """True if the correlator's lock was low in any cycle from first to last."""
+        if last >= self.lock_cycle:
+            raise ValueError(f"the pilot gear asks for the lock in cycle {last} before the model got there")
+        ranges = self.unlocked
+        index = bisect.bisect_right(ranges, [last, float("inf")]) - 1
+        return index >= 0 and ranges[index][1] >= first
+
+    def pilot_advance(self, cycle):
+        """Rotated samples of the stream that are due by this cycle."""
+        arrival, in_i, in_q = self.stream
+        while self.stream_next < len(arrival) and arrival[self.stream_next] + PILOT_LATENCY <= cycle:
+            n = self.stream_next
+            rot_i, rot_q, _, _ = self.pilot.sample(in_i[n], in_q[n], int(arrival[n]))
+            due = int(arrival[n]) + PILOT_LATENCY
+            self.rot[due] = (int(rot_i), int(rot_q))
+            if self.trace is not None:
+                self.trace["rot"].append((due, int(rot_i), int(rot_q)))
+            self.stream_next += 1
 
     def write(self, address, data):
         pulses = self.regs.write(address, data)
         config = self.regs.config()
-        if self.rot and (config["pilot_closed"] != self.config["pilot_closed"] or "freq_load" in pulses):
+        if self.stream is not None and (config["pilot_closed"] != self.config["pilot_closed"]
+                                        or "freq_load" in pulses):
             raise ValueError("the model takes the pilot loop's settings only before the streams")
         self.pulses.update(pulses)
         self.config = config
@@ -215,11 +245,19 @@
         strobe, load, addr, acquire_pin = self.tb_reg
         self.tb_reg = tb_pins
 
-        # correlator ports
+        # correlator ports, and the lock as the pilot loop's gear sees it
         corr = self.corr.outputs(cycle)
         result = corr["result"]
+        if not corr["locked"]:
+            if self.unlocked and self.unlocked[-1][1] == cycle - 1:
+                self.unlocked[-1][1] = cycle
+            else:
+                self.unlocked.append([cycle, cycle])
+        self.lock_cycle = cycle + 1
 
         # timing loop; a window without a peak or an acquisition start begins a new pull-in
+        if self.stream is not None:
+            self.pilot_advance(cycle)
         rot = self.rot.pop(cycle, None)
         acquire = bool(acquire_pin or "acquire" in pulses)
         pull_in_start = int(acquire or bool(corr["peak_valid"] and not result["found"]))
diff -ruN -x __pycache__ a/rtl/branch/pilot_loop.sv b/rtl/branch/pilot_loop.sv
--- a/rtl/branch/pilot_loop.sv
+++ b/rtl/branch/pilot_loop.sv
@@ -4,6 +4,9 @@
 // positive I axis. The detector sums the rotated Q over windows of four samples, and the PI filter
 // turns each sum into a new NCO frequency. A sample waits in one of two slots while the sine/cosine
 // generator works on its phase, which is enough because samples come at most once every 4 cycles.
+// The filter pulls in on the programmed gains and moves to narrower tracking gains once a fixed count
+// of errors has passed with the branch locked, counted from the lock, a start frequency load or a
+// re-close of the loop, whichever came last.
 module pilot_loop (
   input  logic               core_clk,
   input  logic               core_rst_n,
@@ -15,6 +18,7 @@
   input  logic [3:0]         gain_i,
   input  logic               freq_load,
   input  logic signed [23:0] freq_start,
+  input  logic               locked,
   output logic               rot_valid,
   output logic signed [11:0] rot_i,
   output logic signed [11:0] rot_q,
@@ -22,6 +26,9 @@
 );
 
   localparam int ERR_W = 14;
+  localparam int SWITCH_ERRORS = 2048;
+  localparam logic [4:0] TRACK_OFFSET_P = 5'd1;
+  localparam logic [4:0] TRACK_OFFSET_I = 5'd1;
 
   // NCO
   logic [23:0] nco_phase;
@@ -129,6 +136,41 @@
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
+  // The correlator finds no field sync before the carrier is in, so its lock marks the end of the
+  // pull-in. A start frequency load or an open loop starts a new one.
+  assign gear_hold = freq_load | ~loop_closed | ~locked;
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
@@ -141,8 +183,8 @@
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
@@ -157,4 +199,14 @@
       && !$past(freq_load) |-> update_valid)
     else $error("pilot loop update late");
 
+  // The gains change only between errors, so a switch never steps the frequency by itself.
+  // Written on the hold's own inputs, so that a term missing from gear_hold shows.
+  assert property (@(posedge core_clk) disable iff (!core_rst_n)
+    $rose(tracking_gains) |-> $past(err_valid) && !$past(freq_load) && $past(loop_closed) && $past(locked))
+    else $error("pilot loop gear switched without an error");
+
+  assert property (@(posedge core_clk) disable iff (!core_rst_n)
+    $past(freq_load) || !$past(loop_closed) || !$past(locked) |-> !tracking_gains && switch_count == '0)
+    else $error("pilot loop tracking gains kept through a load, an open loop or a lost lock");
+
 endmodule
diff -ruN -x __pycache__ a/rtl/branch/vfe_branch.sv b/rtl/branch/vfe_branch.sv
--- a/rtl/branch/vfe_branch.sv
+++ b/rtl/branch/vfe_branch.sv
@@ -152,6 +152,7 @@
     .gain_i(pilot_gain_i),
     .freq_load(freq_load),
     .freq_start(freq_start),
+    .locked(corr_locked),
     .rot_valid(rot_valid),
     .rot_i(rot_i),
     .rot_q(rot_q),
