diff -ruN -x __pycache__ a/tests/unit/README b/tests/unit/README
--- a/tests/unit/README
+++ b/tests/unit/README
@@ -1,4 +1,4 @@
-Unit benches of the units changed for area, and of the timing loop's gear shift
+Unit benches of the units changed for area, and of the gear shifts of the timing and pilot loops
 
 Each bench drives one unit at its own pins from vectors that gen_vectors.py writes at run time from the
 reference model, and compares the outputs with the model in every cycle or at the latency that the
@@ -8,10 +8,12 @@
 `make unit-negative` runs each bench on a copy of its unit with a broken schedule (negative.py), and
 fails unless every bench fails.
 
-This copy of the benches belongs to ECO 1, which adds the gear shift to the timing loop. `make
-eco1-unit-tests` and `make eco1-unit-negative` run every bench from the patched copy in build/eco1/src
-on the patched RTL (designs/vfe_top_eco1.json), with results in build/eco1/unit, and `make
-eco1-unit-seeds` runs them at each seed of UNIT_SEEDS (1 to 3 unless given).
+This copy of the benches belongs to ECO 1, which adds the gear shift to the timing loop and to the
+pilot loop. `make eco1-unit-tests` and `make eco1-unit-negative` run every bench from the patched copy
+in build/eco1/src on the patched RTL (designs/vfe_top_eco1.json), with results in build/eco1/unit, and
+`make eco1-unit-seeds` runs them at each seed of UNIT_SEEDS (1 to 3 unless given). The pilot bench
+exists only in this copy, because release 1.1's pilot loop has no gear, so `make unit-tests` still runs
+six benches. UNIT_ECO1_BENCHES picks some of the seven for the ECO 1 runs.
 
 What each bench covers
 
@@ -69,6 +71,51 @@
     ended by an alignment, 10 starts in an open wait and 10 in the cycle of an alignment, 5 waits over
     more than 32 errors and one over more than 32 errors after its last start.
 
+pilot (pilot_loop with its gear shift against model/pilot.py)
+    The model's PilotLoop takes one sample at a time and knows no load, open loop or gain write in
+    mid-run, so the generator steps the model's NCO table, rotate and PiFilter a cycle at a time with
+    the unit's latencies (rotated sample 16 cycles after its input, error in the next cycle, freq_now
+    2 cycles after the error). The gear is PilotLoop's own, told of every cycle with a load, the loop
+    open or the lock low, and the generator stops unless its own count of the errors since the last
+    such cycle gives the same gear at every error. Over the first run from reset, with the lock low
+    for 100 to 300 errors and low for single cycles before and after the switch, the stepper must give
+    exactly PilotLoop's frequency for every sample, and over a later run from reset with the lock high
+    throughout, through the switch, exactly run_loop's. The bench compares rot_valid, the rotated
+    sample, freq_now, the filter's error strobe and the gains it takes in every cycle.
+
+    Inputs are an 8-VSB pilot signal at 28 to 48 units, 12 to 25 dB and a carrier offset of 3 to 18
+    kHz, and one run of random full-scale samples, one every 4 cycles or 4 to 8 apart with jitter. A
+    run of trials then takes the gear through the mode changes: from reset alone to the switch and
+    1,200 to 1,400 errors on the tracking gains, loads of the held start frequency and of new ones
+    (one of them 2 cycles long) before and after the switch, the loop open for 1 to 40 cycles and for
+    3,000, resets of 1 to 4 cycles before and after the switch, and holds on the 2,048th error, on
+    the 2,049th, in the cycle before the 2,049th and in the cycle after the 2,048th. Loads and the
+    loop's fall also come in an error's own cycle while tracking. PILOT_GAIN's values are written in
+    an error's cycle, the cycle before or after it, before and after the switch, with 14 and 15 for
+    either shift.
+
+    The lock is low from reset over the first errors twice, and falls before and after the switch.
+    While tracking it falls in an error's cycle, the cycle before and the cycle after it, and it rises
+    in the same three places, each time followed by a switch that shows where the count began. It is
+    low for single cycles next to errors, high for a single cycle within a low stretch, low across a
+    load and an open loop, and rises once while the loop is still open.
+
+    The bench also keeps its own count of the errors since the last hold (a cycle of freq_load, a
+    cycle with loop_closed or locked low, or a reset). The first 2,048 errors after a hold must take the
+    programmed gains, and the 2,049th and every later one gain_p + 1 and gain_i + 1, at most 15. An
+    error in a hold's own cycle still takes the gear from before it and is not counted. No error may
+    reach the filter unless loop_closed was high in the cycle before. The bench's switch count and
+    offsets must agree with the generator's header, and it fails unless the file reached at least 5
+    switches, a run of 1,000 errors on the tracking gains, 10 tracking errors each with gain_p and
+    gain_i at 14 and at 15, the tracking gains cleared by 2 loads, 2 opens and a reset, the count
+    cleared before the switch by 2 loads, an open and a reset, 4 holds on the 2,048th or 2,049th
+    error, a tracking error in a load's cycle and one in the loop's fall, 2 loads of the held
+    frequency, 3 re-closes and gain writes (5 tracking, 3 acquiring, 2 in an error's cycle). Of the
+    lock it needs the tracking gains cleared by 3 falls, the count cleared by 2 before the switch, 2
+    lows from reset over errors, 100 errors with the lock low, a rise and a fall while tracking in
+    each of the three places next to an error, 3 single low cycles and a single high one, a load and
+    an open loop with the lock low, and a rise with the loop open.
+
 tracker (phase_tracker against the PhaseTracker model)
     Combined samples every 6 cycles, 5 or 7 at a slip, in bursts with pauses, each 8 cycles after its
     read strobe, weight requests raised in any cycle and held until granted, errors in any cycle, the
@@ -128,6 +175,20 @@
     a hold leaves the gear           the count cleared but the tracking gains kept
     gain_i + 3 not saturated         gain_i 13 wraps to 0 on the tracking gains
 
+On the RTL of ECO 1 the pilot bench failed on each of ten breaks of the gear, by the model
+comparison and by its own count:
+
+    the count compared with 2,046        tracking gains from the 2,048th error
+    freq_load left out of the hold       the tracking gains kept after a load
+    the open loop left out of the hold   the count runs on over a re-close, and the switch comes early
+    a hold leaves the gear               the count cleared but the tracking gains kept
+    a hold leaves the count              the gear cleared, and the next switch comes early
+    an error in a hold's cycle counted   the switch one error early after a hold on an error
+    the hold in gain_p's selection       an error in a hold's own cycle takes the programmed gain_p
+    gain_p + 1 not saturated             gain_p 15 wraps to 0 on the tracking gains
+    the lock left out of the hold        the count runs on while the lock is low
+    the lock's polarity inverted         the count runs only while the lock is low
+
 What is not covered
 
 The benches stop at each unit's pins. The wiring in the partition and the top (the read strobe reaching
@@ -146,3 +207,10 @@
 left to the scan checks. Every reset in mid-stream is followed by 4 cycles without an input, because
 the assertion on m2 in farrow_weights looks 3 cycles back, into the reset, and fires on an earlier
 input.
+
+The pilot bench drives PILOT_GAIN, PILOT_FREQ_HI and BR_CTRL[0] as the unit's gain, freq_load and
+loop_closed inputs, and the correlator's lock as its locked input, so a write of the held gains shows
+as no change, and the register path and the lock's own timing are left to the top-level runs. Scan
+shift of the count and the gear flop is left to the scan checks. The bench runs about 45,000 errors a
+seed, so the tracking stretches are short against a field run, and the loop's pull-in and jitter are
+not judged here.
diff -ruN -x __pycache__ a/tests/unit/gen_vectors.py b/tests/unit/gen_vectors.py
--- a/tests/unit/gen_vectors.py
+++ b/tests/unit/gen_vectors.py
@@ -2,6 +2,8 @@
 """Stimulus and expected results of the unit benches, from the reference model."""
 
 import argparse
+import bisect
+import math
 import os
 import random
 import sys
@@ -967,7 +969,411 @@
         raise SystemExit("gen_vectors: the model broke the peak bound of the weight unit")
 
 
-UNITS = {"sincos": sincos, "vector": vector, "timing": timing_unit, "tracker": tracker, "correlator": correlator_unit, "weight": weight}
+# pilot loop with its gear shift, cycle by cycle from the model's NCO table, rotator, filter and gear
+
+PILOT_FIELDS = ("in_valid", "in_i", "in_q", "loop_closed", "gain_p", "gain_i", "freq_load", "freq_start",
+                "locked")
+PILOT_LINE = "0" + " %x" * (len(PILOT_FIELDS) + 7) + "\n"
+PILOT_RESET_LINE = "1" + " 0" * (len(PILOT_FIELDS) + 7) + "\n"
+PILOT_DEFAULTS = dict(in_valid=0, in_i=0, in_q=0, loop_closed=1, gain_p=pilot.RESET_GAIN_P,
+                      gain_i=pilot.RESET_GAIN_I, freq_load=0, freq_start=0, locked=1)
+NCO_MASK = (1 << pilot.NCO_BITS) - 1
+FREQ_MASK = (1 << pilot.OUT_W) - 1
+
+# the error's cycle after the input that completes its window, and freq_now's after the error
+PILOT_ERROR_LATENCY = pilot.ROT_LATENCY + 1
+PILOT_STEP_LATENCY = pilot.UPDATE_LATENCY - 1
+
+
+def pilot_tracking_gains(gain_p, gain_i):
+    return min(15, gain_p + pilot.TRACK_OFFSET_P), min(15, gain_i + pilot.TRACK_OFFSET_I)
+
+
+class PilotRun:
+    """Steps the model's NCO, sincos table, rotate and PiFilter a cycle at a time with pilot_loop's
+    latencies. The gear is the model's own (PilotLoop.gear), told of every cycle with a load, the loop
+    open or the lock low. Each cycle's line holds the inputs, the outputs, and the filter's error
+    strobe with the gains it takes."""
+
+    def __init__(self, handle):
+        self.handle = handle
+        self.cycle = 0
+        self.samples = []
+        self.restart()
+
+    def restart(self):
+        self.filter = pilot.PiFilter()
+        self.phase = 0
+        self.rotated = {}
+        self.inputs = 0
+        self.window = 0
+        self.window_sum = 0
+        self.err_valid = False
+        self.err = 0
+        self.step = None
+        self.start_sample = len(self.samples)
+        # cycles of the coming errors, should the loop stay closed
+        self.error_cycles = []
+
+        # The model's gear only reports its gains, so it runs on the reset gains, whose tracking pair
+        # differs from them, and the programmed gains are applied here.
+        self.holds = []
+        self.gear = pilot.PilotLoop(held=self.held)
+
+    def held(self, first, last):
+        """True if any cycle from first to last had a load, the loop open or the lock low."""
+        index = bisect.bisect_right(self.holds, [last, math.inf]) - 1
+        return index >= 0 and self.holds[index][1] >= first
+
+    def reset(self, cycles):
+        for _ in range(cycles):
+            self.handle.write(PILOT_RESET_LINE)
+            self.cycle += 1
+        self.restart()
+
+    def clock(self, inputs):
+        t = self.cycle
+        rot = self.rotated.pop(t, None)
+        freq_now = self.filter.out
+        error = self.err_valid
+        err = self.err
+
+        # gear of this cycle's error, after recording whether the cycle holds
+        hold = bool(inputs["freq_load"]) or not inputs["loop_closed"] or not inputs["locked"]
+        if hold:
+            if self.holds and self.holds[-1][1] == t - 1:
+                self.holds[-1][1] = t
+            else:
+                self.holds.append([t, t])
+        gains = (inputs["gain_p"], inputs["gain_i"])
+        tracking = False
+        if error:
+            tracking = self.gear.gear(t) == self.gear.tracking_gains
+            if tracking:
+                gains = pilot_tracking_gains(*gains)
+
+        values = [inputs[name] for name in PILOT_FIELDS]
+        values[1] &= 0x3FF
+        values[2] &= 0x3FF
+        values[7] &= FREQ_MASK
+        result = [1, rot[0] & 0xFFF, rot[1] & 0xFFF] if rot is not None else [0, 0, 0]
+        result += [freq_now & FREQ_MASK, int(error)] + (list(gains) if error else [0, 0])
+        self.handle.write(PILOT_LINE % tuple(values + result))
+
+        # NCO, and the rotated sample 16 cycles later
+        if inputs["in_valid"]:
+            word = self.phase >> (pilot.NCO_BITS - 16)
+            self.rotated[t + pilot.ROT_LATENCY] = pilot.rotate(inputs["in_i"], inputs["in_q"],
+                                                               pilot.COS_TABLE[word], pilot.SIN_TABLE[word])
+            self.samples.append((t, inputs["in_i"], inputs["in_q"], freq_now))
+            self.phase = (self.phase + freq_now) & NCO_MASK
+            self.inputs += 1
+            if self.inputs % pilot.WINDOW == 0:
+                self.error_cycles.append(t + PILOT_ERROR_LATENCY)
+
+        # detector, whose error needs the loop closed in the window's last cycle
+        if not inputs["loop_closed"] and t + 1 in self.error_cycles:
+            self.error_cycles.remove(t + 1)
+        err_valid = False
+        if rot is not None:
+            total = self.window_sum + rot[1]
+            if self.window == pilot.WINDOW - 1:
+                err_valid = bool(inputs["loop_closed"])
+                self.err = total
+            self.window_sum = rot[1] if self.window == 0 else total
+            self.window = (self.window + 1) % pilot.WINDOW
+
+        # filter: the steps take the gains of the error's cycle, and a load wins over the update
+        if inputs["freq_load"]:
+            self.filter.load(inputs["freq_start"])
+        elif self.step is not None:
+            self.filter.update(*self.step)
+        self.step = (err, *gains) if error else None
+
+        self.err_valid = err_valid
+        while self.error_cycles and self.error_cycles[0] <= t:
+            self.error_cycles.pop(0)
+        self.cycle += 1
+        return error, tracking, hold
+
+
+def pilot_units(offset_hz):
+    return int(round(offset_hz * (1 << pilot.NCO_BITS) / pilot.SAMPLE_RATE_HZ))
+
+
+class PilotDriver:
+    """Runs trials on a PilotRun: a number of errors after the last hold, gain writes at given errors,
+    and a hold at the cycle of the next error or a few cycles from it. The driver keeps its own count
+    of the errors since the last hold, which must give the model's gear at every error."""
+
+    def __init__(self, run, rng, nrng, low_gap):
+        self.run = run
+        self.rng = rng
+        self.nrng = nrng
+        self.low_gap = low_gap
+        self.settings = dict(PILOT_DEFAULTS)
+        self.offset_hz = rng.choice([-1, 1]) * rng.uniform(3e3, 18e3)
+        self.since_hold = 0
+        self.wait = low_gap
+        self.sample = 0
+        self.reached = dict(switches=0, tracking_errors=0, holds=0, unlocked_errors=0)
+
+    def samples(self, count, source):
+        if source == "noise":
+            return self.nrng.integers(-512, 512, count), self.nrng.integers(-512, 512, count)
+        level = self.rng.uniform(28, 48)
+        in_i, in_q = pilot.vsb_signal(count // 3 + 2, self.offset_hz, self.rng.random(), self.rng.uniform(12, 25),
+                                      level, self.rng.getrandbits(31))
+        return in_i[:count], in_q[:count]
+
+    def new_start(self):
+        return pilot_units(self.offset_hz + self.rng.uniform(-4e3, 4e3))
+
+    @staticmethod
+    def hold_samples(hold):
+        if hold is None or hold[0] not in ("open", "unlock"):
+            return 0
+        if hold[0] == "unlock" and not isinstance(hold[1], int):
+            return pilot.WINDOW * (hold[1][1] + 2)
+        changes = hold[2] if len(hold) > 2 else ()
+        return max([hold[1]] + [cycle for cycle, _, _ in changes])
+
+    def trial(self, errors, hold=None, offset=0, writes=(), source="pilot", jitter=False, lead=None):
+        """hold: ("load", start or None for the held value, cycles), ("open", cycles), ("reset", cycles),
+        ("unlock", length, changes) or None to end the run after the errors. lead: an "unlock" hold at
+        the trial's start. writes: (error, offset, (gain_p, gain_i))."""
+        run = self.run
+        rng = self.rng
+        count = pilot.WINDOW * (errors + 8) + 64 + self.hold_samples(hold) + self.hold_samples(lead)
+        in_i, in_q = self.samples(count, source)
+        if jitter:
+            gaps = sample_gaps(rng, count, self.low_gap, self.low_gap + 4, 3)
+        else:
+            gaps = [self.low_gap] * count
+        self.sample = 0
+        if lead is not None:
+            self.unlock(lead, in_i, in_q, gaps)
+        pending = sorted(writes)
+        write_at = {}
+        target = None
+        if self.since_hold > errors:
+            raise SystemExit(f"gen_vectors: the pilot trial starts {self.since_hold} errors after its hold, "
+                             f"past its {errors}")
+        while True:
+            upcoming = run.error_cycles
+            if target is None and errors - self.since_hold < len(upcoming):
+                target = upcoming[errors - self.since_hold] + offset
+            for write in list(pending):
+                number, shift, gains = write
+                if number - 1 < self.since_hold:
+                    raise SystemExit(f"gen_vectors: the pilot gain write at error {number} came too late")
+                if number - 1 - self.since_hold < len(upcoming):
+                    write_at[upcoming[number - 1 - self.since_hold] + shift] = gains
+                    pending.remove(write)
+            t = run.cycle
+            if t in write_at:
+                self.settings["gain_p"], self.settings["gain_i"] = write_at.pop(t)
+            if target is not None and t >= target:
+                break
+            self.step(in_i, in_q, gaps)
+            if self.sample >= count:
+                raise SystemExit("gen_vectors: the pilot trial ran out of samples before its hold")
+        if pending or write_at:
+            raise SystemExit("gen_vectors: a gain write of the pilot trial fell after its hold")
+
+        # the hold, with the samples running on
+        self.reached["holds"] += 1
+        if hold is None:
+            for _ in range(40):
+                self.step(in_i, in_q, gaps)
+        elif hold[0] == "load":
+            if hold[1] is not None:
+                self.settings["freq_start"] = hold[1]
+            for _ in range(hold[2]):
+                self.step(in_i, in_q, gaps, load=True)
+        elif hold[0] == "open":
+            self.settings["loop_closed"] = 0
+            for _ in range(hold[1]):
+                self.step(in_i, in_q, gaps)
+            self.settings["loop_closed"] = 1
+        elif hold[0] == "unlock":
+            self.unlock(hold, in_i, in_q, gaps)
+        elif hold[0] == "reset":
+            run.reset(hold[1])
+            self.since_hold = 0
+        if self.sample >= count:
+            raise SystemExit("gen_vectors: the pilot trial ran out of samples in its hold")
+
+    def unlock(self, hold, in_i, in_q, gaps):
+        """The lock low for a number of cycles, or until a cycle next to the given error after its
+        fall (("error", number, offset), offset 0 raising it in that error's own cycle). changes:
+        (cycle from the fall, setting, value), also after the rise."""
+        run = self.run
+        length = hold[1]
+        changes = sorted(hold[2]) if len(hold) > 2 else []
+        last = max([cycle for cycle, _, _ in changes], default=-1)
+        rise = run.cycle + length if isinstance(length, int) else None
+        start = run.cycle
+        seen = 0
+        self.settings["locked"] = 0
+        while True:
+            t = run.cycle
+            if rise is None:
+                _, number, offset = length
+                if number - 1 - seen < len(run.error_cycles):
+                    rise = run.error_cycles[number - 1 - seen] + offset
+                    if rise <= start:
+                        raise SystemExit("gen_vectors: a pilot lock hold would end before it began")
+            if rise is not None and t >= rise:
+                self.settings["locked"] = 1
+                if t - start > last:
+                    break
+            for cycle, name, value in changes:
+                if t - start == cycle:
+                    self.settings[name] = value
+            seen += self.step(in_i, in_q, gaps)
+        if self.settings["freq_load"] or not self.settings["loop_closed"]:
+            raise SystemExit("gen_vectors: a pilot lock hold left a load or the loop open behind")
+
+    def step(self, in_i, in_q, gaps, load=False):
+        sample = self.sample
+        self.wait -= 1
+        inputs = dict(self.settings)
+        if load:
+            inputs["freq_load"] = 1
+        if self.wait == 0:
+            inputs.update(in_valid=1, in_i=int(in_i[sample]), in_q=int(in_q[sample]))
+            self.wait = gaps[sample]
+            self.sample = sample + 1
+        error, tracking, _ = self.run.clock(inputs)
+        hold = inputs["freq_load"] or not inputs["loop_closed"] or not inputs["locked"]
+        if error:
+            if tracking != (self.since_hold >= pilot.SWITCH_ERRORS):
+                raise SystemExit(f"gen_vectors: the pilot model's gear differs from the count at cycle "
+                                 f"{self.run.cycle - 1}, {self.since_hold} errors after the last hold")
+            if tracking:
+                self.reached["tracking_errors"] += 1
+                self.reached["switches"] += self.since_hold == pilot.SWITCH_ERRORS
+            if not inputs["locked"]:
+                self.reached["unlocked_errors"] += 1
+        if hold:
+            self.since_hold = 0
+        elif error:
+            self.since_hold += 1
+        return int(error)
+
+
+def pilot_check(run, first, last, holds):
+    """The stepper against the model's PilotLoop from a reset, on the reset gains and with no load
+    until last. holds: True to tell PilotLoop of the lock as the stepper saw it, False for run_loop,
+    which is locked throughout. Returns the errors compared."""
+    samples = run.samples[first:last]
+    cycles = np.array([entry[0] for entry in samples])
+    in_i = np.array([entry[1] for entry in samples])
+    in_q = np.array([entry[2] for entry in samples])
+    if holds:
+        loop = pilot.PilotLoop(held=run.held)
+        freq = np.array([loop.sample(i, q, int(cycle))[2] for i, q, cycle in zip(in_i, in_q, cycles)])
+        errors = loop.errors
+        name = "PilotLoop"
+    else:
+        _, _, freq, _, errors = pilot.run_loop(in_i, in_q, cycles - cycles[0])
+        name = "run_loop"
+    stepped = np.array([entry[3] for entry in samples])
+    if not np.array_equal(freq, stepped):
+        bad = int(np.argmax(freq != stepped))
+        raise SystemExit(f"gen_vectors: the pilot stepper differs from {name} at sample {bad}: freq_now "
+                         f"{stepped[bad]}, {name} {freq[bad]}")
+    return len(errors)
+
+
+def pilot_unit(out, seed, count, low_gap):
+    rng = random.Random(seed)
+    nrng = np.random.default_rng(seed)
+    switch = pilot.SWITCH_ERRORS
+    body = out + ".body"
+    with open(body, "w") as handle:
+        run = PilotRun(handle)
+        driver = PilotDriver(run, rng, nrng, low_gap)
+        low_p = rng.randint(5, 9)
+        low_i = rng.randint(10, 12)
+
+        # from reset on the reset gains with the lock low for a while, single cycles of the lock low
+        # before the switch and after it, and a long run on the tracking gains, checked against
+        # PilotLoop as the lock went; then a load of the held start frequency in an error's cycle
+        run.reset(4)
+        driver.trial(500 + rng.randint(0, 200), ("unlock", 1),
+                     lead=("unlock", ("error", rng.randint(100, 300), rng.choice([-1, 0, 1]))))
+        driver.trial(300 + rng.randint(0, 100), ("unlock", 1), offset=-1)
+        driver.trial(switch + 100, ("unlock", 1), offset=1)
+        driver.trial(switch + 1200 + rng.randint(0, 200), ("load", None, 1))
+        locked_checked = pilot_check(run, 0, len(run.samples) - 8, True)
+
+        # before the switch: gain writes with saturating values, then the loop open from an error's
+        # cycle for a few cycles, and then for 3,000 cycles after the switch
+        driver.trial(600 + rng.randint(0, 200), ("open", rng.randint(1, 40)),
+                     writes=[(100, -1, (15, 15)), (200, 0, (14, 14)), (300, 1, (low_p, low_i)),
+                             (400, 0, (pilot.RESET_GAIN_P, pilot.RESET_GAIN_I))])
+        driver.trial(switch + 200 + rng.randint(0, 200), ("open", 3000))
+
+        # holds at the switch: on the 2,048th error, on the 2,049th (the first on the tracking gains),
+        # the cycle before the 2,049th and the cycle after the 2,048th
+        driver.trial(switch - 1, ("load", None, 1))
+        driver.trial(switch, ("load", driver.new_start(), 1), jitter=True)
+        driver.trial(switch, ("open", 1), offset=-1)
+        driver.trial(switch - 1, ("load", None, 2), offset=1)
+
+        # resets before and after the switch, a run from reset locked throughout against run_loop, and
+        # gain writes on the tracking gains around the errors after the lock comes late, saturating
+        # ones among them
+        driver.trial(1000 + rng.randint(0, 400), ("reset", rng.randint(1, 4)), offset=rng.randint(-1, 3))
+        first = run.start_sample
+        driver.trial(switch + 300 + rng.randint(0, 200), ("reset", rng.randint(1, 4)), offset=rng.randint(-1, 3))
+        checked = pilot_check(run, first, run.start_sample - 8, False)
+        driver.trial(switch + 600, ("reset", rng.randint(1, 4)), offset=rng.randint(-1, 3),
+                     lead=("unlock", ("error", rng.randint(20, 60), rng.choice([-1, 0, 1]))),
+                     writes=[(switch - 1, 0, (14, 14)), (switch + 1, -1, (15, 15)), (switch + 100, 0, (15, 13)),
+                             (switch + 200, 1, (13, 15)), (switch + 300, 0, (14, rng.randint(9, 13))),
+                             (switch + 400, 0, (low_p, 14)),
+                             (switch + 500, -1, (pilot.RESET_GAIN_P, pilot.RESET_GAIN_I))])
+
+        # loads of a new start frequency before and after the switch, one of them two cycles long
+        driver.trial(1000 + rng.randint(0, 400), ("load", driver.new_start(), 1), offset=-1)
+        driver.trial(switch + 200 + rng.randint(0, 200), ("load", driver.new_start(), 2), offset=1, jitter=True)
+
+        # The lock falling while tracking in an error's cycle, the cycle before and the cycle after it,
+        # and rising in the same places, each followed by a switch that shows where the count began
+        for fall, rise in [(0, 1), (-1, 0), (1, -1)]:
+            driver.trial(switch + 100 + rng.randint(0, 50), ("unlock", ("error", rng.randint(1, 40), rise)),
+                         offset=fall, jitter=fall == 0)
+
+        # the lock low across a load and an open loop, and high for a single cycle in between; then
+        # low before the switch, and rising while the loop is still open
+        changes = [(20, "freq_start", driver.new_start()), (20, "freq_load", 1), (21, "freq_load", 0),
+                   (60, "locked", 1), (61, "locked", 0), (100, "loop_closed", 0), (200, "loop_closed", 1)]
+        driver.trial(switch + 100, ("unlock", 300, changes))
+        driver.trial(1000 + rng.randint(0, 400), ("unlock", rng.randint(2, 200)), offset=rng.randint(-1, 1))
+        driver.trial(switch + 100, ("unlock", 50, [(10, "loop_closed", 0), (80, "loop_closed", 1)]))
+
+        # random samples on the highest gains, the loop falling in an error's cycle, and a last run on
+        # the programmed gains
+        driver.trial(switch + 400, ("open", rng.randint(2, 40)), source="noise",
+                     writes=[(10, 0, (15, 15)), (switch + 300, 0, (low_p, low_i))])
+        driver.trial(switch + 800 + rng.randint(0, 200), None, jitter=True)
+    reached = driver.reached
+    print(f"pilot: {run.cycle} cycles, {len(run.samples)} samples, {reached['switches']} switches, "
+          f"{reached['tracking_errors']} errors on the tracking gains, {reached['unlocked_errors']} errors with "
+          f"the lock low, {reached['holds']} holds; PilotLoop agrees over the first {locked_checked} errors "
+          f"with the lock toggling, run_loop over {checked} errors locked throughout")
+    with open(out, "w") as handle:
+        header(handle, "pilot", seed, switch, pilot.TRACK_OFFSET_P, pilot.TRACK_OFFSET_I, run.cycle)
+        with open(body) as source:
+            handle.write(source.read())
+    os.remove(body)
+
+
+UNITS = {"sincos": sincos, "vector": vector, "timing": timing_unit, "tracker": tracker, "correlator": correlator_unit, "weight": weight,
+         "pilot": pilot_unit}
 
 
 def main():
diff -ruN -x __pycache__ a/tests/unit/negative.py b/tests/unit/negative.py
--- a/tests/unit/negative.py
+++ b/tests/unit/negative.py
@@ -53,6 +53,42 @@
     ("timing", "rtl/branch/timing_loop.sv",
      "track_i_sum[4] ? 4'd15 : track_i_sum[3:0]", "track_i_sum[3:0]",
      "the tracking integral gain not saturated, so gain_i 13 to 15 wraps to 0 to 2"),
+    ("pilot", "rtl/branch/pilot_loop.sv",
+     "if (switch_count == 11'(SWITCH_ERRORS - 1))", "if (switch_count == 11'(SWITCH_ERRORS - 2))",
+     "the count compared with 2,046, so the tracking gains start at the 2,048th error"),
+    ("pilot", "rtl/branch/pilot_loop.sv",
+     "assign gear_hold = freq_load | ~loop_closed | ~locked;", "assign gear_hold = ~loop_closed | ~locked;",
+     "freq_load left out of the hold, so a load keeps the count and the tracking gains"),
+    ("pilot", "rtl/branch/pilot_loop.sv",
+     "assign gear_hold = freq_load | ~loop_closed | ~locked;", "assign gear_hold = freq_load | ~locked;",
+     "the open loop left out of the hold, so the count runs on over a re-close"),
+    ("pilot", "rtl/branch/pilot_loop.sv",
+     "end else if (gear_hold) begin\n      switch_count <= '0;\n      tracking_gains <= 1'b0;\n",
+     "end else if (gear_hold) begin\n      switch_count <= '0;\n",
+     "a hold clears the count but not the gear"),
+    ("pilot", "rtl/branch/pilot_loop.sv",
+     "end else if (gear_hold) begin\n      switch_count <= '0;\n      tracking_gains <= 1'b0;\n",
+     "end else if (gear_hold) begin\n      tracking_gains <= 1'b0;\n",
+     "a hold clears the gear but not the count, so the next switch comes early"),
+    ("pilot", "rtl/branch/pilot_loop.sv",
+     "end else if (gear_hold) begin\n      switch_count <= '0;\n",
+     "end else if (gear_hold) begin\n      switch_count <= {10'd0, err_valid};\n",
+     "an error in a hold's own cycle counted as the first after it, so the switch comes one error early"),
+    ("pilot", "rtl/branch/pilot_loop.sv",
+     "assign filter_gain_p = !tracking_gains ? gain_p", "assign filter_gain_p = !(tracking_gains & ~gear_hold) ? gain_p",
+     "the hold taken into gain_p's selection, so an error in a hold's own cycle takes the programmed gain_p"),
+    ("pilot", "rtl/branch/pilot_loop.sv",
+     "track_p_sum[4] ? 4'd15 : track_p_sum[3:0]", "track_p_sum[3:0]",
+     "the tracking proportional gain not saturated, so gain_p 15 wraps to 0"),
+    ("pilot", "rtl/branch/pilot_loop.sv",
+     "assign gear_hold = freq_load | ~loop_closed | ~locked;", "assign gear_hold = freq_load | ~loop_closed;",
+     "the lock left out of the hold, so the count runs on while the branch is not locked"),
+    ("pilot", "rtl/branch/pilot_loop.sv",
+     "assign gear_hold = freq_load | ~loop_closed | ~locked;", "assign gear_hold = freq_load | ~loop_closed | locked;",
+     "the lock's polarity inverted, so the count runs only while the branch is not locked"),
+    ("pilot", "rtl/branch/pilot_loop.sv",
+     "track_i_sum[4] ? 4'd15 : track_i_sum[3:0]", "track_i_sum[4] ? 4'd13 : track_i_sum[3:0]",
+     "the tracking integral gain held at 13 in place of 15, which the locked bench never reaches"),
     ("tracker", "rtl/top/phase_tracker.sv",
      "assign cophase_grant = cophase_request & ~claimed;", "assign cophase_grant = cophase_request & ~comb_start;",
      "the grant looks only at the present cycle, as before the folded generator"),
diff -ruN -x __pycache__ a/tests/unit/pilot_tb.sv b/tests/unit/pilot_tb.sv
--- a/tests/unit/pilot_tb.sv
+++ b/tests/unit/pilot_tb.sv
@@ -0,0 +1,303 @@
+// Unit bench of the pilot loop with its gear shift, cycle by cycle against the model
+module pilot_tb;
+
+  localparam int SWITCH_ERRORS = 2048;
+  localparam int TRACK_OFFSET_P = 1;
+  localparam int TRACK_OFFSET_I = 1;
+
+  logic               core_clk = 1'b0;
+  logic               core_rst_n = 1'b0;
+  logic               in_valid = 1'b0;
+  logic signed [9:0]  in_i = '0;
+  logic signed [9:0]  in_q = '0;
+  logic               loop_closed = 1'b0;
+  logic [3:0]         gain_p = '0;
+  logic [3:0]         gain_i = '0;
+  logic               freq_load = 1'b0;
+  logic signed [23:0] freq_start = '0;
+  logic               locked = 1'b0;
+  logic               rot_valid;
+  logic signed [11:0] rot_i;
+  logic signed [11:0] rot_q;
+  logic signed [23:0] freq_now;
+
+  always #5 core_clk = ~core_clk;
+
+  pilot_loop dut (.*);
+
+  // the loop filter's inputs
+  wire       filter_err_valid = dut.u_filter.err_valid;
+  wire [3:0] filter_gain_p = dut.u_filter.gain_p;
+  wire [3:0] filter_gain_i = dut.u_filter.gain_i;
+
+  longint cycle = 0;
+  int     errors = 0;
+  int     gear_errors = 0;
+  int     samples = 0;
+  int     updates = 0;
+
+  // gear seen by the bench alone, and what the vectors reached
+  int     since_hold = 0;
+  logic   closed_before = 1'b0;
+  logic   open_before = 1'b0;
+  logic   started = 1'b0;
+  logic [23:0] last_start = '0;
+  logic [7:0]  last_gains = '0;
+  int     switches = 0;
+  int     tracking_errors = 0;
+  int     tracking_run = 0;
+  int     longest_tracking = 0;
+  int     top_p = 0;
+  int     top_i = 0;
+  int     saturated_p = 0;
+  int     saturated_i = 0;
+  int     load_clears = 0;
+  int     open_clears = 0;
+  int     reset_clears = 0;
+  int     early_loads = 0;
+  int     early_opens = 0;
+  int     early_resets = 0;
+  int     near_switch_holds = 0;
+  int     load_cycle_errors = 0;
+  int     fall_cycle_errors = 0;
+  int     held_loads = 0;
+  int     closes = 0;
+  int     tracking_writes = 0;
+  int     acquisition_writes = 0;
+  int     error_cycle_writes = 0;
+
+  // the lock as the vectors drove it
+  logic   locked_before = 1'b0;
+  logic   locked_two_before = 1'b0;
+  logic   tracking_at_fall = 1'b0;
+  logic   low_from_reset = 1'b0;
+  int     reset_low_errors = 0;
+  longint last_error = -10;
+  longint last_rise = -10;
+  longint last_fall = -10;
+  int     lock_clears = 0;
+  int     early_unlocks = 0;
+  int     unlocked_errors = 0;
+  int     reset_lows = 0;
+  int     rises_at_error [3] = '{0, 0, 0};
+  int     falls_at_error [3] = '{0, 0, 0};
+  int     single_lows = 0;
+  int     single_highs = 0;
+  int     unlocked_loads = 0;
+  int     unlocked_opens = 0;
+  int     rises_while_open = 0;
+
+  task automatic fail(input string text);
+    errors++;
+    if (errors <= 20) $display("pilot: cycle %0d: %s", cycle, text);
+  endtask
+
+  function automatic logic [3:0] plus_saturated(input logic [3:0] gain, input int offset);
+    return gain + offset > 15 ? 4'd15 : 4'(gain + offset);
+  endfunction
+
+  initial begin
+    string line;
+    string path;
+    int    file;
+    int    count;
+    int    kind;
+    int    header_switch;
+    int    header_p;
+    int    header_i;
+    int    in_fields [9];
+    int    want [7];
+    logic [3:0] gear_p;
+    logic [3:0] gear_i;
+    logic       hold;
+    logic       on_tracking;
+
+    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "pilot: no +vectors=FILE");
+    file = $fopen(path, "r");
+    if (file == 0) $fatal(1, "pilot: cannot open %s", path);
+    void'($fgets(line, file));
+    if ($fscanf(file, "%h %h %h %h\n", header_switch, header_p, header_i, count) != 4)
+      $fatal(1, "pilot: bad header in %s", path);
+    if (header_switch != SWITCH_ERRORS || header_p != TRACK_OFFSET_P || header_i != TRACK_OFFSET_I)
+      $fatal(1, "pilot: the model switches after %0d errors with offsets %0d %0d, the plan after %0d with %0d %0d",
+             header_switch, header_p, header_i, SWITCH_ERRORS, TRACK_OFFSET_P, TRACK_OFFSET_I);
+
+    @(negedge core_clk);
+    repeat (3) @(negedge core_clk);
+
+    for (int record = 0; record < count; record++) begin
+      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", kind,
+                  in_fields[0], in_fields[1], in_fields[2], in_fields[3], in_fields[4], in_fields[5],
+                  in_fields[6], in_fields[7], in_fields[8],
+                  want[0], want[1], want[2], want[3], want[4], want[5], want[6]) != 17) begin
+        $fatal(1, "pilot: short vector file at record %0d", record);
+      end
+
+      core_rst_n = kind != 1;
+      in_valid = in_fields[0][0];
+      in_i = in_fields[1][9:0];
+      in_q = in_fields[2][9:0];
+      loop_closed = in_fields[3][0];
+      gain_p = in_fields[4][3:0];
+      gain_i = in_fields[5][3:0];
+      freq_load = in_fields[6][0];
+      freq_start = in_fields[7][23:0];
+      locked = in_fields[8][0];
+      #1;
+
+      // this cycle's outputs
+      if ($isunknown({rot_valid, freq_now, filter_err_valid})) begin
+        fail("unknown rot_valid, freq_now or error strobe");
+      end else begin
+        if (rot_valid !== want[0][0]) fail($sformatf("rot_valid %b, model %b", rot_valid, want[0][0]));
+        if (rot_valid && (rot_i !== want[1][11:0] || rot_q !== want[2][11:0]))
+          fail($sformatf("rotated %0d %0d, model %0d %0d", rot_i, rot_q, $signed(want[1][11:0]),
+                         $signed(want[2][11:0])));
+        if (freq_now !== want[3][23:0])
+          fail($sformatf("freq_now %0d, model %0d", freq_now, $signed(want[3][23:0])));
+        if (filter_err_valid !== want[4][0])
+          fail($sformatf("filter error strobe %b, model %b", filter_err_valid, want[4][0]));
+        if (filter_err_valid && (filter_gain_p !== want[5][3:0] || filter_gain_i !== want[6][3:0]))
+          fail($sformatf("filter gains %0d %0d, model %0d %0d", filter_gain_p, filter_gain_i, want[5], want[6]));
+      end
+      if (kind == 0 && in_valid) samples++;
+      if (kind == 0 && filter_err_valid) updates++;
+
+      // The gear on the bench's own count: the programmed gains for the first SWITCH_ERRORS errors
+      // after a hold (a load, the loop open, the lock low or a reset), the tracking gains from the
+      // next one. An error in a hold's own cycle still takes the gear from before it.
+      if (kind == 1) begin
+        if (since_hold >= SWITCH_ERRORS) reset_clears++;
+        else if (since_hold > 0) early_resets++;
+        since_hold = 0;
+        tracking_run = 0;
+        closed_before = 1'b0;
+        open_before = 1'b0;
+        locked_before = 1'b0;
+        locked_two_before = 1'b0;
+        low_from_reset = 1'b1;
+        reset_low_errors = 0;
+      end else if (!$isunknown(filter_err_valid)) begin
+        hold = freq_load | ~loop_closed | ~locked;
+
+        // lock edges, and where they fall against the errors
+        if (locked && !locked_before) begin
+          last_rise = cycle;
+          if (last_error == cycle - 1) rises_at_error[2]++;
+          if (!loop_closed) rises_while_open++;
+          if (low_from_reset && reset_low_errors > 0) reset_lows++;
+          low_from_reset = 1'b0;
+        end
+        if (!locked && locked_before) begin
+          last_fall = cycle;
+          tracking_at_fall = since_hold >= SWITCH_ERRORS;
+          if (tracking_at_fall && last_error == cycle - 1) falls_at_error[2]++;
+        end
+        if (locked == locked_two_before && locked != locked_before) begin
+          if (locked) single_lows++;
+          else single_highs++;
+        end
+        if (!locked && freq_load) unlocked_loads++;
+        if (!locked && !loop_closed && closed_before) unlocked_opens++;
+        if (filter_err_valid) begin
+          last_error = cycle;
+          if (last_rise == cycle) rises_at_error[1]++;
+          if (last_rise == cycle - 1) rises_at_error[0]++;
+          if (tracking_at_fall && last_fall == cycle) falls_at_error[1]++;
+          if (tracking_at_fall && last_fall == cycle - 1) falls_at_error[0]++;
+          if (!locked) unlocked_errors++;
+          if (!locked && low_from_reset) reset_low_errors++;
+        end
+        if (started && {gain_p, gain_i} != last_gains) begin
+          if (since_hold >= SWITCH_ERRORS) tracking_writes++;
+          else acquisition_writes++;
+          if (filter_err_valid) error_cycle_writes++;
+        end
+        last_gains = {gain_p, gain_i};
+        started = 1'b1;
+        if (filter_err_valid) begin
+          if (!closed_before) fail("an error reached the filter while the loop was open");
+          on_tracking = since_hold >= SWITCH_ERRORS;
+          gear_p = on_tracking ? plus_saturated(gain_p, TRACK_OFFSET_P) : gain_p;
+          gear_i = on_tracking ? plus_saturated(gain_i, TRACK_OFFSET_I) : gain_i;
+          if (filter_gain_p !== gear_p || filter_gain_i !== gear_i) begin
+            gear_errors++;
+            fail($sformatf("gear: error %0d after the last hold%s on gains %0d %0d, not %0d %0d", since_hold + 1,
+                           hold ? ", in a hold's cycle" : "", filter_gain_p, filter_gain_i, gear_p, gear_i));
+          end
+          if (on_tracking) begin
+            if (since_hold == SWITCH_ERRORS) switches++;
+            tracking_errors++;
+            tracking_run++;
+            if (tracking_run > longest_tracking) longest_tracking = tracking_run;
+            if (gain_p == 14) top_p++;
+            if (gain_i == 14) top_i++;
+            if (gain_p == 15) saturated_p++;
+            if (gain_i == 15) saturated_i++;
+            if (freq_load) load_cycle_errors++;
+            if (!loop_closed && closed_before) fall_cycle_errors++;
+          end
+        end
+        if (freq_load) begin
+          if (freq_start == last_start) held_loads++;
+          last_start = freq_start;
+        end
+        if (loop_closed && open_before) closes++;
+        if (hold) begin
+          if (since_hold >= SWITCH_ERRORS - 1 && since_hold <= SWITCH_ERRORS) near_switch_holds++;
+          if (since_hold >= SWITCH_ERRORS) begin
+            if (freq_load) load_clears++;
+            else if (!loop_closed) open_clears++;
+            else lock_clears++;
+          end else if (since_hold > 0) begin
+            if (freq_load) early_loads++;
+            else if (!loop_closed) early_opens++;
+            else early_unlocks++;
+          end
+          since_hold = 0;
+          tracking_run = 0;
+        end else if (filter_err_valid) begin
+          since_hold++;
+        end
+        closed_before = loop_closed;
+        open_before = !loop_closed;
+        locked_two_before = locked_before;
+        locked_before = locked;
+      end
+
+      @(negedge core_clk);
+      cycle++;
+    end
+
+    if (samples == 0 || updates < 1000) fail($sformatf("too little checked: %0d samples, %0d errors", samples, updates));
+    if (switches < 5 || longest_tracking < 1000 || top_p < 10 || top_i < 10 || saturated_p < 10 || saturated_i < 10
+        || load_clears < 2 || open_clears < 2 || reset_clears < 1 || early_loads < 2 || early_opens < 1
+        || early_resets < 1 || near_switch_holds < 4 || load_cycle_errors < 1 || fall_cycle_errors < 1
+        || held_loads < 2 || closes < 3 || tracking_writes < 5 || acquisition_writes < 3 || error_cycle_writes < 2)
+      fail($sformatf("too little of the gear reached: %0d switches, longest run on the tracking gains %0d errors, tracking errors on gain_p 14 and 15 %0d %0d, on gain_i 14 and 15 %0d %0d, tracking cleared by %0d loads, %0d opens, %0d resets, count cleared by %0d loads, %0d opens, %0d resets, %0d holds at the switch, tracking errors in a load's cycle %0d, in the loop's fall %0d, %0d loads of the held frequency, %0d re-closes, gain writes %0d tracking, %0d acquiring, %0d in an error's cycle",
+                     switches, longest_tracking, top_p, saturated_p, top_i, saturated_i, load_clears, open_clears,
+                     reset_clears, early_loads, early_opens, early_resets, near_switch_holds, load_cycle_errors,
+                     fall_cycle_errors, held_loads, closes, tracking_writes, acquisition_writes, error_cycle_writes));
+    if (lock_clears < 3 || early_unlocks < 2 || reset_lows < 2 || unlocked_errors < 100
+        || rises_at_error[0] < 1 || rises_at_error[1] < 1 || rises_at_error[2] < 1
+        || falls_at_error[0] < 1 || falls_at_error[1] < 1 || falls_at_error[2] < 1
+        || single_lows < 3 || single_highs < 1 || unlocked_loads < 1 || unlocked_opens < 1 || rises_while_open < 1)
+      fail($sformatf("too little of the lock reached: tracking cleared by %0d falls, count cleared by %0d, %0d lows from reset over errors, %0d errors with the lock low, rises a cycle before, in and a cycle after an error's cycle %0d %0d %0d, falls while tracking %0d %0d %0d, %0d single low cycles, %0d single high, %0d loads and %0d opens with the lock low, %0d rises with the loop open",
+                     lock_clears, early_unlocks, reset_lows, unlocked_errors, rises_at_error[0], rises_at_error[1],
+                     rises_at_error[2], falls_at_error[0], falls_at_error[1], falls_at_error[2], single_lows,
+                     single_highs, unlocked_loads, unlocked_opens, rises_while_open));
+    if (errors == 0) begin
+      $display("UNIT pilot_loop PASS %0d samples, %0d errors, %0d switches, %0d errors on the tracking gains (longest run %0d, gain_p 14 and 15 %0d %0d, gain_i 14 and 15 %0d %0d), tracking cleared by %0d loads, %0d opens, %0d resets, count cleared by %0d loads, %0d opens, %0d resets, %0d holds at the switch, tracking errors in a load's cycle %0d and the loop's fall %0d, %0d held loads, %0d re-closes, %0d gain writes tracking, %0d acquiring, %0d in an error's cycle",
+               samples, updates, switches, tracking_errors, longest_tracking, top_p, saturated_p, top_i, saturated_i,
+               load_clears, open_clears, reset_clears, early_loads, early_opens, early_resets, near_switch_holds,
+               load_cycle_errors, fall_cycle_errors, held_loads, closes, tracking_writes, acquisition_writes,
+               error_cycle_writes);
+      $display("pilot: lock: tracking cleared by %0d falls, count cleared by %0d, %0d lows from reset over errors, %0d errors with the lock low, rises a cycle before, in and a cycle after an error's cycle %0d %0d %0d, falls while tracking %0d %0d %0d, %0d single low cycles, %0d single high, %0d loads and %0d opens with the lock low, %0d rises with the loop open",
+               lock_clears, early_unlocks, reset_lows, unlocked_errors, rises_at_error[0], rises_at_error[1],
+               rises_at_error[2], falls_at_error[0], falls_at_error[1], falls_at_error[2], single_lows,
+               single_highs, unlocked_loads, unlocked_opens, rises_while_open);
+    end else $display("UNIT pilot_loop FAIL %0d errors (%0d from the gear count), %0d samples", errors, gear_errors, samples);
+    $finish;
+  end
+
+endmodule
