#!/usr/bin/env python3
"""Write the testbench's input streams and expected figures to tests/cases/."""

import argparse
import copy
import multiprocessing
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stimulus  # noqa: E402
import vfe  # noqa: E402

FIELD_SEGMENTS = 4
LEVEL_UNIT = 32.0          # input units per 8-VSB level unit at gain 1

def design_taps():
    """Correlator length, from the design constants package."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "common",
                        "vfe_pkg.sv")
    with open(path) as package:
        match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)", package.read())
    return int(match.group(1))


TAPS = design_taps()
REF_GAP = 256
MAX_FIELDS = 16

# Figure layout, shared with tb/vfe_tb_pkg.sv. Receiver r's figures start at RX_BASE + 16 r,
# stream K's at STREAM_BASE + 16 K, and the per-field tables hold 32 fields each.
GLOBAL_FIGURES = ["version", "samples", "streams", "field_segments", "fields", "symbol_cycles_q16"]
RX_FIGURES = ["ratio_q24", "reference", "delay_q8", "scale_ab_q8", "symbols", "inverted", "source",
              "lead", "weight_a", "gap_a", "gap_b"]
STREAM_FIGURES = ["start", "slip", "delay_q16", "gain_q14", "gain_peak", "phase_peak", "dead",
                  "outage_first", "outage_last", "scale_q8", "source", "pilot_open", "timing_open"]
RX_BASE = 16
STREAM_BASE = 64
ARRIVAL_BASE = 128         # cycle of field f's first field-sync symbol at stream K: + 32 K + f
LAG_BASE = 256             # expected window lag of field f at stream K, bit 9 when found
MODE_BASE = 384            # expected weighting of output field f of receiver r: + 32 r + f


def antenna(delay, phase, gain, snr_db=30.0, **extra):
    """An antenna whose delay is delay whole symbols plus the fraction that its stream's start gives.

    The branch's first on-time samples fall half an input interval after the input grid, and the
    timing loop needs about 15 segments to pull in a phase error, more than a run lasts. The fraction
    (1/2 + start/4) / 3 of a symbol puts the field syncs where the first on-time samples fall.
    """
    entry = dict(delay=delay, phase=phase, gain=gain, snr_db=snr_db)
    entry.update(extra)
    return entry


def receiver(carrier_hz, carrier_phase, lead, first_inverted, a, b, modes, reference=0,
             start=(0, 0), slip=(0, 0), steps=()):
    """One receiver: its transmitter's frame, its two antennas and what its output should show.

    modes has one digit per field for the output field that it starts: 0 not checked, 1 branch A alone,
    2 branch B alone, 3 both. reference is the branch (0 A, 1 B) whose input count the output follows.
    steps are delay changes common to both antennas, as (field, symbols before its field sync, delta).
    slip makes a stream one cycle later every slip samples, taken at the later instants as well, so
    the antenna's delay grows.
    """
    return dict(carrier_hz=carrier_hz, carrier_phase=carrier_phase, lead=lead,
                first_inverted=first_inverted, antennas=(a, b), modes=modes, reference=reference,
                start=start, slip=slip, steps=tuple(steps))


# Down-converter delivery of the irregular cases, within the interface page's limits: a clock 0.5%
# slower than a quarter of core_clk (mean spacing 4.02 cycles), and now and then a sample held back
# by 1 to 3 cycles, with the samples after it following at 4 cycles until the grid catches up.
DELIVERY = dict(spacing=4.02, jitter=3, chance=0.03)

# A field of FIELD_SEGMENTS segments repeats at this rate (3,234 Hz), so a carrier offset of a whole
# number of field rates meets every field sync at the same phase.
FIELD_RATE_HZ = 129.15e6 / stimulus.CYCLES_PER_SYMBOL / (FIELD_SEGMENTS * stimulus.SEGMENT_SYMBOLS)

# Each case holds as few fields as its runs need: a branch locks on its third field sync, and a
# receiver combines from the next field boundary, 256 symbols after that field sync arrives. tail is
# the number of symbols after the last field sync.
CASES = {
    # both receivers at exactly clk/12, different channels, delays of both signs
    "workload": dict(
        seed=101, fields=4, tail=1300, rate_ppm=0.0, copy=None,
        receivers=(
            receiver(1200.0, 10.0, 120, False,
                     antenna(3, 30.0, 1.0, 30.0), antenna(40, -75.0, 0.7, 28.0), "0003",
                     start=(0, 1)),
            receiver(-900.0, -40.0, 140, True,
                     antenna(20, 100.0, 0.8, 29.0), antenna(5, 200.0, 1.0, 30.0), "0003",
                     start=(2, 3)),
        )),
    # receiver 0's streams, copied to receiver 1, for the reset and configuration runs
    "traffic": dict(
        seed=202, fields=4, tail=1000, rate_ppm=20.0, copy="mirror",
        receivers=(
            receiver(700.0, 0.0, 600, False,
                     antenna(1, 15.0, 0.9, 30.0), antenna(12, 140.0, 0.8, 30.0), "0000",
                     start=(1, 1)),
        )),
    # antenna A dead in receiver 0, antenna B in receiver 1, transmitter 15 ppm slow, and a
    # down-converter clock 0.5% slower than a quarter of core_clk, whose samples reach the pins
    # irregularly (DELIVERY)
    "dead_antenna": dict(
        seed=303, fields=4, tail=1300, rate_ppm=15.0, copy="swap", delivery=DELIVERY,
        receivers=(
            receiver(-500.0, 50.0, 120, False,
                     antenna(2, 0.0, 1.0, 30.0, dead=True), antenna(9, 60.0, 0.9, 30.0),
                     "0002", reference=1),
        )),
    # lock dropped after the first lock: the reference in receiver 0, the other branch in receiver 1
    "lock_loss": dict(
        seed=404, fields=5, tail=850, rate_ppm=-10.0, copy="mirror",
        receivers=(
            receiver(300.0, 0.0, 120, False,
                     antenna(2, 10.0, 1.0, 30.0), antenna(30, -50.0, 0.9, 30.0), "00020"),
        )),
    # delay difference at the combine bound (252) in receiver 0 and one past it (-253) in receiver 1
    "delay_edge": dict(
        seed=505, fields=4, tail=1300, rate_ppm=0.0, copy=None,
        receivers=(
            receiver(400.0, 0.0, 120, False,
                     antenna(2, 20.0, 1.0, 30.0), antenna(254, -20.0, 0.9, 30.0), "0003"),
            receiver(-600.0, 0.0, 120, True,
                     antenna(256, 0.0, 0.9, 30.0), antenna(3, 75.0, 1.0, 30.0), "0002",
                     reference=1, start=(2, 2)),
        )),
    # field syncs on lags 1 and then 511 in receiver 0, on 510 and then 0 in receiver 1; branch 0
    # with both loops open, so that its on-time parity decisions need the first PN63 and its timing
    # error detector, which would see the symbols turn, stays out. Branch 0's down-converter is seven
    # field rates off (22.6 kHz), which turns the middle PN63 by about 50 degrees against the first and
    # meets both found field syncs at one phase. Its on-time first sums lie at 46 and 48 degrees, just
    # past the diagonal, where the Q axis decides right and the I axis would not.
    "window_edge": dict(
        seed=606, fields=4, tail=1000, rate_ppm=0.0, copy=None,
        receivers=(
            receiver(0.0, 0.0, 120, False,
                     antenna(1, 96.0, 1.0, 30.0, pilot_open=True, timing_open=True,
                             offset_hz=7 * FIELD_RATE_HZ),
                     antenna(21, 40.0, 0.9, 30.0), "0000",
                     steps=((1, 1664, -255), (3, 1664, 255))),
            receiver(0.0, 30.0, 120, True,
                     antenna(6, 0.0, 0.9, 30.0), antenna(2, -60.0, 1.0, 30.0), "0000",
                     steps=((1, 1664, 254), (3, 1664, -256))),
        )),
    # carrier starting at 170 and 190 degrees, an even first window in receiver 0 and an odd one in 1;
    # the field syncs about half a symbol off the first on-time samples, where the exact magnitude
    # moves the peak to the lag before the approximate one in branches 1 and 2 and to the lag after
    # it in branch 0. Branches 0 and 2 run with their pilot loops open behind down-converters 26.3
    # and 18 kHz off, so that the middle PN63 turns by about 55 and 38 degrees against the first.
    # Branch 0's on-time first sum then lies at 42 degrees, where its larger axis decides wrongly and
    # the refined lag's sums decide right, and branch 2's early first sum lies at 75 degrees, where
    # the Q axis decides right and the I axis would not.
    "parity": dict(
        seed=707, fields=2, tail=1000, rate_ppm=0.0, copy=None,
        receivers=(
            receiver(0.0, 170.0, 120, True,
                     antenna(2, 8.0, 1.0, 30.0, pilot_open=True, shift=0.54, offset_hz=26300.0),
                     antenna(15, 20.0, 0.85, 30.0, shift=0.5),
                     "00"),
            receiver(0.0, 190.0, 120, False,
                     antenna(9, 40.0, 0.85, 30.0, pilot_open=True, shift=0.53, offset_hz=18000.0),
                     antenna(1, -20.0, 1.0, 30.0, shift=0.49),
                     "00"),
        )),
    # stream 1 one cycle after stream 0 and one cycle later again every 2,500 samples. Six fields
    # take every branch past the timing loop's switch to its tracking gains, 16 segments after its
    # first alignment, and through the writes of the held gains and field length after it. Antenna B
    # fades to noise from field position 3.5 to 4.25, over field sync 4, so that its branch coasts,
    # misses a window with its lock held, waits and aligns again on field sync 5. A carries the
    # output alone from the fade on, and the modes follow the receiver chapter's rule (output_modes).
    "drift": dict(
        seed=808, fields=6, tail=1300, rate_ppm=0.0, copy="mirror",
        receivers=(
            receiver(-1000.0, 0.0, 120, False,
                     antenna(3, 0.0, 1.0, 30.0), antenna(7, 110.0, 0.9, 30.0, outage_fields=(3.5, 4.25)),
                     "000001", start=(0, 1), slip=(0, 2500)),
        )),
    # equal gains, so that the scale stays put when one branch is dropped. At 40 dB the peak gains
    # of field 2 come out 6956 and 6957, a pair whose division needs bit 3 of their sum to decide
    # one quotient bit, so the weights that the output combines with depend on it
    "drop": dict(
        seed=923, fields=4, tail=1400, rate_ppm=0.0, copy="mirror",
        receivers=(
            receiver(500.0, 0.0, 120, False,
                     antenna(1, -30.0, 1.0, 40.0), antenna(19, 60.0, 1.0, 40.0), "0003"),
        )),
}


# Runs at the reset field length of 313 segments, generated into build/field/cases at build time
# (about 80 MB a case) and run without the reference model. Each antenna's on-time samples start
# start_error symbols off at the first detector sample after its first alignment, on the side to
# which the rate offset pushes them. rate_ppm is the symbol period's offset, so -200 is a transmitter
# 200 ppm fast.
FIELD_CASES = {
    # symbol rate 200 ppm above nominal, unequal delays of both signs, every stream irregular
    "field_fast": dict(
        seed=1101, field_segments=313, fields=5, tail=2600, rate_ppm=-200.0, copy=None,
        delivery=DELIVERY,
        receivers=(
            receiver(1100.0, 35.0, 120, False,
                     antenna(4, 20.0, 1.0, 30.0, start_error=0.25),
                     antenna(57, -80.0, 0.9, 29.0, start_error=0.25), "00033", start=(1, 2)),
            receiver(-800.0, 150.0, 150, True,
                     antenna(33, 60.0, 0.9, 30.0, start_error=0.25),
                     antenna(6, -120.0, 1.0, 28.0, start_error=0.25), "00033", start=(3, 0)),
        )),
    # symbol rate 200 ppm below nominal
    "field_slow": dict(
        seed=1202, field_segments=313, fields=5, tail=2600, rate_ppm=200.0, copy=None,
        delivery=DELIVERY,
        receivers=(
            receiver(-1150.0, -60.0, 140, True,
                     antenna(21, 45.0, 0.9, 29.0, start_error=-0.25),
                     antenna(2, 170.0, 1.0, 30.0, start_error=-0.25), "00033", start=(0, 3)),
            receiver(650.0, 100.0, 120, False,
                     antenna(9, -30.0, 1.0, 30.0, start_error=-0.25),
                     antenna(80, 75.0, 0.9, 28.0, start_error=-0.25), "00033", start=(2, 1)),
        )),
    # antenna A dead in receiver 0 and B in receiver 1, symbol rate 100 ppm above nominal
    "field_dead": dict(
        seed=1303, field_segments=313, fields=5, tail=2600, rate_ppm=-100.0, copy="swap",
        delivery=DELIVERY,
        receivers=(
            receiver(-500.0, 50.0, 120, False,
                     antenna(2, 0.0, 1.0, 30.0, dead=True),
                     antenna(12, 60.0, 0.9, 30.0, start_error=0.25), "00022", reference=1),
        )),
}

# outages of antennas A and B of one receiver, in field positions
SHORT_FADE = (None, (2.5, 3.5))
LONG_FADE = (None, (2.5, 5.5))
TWO_FIELD_FADE = (None, (2.5, 4.5))
REFERENCE_FADE = ((3.5, 5.5), None)
BOTH_FADE = ((3.5, 4.5), (3.5, 4.6))
BOTH_LONG_FADE = ((2.5, 5.5), (2.5, 5.6))
BURST_FADE = ((5.3, 6.1), (2.5, 3.5))
NO_FADE = (None, None)
FIELD_RUN_SYMBOLS = 313 * stimulus.SEGMENT_SYMBOLS


def window_position(field, lag):
    """Field position at which lag of field sync field's correlator window arrives (lag 256 is the
    field sync itself)."""
    return field + (lag - 256) / FIELD_RUN_SYMBOLS


# Variants of the field cases, each written under its base case's name into a folder of its own, so
# that the bench runs it with the base's test name. level_unit replaces LEVEL_UNIT, rail the input's
# largest code (511, the 10-bit rail), snr_db every antenna's ratio, rate_ppm with start_error moves the
# offset to the other side, and size_ppm sizes the streams. The signal-to-noise ratio scales the same
# draws of the generator, so a quiet case keeps the data and the delivery. fields, outages (one pair
# of antenna outages a receiver, in field positions) and modes (one string a receiver) replace those
# of the base, and a case with more fields takes other draws. delays replaces the antennas' whole
# symbols of delay (one pair a receiver), and delay_steps gives one pair a receiver of (field position,
# symbols) by which an antenna's delay steps.
FIELD_VARIANTS = {
    # the highest and the lowest specified level (input units per level unit)
    "field_fast.high": dict(base="field_fast", level_unit=48.0),
    "field_fast.low": dict(base="field_fast", level_unit=28.0),
    # levels in between, and 32 and 40 units with the rails where 48 units puts them (511 * level / 48),
    # which clips the same share of the codes at a lower level
    "field_fast.level36": dict(base="field_fast", level_unit=36.0),
    "field_fast.level40": dict(base="field_fast", level_unit=40.0),
    "field_fast.level44": dict(base="field_fast", level_unit=44.0),
    "field_fast.rail32": dict(base="field_fast", rail=341),
    "field_fast.rail40": dict(base="field_fast", level_unit=40.0, rail=426),
    # field_fast's channels with field_slow's seed, and field_slow's with field_fast's
    "field_fast.seed1202": dict(base="field_fast", seed=1202),
    "field_slow.seed1101": dict(base="field_slow", seed=1101),
    # field_fast with the transmitter 200 ppm slow, every draw as in field_fast; the streams end
    # about 420 symbols earlier
    "field_fast.flip": dict(base="field_fast", rate_ppm=200.0, size_ppm=-200.0, start_error=-0.25),
    # field_fast with 60 dB at every antenna
    "field_fast.quiet": dict(base="field_fast", snr_db=60.0),
    # Antenna B of both receivers fades to noise between field positions 2.5 and 3.5, so that its
    # branch misses field sync 3 and keeps its lock. A carries the output alone until B is weighted
    # again from field 6. At 40 and 28 units. The modes of the fade variants follow the receiver
    # chapter's rule (output_modes).
    "field_fast.fade": dict(base="field_fast", level_unit=40.0, fields=7, outages=(SHORT_FADE,) * 2),
    "field_fast.fade_low": dict(base="field_fast", level_unit=28.0, fields=7, outages=(SHORT_FADE,) * 2),
    # The same antennas out over field syncs 3 to 5. The third missed window drops the branch's lock,
    # and the branch locks again on field sync 8.
    "field_fast.long_fade": dict(base="field_fast", level_unit=40.0, fields=10, outages=(LONG_FADE,) * 2),
    "field_fast.long_fade_low": dict(base="field_fast", level_unit=28.0, fields=10, outages=(LONG_FADE,) * 2),
    # Antenna A, the reference, out over field syncs 4 and 5 in both receivers, from output field 3
    # on, where both branches are combined. B carries the output and takes over the reference.
    "field_fast.ref_fade": dict(base="field_fast", level_unit=40.0, fields=9, outages=(REFERENCE_FADE,) * 2),
    # both antennas of receiver 0 out over field sync 4, A back first, receiver 1 untouched
    "field_fast.both_fade": dict(base="field_fast", level_unit=40.0, fields=8, outages=(BOTH_FADE, NO_FADE)),
    # antenna B out over field syncs 3 and 4, where its lock holds, with the transmitter 200 ppm fast
    "field_fast.two_fade": dict(base="field_fast", level_unit=40.0, fields=8, outages=(TWO_FIELD_FADE,) * 2),
    # the short fade at the highest specified level
    "field_fast.fade48": dict(base="field_fast", level_unit=48.0, fields=7, outages=(SHORT_FADE,) * 2),
    # Antenna B out from field position 3.5 until lag 200 of field sync 4's window in receiver 0, and
    # until 100 symbols before that window opens in receiver 1, so that the window finds the field
    # sync while the returning branch's loops have barely started again.
    "field_fast.window_fade": dict(base="field_fast", level_unit=40.0, fields=8,
                                   outages=((None, (3.5, window_position(4, 200))),
                                            (None, (3.5, window_position(4, -100))))),
    # Receiver 0 only: B out from 2.5 to 3.5 as in fade, then A, the only weighted antenna, from 5.3 to
    # 6.1 while B waits for its boundary, so that B, held and ready, carries the output from A's first
    # absent sample
    "field_fast.fade_burst": dict(base="field_fast", level_unit=40.0, fields=10,
                                  outages=(BURST_FADE, NO_FADE)),
    # B 100 symbols ahead of A in both receivers, and the one-field fade of B
    "field_fast.fade_lead": dict(base="field_fast", level_unit=40.0, fields=7, delays=((104, 4), (106, 6)),
                                 outages=(SHORT_FADE,) * 2),
    # both_fade at the lowest specified level
    "field_fast.both_fade_low": dict(base="field_fast", level_unit=28.0, fields=8, outages=(BOTH_FADE, NO_FADE)),
    # both antennas of receiver 0 out over field syncs 3 to 5, so that both locks fall, B back a tenth of
    # a field after A; both lock again on field sync 8, and field 9 is the first one combined again
    "field_fast.both_long_fade": dict(base="field_fast", level_unit=40.0, fields=11,
                                      outages=(BOTH_LONG_FADE, NO_FADE)),
    # antenna B's delay steps by 4 symbols at field position 3.5 in receiver 0 and by -4 in receiver 1,
    # while both branches are combined
    "field_fast.delay_step": dict(base="field_fast", level_unit=40.0, fields=7,
                                  delay_steps=((None, (3.5, 4)), (None, (3.5, -4)))),
}


def field_base(name):
    """The base case of a field run, which is also the bench's test name."""
    return FIELD_VARIANTS[name]["base"] if name in FIELD_VARIANTS else name


def field_case(name):
    """A field case, with its variant's changes applied."""
    if name not in FIELD_VARIANTS:
        return FIELD_CASES[name]
    changes = FIELD_VARIANTS[name]
    case = copy.deepcopy(FIELD_CASES[changes["base"]])
    for key in ("seed", "fields", "rate_ppm", "size_ppm", "level_unit", "rail"):
        if key in changes:
            case[key] = changes[key]
    for rx, spans in zip(case["receivers"], changes.get("outages", ())):
        for ant, span in zip(rx["antennas"], spans):
            if span:
                ant["outage_fields"] = span
    for rx, delays in zip(case["receivers"], changes.get("delays", ())):
        for ant, delay in zip(rx["antennas"], delays):
            ant["delay"] = delay
    for rx, steps in zip(case["receivers"], changes.get("delay_steps", ())):
        for ant, step in zip(rx["antennas"], steps):
            if step:
                ant["delay_steps"] = (step,)
    for rx, modes in zip(case["receivers"], changes.get("modes", ())):
        rx["modes"] = modes
    if "outages" in changes or "delay_steps" in changes:
        assert case["copy"] is None
        modes = [output_modes(case, r) for r in range(len(case["receivers"]))]
        for rx, digits in zip(case["receivers"], modes):
            rx["modes"] = digits
    for rx in case["receivers"]:
        for ant in rx["antennas"]:
            if "snr_db" in changes:
                ant["snr_db"] = changes["snr_db"]
            if "start_error" in changes and "start_error" in ant:
                ant["start_error"] = changes["start_error"]
    return case


# What a receiver's output carries through a fade (receiver chapter, Antenna fades, and timing loop
# chapter, Fades). Positions are output symbols counted from the receiver's first field sync, so that
# field f starts at f times the field's length. The figures below are the chapters'.
FIRST_OUTPUT_FIELD = 3     # branches lock on their third field sync, and combine from the next boundary
BLOCK_SYMBOLS = 256
FLAG_SYMBOLS = 43          # the presence flag follows the antenna within 21 to 43 symbols
PILOT_PULL_IN = 3500       # the pilot phase on the tracking gains after the flag rises, at 28 units
DROP_EXEMPT = (1, FLAG_SYMBOLS + 1)
RESTART_EXEMPT = (1, FLAG_SYMBOLS + PILOT_PULL_IN)
WINDOW_RESULT = 260        # a window's result and alignment, after its field sync
RECENTRE_SYMBOLS = TAPS + WINDOW_RESULT  # the decision that stops a moved branch
REALIGN_PULL_IN = 8 * stimulus.SEGMENT_SYMBOLS  # the timing pull-in after a window that moves the labels
LANDING = (TAPS + 258, TAPS + 284)       # a settled peak's weights in the pending set, after its field sync
WAIT_SYMBOLS = 384 * 64 // 3             # blocks of 64 inputs with the flag low that start the wait
SETTLE_SYMBOLS = 16 * stimulus.SEGMENT_SYMBOLS
WINDOW_LEAD = 256          # a window opens this long before its field sync
LOCK_MISSES = 3
COAST_PPM = 25.0           # the integrator's largest distance from the stream while it coasts


def drift_per_field(size):
    """Symbols by which coasting moves the labels in a field of size symbols."""
    return COAST_PPM * 1e-6 * size


def branch_after_fade(ant, fields, size):
    """Per field sync of a faded antenna's branch: whether its window finds the field sync and whether
    the branch is locked after it, the first found window after the return and the window that gives
    its first settled peak, the field sync whose window gives the lock back, and the lag bound of the
    first found window (timing loop chapter, Peak lag and labels after a fade)."""
    outage = ant.get("outage_fields")
    present = [not ant.get("dead", False) and not (outage and outage[0] <= f <= outage[1])
               for f in range(fields)]
    locked = []
    state, found, missed = "acquire", 0, 0
    fell = None
    for f in range(fields):
        if state == "acquire":
            state, found = ("windows", 0) if present[f] else ("acquire", 0)
        elif present[f]:
            found, missed = found + 1, 0
            if state == "windows" and found >= 2:
                state = "locked"
        else:
            found, missed = 0, missed + 1
            if state == "windows" or missed >= LOCK_MISSES:
                if state == "locked":
                    fell = f
                state = "acquire"
        locked.append(state == "locked")
    result = dict(present=present, locked=locked, back=None, size=size)
    if not outage:
        return result
    gone, back = outage[0] * size, outage[1] * size
    after = [f for f in range(fields) if f * size > back and present[f]]
    covered = any(not present[f] for f in range(fields) if gone <= f * size <= back)
    waits = covered or back - gone >= WAIT_SYMBOLS
    if fell is not None:
        # the lock fell: a search on the first field sync back, then the first window
        align = after[1] if len(after) > 1 else None
        drift_from = after[0] if after else None
    else:
        align = after[0] if after else None
        drift_from = outage[0]
    if waits:
        settled = align + 1 if align is not None and align + 1 < fields else None
    else:
        settled = next((f for f in after if f * size - WINDOW_LEAD >= back + FLAG_SYMBOLS + SETTLE_SYMBOLS), None)
    relocked = next((f for f in range(fields) if f * size > back and locked[f]), None)
    ready = None
    if settled is not None and relocked is not None:
        ready = max(settled, relocked)
    bound = None
    if waits and align is not None:
        bound = int(np.ceil(drift_per_field(size) * (align - drift_from)))
    result.update(back=round(back), gone=round(gone), waits=waits, covered=covered, align=align,
                  ready=ready, relock=relocked, lag_bound=bound, lock_held=fell is None, fell=fell)
    return result


def landing(returning, home, k):
    """Field from which a branch is weighted whose settled peak of field sync k has landed, and the field
    that the landing makes 0 when it may fall on either side of boundary k (receiver chapter, Modes of
    the field runs). Delays are whole symbols, rounded up for the returning branch and down for the
    home branch, whose fractional starts lie within a symbol of them."""
    early, late = returning + 1 + LANDING[0], returning + 1 + LANDING[1]
    boundary = home - 1 + REF_GAP
    if late < boundary:
        return k, None
    if early > boundary:
        return k + 1, None
    return k + 1, k


def output_weighting(case, r):
    """Receiver r's output as the bench sees it: the weighting changes (position, weighting), with 1 A
    alone, 2 B alone, 3 both and 0 none, the exempt (first, end) ranges, whose blocks are not judged,
    and the positions at which an outage begins or ends."""
    rx = case_views(case)[r]
    fields = case["fields"]
    size = case.get("field_segments", FIELD_SEGMENTS) * stimulus.SEGMENT_SYMBOLS
    end = fields * size
    first = FIRST_OUTPUT_FIELD * size
    antennas = rx["antennas"]
    branches = [branch_after_fade(ant, fields, size) for ant in antennas]
    edges = sorted(round(p * size) for ant in antennas for p in ant.get("outage_fields", ()))
    delays = [int(ant["delay"]) for ant in antennas]
    exempt = []

    # the home branch locks first, and again after both locks fell
    def home_of(window):
        candidates = [k for k in range(2) if branches[k]["locked"][window] and not antennas[k].get("dead", False)]
        if not candidates:
            return None
        return min(candidates, key=lambda k: delays[k])

    home = home_of(FIRST_OUTPUT_FIELD - 1)
    falls = [b.get("fell") for b in branches]
    if all(f is not None for f in falls):
        relocks = [b["relock"] for b in branches]
        if any(f is not None for f in relocks):
            window = min(f for f in relocks if f is not None)
            home = home_of(window)

    def come_back(k, field):
        """Weighted again by the landing rule from the settled peak of field sync field."""
        if field is None:
            return None
        start, unsure = landing(delays[k], delays[home if home is not None else k], field)
        if unsure is not None:
            exempt.append((unsure * size, (unsure + 1) * size))
        return start * size if start < fields else None

    # each branch weighted from the first boundary if locked and present there, until its antenna goes
    spans = [[], []]
    for k, ant in enumerate(antennas):
        b = branches[k]
        stop = b["gone"] if b["back"] is not None else end
        if b["locked"][FIRST_OUTPUT_FIELD - 1] and not ant.get("dead", False) and stop > first:
            spans[k].append([first, stop])

    def weighted(k, p):
        return any(low <= p < high for low, high in spans[k])

    def present(k, p):
        b = branches[k]
        return not antennas[k].get("dead", False) and (b["back"] is None or not b["gone"] <= p < b["back"] + FLAG_SYMBOLS)

    def landed(k):
        b = branches[k]
        if b["back"] is None or b["ready"] is None or home is None:
            return None
        at = b["ready"] * size + delays[k] + 1 + LANDING[1]
        return at if weighted(1 - k, at) else None

    def weigh(k, start):
        b = branches[k]
        stop = b["gone"] if b["back"] is not None and b["gone"] > start else end
        spans[k].append([start, stop])

    # Outage edges in time. A branch whose antenna goes while it is the only weighted one hands the
    # output to the other if that is held and present. A returning branch comes back at a boundary by
    # the landing rule while the other is weighted, at once if none is and its lock held, and by the
    # landing rule from its relock if the lock fell.
    events = sorted([(b["gone"], 0, k) for k, b in enumerate(branches) if b["back"] is not None] +
                    [(b["back"], 1, k) for k, b in enumerate(branches) if b["back"] is not None])
    for at, returning, k in events:
        b = branches[k]
        other = 1 - k
        if not returning:
            if weighted(k, at - 1) and weighted(other, at):
                exempt.append((at - DROP_EXEMPT[0], at + DROP_EXEMPT[1]))
            elif weighted(k, at - 1) and held(other, at, branches, spans, landed(other)) and present(other, at):
                weigh(other, at)
                exempt.append((at - DROP_EXEMPT[0], at + DROP_EXEMPT[1]))
            continue
        restart = at + FLAG_SYMBOLS
        if weighted(other, restart) or not b["lock_held"]:
            start = come_back(k, b["ready"])
        else:
            start = restart
            last = at + RESTART_EXEMPT[1]
            if b["covered"] and b["align"] is not None:
                # The window that ends the wait may move the restarted branch's labels, and the output's
                # markers with them, so its pull-in is exempt and the field after it is of mode 0.
                last = max(last, b["align"] * size + RECENTRE_SYMBOLS + REALIGN_PULL_IN)
                edges.append((b["align"] + 1) * size)
            exempt.append((at - RESTART_EXEMPT[0], last))
        if start is not None:
            weigh(k, start)

    # a delay step of a weighted branch: it is read at its old gap until the decision after its next
    # window, which moves its labels. With both branches weighted A is the reference, so that decision
    # stops requesting B and the next one aligns B again, whichever antenna stepped. After a step of B
    # its latest window is not settled, so B is weighted again by the landing rule from the window after
    # it. After a step of A, B keeps the settled weights of its own latest window and is back at the
    # next field boundary.
    for k, ant in enumerate(antennas):
        for at, delta in ant.get("delay_steps", ()):
            step = round(at * size)
            if not weighted(k, step):
                continue
            window = -(-step // size)
            decision = window * size + RECENTRE_SYMBOLS
            exempt.append((step, decision))
            if not (weighted(0, step) and weighted(1, step)):
                continue
            for span in spans[1]:
                if span[0] <= step < span[1]:
                    resume = window + 1
                    if k == 1:
                        resume, unsure = landing(delays[1] + delta, delays[home], window + 1)
                        if unsure is not None:
                            exempt.append((unsure * size, (unsure + 1) * size))
                    tail = span[1]
                    span[1] = decision
                    if resume * size < tail:
                        spans[1].append([resume * size, tail])
                    break

    points = sorted({0, first} | {p for own in spans for span in own for p in span if p < end})
    timeline = []
    for p in points:
        weighting = sum(1 << k for k in range(2) if weighted(k, p)) if p >= first else 0
        if not timeline or timeline[-1][1] != weighting:
            timeline.append((p, weighting))
    return timeline, sorted(exempt), sorted(edges)


def held(k, p, branches, spans, landed):
    """Whether branch k is held at position p: weighted before p, or with its weights landed before p
    while the other branch was weighted, and its lock not fallen since."""
    fell = branches[k].get("fell")
    fell_at = None if fell is None else fell * branches[k]["size"] + WINDOW_RESULT
    since = [low for low, _ in spans[k] if low < p] + ([landed] if landed is not None and landed < p else [])
    return any(fell_at is None or not start < fell_at <= p for start in since)


def output_modes(case, r):
    """Mode digits by the receiver chapter's rule (Modes of the field runs): 0 where an outage begins or
    ends, an exempt symbol falls or no branch is weighted, else the weighting of the whole field."""
    timeline, exempt, edges = output_weighting(case, r)
    size = case.get("field_segments", FIELD_SEGMENTS) * stimulus.SEGMENT_SYMBOLS
    modes = ""
    for f in range(case["fields"]):
        low, high = f * size, (f + 1) * size
        inside = [p for p in edges if low <= p < high] + [a for a, b in exempt if a < high and low < b]
        inside += [p for p, _ in timeline if low < p < high]
        weighting = [w for p, w in timeline if p <= low][-1]
        modes += "0" if inside or weighting == 0 else str(weighting)
    return modes


def coasting_windows(case):
    """The first found window after a detector's wait, per stream and field sync, with its lag bound:
    its lag is 256 plus the coasting drift, and its gain and phase those of a coasting branch."""
    windows = {}
    size = case.get("field_segments", FIELD_SEGMENTS) * stimulus.SEGMENT_SYMBOLS
    for r, rx in enumerate(case_views(case)):
        for k, ant in enumerate(rx["antennas"]):
            b = branch_after_fade(ant, case["fields"], size)
            if b["back"] is not None and b["waits"] and b["align"] is not None:
                windows[(2 * r + k, b["align"])] = b["lag_bound"]
    return windows


# the timing loop's step after reset (TIMING_RATE), and its on-time samples while it runs at that step
RATE_NOMINAL = 0xAAAAAB


def ontime_position(k, start, delay, symbol_cycles):
    """Transmitter symbol position of the branch's on-time sample k before the loop closes.

    Output m (from 0) lies (m + 1) 2^24 / step - 1 inputs after the stream's first sample, and the
    on-time samples are the even outputs."""
    inputs = (2 * k + 1) * (1 << 24) / RATE_NOMINAL - 1
    return (start + stimulus.CYCLES_PER_SAMPLE * inputs - 12 * delay) / symbol_cycles


def nearest_ontime(symbol, start, delay, symbol_cycles):
    inputs = (symbol * symbol_cycles + 12 * delay - start) / stimulus.CYCLES_PER_SAMPLE
    return int(round(((inputs + 1) * RATE_NOMINAL / (1 << 24) - 1) / 2))


def start_error(tx, ant, start, symbol_cycles):
    """Timing error of the on-time sample nearest the first segment sync after field sync 1, where
    the first detector error is taken, in symbols (positive when the sample is late)."""
    symbol = tx.field_start[1] + stimulus.SEGMENT_SYMBOLS
    k = nearest_ontime(symbol, start, ant["delay"], symbol_cycles)
    position = ontime_position(k, start, ant["delay"], symbol_cycles)
    return position - round(position)


def ideal_peak(pulse, tx, field, antenna_entry, level_unit=LEVEL_UNIT):
    """Correlation that the branch should see: derotated, noise-free on-time samples, quantized."""
    if antenna_entry.get("dead", False):
        return 0.0, 0.0
    start = tx.field_start[field]
    k = np.arange(start + 4, start + 4 + TAPS)
    value = np.zeros(k.size, dtype=np.complex128)
    for offset in range(-pulse.span, pulse.span + 1):
        j = k - offset
        valid = (j >= 0) & (j < tx.levels.size)
        symbols = np.where(valid, tx.levels[np.clip(j, 0, tx.levels.size - 1)], 0)
        value += symbols * pulse(np.full(k.size, float(offset)))
    value = (value + stimulus.PILOT) * antenna_entry["gain"] * level_unit * 16
    codes_i = np.clip(np.floor((np.rint(value.real) + 128) / 256), -7, 7)
    codes_q = np.clip(np.floor((np.rint(value.imag) + 128) / 256), -7, 7)
    chips = np.where(stimulus.pn511()[:TAPS] > 0, 1, -1)
    corr = complex(np.sum(chips * codes_i), np.sum(chips * codes_q))
    return 16 * abs(corr), np.angle(corr) / (2 * np.pi)


def write_hex(path, header, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as out:
        out.write("// " + header + "\n")
        for value in values:
            out.write(format(int(value) & mask, "0%dx" % digits) + "\n")


def case_views(case):
    """The receivers as the bench sees them."""
    sources = case["receivers"]
    if case["copy"] == "mirror":
        return [sources[0], sources[0]]
    if case["copy"] == "swap":
        return [sources[0], swapped(sources[0])]
    return [sources[0], sources[1]]


def swapped(rx):
    swap = dict(rx)
    swap["antennas"] = (rx["antennas"][1], rx["antennas"][0])
    swap["start"] = (rx["start"][1], rx["start"][0])
    swap["slip"] = (rx["slip"][1], rx["slip"][0])
    swap["reference"] = 1 - rx["reference"]
    swap["modes"] = rx["modes"].translate(str.maketrans("12", "21"))
    return swap


def build(name, case, outdir):
    rng = np.random.default_rng(case["seed"])
    level_unit = case.get("level_unit", LEVEL_UNIT)
    pulse = stimulus.Pulse()
    symbol_cycles = stimulus.CYCLES_PER_SYMBOL * (1 + case["rate_ppm"] * 1e-6)
    fields = case["fields"]
    field_segments = case.get("field_segments", FIELD_SEGMENTS)
    field_symbols = field_segments * stimulus.SEGMENT_SYMBOLS
    sources = case["receivers"]
    longest = max(r["lead"] for r in sources) + (fields - 1) * field_symbols + case["tail"]
    # A variant may size its streams at another rate, so that the generator draws as many values as
    # for its base and every draw stays the same.
    size_cycles = stimulus.CYCLES_PER_SYMBOL * (1 + case.get("size_ppm", case["rate_ppm"]) * 1e-6)
    samples = int(np.ceil(longest * size_cycles / stimulus.CYCLES_PER_SAMPLE))
    header = "generated by model/gen_cases.py from model/stimulus.py, case %s, seed %d" % (
        name, case["seed"])

    # each receiver's transmitter, and the streams that the file holds
    transmitters = []
    streams = []
    for r, rx in enumerate(sources):
        tx = stimulus.Transmitter(rng, field_segments, fields, rx["lead"], rx["first_inverted"],
                                  longest - rx["lead"] - fields * field_symbols)
        tx.levels = tx.levels[:longest]
        transmitters.append(tx)
        write_hex(os.path.join(outdir, "%s.rx%d.symbols.hex" % (name, r)), header,
                  (tx.levels.astype(np.int64) + 7) // 2, 1)
        for k, ant in enumerate(rx["antennas"]):
            # each antenna has a down-converter of its own, which may add an offset to the receiver's
            carrier = dict(offset=(rx["carrier_hz"] + ant.get("offset_hz", 0.0)) / 129.15e6,
                           phase=rx["carrier_phase"])
            ant["delay"] = int(ant["delay"]) + (0.5 + rx["start"][k] / 4.0) / 3.0 + ant.get("shift", 0.0)
            if "start_error" in ant:
                error = start_error(tx, ant, rx["start"][k], symbol_cycles) - ant["start_error"]
                ant["delay"] += (error - round(error)) * symbol_cycles / 12
                error = start_error(tx, ant, rx["start"][k], symbol_cycles) - ant["start_error"]
                assert abs(error - round(error)) < 1e-6, error
            cycles = stimulus.arrival_cycles(samples, rx["start"][k], rx["slip"][k])
            position = (cycles - ant["delay"] * 12) / symbol_cycles
            delay = np.full(samples, ant["delay"])
            for field, before, delta in rx["steps"]:
                delay = delay + np.where(position >= tx.field_start[field] - before, delta, 0)
            for at, delta in ant.get("delay_steps", ()):
                delay = delay + np.where(position >= rx["lead"] + at * field_symbols, delta, 0)
            entry = dict(ant)
            entry["delay"] = delay
            entry["outages"] = []
            if "outage_fields" in ant:
                edges = [(rx["lead"] + f * field_symbols) * symbol_cycles + ant["delay"] * 12
                         for f in ant["outage_fields"]]
                entry["outages"] = [tuple(int(np.searchsorted(cycles, c)) for c in edges)]
            streams.append(stimulus.antenna_stream(rng, pulse, tx.levels, cycles, entry, carrier,
                                                   symbol_cycles, level_unit, case.get("rail", 511))
                           + (entry["outages"],))

    # the receivers as the bench sees them, with the file stream that feeds each stream
    if case["copy"] == "mirror":
        views = [(sources[0], 0, (0, 1)), (sources[0], 0, (0, 1))]
    elif case["copy"] == "swap":
        views = [(sources[0], 0, (0, 1)), (swapped(sources[0]), 0, (1, 0))]
    else:
        views = [(sources[0], 0, (0, 1)), (sources[1], 1, (2, 3))]

    figures = np.zeros(512, dtype=np.int64)
    labels = {}
    extras = {}

    def put(index, value, label):
        figures[index] = int(value)
        labels[index] = label

    for j, value in enumerate([1, samples, len(streams) | (0x100 if case["copy"] == "swap" else 0),
                               field_segments, fields, round(symbol_cycles * 65536)]):
        put(j, value, GLOBAL_FIGURES[j])

    for r, (rx, t, feed) in enumerate(views):
        tx = transmitters[t]
        a, b = rx["antennas"]
        gain_a = 0.0 if a.get("dead", False) else a["gain"]
        gain_b = 0.0 if b.get("dead", False) else b["gain"]
        peak_a = ideal_peak(pulse, tx, min(2, fields - 1), a, level_unit)[0]
        peak_b = ideal_peak(pulse, tx, min(2, fields - 1), b, level_unit)[0]
        weight_a = 8192 if peak_a + peak_b == 0 else int(16384 * peak_a // (peak_a + peak_b))
        combined = (weight_a * gain_a + (16384 - weight_a) * gain_b) / 16384
        reference_slip = rx["slip"][rx["reference"]]
        per_input = stimulus.CYCLES_PER_SAMPLE + (1.0 / reference_slip if reference_slip else 0.0)
        inverted = sum(int(v) << f for f, v in enumerate(tx.field_inverted))
        # the branch that locks first is read at the reference gap, the other one that much closer
        if a.get("dead", False) or b.get("dead", False):
            gap_a = gap_b = REF_GAP
        elif a["delay"] <= b["delay"]:
            gap_a, gap_b = REF_GAP, REF_GAP - round(b["delay"] - a["delay"])
        else:
            gap_a, gap_b = REF_GAP - round(a["delay"] - b["delay"]), REF_GAP
        # the delay difference once a step of either antenna is taken in
        stepped = sum(delta for _, delta in b.get("delay_steps", ())) - \
            sum(delta for _, delta in a.get("delay_steps", ()))
        values = [round(2.0 * per_input / symbol_cycles * (1 << 24)), rx["reference"],
                  round(256 * (b["delay"] - a["delay"] + stepped)) & 0xFFFFFFFF,
                  round(2 * level_unit * combined * 256),
                  tx.levels.size, inverted, t, rx["lead"], weight_a, gap_a & 0xFFFFFFFF,
                  gap_b & 0xFFFFFFFF]
        for j, value in enumerate(values):
            put(RX_BASE + 16 * r + j, value, "rx%d %s" % (r, RX_FIGURES[j]))
        for f in range(fields):
            put(MODE_BASE + 32 * r + f, int(rx["modes"][f]), "rx%d field %d mode" % (r, f))

        steps = [(tx.field_start[field] - before, delta) for field, before, delta in rx["steps"]]
        for k, ant in enumerate(rx["antennas"]):
            stream = 2 * r + k
            outages = streams[feed[k]][2]
            moves = steps + [(rx["lead"] + at * field_symbols, delta) for at, delta in ant.get("delay_steps", ())]

            # each stream's own delivery, as extra cycles beyond 4 before each sample
            delivered = None
            if case.get("delivery"):
                assert not rx["slip"][k]
                delivered = stimulus.delivery_cycles(np.random.default_rng([case["seed"], stream]), samples,
                                                     rx["start"][k], **case["delivery"])
                extras[stream] = np.diff(delivered, prepend=rx["start"][k] - stimulus.CYCLES_PER_SAMPLE) \
                    - stimulus.CYCLES_PER_SAMPLE
            gain_peak, phase_peak = ideal_peak(pulse, tx, min(2, fields - 1), ant, level_unit)
            values = [rx["start"][k], rx["slip"][k], round(ant["delay"] * 65536),
                      round(ant["gain"] * 16384), round(gain_peak), round(phase_peak * 65536) & 0xFFFF,
                      int(bool(ant.get("dead", False))),
                      outages[0][0] if outages else 0, outages[0][1] if outages else 0,
                      round(2 * level_unit * ant["gain"] * 256), feed[k], int(ant.get("pilot_open", False)),
                      int(ant.get("timing_open", False))]
            for j, value in enumerate(values):
                put(STREAM_BASE + 16 * stream + j, value, "stream%d %s" % (stream, STREAM_FIGURES[j]))

            # The first window of an antenna that starts off the symbol instants sees the drift of a
            # whole field at the nominal step.
            drift = 0
            if "start_error" in ant:
                first = nearest_ontime(tx.field_start[0], rx["start"][k], ant["delay"], symbol_cycles)
                second = nearest_ontime(tx.field_start[1], rx["start"][k], ant["delay"], symbol_cycles)
                drift = second - first - field_symbols

            # field sync arrivals and the window lag that each should give
            centre = 0
            for f in range(fields + 1):
                # one field beyond the last field sync: where the branch's own count places it
                start = tx.field_start[f] if f < fields else tx.field_start[0] + f * field_symbols
                extra = sum(delta for s, delta in moves if s <= start)
                arrival = start * symbol_cycles + (ant["delay"] + extra) * 12
                if delivered is not None:
                    position = (arrival - rx["start"][k]) / stimulus.CYCLES_PER_SAMPLE
                    n = min(int(position), samples - 2)
                    arrival = delivered[n] + (position - n) * (delivered[n + 1] - delivered[n])
                put(ARRIVAL_BASE + 32 * stream + f, round(arrival),
                    "stream%d field %d arrival" % (stream, f))
                lag = 256 + extra - centre + (drift if f == 1 else 0)
                found = 1 <= lag <= 510
                put(LAG_BASE + 32 * stream + f, (lag & 0x1FF) | (int(found) << 9),
                    "stream%d field %d lag" % (stream, f))
                if found or f == 0:
                    centre = extra

    # A line is the file streams, ... 1 0, below the delivery nibbles of streams 3 to 0, if any,
    # which sit above four file streams (bit 80 on).
    columns = []
    if extras:
        columns = [np.char.mod("%x", extras[stream]) for stream in reversed(range(4))]
        columns += [np.full(samples, "00000")] * (4 - len(streams))
    columns += [np.char.mod("%05x", ((i & 0x3FF) << 10) | (q & 0x3FF)) for i, q, _ in reversed(streams)]
    lines = columns[0]
    for column in columns[1:]:
        lines = np.char.add(lines, column)
    with open(os.path.join(outdir, "%s.streams.hex" % name), "w") as out:
        out.write("// " + header + "\n")
        out.write("\n".join(lines.tolist()) + "\n")

    with open(os.path.join(outdir, "%s.figures.hex" % name), "w") as out:
        out.write("// " + header + "\n")
        for index, value in enumerate(figures):
            label = labels.get(index)
            out.write("%08x%s\n" % (int(value) & 0xFFFFFFFF, " // " + label if label else ""))
    return samples


# Layout of NAME.model.hex, shared with tb/vfe_tb_pkg.sv: the branch results that the reference
# model gives for the case with every register at its reset value but FIELD_SEGMENTS. Stream K's
# window result for field f is at PEAK_BASE + 128 K + 8 f, the lags of WINDOW_LAGS of that window
# at WINDOW_BASE + 512 K + 32 f (I then Q), and the changes of TIMING_RATE_NOW at RATE_BASE + 256 K
# (a count, then cycle and value pairs). NAME.eq.hex holds every equalizer sample of the model, after
# the counts of both receivers, as cycle [63:32], segment sync [31], field sync [30], I [23:12] and
# Q [11:0], receiver 0 first. Cycles count as the testbench does, from the edge that starts the
# streams, which it places MODEL_EPOCH + 1 cycles after the first edge that sees the core reset
# released.
MODEL_EPOCH = 599
MODEL_PEAK_BASE = 0
MODEL_WINDOW_BASE = 512
MODEL_RATE_BASE = 2560
MODEL_WORDS = 3584
MODEL_RATE_PAIRS = 127
WINDOW_LAGS = [0, 1, 2, 100, 200, 250, 254, 255, 256, 257, 258, 300, 400, 509, 510, 511]


def loops_closed(ant):
    """BR_CTRL of the branch that takes the antenna: bit 0 the pilot loop closed, bit 1 the timing loop."""
    return (0 if ant.get("pilot_open", False) else 1) | (0 if ant.get("timing_open", False) else 2)


def field_of(arrivals, cycle):
    """The field whose field sync arrived last before a cycle, or -1."""
    before = [f for f, at in enumerate(arrivals) if at < cycle]
    return before[-1] if before else -1


def write_model(name, outdir):
    """Run the reference model over a case and write the branch results that it gives.

    An antenna shifted off the symbol instants has its field sync between two lags, one whose branch
    runs with its pilot loop open keeps the carrier's phase, and one that fades comes back with its
    labels moved by the coasting drift, so the model's window results replace the lags, peak gains and
    phases that the case's figures expect for them."""
    prefix = os.path.join(outdir, name)
    streams, figures = vfe.read_case(prefix, MODEL_EPOCH)
    cycles = int(max(s[0][-1] for s in streams)) + 400
    shift = MODEL_EPOCH - 1
    fields = int(figures[4])
    model = vfe.Vfe(vfe.TAPS, trace=True)
    for target in range(1, vfe.STREAMS + 1):
        model.write(2, target, 0x008, FIELD_SEGMENTS)
    views = case_views(CASES[name])
    antennas = [a for rx in views for a in rx["antennas"]]
    for k, ant in enumerate(antennas):
        if ant.get("pilot_open", False) or ant.get("timing_open", False):
            model.branches[k].write(0x001, loops_closed(ant))
    model.load_streams(streams)
    rates = [[] for _ in range(vfe.STREAMS)]
    closes = [[] for _ in range(vfe.STREAMS)]
    idle = ((0, 0), (0, 0))
    for cycle in range(cycles):
        model.step(idle)
        for k, b in enumerate(model.branches):
            value = b.timing.step >> 8
            if not rates[k] or rates[k][-1][1] != value:
                rates[k].append((max(0, cycle - shift), value))
            if len(b.corr.model.windows) > len(closes[k]):
                closes[k].append(cycle - shift)

    words = np.zeros(MODEL_WORDS, dtype=np.int64)
    for k, b in enumerate(model.branches):
        arrivals = [int(figures[ARRIVAL_BASE + 32 * k + f]) for f in range(fields)]
        corr = b.corr.model
        for (cycle, found, lag, phase, gain, _, _), report in zip(model.trace["peak"][k], corr.reports):
            cycle -= shift
            f = field_of(arrivals, cycle)
            if f < 0:
                continue
            base = MODEL_PEAK_BASE + 128 * k + 8 * f
            words[base:base + 7] = [1 | (int(found) << 1), lag, phase, gain, report["seq"] & 0x1FF,
                                    report["field_count"], cycle]
        for cycle, window in zip(closes[k], corr.windows):
            f = field_of(arrivals, cycle)
            if f < 0:
                continue
            base = MODEL_WINDOW_BASE + 512 * k + 32 * f
            for j, lag in enumerate(WINDOW_LAGS):
                words[base + 2 * j] = window["sram"][lag][0]
                words[base + 2 * j + 1] = window["sram"][lag][1]
            words[MODEL_PEAK_BASE + 128 * k + 8 * f] |= 4
            words[MODEL_PEAK_BASE + 128 * k + 8 * f + 7] = cycle
        changes = rates[k][:MODEL_RATE_PAIRS]
        base = MODEL_RATE_BASE + 256 * k
        words[base] = len(changes)
        for j, (cycle, value) in enumerate(changes):
            words[base + 1 + 2 * j] = cycle
            words[base + 2 + 2 * j] = value
    write_hex(prefix + ".model.hex", "generated by model/gen_cases.py from model/vfe.py, case %s" % name,
              words, 8)

    shifted = [k for k, ant in enumerate(antennas)
               if ant.get("shift", 0.0) or loops_closed(ant) != 3 or "outage_fields" in ant]
    if shifted:
        with open(prefix + ".figures.hex") as f:
            lines = f.read().splitlines()
        for k in shifted:
            for f in range(fields):
                flags = int(words[MODEL_PEAK_BASE + 128 * k + 8 * f])
                if flags & 1:
                    value = int(words[MODEL_PEAK_BASE + 128 * k + 8 * f + 1]) | ((flags & 2) << 8)
                    index = 1 + LAG_BASE + 32 * k + f
                    lines[index] = "%08x%s" % (value, lines[index][8:])
                if flags & 2:
                    for j, word in ((4, 3), (5, 2)):
                        index = 1 + STREAM_BASE + 16 * k + j
                        value = int(words[MODEL_PEAK_BASE + 128 * k + 8 * f + word])
                        lines[index] = "%08x%s" % (value, lines[index][8:])
        with open(prefix + ".figures.hex", "w") as f:
            f.write("\n".join(lines) + "\n")

    samples = [len(model.trace["eq"][r]) for r in range(vfe.RECEIVERS)]
    values = samples[:]
    for r in range(vfe.RECEIVERS):
        for cycle, i, q, seg, field in model.trace["eq"][r]:
            values.append(((cycle - shift) << 32) | (seg << 31) | (field << 30) | ((i & 0xFFF) << 12)
                          | (q & 0xFFF))
    write_hex(prefix + ".eq.hex", "generated by model/gen_cases.py from model/vfe.py, case %s" % name,
              values, 16)


PULSE_TAPS = 24
PULSE_OFFSETS = [0.05 * n for n in range(-6, 7)]


def write_pulse(outdir):
    """The pulse at whole symbols plus each timing offset, I then Q, 2^14 = 1.0, for the checker."""
    pulse = stimulus.Pulse()
    values = []
    for offset in PULSE_OFFSETS:
        taps = pulse(np.arange(-PULSE_TAPS, PULSE_TAPS + 1) + offset)
        values += [round(v * 16384) for v in taps.real] + [round(v * 16384) for v in taps.imag]
    write_hex(os.path.join(outdir, "pulse.hex"),
              "generated by model/gen_cases.py from model/stimulus.py: pulse at offsets %+.2f to %+.2f"
              % (PULSE_OFFSETS[0], PULSE_OFFSETS[-1]), values, 8)


def main():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--field", action="store_true",
                        help="the 313-segment cases, without the reference model (default --out build/field/cases)")
    parser.add_argument("--field-variant", metavar="NAME", choices=sorted(FIELD_VARIANTS),
                        help="one variant of a 313-segment case, written under its base's name")
    parser.add_argument("--out")
    parser.add_argument("--jobs", type=int, default=4, help="model runs side by side")
    args = parser.parse_args()
    if args.field_variant:
        if not args.out:
            parser.error("--field-variant needs --out")
        os.makedirs(args.out, exist_ok=True)
        write_pulse(args.out)
        samples = build(field_base(args.field_variant), field_case(args.field_variant), args.out)
        print("%s: %d samples" % (args.field_variant, samples))
        return
    table = FIELD_CASES if args.field else CASES
    out = args.out or os.path.join(root, *(("build", "field", "cases") if args.field else ("tests", "cases")))
    os.makedirs(out, exist_ok=True)
    write_pulse(out)
    names = args.cases or sorted(table)
    if args.field:
        with multiprocessing.Pool(args.jobs) as pool:
            counts = pool.starmap(build, [(name, table[name], out) for name in names])
        for name, samples in zip(names, counts):
            print("%s: %d samples" % (name, samples))
        return
    for name in names:
        samples = build(name, CASES[name], out)
        print("%s: %d samples" % (name, samples))

    # the model takes about a minute a case
    with multiprocessing.Pool(args.jobs) as pool:
        pool.starmap(write_model, [(name, out) for name in names])


if __name__ == "__main__":
    main()
