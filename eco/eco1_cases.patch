--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -76,6 +76,10 @@
 # by 1 to 3 cycles, with the samples after it following at 4 cycles until the grid catches up.
 DELIVERY = dict(spacing=4.02, jitter=3, chance=0.03)
 
+# A field of FIELD_SEGMENTS segments repeats at this rate (3,234 Hz), so a carrier offset of a whole
+# number of field rates meets every field sync at the same phase.
+FIELD_RATE_HZ = 129.15e6 / stimulus.CYCLES_PER_SYMBOL / (FIELD_SEGMENTS * stimulus.SEGMENT_SYMBOLS)
+
 # Each case holds as few fields as its runs need: a branch locks on its third field sync, and a
 # receiver combines from the next field boundary, 256 symbols after that field sync arrives. tail is
 # the number of symbols after the last field sync.
@@ -127,13 +131,17 @@
                      reference=1, start=(2, 2)),
         )),
     # field syncs on lags 1 and then 511 in receiver 0, on 510 and then 0 in receiver 1; branch 0
-    # with both loops open at 170 degrees, so that its on-time parity decisions need the first PN63
-    # and its timing error detector, which would see the symbols inverted, stays out
+    # with both loops open, so that its on-time parity decisions need the first PN63 and its timing
+    # error detector, which would see the symbols turn, stays out. Branch 0's down-converter is seven
+    # field rates off (22.6 kHz), which turns the middle PN63 by about 50 degrees against the first and
+    # meets both found field syncs at one phase. Its on-time first sums lie at 46 and 48 degrees, just
+    # past the diagonal, where the Q axis decides right and the I axis would not.
     "window_edge": dict(
         seed=606, fields=4, tail=1000, rate_ppm=0.0, copy=None,
         receivers=(
             receiver(0.0, 0.0, 120, False,
-                     antenna(1, 170.0, 1.0, 30.0, pilot_open=True, timing_open=True),
+                     antenna(1, 96.0, 1.0, 30.0, pilot_open=True, timing_open=True,
+                             offset_hz=7 * FIELD_RATE_HZ),
                      antenna(21, 40.0, 0.9, 30.0), "0000",
                      steps=((1, 1664, -255), (3, 1664, 255))),
             receiver(0.0, 30.0, 120, True,
@@ -143,17 +151,21 @@
     # carrier starting at 170 and 190 degrees, an even first window in receiver 0 and an odd one in 1;
     # the field syncs about half a symbol off the first on-time samples, where the exact magnitude
     # moves the peak to the lag before the approximate one in branches 1 and 2 and to the lag after
-    # it in branch 0, and branch 0 with its pilot loop open, so that its correlation keeps the
-    # carrier's phase (140 degrees)
+    # it in branch 0. Branches 0 and 2 run with their pilot loops open behind down-converters 26.3
+    # and 18 kHz off, so that the middle PN63 turns by about 55 and 38 degrees against the first.
+    # Branch 0's on-time first sum then lies at 42 degrees, where its larger axis decides wrongly and
+    # the refined lag's sums decide right, and branch 2's early first sum lies at 75 degrees, where
+    # the Q axis decides right and the I axis would not.
     "parity": dict(
         seed=707, fields=2, tail=1000, rate_ppm=0.0, copy=None,
         receivers=(
             receiver(0.0, 170.0, 120, True,
-                     antenna(2, -30.0, 1.0, 30.0, pilot_open=True, shift=0.5),
+                     antenna(2, 8.0, 1.0, 30.0, pilot_open=True, shift=0.54, offset_hz=26300.0),
                      antenna(15, 20.0, 0.85, 30.0, shift=0.5),
                      "00"),
             receiver(0.0, 190.0, 120, False,
-                     antenna(9, 0.0, 0.85, 30.0, shift=0.49), antenna(1, -20.0, 1.0, 30.0, shift=0.49),
+                     antenna(9, 40.0, 0.85, 30.0, pilot_open=True, shift=0.53, offset_hz=18000.0),
+                     antenna(1, -20.0, 1.0, 30.0, shift=0.49),
                      "00"),
         )),
     # stream 1 one cycle after stream 0 and one cycle later again every 2,500 samples. Six fields
@@ -371,8 +383,10 @@
         transmitters.append(tx)
         write_hex(os.path.join(outdir, "%s.rx%d.symbols.hex" % (name, r)), header,
                   (tx.levels.astype(np.int64) + 7) // 2, 1)
-        carrier = dict(offset=rx["carrier_hz"] / 129.15e6, phase=rx["carrier_phase"])
         for k, ant in enumerate(rx["antennas"]):
+            # each antenna has a down-converter of its own, which may add an offset to the receiver's
+            carrier = dict(offset=(rx["carrier_hz"] + ant.get("offset_hz", 0.0)) / 129.15e6,
+                           phase=rx["carrier_phase"])
             ant["delay"] = int(ant["delay"]) + (0.5 + rx["start"][k] / 4.0) / 3.0 + ant.get("shift", 0.0)
             if "start_error" in ant:
                 error = start_error(tx, ant, rx["start"][k], symbol_cycles) - ant["start_error"]
