diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -155,12 +155,14 @@
                      antenna(9, 0.0, 0.85, 30.0, shift=0.49), antenna(1, -20.0, 1.0, 30.0, shift=0.49),
                      "00"),
         )),
-    # stream 1 one cycle after stream 0 and one cycle later again every 2,500 samples
+    # stream 1 one cycle after stream 0 and one cycle later again every 2,500 samples. Six fields
+    # take every branch past the timing loop's switch to its tracking gains, 16 segments after its
+    # first alignment, and through the writes of the held gains and field length after it
     "drift": dict(
-        seed=808, fields=4, tail=1300, rate_ppm=0.0, copy="mirror",
+        seed=808, fields=6, tail=1300, rate_ppm=0.0, copy="mirror",
         receivers=(
             receiver(-1000.0, 0.0, 120, False,
-                     antenna(3, 0.0, 1.0, 30.0), antenna(7, 110.0, 0.9, 30.0), "0003",
+                     antenna(3, 0.0, 1.0, 30.0), antenna(7, 110.0, 0.9, 30.0), "000333",
                      start=(0, 1), slip=(0, 2500)),
         )),
     # equal gains, so that the scale stays put when one branch is dropped. At 40 dB the peak gains
diff -ruN -x __pycache__ a/model/timing.py b/model/timing.py
--- a/model/timing.py
+++ b/model/timing.py
@@ -33,6 +33,11 @@
 LOOP_LATENCY = 10
 ALIGN_READY = 3
 
+# gear shift: errors on the programmed gains after a load or a new pull-in, and the tracking offsets
+SWITCH_ERRORS = 32
+TRACK_OFFSET_P = 1
+TRACK_OFFSET_I = 3
+
 # synthetic signal
 LEVEL = 48
 PILOT = 1.25
@@ -105,6 +110,10 @@
         self.prop_step = 0
         self.integ_step = 0
         self.rate_updated = False
+        # gear shift
+        self.pull_in_wait = False
+        self.switch_count = 0
+        self.tracking_gains = False
         # scheduled events
         self.cycle = 0
         self.emit = {}
@@ -112,7 +121,7 @@
 
     def clock(self, rot_valid=0, rot_i=0, rot_q=0, loop_closed=1, gain_p=RESET_GAIN_P,
               gain_i=RESET_GAIN_I, rate_load=0, rate_nominal=RATE_NOMINAL,
-              field_segments=RESET_FIELD_SEGMENTS, align_valid=0, align_seq=0):
+              field_segments=RESET_FIELD_SEGMENTS, align_valid=0, align_seq=0, pull_in_start=0):
         t = self.cycle
         out = {"cycle": t, "rate_now": self.step, "rate_updated": self.rate_updated,
                "t2": None, "error_start": False}
@@ -129,6 +138,28 @@
         active = self.aligned and bool(loop_closed)
         integ_load = (not active) or bool(rate_load)
 
+        # gear shift: tracking gains from the error after the switch on; a window without a peak or
+        # a new acquisition holds the programmed gains until the next alignment
+        if pull_in_start:
+            next_pull_in_wait = True
+        elif align_valid:
+            next_pull_in_wait = False
+        else:
+            next_pull_in_wait = self.pull_in_wait
+        hold = integ_load or pull_in_start or self.pull_in_wait
+        if hold:
+            next_switch_count = 0
+            next_tracking_gains = False
+        elif err is not None and not self.tracking_gains:
+            next_switch_count = (self.switch_count + 1) % SWITCH_ERRORS
+            next_tracking_gains = self.switch_count == SWITCH_ERRORS - 1
+        else:
+            next_switch_count = self.switch_count
+            next_tracking_gains = self.tracking_gains
+        if self.tracking_gains:
+            gain_p = min(15, gain_p + TRACK_OFFSET_P)
+            gain_i = min(15, gain_i + TRACK_OFFSET_I)
+
         # filter and NCO step
         next_step_valid = err is not None
         if next_step_valid:
@@ -190,6 +221,9 @@
         self.out_value = next_out
         self.step = next_rate
         self.rate_updated = next_rate_updated
+        self.pull_in_wait = next_pull_in_wait
+        self.switch_count = next_switch_count
+        self.tracking_gains = next_tracking_gains
         self.cycle += 1
         return out
 
@@ -407,9 +441,10 @@
         print("no saturation at full scale")
     print(f"interpolator arithmetic: {'pass' if failures == 0 else 'FAIL'}")
 
-    # closed loop
+    # closed loop; the tracking gains take about 12 segments to settle what the acquisition leaves,
+    # so the last 10 segments are read 24 segments after the switch
     for ppm in (100.0, -100.0):
-        if not check_lock(ppm, f"closed loop at {ppm:+.0f} ppm"):
+        if not check_lock(ppm, f"closed loop at {ppm:+.0f} ppm", segments=SWITCH_ERRORS // 2 + 40):
             failures += 1
 
     # a loop without gain must be seen not to lock
diff -ruN -x __pycache__ a/model/vfe.py b/model/vfe.py
--- a/model/vfe.py
+++ b/model/vfe.py
@@ -183,13 +183,18 @@
         self.pulses.update(pulses)
         self.config = config
 
-    def timing_idle(self, config):
+    def timing_idle(self, config, pull_in_start):
         """True when a cycle without input changes nothing in the timing loop but its cycle count."""
         loop = self.timing
         t = loop.cycle
         if loop.step_valid or loop.out_valid or loop.rate_updated or t in loop.emit or t in loop.errors:
             return False
-        if loop.aligned and config["timing_closed"]:
+        active = loop.aligned and config["timing_closed"]
+        if pull_in_start and not loop.pull_in_wait:
+            return False
+        if (loop.switch_count or loop.tracking_gains) and not active:
+            return False
+        if active:
             return True
         nominal = config["rate_nominal"]
         return loop.integ == nominal and loop.out_value == nominal and loop.step == nominal
@@ -214,10 +219,12 @@
         corr = self.corr.outputs(cycle)
         result = corr["result"]
 
-        # timing loop
+        # timing loop; a window without a peak or an acquisition start begins a new pull-in
         rot = self.rot.pop(cycle, None)
+        acquire = bool(acquire_pin or "acquire" in pulses)
+        pull_in_start = int(acquire or bool(corr["peak_valid"] and not result["found"]))
         if (rot is None and not corr["align_valid"] and "rate_load" not in pulses
-                and self.timing_idle(config)):
+                and self.timing_idle(config, pull_in_start)):
             self.timing.cycle += 1
             timing = {"t2": None, "tracking": self.timing.tracking}
         else:
@@ -226,7 +233,8 @@
                 loop_closed=config["timing_closed"], gain_p=config["timing_gain_p"],
                 gain_i=config["timing_gain_i"], rate_load=int("rate_load" in pulses),
                 rate_nominal=config["rate_nominal"], field_segments=config["field_segments"],
-                align_valid=corr["align_valid"], align_seq=result["seq"] if corr["align_valid"] else 0)
+                align_valid=corr["align_valid"], align_seq=result["seq"] if corr["align_valid"] else 0,
+                pull_in_start=pull_in_start)
         t2 = timing["t2"]
 
         # markers with the on-time sample
@@ -264,7 +272,7 @@
         age = self.age.step(buffer["written_seq"], found, result["seq"] if found else 0)
 
         # correlator's work at the end of the cycle
-        self.corr.edge(cycle, acquire_pin or "acquire" in pulses, config["threshold"],
+        self.corr.edge(cycle, acquire, config["threshold"],
                        config["field_segments"])
 
         # output port registers, seen from the next cycle
diff -ruN -x __pycache__ a/rtl/branch/timing_loop.sv b/rtl/branch/timing_loop.sv
--- a/rtl/branch/timing_loop.sv
+++ b/rtl/branch/timing_loop.sv
@@ -3,7 +3,9 @@
 // A 24-bit NCO advances by the step with every input, and each carry places an output between the two
 // previous inputs, which the Farrow interpolator computes once the next input has arrived. The symbol
 // counter labels the outputs, and the segment-sync detector's errors drive the step through the PI
-// filter. Until the first alignment, and while the loop is open, the step is the nominal one.
+// filter. Until the first alignment, and while the loop is open, the step is the nominal one. The
+// filter runs on the programmed gains for the first errors after each load of its integrator or each
+// alignment that follows a lost field sync, and on narrower tracking gains from then on.
 module timing_loop (
   input  logic               core_clk,
   input  logic               core_rst_n,
@@ -14,6 +16,7 @@
   input  logic [3:0]         gain_p,
   input  logic [3:0]         gain_i,
   input  logic               rate_load,
+  input  logic               pull_in_start,
   input  logic [23:0]        rate_nominal,
   input  logic [9:0]         field_segments,
   input  logic               align_valid,
@@ -32,6 +35,9 @@
   localparam logic [23:0] RESET_RATE = 24'hAAAAAB;
   localparam int LOOP_LATENCY = 10;
   localparam int MAX_LOOP_LATENCY = 15;
+  localparam int SWITCH_ERRORS = 32;
+  localparam logic [4:0] TRACK_OFFSET_P = 5'd1;
+  localparam logic [4:0] TRACK_OFFSET_I = 5'd3;
 
   // NCO
   logic [23:0] acc;
@@ -238,6 +244,50 @@
 
   assign integ_load = ~active | rate_load;
 
+  // gear shift
+  logic       pull_in_wait;
+  logic       gear_hold;
+  logic [4:0] switch_count;
+  logic       tracking_gains;
+  logic [4:0] track_p_sum;
+  logic [4:0] track_i_sum;
+  logic [3:0] filter_gain_p;
+  logic [3:0] filter_gain_i;
+
+  // A window without a peak or a new acquisition means the next alignment starts a new pull-in.
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      pull_in_wait <= 1'b0;
+    end else if (pull_in_start) begin
+      pull_in_wait <= 1'b1;
+    end else if (align_valid) begin
+      pull_in_wait <= 1'b0;
+    end
+  end
+
+  assign gear_hold = integ_load | pull_in_start | pull_in_wait;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      switch_count <= '0;
+      tracking_gains <= 1'b0;
+    end else if (gear_hold) begin
+      switch_count <= '0;
+      tracking_gains <= 1'b0;
+    end else if (err_valid && !tracking_gains) begin
+      switch_count <= switch_count + 5'd1;
+      if (switch_count == 5'(SWITCH_ERRORS - 1))
+        tracking_gains <= 1'b1;
+    end
+  end
+
+  assign track_p_sum = {1'b0, gain_p} + TRACK_OFFSET_P;
+  assign track_i_sum = {1'b0, gain_i} + TRACK_OFFSET_I;
+  // The gains follow the gear register alone, to keep the hold's logic off the shifters' path, so
+  // an error in a hold's own cycle still takes the gains of the cycle before.
+  assign filter_gain_p = !tracking_gains ? gain_p : track_p_sum[4] ? 4'd15 : track_p_sum[3:0];
+  assign filter_gain_i = !tracking_gains ? gain_i : track_i_sum[4] ? 4'd15 : track_i_sum[3:0];
+
   pi_filter #(
     .ERR_W(16),
     .OUT_W(25)
@@ -246,8 +296,8 @@
     .core_rst_n(core_rst_n),
     .err_valid(err_valid),
     .err(err),
-    .gain_p(gain_p),
-    .gain_i(gain_i),
+    .gain_p(filter_gain_p),
+    .gain_i(filter_gain_i),
     .integ_load(integ_load),
     .integ_value({1'b0, rate_nominal}),
     .out_valid(filter_valid),
@@ -290,6 +340,15 @@
     rate_updated |-> $past(error_start, LOOP_LATENCY))
     else $error("timing_loop: step update without an error %0d cycles before", LOOP_LATENCY);
 
+  // The gains change only between errors, so a switch never steps the phase by itself.
+  assert property (@(posedge core_clk) disable iff (!core_rst_n)
+    $rose(tracking_gains) |-> $past(err_valid) && !$past(gear_hold))
+    else $error("timing_loop: gear switched without an error");
+
+  assert property (@(posedge core_clk) disable iff (!core_rst_n)
+    $past(gear_hold) |-> !tracking_gains && switch_count == '0)
+    else $error("timing_loop: tracking gains kept through a load or a new pull-in");
+
   if (LOOP_LATENCY > MAX_LOOP_LATENCY) begin : latency_bound
     $error("timing_loop: loop latency %0d above %0d cycles", LOOP_LATENCY, MAX_LOOP_LATENCY);
   end
diff -ruN -x __pycache__ a/rtl/branch/vfe_branch.sv b/rtl/branch/vfe_branch.sv
--- a/rtl/branch/vfe_branch.sv
+++ b/rtl/branch/vfe_branch.sv
@@ -168,6 +168,7 @@
     .gain_p(timing_gain_p),
     .gain_i(timing_gain_i),
     .rate_load(rate_load),
+    .pull_in_start((corr_peak_valid & ~corr_peak_found) | tb_acquire_reg | acquire_restart),
     .rate_nominal(rate_nominal),
     .field_segments(field_segments),
     .align_valid(align_valid),
