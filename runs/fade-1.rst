fade-1: field runs with an antenna fade (review rows D2 and E2)
================================================================

While an antenna is out, its branch's timing and pilot loops run on noise and their integrators
wander. We ran ``field_fast`` with antenna B of both receivers out for one field and for three, on
the RTL of release 1.3, to see what happens when the signal comes back. The pilot loop comes back in
every case, within 2 to 31 segments. The timing loop does not always. A branch whose outputs slipped
by whole symbols while it was out comes back on labels that no longer fit the stream, and with the
acquisition gains held until the next found window, the segment-sync detector then sees data instead
of the sync and the integrator walks further. Receiver 1 fails every run this way. After the short
fade its branch B is realigned by the correlator but not by the time base, so the receiver adds B 20
symbols late for as long as the lock holds. After the long fade the integrator walks past -2,000 ppm
and the branch never finds a field sync again. The same happens at 28 units. Receiver 0's output passes
every run.

The cases
---------

The generator's variants take three new keys: ``fields``, ``outages`` (one pair of antenna outages a
receiver, in field positions) and ``modes`` (one string a receiver). Antenna B of each receiver fades,
so that A, the reference branch of both receivers from output field 3 on, stays present and the output
keeps its markers. Every other setting is that
of ``field_fast``: 200 ppm fast, carriers at +1,100 and -800 Hz, irregular delivery, and B 53 symbols
after A in receiver 0 and 27 before it in receiver 1.

.. list-table::
   :header-rows: 1

   * - variant
     - level (units)
     - B out (field position)
     - fields
     - modes (both receivers)
     - samples
   * - ``field_fast.fade``
     - 40
     - 2.5 to 3.5, over field sync 3
     - 6
     - ``000033``
     - 3,913,708
   * - ``field_fast.long_fade``
     - 40
     - 2.5 to 5.5, over field syncs 3 to 5
     - 10
     - ``0000001113``
     - 7,038,075
   * - ``field_fast.fade_low``
     - 28
     - as ``fade``
     - 6
     - ``000033``
     - 3,913,708
   * - ``field_fast.long_fade_low``
     - 28
     - as ``long_fade``
     - 10
     - ``0000001113``
     - 7,038,075

Each branch locks on field sync 2. In the short fade B misses only field sync 3, so its lock stays
high and B is never dropped. The weight unit keeps B's last found peak, so output field 3 carries B's
noise at B's usual weight and is not checked. Output fields 4 and 5 combine both branches again. In the
long fade the third missed window (field sync 5) drops B's lock and B's weight at once. Output fields 3
to 5 carry B's noise, A alone feeds fields 6 to 8, B acquires on field sync 6, finds 7, locks on 8 and
is combined again from the field boundary of 9.

The bench holds five fields at most with the release's buffers (4,194,304 stream words, 5.36 fields
of ``field_fast``). Six fields fit, but the long fade needs ten, because the lock needs two found
windows after the first, three missed windows drop it, and B must then acquire and lock again before a
field can be checked with both branches. The field build now sizes the stream buffer at 8,388,608
words. The checkers' symbol buffers follow it at half that, the field buffer holds one field as
before, and the figure tables hold 32 fields. Regenerated with the changed generator, ``tests/cases``,
``field_dead`` and ``field_fast.level40`` match their earlier files byte for byte, ECO 1's patches apply
to it unchanged, and the patched RTL equals release 1.3's. On the larger bench ``field_fast.level40``
gives release 1.3's log line for line, apart from the probe's lines and the CPU time (254 s).

What the bench checks
---------------------

The bench steps its lock prediction once a field for every branch. A field sync counts as missing when
its arrival lies inside the outage or within 2,400 cycles of it. The bench takes the outage's sample
numbers at four cycles a sample, while the streams are delivered 0.5% slower, so its edges lie up to
86,000 cycles (7,200 symbols) early at field position 5.5. The outages therefore begin and end half a field away from any field sync, and the
prediction is exact. After every field the bench reads ``BR_STATUS`` and ``FIELD_COUNT`` of each
branch, ``PEAK_LAG`` whenever the field sync was present, and ``PEAK_GAIN`` (within 15%) and
``PEAK_PHASE`` (within 2,600, 14 degrees) when it was found. For each output field whose mode is not 0
it reads ``RX_STATUS``, the weights (0x4000 on the single branch, or within 700 of the expected split),
``RX_DELAY`` (within one symbol) and ``RX_FILL``. It also fits every block of 256 output symbols to the
transmitted waveform and fails a block above 0.45 of a level rms, a scale more than 8% off, a turn beyond
15 degrees or a timing jump above 0.1 symbol. Fields of mode 0 are not judged at all.

``make field-runs`` would also apply ``scripts/field_summary.py``, which now leaves a faded branch out of
its hold and slip figures from the outage's start until it is back, and reports when it is back: four
segments in a row whose mean timing error and whose outputs gained on the transmitter both stay within
0.1 symbol. The release's six summaries are unchanged by this.

Results
-------

.. list-table:: Worst waveform block per checked output field, and the bench's verdict
   :header-rows: 1

   * - run
     - receiver 0 (branch 1 out)
     - receiver 1 (branch 3 out)
     - verdict
   * - ``fade``
     - 0.272 (4), 0.186 (5)
     - 17.6 (4), 6.80 (5), 204,849 symbol errors in field 4
     - FAIL, 3,278 errors
   * - ``long_fade``
     - 0.279 (6), 0.266 (7), 0.279 (8), 0.190 (9)
     - 0.271 (6), 0.259 (7), 0.280 (8), 0.191 (9) with A alone
     - FAIL, 18 errors
   * - ``fade_low``
     - 0.212 (4), 0.145 (5)
     - 14.6 (4), 0.369 (5) with A alone
     - FAIL, 3,219 errors
   * - ``long_fade_low``
     - 0.223 (6), 0.217 (7), 0.224 (8), 0.166 (9)
     - 0.215 (6), 0.222 (7), 0.212 (8), 0.158 (9) with A alone
     - FAIL, 21 errors

The bench's first errors in the two runs at 40 units::

  field 4 branch 3: PEAK_LAG 276, expected 256
  field 4 rx1: RX_DELAY -47, expected -27.25
  rx1: field 4 symbols 0+: 5.521 of a level rms from the transmitted waveform
  field 5 rx1: RX_DELAY -47, expected -27.25

  field 7 branch 3: BR_STATUS 0014, expected 0012
  field 7 branch 3: FIELD_COUNT 2, expected 3
  field 9 rx1: RX_STATUS 0015, expected 000d in bits 3:0
  field 9 rx1: weights 16384 0, expected about 8191 8193

The probe (``tests/field/fade_probe.sv``) logs each timing loop eight times a segment and each pilot
loop once a segment, with both gears, the lock and every window result. ``scripts/fade_probe.py``
counts segments from the antenna's return. The pilot integrator is back when it stays for four
segments inside the band that it kept over the 40 segments before the fade (371 to 779 Hz either
side). The timing loop is back when its segments' mean error and the outputs that they gain on the
transmitter both stay within 0.1 symbol for four segments.

.. list-table:: How far the loops wandered, and when they were back
   :header-rows: 1

   * - run, branch
     - timing integrator while out (ppm from the rate)
     - pilot integrator before, at most, at the return (Hz)
     - outputs gained at the return, at the next found window (symbols)
     - timing back (segment)
     - pilot back (segment)
   * - ``fade``, 1
     - -4.0 to +21.1
     - +1,129, +14,676, +14,647
     - +1, 0
     - 9
     - 2
   * - ``fade``, 3
     - -55.9 to -0.5
     - -760, +12,334, +12,323
     - -4, +20
     - 161, after the window of field 4
     - 7
   * - ``long_fade``, 1
     - -32.3 to +27.9
     - +1,136, +43,695, +43,695
     - -4, 0 (realigned on acquisition)
     - 36
     - 4
   * - ``long_fade``, 3
     - -92.7 to +18.7
     - -848, +41,026, +41,026
     - -29, never found
     - never (2,027 symbols lost by the end)
     - 26
   * - ``fade_low``, 1
     - -3.0 to +17.0
     - +1,120, +13,926, +13,926
     - 0, 0
     - 13
     - 7
   * - ``fade_low``, 3
     - -5.1 to +46.2
     - -771, +13,481, +13,481
     - +3, +28
     - 34, lost again after field 4's window
     - 7
   * - ``long_fade_low``, 1
     - -20.2 to +94.0
     - +1,122, +43,853, +43,853
     - +22, +15 (realigned at lag 234)
     - 401
     - 15
   * - ``long_fade_low``, 3
     - -27.3 to +16.4
     - -832, +41,398, +41,398
     - -5, never found
     - never (2,363 symbols gained by the end)
     - 31

Noise alone moves the timing integrator by less than 100 ppm over three fields, but the pilot
integrator reaches 12 to 15 kHz in one field and 41 to 44 kHz in three, well outside the 20 kHz of the
plan's pull-in range. It still comes back in a few segments in every run: on the tracking gains after
the short fade, where the lock never fell, and on the acquisition gains after the long one.

Short fade, receiver 1
~~~~~~~~~~~~~~~~~~~~~~

Branch 3 lost 4 symbols while out. From the missed window of field 3 to the found window of field 4
the timing gear holds its acquisition gains (``wait`` below), and with labels 4 symbols off the
segment-sync detector sees data. The integrator walks between -623 and +968 ppm, and the outputs gain
24 symbols before field 4's window. That window finds the field sync at lag 276 and realigns the labels.
The loop pulls in within two segments and takes its tracking gains 16 segments later. The time base,
however, loads the read pointer of a branch only when it requests it, and B stays requested because its
lock never fell. So receiver 1 keeps reading B 20 symbols after A, which ``RX_DELAY`` shows (-47 against
-27.25), and its output is lost until something drops B's lock. Branch 1 in receiver 0 lost no whole
symbol (the +1 at its return is its timing error of 0.44 symbol rounding up), its integrator stayed
between -262 and +69 ppm, and receiver 0 passes.

.. list-table:: ``field_fast.fade``, branch 3, segments from the return (``scripts/fade_probe.py``)
   :header-rows: 1

   * - segment
     - timing error (symbol)
     - gained
     - integrator (ppm)
     - gear, wait
     - pilot integrator (Hz)
     - lock
   * - -1
     - +0.254
     - 0.0
     - -23.2
     - 0, 1
     - +12,323
     - 1
   * - 0
     - +0.273
     - 0.0
     - -12.9
     - 0, 1
     - +11,254
     - 1
   * - 2
     - +0.203
     - +0.1
     - +7.4
     - 0, 1
     - +1,578
     - 1
   * - 9
     - +0.316
     - +0.4
     - +318.9
     - 0, 1
     - -795
     - 1
   * - 42
     - (slipping)
     - -0.5
     - -622.7
     - 0, 1
     - about -800
     - 1
   * - 87
     - (slipping)
     - +0.8
     - +958.5
     - 0, 1
     - about -800
     - 1
   * - 156
     - +0.172
     - 0.0
     - -94.8
     - 0, 0
     - -652
     - 1
   * - 172
     - +0.108
     - 0.0
     - -24.9
     - 1, 0
     - -926
     - 1

Long fade, receiver 1
~~~~~~~~~~~~~~~~~~~~~

Branch 3 lost 29 symbols while out. After the return its integrator reached -950 ppm in 26 segments,
-1,600 ppm in 52 and then stayed between -1,150 and -3,520 ppm to the end of the run, up to 17 times the
timing loop's 200 ppm range. At that rate the correlator finds no field sync. The two windows that its
acquisition opened (at field positions 7.0 and 8.9) found no peak, no alignment ever came, so the gear
kept its acquisition gains, and nothing reloads the integrator: only a write of ``TIMING_RATE_HI``, a
loop opened and closed again, or a reset does. The branch is lost until software acts. Receiver 1's
output from A alone passes every checked block, and only its status and weights in field 9 fail,
because B never comes back. Branch 1 lost 4 symbols, its integrator stayed between -230 and +601 ppm
after the return, it acquired on field sync 6 and locked on 8, and receiver 0 combines both branches
in field 9 as predicted.

At 28 units
~~~~~~~~~~~

The short fade fails in receiver 1 again, and further. Branch 3 gained 3 symbols while out and 28 by
field 4's window, which found the field sync at lag 283. Its integrator stood at +795 ppm at that
window, and at the lowest loop gain the 16 acquisition segments after the realignment did not bring it
back into range. On the tracking gains it then held between +750 and +920 ppm and gained 0.6 symbol a
segment, 258 symbols by the end. When B's buffer gap left its bounds the time base dropped B and
restarted its acquisition (lock low at field position 4.99), so output field 5 came from A alone, which
passes its blocks (0.369) but not the status and weights that mode 3 expects. Branch 1 gained no
symbol, came back in 13 segments, and receiver 0 passes with 0.212 and 0.145. The pilot integrators
reached +13,926 and +13,481 Hz and were back in their bands 7 segments after the return.

The long fade at 28 units ends as at 40. Branch 3 lost 5 symbols while out, its integrator walked to
+3,246 ppm after the return, and it never found a field sync again (2,363 symbols gained by the end).
Branch 1 gained 22 symbols while out, the most of any run (its integrator rose to +94 ppm while
out). It acquired on field sync 6, but its labels drifted by 22 symbols before field
7's window, which found the field sync at lag 234 with 84.8% of the expected peak, just under the bench's
bound of 85%, and realigned it. It locked on field sync 8, and receiver 0 combines both branches in field 9,
so receiver 0's output passes every checked block (0.166 to 0.224).

Run times
---------

Each run is one simulator process, with the probe bound in.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - CPU (s)
   * - ``field_fast.fade``
     - 15,733,665
     - 331
   * - ``field_fast.long_fade``
     - 28,293,621
     - 593
   * - ``field_fast.fade_low``
     - 15,733,665
     - 304
   * - ``field_fast.long_fade_low``
     - 28,293,621
     - 564

The runs were made with::

  make field-bench FIELD_PROBES=tests/field/fade_probe.sv FIELD_JOBS=3
  make field-run-field_fast.fade FIELD_PROBES=tests/field/fade_probe.sv    # and the other three
  python3 scripts/field_summary.py --dir build/field-eco1 --cases build/field-eco1/cases \
    field_fast.fade field_fast.long_fade field_fast.fade_low field_fast.long_fade_low
  python3 scripts/fade_probe.py build/field-eco1/field_fast.fade.log --run field_fast.fade \
    --cases build/field-eco1/cases-fade

The bench was built from ECO 1's patched copy of the RTL (``build/eco1/src/rtl``, which the root
Makefile gives the field runs), equal to release 1.3's, with the fade probe bound in. The build took
5.5 minutes on three jobs. The summary of the four runs is ``build/field-eco1/fade-summary.txt`` and
the probe's tables are ``build/field-eco1/field_fast.*.fade.txt``. The summary counts its segments in
blocks of eight probe lines from the return, so its pull-in figures differ from the table's by a few
segments. For branch 3 of ``long_fade_low`` it finds four quiet segments from segment 151, where the
integrator crosses zero on its walk from -750 to +3,250 ppm.

Every run fails, so none joins ``FIELD_VARIANT_RUNS``. The cases are kept as found, and nothing of the
RTL or the bench was changed.

Not checked
-----------

The output fields that carry a faded antenna's noise are not judged, nor is the time base's behaviour
inside them. The bench cannot know where a branch that slipped realigns, so after a slip it reports the
lag, gain and phase against the unslipped stream. No run fades receiver 1's reference branch or both
antennas of one receiver, fades for two fields (where the lock holds but the pilot wanders twice as
far), or runs at 48 units. The pilot loop's figures come from the probe only, because no bench check
reads its frequency.
