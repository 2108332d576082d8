diff -ruN -x __pycache__ a/tests/unit/README b/tests/unit/README
--- a/tests/unit/README
+++ b/tests/unit/README
@@ -1,4 +1,4 @@
-Unit benches of the units changed for area
+Unit benches of the units changed for area, and of the timing loop's gear shift
 
 Each bench drives one unit at its own pins from vectors that gen_vectors.py writes at run time from the
 reference model, and compares the outputs with the model in every cycle or at the latency that the
@@ -8,6 +8,11 @@
 `make unit-negative` runs each bench on a copy of its unit with a broken schedule (negative.py), and
 fails unless every bench fails.
 
+This copy of the benches belongs to ECO 1, which adds the gear shift to the timing loop. `make
+eco1-unit-tests` and `make eco1-unit-negative` run every bench from the patched copy in build/eco1/src
+on the patched RTL (designs/vfe_top_eco1.json), with results in build/eco1/unit, and `make
+eco1-unit-seeds` runs them at each seed of UNIT_SEEDS (1 to 3 unless given).
+
 What each bench covers
 
 sincos (sincos_gen against model/pilot.py sincos)
@@ -23,14 +28,47 @@
     exactly 14 cycles after it, and the magnitude must hold 11 and the angle 10 more cycles. A reset in
     mid-iteration must give no result.
 
-timing (timing_loop with farrow_weights and farrow_interpolator against the TimingLoop model)
-    Cycle by cycle: every output sample with its labels, tracking and the step in every cycle. Inputs
+timing (timing_loop with farrow_weights, farrow_interpolator and the gear shift against the TimingLoop model)
+    Cycle by cycle: every output sample with its labels, tracking and the step in every cycle, and the
+    loop filter's error strobe, integrator load and the gains it takes at each error. Inputs
     4 to 8 cycles apart with jitter, full-scale random inputs with the loop open at steps within
     +-200 ppm and at any step up to a carry at every input, and the loop closed on an 8-VSB stream with
     a correlator stand-in for the alignment, with gains, step loads and loop_closed written in mid-run
     and two resets. The model must have the stated latencies (output 8, step 10 cycles after the
     completing input), and every output must follow an input by exactly 8 cycles.
 
+    Two longer closed-loop runs of 80 segments each (2-segment fields, 100 to 200 ppm, one each way)
+    take the gear through its mode changes on the stream. A pull-in start comes as a window without a
+    peak, which the stand-in reports in place of an alignment, or as an acquisition start at a random
+    cycle or in the cycle of an alignment. The runs cover the first alignment and the switch, missed
+    windows before the switch and two in a row after it, an acquisition start before the switch and
+    one after it with the stand-in silent for 10 fields, so that the wait holds over about 40 errors,
+    writes of the held gains and of other gains on both gain sets and during a wait, a reset while
+    tracking, a step load and a re-close after 2,000 cycles open, each followed by a pull-in on the
+    programmed gains, and programmed gains of (15, 13) and (9, 14) while tracking.
+
+    A denser section then names position 0 in an alignment every four symbols, so that an error comes
+    every two symbols, and holds the gear at the n-th error after the previous hold: n is 0 to 40,
+    mostly 30 to 34, and the hold falls in the error's own cycle, the cycle before it or up to 5 after.
+    A hold is a pull-in start, a step load, the loop open for 1 to 40 cycles or a reset. After a pull-in
+    start the wait stays open over 0 to 120 errors: every alignment in it comes with a pull-in start of
+    its own, further starts fall at random, loads and resets fall now and then, and the next alignment
+    without a start ends it. Gain writes fall next to errors, with the held value, gain_p 15 and gain_i
+    12 to 15 among them, and the field length and the nominal step change now and then. The file ends
+    with a dead antenna (loop closed, never aligned) under pull-in starts, loads and gain writes.
+
+    The bench also keeps its own count of the errors since the last hold, and its own copy of the wait
+    from pull_in_start and align_valid (set by a start, cleared by the next alignment, and a start in
+    the same cycle wins). A hold is a cycle with the integrator loaded, a pull-in start or an open wait,
+    and a reset clears both. The first 32 errors after a hold must take the programmed gains, and
+    every later one gain_p + 1 and gain_i + 3, at most 15. An error in a hold's own cycle still takes
+    the gear from before it, because the gains follow the gear register alone. The bench fails unless
+    the file reached at least 50 switches, 10 tracking gears cleared by a pull-in start, 10 by a load
+    and 3 by a reset, 20 holds within one error of the switch, 5 errors in a hold's cycle while
+    tracking, 20 errors on saturated tracking gains, a run of 16 errors on the tracking gains, 20 waits
+    ended by an alignment, 10 starts in an open wait and 10 in the cycle of an alignment, 5 waits over
+    more than 32 errors and one over more than 32 errors after its last start.
+
 tracker (phase_tracker against the PhaseTracker model)
     Combined samples every 6 cycles, 5 or 7 at a slip, in bursts with pauses, each 8 cycles after its
     read strobe, weight requests raised in any cycle and held until granted, errors in any cycle, the
@@ -78,6 +116,18 @@
 beats lc's, which no field-sync or noise window gave, so the correlator bench needed its two-path runs to
 see an operand that was not held.
 
+On the RTL of ECO 1 the timing bench also failed on each of seven breaks of the gear, by the model
+comparison and by its own count:
+
+    the count compared with 30       tracking gains from the 32nd error
+    pull_in_wait never set           the count runs from the pull-in start, so the switch comes early
+                                     after every wait that held over an error
+    align_valid does not end a wait  the gear stays on the programmed gains after the first start
+    an alignment wins over a start   a start in the cycle of an alignment opens no wait
+    the hold in gain_p's selection   an error in a hold's own cycle takes the programmed gain_p
+    a hold leaves the gear           the count cleared but the tracking gains kept
+    gain_i + 3 not saturated         gain_i 13 wraps to 0 on the tracking gains
+
 What is not covered
 
 The benches stop at each unit's pins. The wiring in the partition and the top (the read strobe reaching
@@ -87,3 +137,12 @@
 read-backs during an open window. The weight bench's tracker stand-ins wait 0 to 3 cycles in a
 pattern of their own, not the trackers' one. The generator's stage claimants are seen only through wrong
 results here; the RTL's own assertions count them.
+
+The gear's pull_in_start comes from the correlator's window result and the acquisition starts, which
+the unit bench does not see, so here a window without a peak is a one-cycle pulse where the stand-in
+would have aligned, and the stand-in's fields are 2 segments long, so that a wait on the stream spans 4
+errors for each field it lasts. A write of TIMING_GAIN reaches the unit as its gain inputs, so a write
+of the held value shows as no change at all. Scan shift of the count, the wait and the gear flop is
+left to the scan checks. Every reset in mid-stream is followed by 4 cycles without an input, because
+the assertion on m2 in farrow_weights looks 3 cycles back, into the reset, and fires on an earlier
+input.
diff -ruN -x __pycache__ a/tests/unit/gen_vectors.py b/tests/unit/gen_vectors.py
--- a/tests/unit/gen_vectors.py
+++ b/tests/unit/gen_vectors.py
@@ -121,34 +121,109 @@
                          f"{int(magnitude[index]):05x} {int(angle[index]):04x}\n")
 
 
-# timing loop: weights, interpolator and loop latency, cycle by cycle against the model
+# timing loop: weights, interpolator, loop latency and gear shift, cycle by cycle against the model
 
 TIMING_FIELDS = ("rot_valid", "rot_i", "rot_q", "loop_closed", "gain_p", "gain_i", "rate_load",
-                 "rate_nominal", "field_segments", "align_valid", "align_seq")
+                 "rate_nominal", "field_segments", "align_valid", "align_seq", "pull_in_start")
 
 TIMING_DEFAULTS = dict(rot_valid=0, rot_i=0, rot_q=0, loop_closed=1, gain_p=timing.RESET_GAIN_P,
                        gain_i=timing.RESET_GAIN_I, rate_load=0, rate_nominal=timing.RATE_NOMINAL,
-                       field_segments=timing.RESET_FIELD_SEGMENTS, align_valid=0, align_seq=0)
+                       field_segments=timing.RESET_FIELD_SEGMENTS, align_valid=0, align_seq=0, pull_in_start=0)
+
+# gear shift: errors on the programmed gains after a hold, and the tracking offsets
+GEAR_SWITCH_ERRORS = 32
+GEAR_OFFSETS = (1, 3)
+
+
+TIMING_LINE = "0" + " %x" * (len(TIMING_FIELDS) + 13) + "\n"
+
+
+def tracking_gains(gain_p, gain_i):
+    return min(15, gain_p + GEAR_OFFSETS[0]), min(15, gain_i + GEAR_OFFSETS[1])
 
 
 class TimingRun:
-    """Drives the model a cycle at a time and writes each cycle's inputs and outputs."""
+    """Drives the model a cycle at a time and writes each cycle's inputs and outputs, with the loop
+    filter's inputs (error strobe, integrator load and the gains it takes) after them."""
 
     def __init__(self, handle):
         self.handle = handle
         self.loop = timing.TimingLoop()
         self.lines = 0
+        # errors since the last hold of the gear and the open wait, as the plan counts them
+        self.count = 0
+        self.waiting = False
+        self.wait_errors = 0
+        self.since_start = 0
+        self.reached = dict(switches=0, tracking_errors=0, saturated=0, start_clears=0, load_clears=0,
+                            reset_clears=0, hold_errors=0, starts=0, starts_in_wait=0, starts_on_alignment=0,
+                            waits_ended=0, long_waits=0, longest_wait=0, most_after_start=0)
+
+    def end_wait(self):
+        reached = self.reached
+        reached["long_waits"] += self.wait_errors > GEAR_SWITCH_ERRORS
+        reached["longest_wait"] = max(reached["longest_wait"], self.wait_errors)
+        reached["most_after_start"] = max(reached["most_after_start"], self.since_start)
+        self.waiting = False
 
     def reset(self, cycles):
         for _ in range(cycles):
             self.handle.write("1 " + " ".join("0" for _ in TIMING_FIELDS)
-                              + f" 0 0 0 0 0 0 0 0 {timing.RATE_NOMINAL:x}\n")
+                              + f" 0 0 0 0 0 0 0 0 {timing.RATE_NOMINAL:x} 0 0 0 0\n")
             self.lines += 1
+        if self.loop.tracking_gains:
+            self.reached["reset_clears"] += 1
+        if self.waiting:
+            self.end_wait()
         self.loop = timing.TimingLoop()
+        self.count = 0
 
     def clock(self, **changes):
         inputs = dict(TIMING_DEFAULTS, **changes)
-        out = self.loop.clock(**inputs)
+        loop = self.loop
+        reached = self.reached
+        error = loop.cycle in loop.errors
+        start = bool(inputs["pull_in_start"])
+        align = bool(inputs["align_valid"])
+        load = not (loop.aligned and inputs["loop_closed"]) or bool(inputs["rate_load"])
+        hold = load or start or self.waiting
+        tracking = loop.tracking_gains
+        gains = (inputs["gain_p"], inputs["gain_i"])
+        if tracking:
+            gains = tracking_gains(*gains)
+        out = loop.clock(**inputs)
+
+        # the plan's count and wait, beside the model's own
+        if error and tracking:
+            reached["switches"] += self.count == GEAR_SWITCH_ERRORS
+            reached["tracking_errors"] += 1
+            if max(inputs["gain_p"] + GEAR_OFFSETS[0], inputs["gain_i"] + GEAR_OFFSETS[1]) > 15:
+                reached["saturated"] += 1
+            if hold:
+                reached["hold_errors"] += 1
+        if hold:
+            if tracking:
+                reached["load_clears" if load else "start_clears"] += 1
+            self.count = 0
+        elif error:
+            self.count += 1
+        if self.waiting and error:
+            self.wait_errors += 1
+            self.since_start += 1
+        if start:
+            reached["starts"] += 1
+            reached["starts_in_wait"] += self.waiting
+            reached["starts_on_alignment"] += align
+            if not self.waiting:
+                self.wait_errors = 0
+            self.waiting = True
+            self.since_start = 0
+        elif align and self.waiting:
+            reached["waits_ended"] += 1
+            self.end_wait()
+        if loop.tracking_gains != (self.count >= GEAR_SWITCH_ERRORS) or loop.pull_in_wait != self.waiting:
+            raise SystemExit(f"gen_vectors: the model's gear differs from the plan's count at cycle {loop.cycle}")
+
         values = [inputs[name] for name in TIMING_FIELDS]
         values[1] &= 0xFFF
         values[2] &= 0xFFF
@@ -159,29 +234,46 @@
             result = [1, record["i"] & 0x7FFF, record["q"] & 0x7FFF, record["ontime"], record["seq"],
                       record["pos"], record["seg"]]
         result += [int(out["tracking"]), out["rate_now"]]
-        self.handle.write("0 " + " ".join(f"{value:x}" for value in values + result) + "\n")
+        result += [int(error), int(load)] + (list(gains) if error else [0, 0])
+        self.handle.write(TIMING_LINE % tuple(values + result))
         self.lines += 1
         return out
 
 
-def timing_closed(run, rng, nrng, ppm, segments, field_segments, spacing):
+def timing_closed(run, rng, nrng, ppm, segments, field_segments, spacing, events=None, jitter=(4, 8, 3)):
     """The model's closed-loop run with the down-converter's irregular spacing and a correlator
-    stand-in, plus gain changes and loads of the step written in the middle of the run."""
+    stand-in, plus gain changes and loads of the step written in the middle of the run. With events
+    (segment: [(action, value, gear)]) these come at the given segments instead, and each checks that
+    the gear is the one the schedule expects: gains (p, i), value windows without a peak in place of
+    the next alignments, an acquisition start at a random cycle of the segment or in the cycle of the
+    next alignment with the stand-in silent for value fields after it, a step load, the loop open for
+    value cycles, or a reset."""
     symbols = timing.vsb_symbols(segments + 1, field_segments, 1, nrng)
     symbols = np.concatenate([np.zeros(timing.PULSE_SPAN), symbols, np.zeros(timing.PULSE_SPAN)])
     rot_i, rot_q, symbol_time = timing.vsb_samples(symbols, ppm, rng.random(), 0.15, timing.LEVEL, nrng)
     count = min(len(rot_i), 3 * segments * timing.SEGMENT)
-    gaps = sample_gaps(rng, count + 1, 4, 8, 3) if spacing is None else [spacing] * (count + 1)
+    gaps = sample_gaps(rng, count + 1, *jitter) if spacing is None else [spacing] * (count + 1)
+    indices = np.arange(count)
     field_starts = [s * timing.SEGMENT for s in range(1, segments, field_segments)]
     settings = dict(loop_closed=1, gain_p=timing.RESET_GAIN_P, gain_i=timing.RESET_GAIN_I,
                     rate_nominal=timing.RATE_NOMINAL, field_segments=field_segments)
+    held = (timing.RESET_GAIN_P, timing.RESET_GAIN_I)
+    schedule = sorted((3 * timing.SEGMENT * segment, action) for segment, actions in (events or {}).items()
+                      for action in actions)
     next_field = 0
     nearest = None
     align_at = None
     align_seq = 0
+    missed_at = None
+    misses = 0
+    silent_fields = 0
+    acquire = None
+    acquire_on_alignment = None
+    open_left = 0
     cycle = 0
     sample = 0
     wait = gaps[0]
+    errors = []
     while sample < count:
         wait -= 1
         valid = int(wait == 0)
@@ -189,14 +281,53 @@
         inputs = dict(settings, rot_valid=valid, rot_i=int(rot_i[sample]) if valid else 0,
                       rot_q=int(rot_q[sample]) if valid else 0, align_valid=align,
                       align_seq=align_seq if align else 0)
-        # configuration writes at any cycle, rarely, late in the run
-        if sample > count // 2 and rng.random() < 0.0004:
-            inputs["rate_load"] = 1
-        if sample > count // 2 and rng.random() < 0.0002:
-            settings["gain_p"] = rng.randint(7, 10)
-            settings["gain_i"] = rng.randint(10, 12)
-        if sample > count // 2 and rng.random() < 0.00005:
-            settings["loop_closed"] ^= 1
+        if events is None:
+            # configuration writes at any cycle, rarely, late in the run
+            if sample > count // 2 and rng.random() < 0.0004:
+                inputs["rate_load"] = 1
+            if sample > count // 2 and rng.random() < 0.0002:
+                settings["gain_p"] = rng.randint(7, 10)
+                settings["gain_i"] = rng.randint(10, 12)
+            if sample > count // 2 and rng.random() < 0.00005:
+                settings["loop_closed"] ^= 1
+        while schedule and sample >= schedule[0][0]:
+            action, value, gear = schedule.pop(0)[1]
+            if gear is not None and run.loop.tracking_gains != gear:
+                raise SystemExit(f"gen_vectors: the gear is not the expected one for {action} at segment "
+                                 f"{sample / (3 * timing.SEGMENT):.1f}")
+            if action == "gains":
+                settings["gain_p"], settings["gain_i"] = value
+                inputs.update(gain_p=value[0], gain_i=value[1])
+            elif action == "miss":
+                misses = value
+            elif action == "acquire":
+                acquire = (cycle + rng.randint(0, 3 * timing.SEGMENT * 4), value)
+            elif action == "acquire_aligned":
+                acquire_on_alignment = value
+            elif action == "load":
+                inputs["rate_load"] = 1
+            elif action == "open":
+                open_left = value
+            elif action == "reset":
+                run.reset(value)
+                wait = max(wait, 5)
+
+        # pull-in starts: a window result without a peak, or an acquisition start
+        if missed_at == cycle:
+            inputs["pull_in_start"] = 1
+            missed_at = None
+        if acquire is not None and acquire[0] == cycle:
+            inputs["pull_in_start"] = 1
+            silent_fields = acquire[1]
+            acquire = None
+        if align and acquire_on_alignment is not None:
+            inputs["pull_in_start"] = 1
+            silent_fields = acquire_on_alignment
+            acquire_on_alignment = None
+
+        if open_left:
+            inputs["loop_closed"] = 0
+            open_left -= 1
         out = run.clock(**inputs)
         if align:
             align_at = None
@@ -204,18 +335,139 @@
             sample += 1
             wait = gaps[sample]
         record = out["t2"]
-        if record is not None and record["ontime"] and next_field < len(field_starts):
-            position = np.interp(record["instant"], np.arange(count), symbol_time[:count])
-            start = field_starts[next_field]
-            error = abs(position - start)
-            if error < 0.75 and (nearest is None or error < nearest[1]):
-                nearest = (record["seq"], error)
-            if position > start + 400 and nearest is not None:
-                align_at = cycle + 3
-                align_seq = nearest[0]
-                nearest = None
-                next_field += 1
+        if record is not None and record["ontime"]:
+            position = np.interp(record["instant"], indices, symbol_time[:count])
+            if run.loop.tracking_gains and (settings["gain_p"], settings["gain_i"]) == held:
+                errors.append(position - round(position))
+            if next_field < len(field_starts):
+                start = field_starts[next_field]
+                error = abs(position - start)
+                if error < 0.75 and (nearest is None or error < nearest[1]):
+                    nearest = (record["seq"], error)
+                if position > start + 400 and nearest is not None:
+                    if misses:
+                        misses -= 1
+                        missed_at = cycle + 3
+                    elif silent_fields:
+                        silent_fields -= 1
+                    else:
+                        align_at = cycle + 3
+                        align_seq = nearest[0]
+                    nearest = None
+                    next_field += 1
         cycle += 1
+    if schedule or acquire is not None or acquire_on_alignment is not None:
+        raise SystemExit("gen_vectors: the run ended before its last event")
+    if errors:
+        print(f"timing: {ppm:+.0f} ppm, on-time error on the tracking gains from the reset gains "
+              f"{np.sqrt(np.mean(np.square(errors))):.3f} symbol rms over {len(errors)} samples")
+
+
+def timing_gear(run, rng, cycles, aligned=True):
+    """Holds of the gear at and around every count, the switch among them. The stand-in aligns the
+    counter again whenever the transition sample after position 2 has been issued, naming the symbol
+    after next as position 0, so that errors come two in four symbols. Each trial holds the gear at
+    the n-th error since the last hold (n from 0 to 40, mostly about 32), in the error's cycle, the
+    cycle before it or a few after, by a pull-in start, a step load, the loop open for 1 to 40 cycles
+    or a reset. A pull-in start keeps the wait open over 0 to 120 errors, in which every alignment
+    comes with a pull-in start of its own and further starts fall at random, and the next alignment
+    alone ends it. Gain writes fall next to errors, with values that saturate, and the field length
+    and the nominal step change now and then. Without alignment (a dead antenna) the holds come at any
+    time and the wait never ends."""
+    settings = dict(loop_closed=1, gain_p=timing.RESET_GAIN_P, gain_i=timing.RESET_GAIN_I,
+                    field_segments=timing.RESET_FIELD_SEGMENTS, rate_nominal=timing.RATE_NOMINAL)
+    plan = None
+    due = None
+    gain_due = None
+    open_left = 0
+    wait_left = None
+    wait = 4
+    for _ in range(cycles):
+        loop = run.loop
+        t = loop.cycle
+        scheduled = sorted(c for c in loop.errors if c >= t)
+
+        # the next hold
+        if plan is None and wait_left is None and not open_left:
+            wanted = rng.choice([0, 1, 2, 16, 30, 31, 31, 32, 32, 32, 32, 33, 33, 34, 40, rng.randint(0, 40)])
+            if not aligned:
+                wanted = 0
+            plan = (wanted, rng.choice([-1, 0, 0, 1, 1, 2, 5]),
+                    rng.choice(["start", "start", "start", "start", "load", "load", "open", "open", "reset"]))
+            due = t + rng.randint(1, 40 if aligned else 400) if wanted == 0 else None
+        if plan is not None and due is None:
+            ahead = plan[0] - run.count
+            if ahead <= 0:
+                due = t
+            elif len(scheduled) >= ahead:
+                due = max(t, scheduled[ahead - 1] + plan[1])
+
+        # gain writes next to an error, and other writes
+        if gain_due is None and scheduled and rng.random() < 0.01:
+            gain_due = max(t, scheduled[0] + rng.choice([-1, 0, 1]))
+        elif gain_due is None and not aligned and rng.random() < 0.002:
+            gain_due = t
+        if gain_due == t:
+            gain_due = None
+            low_p = rng.randint(6, 10)
+            low_i = rng.randint(8, 12)
+            settings["gain_p"], settings["gain_i"] = rng.choice([
+                (settings["gain_p"], settings["gain_i"]), (low_p, low_i), (15, low_i), (low_p, 12), (low_p, 13),
+                (low_p, 14), (low_p, 15), (14, 15), (15, 15)])
+        if rng.random() < 0.0005:
+            settings["field_segments"] = rng.choice([timing.RESET_FIELD_SEGMENTS, rng.randint(1, 12)])
+        if rng.random() < 0.0005:
+            settings["rate_nominal"] = int(timing.RATE_NOMINAL * (1.0 + rng.uniform(-200e-6, 200e-6)))
+
+        inputs = dict(settings)
+        wait -= 1
+        if wait == 0:
+            wait = rng.choice([4, 4, 4, 5, 6, 8])
+            level = rng.choice([300, 300, 300, 2047])
+            inputs.update(rot_valid=1, rot_i=rng.randint(-level, level), rot_q=rng.randint(-level, level))
+        if aligned and loop.target is None and (not loop.aligned or (loop.pos == 2 and loop.half == 0)):
+            inputs.update(align_valid=1, align_seq=(loop.seq + 2) & timing.SEQ_MASK)
+            if wait_left is not None:
+                if wait_left > 0:
+                    inputs["pull_in_start"] = 1
+                else:
+                    wait_left = None
+        if wait_left is not None and rng.random() < 0.002:
+            inputs["pull_in_start"] = 1
+
+        # holds inside an open wait
+        if wait_left is not None and rng.random() < 0.0003:
+            inputs["rate_load"] = 1
+        if wait_left is not None and rng.random() < 0.0001:
+            wait_left = None
+            run.reset(rng.randint(1, 3))
+            wait = max(wait, 5)
+            continue
+
+        if due == t:
+            kind = plan[2]
+            plan = None
+            due = None
+            if kind == "reset":
+                # The weights' assertion looks 3 cycles back, into the reset, so the next input waits.
+                run.reset(rng.randint(1, 3))
+                wait_left = None
+                wait = max(wait, 5)
+                continue
+            if kind == "start":
+                inputs["pull_in_start"] = 1
+                if aligned:
+                    wait_left = rng.choice([0, 0, 1, 2, 5, 16, 31, 32, 33, 40, 70, 100, rng.randint(0, 120)])
+            elif kind == "load":
+                inputs["rate_load"] = 1
+            else:
+                open_left = rng.choice([1, 2, 5, 40])
+        if open_left:
+            inputs["loop_closed"] = 0
+            open_left -= 1
+        if wait_left and t in loop.errors:
+            wait_left -= 1
+        run.clock(**inputs)
 
 
 def timing_open(run, rng, count, wide):
@@ -242,6 +494,8 @@
     if (timing.OUTPUT_LATENCY, timing.LOOP_LATENCY) != (TIMING_OUTPUT_LATENCY, TIMING_LOOP_LATENCY):
         raise SystemExit(f"gen_vectors: the model's timing loop latencies ({timing.OUTPUT_LATENCY}, "
                          f"{timing.LOOP_LATENCY}) differ from the stated ones")
+    if (timing.SWITCH_ERRORS, timing.TRACK_OFFSET_P, timing.TRACK_OFFSET_I) != (GEAR_SWITCH_ERRORS, *GEAR_OFFSETS):
+        raise SystemExit("gen_vectors: the model's gear shift differs from the stated one")
     rng = random.Random(seed)
     nrng = np.random.default_rng(seed)
     body = out + ".body"
@@ -257,9 +511,49 @@
         for _ in range(5):
             run.clock()
         timing_closed(run, rng, nrng, rng.uniform(-200, 200), 6, 2, 4)
+
+        # Gear shift on a stream, with 2-segment fields, so that an alignment comes every 4 errors.
+        # First a missed window and an acquisition start before the switch, gain writes on both gear
+        # sets and in a wait, then an acquisition start after the switch with the stand-in silent for
+        # 10 fields, so that the wait holds over about 40 errors, and a reset while tracking.
+        ppm = rng.choice([-1, 1]) * rng.uniform(100, 200)
+        held = (timing.RESET_GAIN_P, timing.RESET_GAIN_I)
+        run.reset(3)
+        timing_closed(run, rng, nrng, ppm, 80, 2, None, jitter=(4, 5, 1), events={
+            3: [("gains", held, False)],
+            5: [("miss", 1, False)],
+            7: [("gains", (8, 10), False)],
+            9: [("gains", held, False)],
+            11: [("acquire", 0, False)],
+            15: [("gains", held, False)],
+            31: [("gains", (8, 10), True)],
+            33: [("gains", (8, 10), True)],
+            35: [("gains", held, True)],
+            37: [("acquire", 10, True)],
+            45: [("gains", (8, 10), False)],
+            47: [("gains", held, False)],
+            77: [("reset", 3, True)]})
+
+        # a step load and a re-close, two missed windows while tracking, an acquisition start in the
+        # cycle of the alignment that would have ended their wait, and gains that saturate
+        run.reset(2)
+        timing_closed(run, rng, nrng, -ppm, 80, 2, 4, events={
+            19: [("load", 1, True)],
+            27: [("open", 2000, False)],
+            45: [("miss", 2, True)],
+            49: [("acquire_aligned", 0, False)],
+            70: [("gains", (15, 13), True)],
+            72: [("gains", (timing.RESET_GAIN_P, 14), True)]})
+
+        # every count, and a dead antenna
+        run.reset(2)
+        timing_gear(run, rng, 120 * count)
+        run.reset(2)
+        timing_gear(run, rng, 5 * count, aligned=False)
         lines = run.lines
+    print("timing: gear " + ", ".join(f"{name.replace('_', ' ')} {value}" for name, value in run.reached.items()))
     with open(out, "w") as handle:
-        header(handle, "timing", seed, TIMING_OUTPUT_LATENCY, lines)
+        header(handle, "timing", seed, TIMING_OUTPUT_LATENCY, GEAR_SWITCH_ERRORS, lines)
         with open(body) as source:
             handle.write(source.read())
     os.remove(body)
diff -ruN -x __pycache__ a/tests/unit/negative.py b/tests/unit/negative.py
--- a/tests/unit/negative.py
+++ b/tests/unit/negative.py
@@ -1,10 +1,16 @@
 #!/usr/bin/env python3
 """Run each unit bench on a copy of its RTL with a broken schedule; every bench must fail."""
 
+import json
 import os
 import subprocess
 import sys
 
+# the benches' own tree, the design whose files they run and the build folder, as tools/unit.mk sets them
+ROOT = os.path.relpath(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
+DESIGN = os.environ.get("UNIT_DESIGN", "design.json")
+UNIT_DIR = os.environ.get("UNIT_DIR", "build/unit")
+
 # bench, RTL file, text, its broken form, what the break does
 BREAKS = [
     ("sincos", "rtl/common/sincos_gen.sv",
@@ -22,6 +28,31 @@
     ("timing", "rtl/branch/farrow_weights.sv",
      "assign m3_new = cube_valid ? weight : m3;", "assign m3_new = m3;",
      "m3 read from its register only, which is loaded too late for the next input at a spacing of 4"),
+    ("timing", "rtl/branch/timing_loop.sv",
+     "if (switch_count == 5'(SWITCH_ERRORS - 1))", "if (switch_count == 5'(SWITCH_ERRORS - 2))",
+     "the count compared with 30, so the tracking gains start at the 32nd error"),
+    ("timing", "rtl/branch/timing_loop.sv",
+     "pull_in_wait <= 1'b1;", "pull_in_wait <= 1'b0;",
+     "pull_in_wait never set, so the count runs from the pull-in start and not from the next alignment"),
+    ("timing", "rtl/branch/timing_loop.sv",
+     "    end else if (align_valid) begin\n      pull_in_wait <= 1'b0;\n    end\n", "    end\n",
+     "align_valid does not end the wait, so the gear holds until the next reset"),
+    ("timing", "rtl/branch/timing_loop.sv",
+     "    end else if (pull_in_start) begin\n      pull_in_wait <= 1'b1;\n    end else if (align_valid) begin\n"
+     "      pull_in_wait <= 1'b0;\n",
+     "    end else if (align_valid) begin\n      pull_in_wait <= 1'b0;\n    end else if (pull_in_start) begin\n"
+     "      pull_in_wait <= 1'b1;\n",
+     "an alignment wins over a pull-in start in the same cycle, so that start opens no wait"),
+    ("timing", "rtl/branch/timing_loop.sv",
+     "assign filter_gain_p = !tracking_gains ? gain_p", "assign filter_gain_p = !(tracking_gains & ~gear_hold) ? gain_p",
+     "the hold taken into gain_p's selection, so an error in a hold's own cycle takes the programmed gain_p"),
+    ("timing", "rtl/branch/timing_loop.sv",
+     "end else if (gear_hold) begin\n      switch_count <= '0;\n      tracking_gains <= 1'b0;\n",
+     "end else if (gear_hold) begin\n      switch_count <= '0;\n",
+     "a hold clears the count but not the gear"),
+    ("timing", "rtl/branch/timing_loop.sv",
+     "track_i_sum[4] ? 4'd15 : track_i_sum[3:0]", "track_i_sum[3:0]",
+     "the tracking integral gain not saturated, so gain_i 13 to 15 wraps to 0 to 2"),
     ("tracker", "rtl/top/phase_tracker.sv",
      "assign cophase_grant = cophase_request & ~claimed;", "assign cophase_grant = cophase_request & ~comb_start;",
      "the grant looks only at the present cycle, as before the folded generator"),
@@ -34,23 +65,27 @@
 def main():
     only = sys.argv[1:]
     failures = 0
+    with open(DESIGN) as handle:
+        files = json.load(handle)["files"]
     for number, (bench, path, text, broken, what) in enumerate(BREAKS):
         name = f"{bench}-{number}"
         if only and bench not in only and name not in only:
             continue
+        path = next((entry for entry in files if entry == path or entry.endswith("/" + path)), path)
         with open(path) as handle:
             source = handle.read()
         if source.count(text) != 1:
             print(f"negative {name}: cannot run, the text to break is not in {path} exactly once")
             failures += 1
             continue
-        folder = os.path.join("build", "unit", "broken", name)
+        folder = os.path.join(UNIT_DIR, "broken", name)
         os.makedirs(folder, exist_ok=True)
         copy = os.path.join(folder, os.path.basename(path))
         with open(copy, "w") as handle:
             handle.write(source.replace(text, broken))
-        run = subprocess.run(["make", "--no-print-directory", f"unit-{bench}", f"UNIT_DIR={folder}",
-                              f"UNIT_SWAP={path}={copy}"], capture_output=True, text=True)
+        run = subprocess.run(["make", "--no-print-directory", f"unit-{bench}", f"UNIT_ROOT={ROOT}",
+                              f"UNIT_DESIGN={DESIGN}", f"UNIT_DIR={folder}", f"UNIT_SWAP={path}={copy}"],
+                             capture_output=True, text=True)
         verdict = [line for line in run.stdout.splitlines() if line.startswith(f"unit {bench}:")]
         caught = run.returncode != 0 and verdict and "FAIL" in verdict[-1]
         # the bench's own verdict and first complaint, apart from the RTL's assertions
@@ -59,8 +94,11 @@
         verdict = next((line for line in lines if line.startswith("UNIT ")), "no bench verdict")
         first = next((line for line in lines if line.startswith(f"{bench}: cycle")), "")
         asserted = sum(1 for line in lines if line.startswith("ERROR"))
+        gear = next((line for line in lines if line.startswith(f"{bench}: cycle") and ": gear:" in line), None)
         print(f"negative {name}: {'caught' if caught else 'NOT CAUGHT'} ({what})")
         print(f"  {verdict}; first: {first}; RTL assertion messages: {asserted}")
+        if gear:
+            print(f"  first of the gear count: {gear}")
         if not caught:
             failures += 1
     return 1 if failures else 0
diff -ruN -x __pycache__ a/tests/unit/timing_tb.sv b/tests/unit/timing_tb.sv
--- a/tests/unit/timing_tb.sv
+++ b/tests/unit/timing_tb.sv
@@ -1,4 +1,4 @@
-// Unit bench of the timing loop with its Farrow weights and interpolator, cycle by cycle against the model
+// Unit bench of the timing loop with its Farrow weights, interpolator and gear shift, cycle by cycle against the model
 module timing_tb;
 
   logic               core_clk = 1'b0;
@@ -10,6 +10,7 @@
   logic [3:0]         gain_p = '0;
   logic [3:0]         gain_i = '0;
   logic               rate_load = 1'b0;
+  logic               pull_in_start = 1'b0;
   logic [23:0]        rate_nominal = '0;
   logic [9:0]         field_segments = '0;
   logic               align_valid = 1'b0;
@@ -28,33 +29,78 @@
 
   timing_loop dut (.*);
 
+  // the loop filter's inputs
+  wire       filter_err_valid = dut.u_filter.err_valid;
+  wire       filter_load = dut.u_filter.integ_load;
+  wire [3:0] filter_gain_p = dut.u_filter.gain_p;
+  wire [3:0] filter_gain_i = dut.u_filter.gain_i;
+
   longint cycle = 0;
   int     errors = 0;
+  int     gear_errors = 0;
   int     samples = 0;
   int     updates = 0;
 
+  // gear seen by the bench alone: errors since the last hold, the open wait, and what was reached
+  int     since_hold = 0;
+  logic   waiting = 1'b0;
+  int     wait_errors = 0;
+  int     after_start = 0;
+  int     switches = 0;
+  int     tracking_errors = 0;
+  int     longest_tracking = 0;
+  int     tracking_run = 0;
+  int     saturated = 0;
+  int     start_clears = 0;
+  int     load_clears = 0;
+  int     reset_clears = 0;
+  int     near_switch_holds = 0;
+  int     hold_cycle_errors = 0;
+  int     starts_in_wait = 0;
+  int     starts_on_alignment = 0;
+  int     waits_ended = 0;
+  int     long_waits = 0;
+  int     longest_wait = 0;
+  int     most_after_start = 0;
+  int     switch_errors = 0;
+
   task automatic fail(input string text);
     errors++;
     if (errors <= 20) $display("timing: cycle %0d: %s", cycle, text);
   endtask
 
+  task automatic close_wait();
+    if (wait_errors > switch_errors) long_waits++;
+    if (wait_errors > longest_wait) longest_wait = wait_errors;
+    if (after_start > most_after_start) most_after_start = after_start;
+    waiting = 1'b0;
+  endtask
+
+  function automatic logic [3:0] plus_saturated(input logic [3:0] gain, input int offset);
+    return gain + offset > 15 ? 4'd15 : 4'(gain + offset);
+  endfunction
+
   initial begin
     string line;
     string path;
     int    file;
     int    count;
     int    kind;
-    int    in_fields [11];
-    int    want [9];
+    int    in_fields [12];
+    int    want [13];
     logic [23:0] last_rate;
     int    latency;
     logic [31:0] inputs_before;
+    logic [3:0]  gear_p;
+    logic [3:0]  gear_i;
+    logic        hold;
+    logic        on_tracking;
 
     if (!$value$plusargs("vectors=%s", path)) $fatal(1, "timing: no +vectors=FILE");
     file = $fopen(path, "r");
     if (file == 0) $fatal(1, "timing: cannot open %s", path);
     void'($fgets(line, file));
-    if ($fscanf(file, "%h %h\n", latency, count) != 2) $fatal(1, "timing: bad header in %s", path);
+    if ($fscanf(file, "%h %h %h\n", latency, switch_errors, count) != 3) $fatal(1, "timing: bad header in %s", path);
 
     @(negedge core_clk);
     repeat (3) @(negedge core_clk);
@@ -62,10 +108,11 @@
     inputs_before = '0;
 
     for (int record = 0; record < count; record++) begin
-      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", kind,
+      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", kind,
                   in_fields[0], in_fields[1], in_fields[2], in_fields[3], in_fields[4], in_fields[5],
-                  in_fields[6], in_fields[7], in_fields[8], in_fields[9], in_fields[10],
-                  want[0], want[1], want[2], want[3], want[4], want[5], want[6], want[7], want[8]) != 21) begin
+                  in_fields[6], in_fields[7], in_fields[8], in_fields[9], in_fields[10], in_fields[11],
+                  want[0], want[1], want[2], want[3], want[4], want[5], want[6], want[7], want[8],
+                  want[9], want[10], want[11], want[12]) != 26) begin
         $fatal(1, "timing: short vector file at record %0d", record);
       end
 
@@ -82,6 +129,7 @@
       field_segments = in_fields[8][9:0];
       align_valid = in_fields[9][0];
       align_seq = in_fields[10][11:0];
+      pull_in_start = in_fields[11][0];
       #1;
 
       // this cycle's outputs
@@ -109,14 +157,95 @@
         last_rate = rate_now;
       end
 
+      // the filter's inputs against the model
+      if (kind == 0) begin
+        if ($isunknown({filter_err_valid, filter_load})) begin
+          fail("unknown error strobe or integrator load");
+        end else begin
+          if (filter_err_valid !== want[9][0] || filter_load !== want[10][0])
+            fail($sformatf("filter error strobe %b load %b, model %b %b", filter_err_valid, filter_load,
+                           want[9][0], want[10][0]));
+          if (filter_err_valid && (filter_gain_p !== want[11][3:0] || filter_gain_i !== want[12][3:0]))
+            fail($sformatf("filter gains %0d %0d, model %0d %0d", filter_gain_p, filter_gain_i, want[11],
+                           want[12]));
+        end
+      end
+
+      // The gear on the bench's own count: the programmed gains for the first switch_errors errors
+      // after a hold, the tracking gains from the next one. A hold is a cycle with the integrator
+      // loaded, a pull-in start or an open wait. An error in the hold's own cycle still takes the gear
+      // from before it, because the gains follow the gear register alone.
+      if (kind == 1) begin
+        if (since_hold >= switch_errors) reset_clears++;
+        if (waiting) close_wait();
+        since_hold = 0;
+        tracking_run = 0;
+      end else if (!$isunknown({filter_err_valid, filter_load})) begin
+        hold = filter_load | pull_in_start | waiting;
+        if (filter_err_valid) begin
+          on_tracking = since_hold >= switch_errors;
+          gear_p = on_tracking ? plus_saturated(gain_p, 1) : gain_p;
+          gear_i = on_tracking ? plus_saturated(gain_i, 3) : gain_i;
+          if (filter_gain_p !== gear_p || filter_gain_i !== gear_i) begin
+            gear_errors++;
+            fail($sformatf("gear: error %0d after the last hold%s on gains %0d %0d, not %0d %0d", since_hold + 1,
+                           hold ? ", in a hold's cycle" : "", filter_gain_p, filter_gain_i, gear_p, gear_i));
+          end
+          if (on_tracking) begin
+            if (since_hold == switch_errors) switches++;
+            tracking_errors++;
+            tracking_run++;
+            if (tracking_run > longest_tracking) longest_tracking = tracking_run;
+            if (gain_p == 15 || gain_i >= 13) saturated++;
+            if (hold) hold_cycle_errors++;
+          end
+          if (waiting) begin
+            wait_errors++;
+            after_start++;
+          end
+        end
+        if (hold) begin
+          if (since_hold >= switch_errors - 1 && since_hold <= switch_errors + 1) near_switch_holds++;
+          if (since_hold >= switch_errors && filter_load) load_clears++;
+          if (since_hold >= switch_errors && !filter_load) start_clears++;
+          since_hold = 0;
+          tracking_run = 0;
+        end else if (filter_err_valid) begin
+          since_hold++;
+        end
+
+        // the wait: opened by a pull-in start, closed by the next alignment, and a start wins
+        if (pull_in_start) begin
+          if (waiting) starts_in_wait++;
+          else wait_errors = 0;
+          if (align_valid) starts_on_alignment++;
+          waiting = 1'b1;
+          after_start = 0;
+        end else if (align_valid && waiting) begin
+          waits_ended++;
+          close_wait();
+        end
+      end
+
       inputs_before = {inputs_before[30:0], rot_valid && core_rst_n};
       @(negedge core_clk);
       cycle++;
     end
 
     if (samples == 0 || updates < 10) fail($sformatf("too little checked: %0d samples, %0d step changes", samples, updates));
-    if (errors == 0) $display("UNIT timing_loop PASS %0d samples, %0d step changes", samples, updates);
-    else $display("UNIT timing_loop FAIL %0d errors, %0d samples", errors, samples);
+    if (switches < 50 || longest_tracking < 16 || saturated < 20 || start_clears < 10 || load_clears < 10
+        || reset_clears < 3 || near_switch_holds < 20 || hold_cycle_errors < 5 || waits_ended < 20
+        || starts_in_wait < 10 || starts_on_alignment < 10 || long_waits < 5 || most_after_start <= switch_errors)
+      fail($sformatf("too little of the gear reached: %0d switches, %0d clears by a pull-in start, %0d by a load, %0d by a reset, %0d holds next to the switch, %0d errors in a hold's cycle, %0d saturated errors, longest run on the tracking gains %0d errors, %0d waits ended by an alignment, %0d starts in a wait, %0d with an alignment, %0d waits over more than %0d errors, at most %0d errors after a wait's last start",
+                     switches, start_clears, load_clears, reset_clears, near_switch_holds, hold_cycle_errors, saturated,
+                     longest_tracking, waits_ended, starts_in_wait, starts_on_alignment, long_waits, switch_errors,
+                     most_after_start));
+    if (errors == 0)
+      $display("UNIT timing_loop PASS %0d samples, %0d step changes, %0d switches, %0d errors on the tracking gains (%0d saturated, longest run %0d), gear cleared by %0d pull-in starts, %0d loads, %0d resets, %0d holds next to the switch, %0d errors in a hold's cycle, %0d waits ended (%0d over more than %0d errors, longest %0d, at most %0d after the last start), %0d starts in a wait, %0d with an alignment",
+               samples, updates, switches, tracking_errors, saturated, longest_tracking, start_clears, load_clears,
+               reset_clears, near_switch_holds, hold_cycle_errors, waits_ended, long_waits, switch_errors, longest_wait,
+               most_after_start, starts_in_wait, starts_on_alignment);
+    else $display("UNIT timing_loop FAIL %0d errors (%0d from the gear count), %0d samples", errors, gear_errors, samples);
     $finish;
   end
 
