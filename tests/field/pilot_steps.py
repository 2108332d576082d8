#!/usr/bin/env python3
"""Carrier steps on the locked pilot loop of the model, on each gear, against the plan's pull-in figures."""

import argparse
import importlib
import math
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")

LEVELS = (28, 40, 48)
STEPS_HZ = (2e3, 4e3, 6e3, 8e3, 10e3, 12e3, 16e3, 20e3)
SEEDS = 5
SNR_DB = 20.0
LOCK_DEGREES = 30.0

# The loop must sit on the gear's gains for a while before the step. The acquisition gear is held by
# running without a switch, and the tracking gear comes from the model's own switch, 2,731 symbols in.
SETTLE_SYMBOLS = {"acquisition": 3000, "tracking": 5000}
AFTER_SYMBOLS = 12000
QUIET_SYMBOLS = 1000

# The plan's figures at the lowest level, on the tracking gains: every step up to 8 kHz pulls in
# within 900 symbols, and the worst 12 kHz step takes 2,300.
WITHIN = "8000:900"
TAKES = "12000:2300"
TOLERANCE = 0.10
CLAIM_LEVEL = 28

pilot = None


def load_model(folder):
    global pilot
    path = os.path.abspath(os.path.join(ROOT, folder))
    if not os.path.isfile(os.path.join(path, "pilot.py")):
        raise SystemExit("pilot_steps: cannot run: no pilot.py in %s" % path)
    sys.path.insert(0, path)
    pilot = importlib.import_module("pilot")
    if not hasattr(pilot, "PilotLoop"):
        raise SystemExit("pilot_steps: cannot run: %s has no PilotLoop, a model without the pilot loop's gear" % pilot.__file__)
    return pilot


def stepped_signal(symbols, step_symbol, step_hz, phase_turns, level_lsb, seed):
    """The model's 8-VSB test input with the carrier stepped by step_hz at step_symbol, phase continuous.

    Returns the codes and the carrier's phase in turns at every sample."""
    rng = np.random.default_rng(seed)
    data = rng.choice(np.array([-7, -5, -3, -1, 1, 3, 5, 7]), size=symbols)
    span = 24
    t = np.arange(-3 * span, 3 * span + 1) / 3.0
    pulse = pilot.raised_cosine(t / 2.0, 0.1152) * np.exp(1j * np.pi * t / 2.0)
    upsampled = np.zeros(3 * symbols, dtype=complex)
    upsampled[::3] = data
    baseband = np.convolve(upsampled, pulse)[3 * span:3 * span + 3 * symbols]
    noise_power = 3.0 * np.mean(np.abs(baseband) ** 2) / 10 ** (SNR_DB / 10.0)
    noise = rng.normal(scale=math.sqrt(noise_power / 2), size=(2, 3 * symbols))

    n = np.arange(3 * symbols)
    after = np.maximum(n - 3 * step_symbol, 0)
    turns = phase_turns + step_hz * after / pilot.SAMPLE_RATE_HZ
    received = (baseband + 1.25) * np.exp(2j * np.pi * turns) + noise[0] + 1j * noise[1]
    in_i = np.clip(np.round(received.real * level_lsb), -512, 511).astype(np.int64)
    in_q = np.clip(np.round(received.imag * level_lsb), -512, 511).astype(np.int64)
    return in_i, in_q, turns


def one_step(job):
    """Pull-in of one step: symbols from the step to the last sample off by more than 30 degrees, the
    whole turns slipped, the largest excursion and whether the loop was locked and on the gear before."""
    model, level, gear, step_hz, seed = job
    if pilot is None:
        load_model(model)
    settle = SETTLE_SYMBOLS[gear]
    symbols = settle + AFTER_SYMBOLS
    phase = np.random.default_rng(1000 + seed).random()
    in_i, in_q, turns = stepped_signal(symbols, settle, step_hz, phase, level, 200 + seed)

    loop = pilot.PilotLoop(switch_errors=None if gear == "acquisition" else pilot.SWITCH_ERRORS)
    count = len(in_i)
    freq = np.zeros(count, dtype=np.int64)
    first = 3 * settle
    tracking_at_step = False
    for n in range(count):
        if n == first:
            tracking_at_step = loop.tracking
        _, _, freq[n], _ = loop.sample(in_i[n], in_q[n], 4 * n)

    # the NCO's phase unwrapped, against the carrier's
    nco = np.concatenate(([0], np.cumsum(freq[:-1]))) / float(1 << pilot.NCO_BITS)
    error = turns - nco
    before = error[first - 3 * QUIET_SYMBOLS:first]
    start_turn = round(float(np.mean(before)))
    locked_before = bool(np.all(np.abs(before - start_turn) * 360 <= LOCK_DEGREES))
    end_turn = round(float(np.mean(error[-3 * QUIET_SYMBOLS:])))
    off = np.nonzero(np.abs(error[first:] - end_turn) * 360 > LOCK_DEGREES)[0]
    last_off = (off[-1] + 1) / 3.0 if off.size else 0.0
    pulled_in = last_off <= AFTER_SYMBOLS - QUIET_SYMBOLS
    excursion = float(np.max(np.abs(error[first:] - start_turn)) * 360)
    return dict(level=level, gear=gear, step=step_hz, seed=seed, symbols=last_off, pulled_in=pulled_in,
                slips=end_turn - start_turn, excursion=excursion, locked_before=locked_before,
                on_gear=tracking_at_step == (gear == "tracking"))


def parse_claim(text):
    hz, symbols = text.split(":")
    return float(hz), float(symbols)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default="model", help="folder of the model")
    parser.add_argument("--levels", default=",".join(str(v) for v in LEVELS), help="input LSB per level unit")
    parser.add_argument("--steps", default=",".join("%g" % v for v in STEPS_HZ), help="step sizes in Hz")
    parser.add_argument("--seeds", type=int, default=SEEDS, help="draws of data, noise and phase a step and sign")
    parser.add_argument("--within", default=WITHIN, metavar="HZ:SYMBOLS",
                        help="stated figure: every step up to HZ pulls in within SYMBOLS and the tolerance, "
                        "without a slip")
    parser.add_argument("--takes", default=TAKES, metavar="HZ:SYMBOLS",
                        help="stated figure: the worst step of HZ pulls in after SYMBOLS, within the tolerance")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE,
                        help="share of SYMBOLS that a stated figure may be off by")
    parser.add_argument("--no-claims", action="store_true", help="report only, as for a copy with other offsets")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--runs", action="store_true", help="a line for every run as well")
    args = parser.parse_args()

    model = load_model(args.model)
    levels = [float(v) for v in args.levels.split(",")]
    steps = [float(v) for v in args.steps.split(",")]
    within_hz, within_symbols = parse_claim(args.within)
    takes_hz, takes_symbols = parse_claim(args.takes)
    if not args.no_claims:
        if CLAIM_LEVEL not in levels or takes_hz not in steps or not any(s <= within_hz for s in steps):
            raise SystemExit("pilot_steps: cannot run: the stated figures need %d units and steps of %g and up to "
                             "%g Hz" % (CLAIM_LEVEL, takes_hz, within_hz))

    jobs = [(args.model, level, gear, sign * step, seed) for level in levels
            for gear in ("acquisition", "tracking") for step in steps for sign in (1, -1)
            for seed in range(args.seeds)]
    if args.jobs > 1:
        with ProcessPoolExecutor(args.jobs) as pool:
            results = list(pool.map(one_step, jobs, chunksize=4))
    else:
        results = [one_step(job) for job in jobs]

    print("pilot_steps: model %s, tracking offsets P +%d, I +%d, reset shifts (%d, %d), %g dB SNR, "
          "%d runs a row (both signs, %d seeds)" % (
              os.path.relpath(os.path.dirname(model.__file__), ROOT), model.TRACK_OFFSET_P, model.TRACK_OFFSET_I,
              model.RESET_GAIN_P, model.RESET_GAIN_I, SNR_DB, 2 * args.seeds, args.seeds))
    print("pulled in: every sample within %g degrees of the carrier from then on, up to %d symbols after "
          "the step; slipped: runs whose NCO ends whole turns away from where it was, turns: the most of them"
          % (LOCK_DEGREES, AFTER_SYMBOLS))
    print("%5s %-11s %6s | %9s %8s %8s %7s %5s %10s" % ("units", "gear", "kHz", "pulled in", "worst", "median",
                                                        "slipped", "turns", "excursion"))
    failures = []
    rows = {}
    for level in levels:
        for gear in ("acquisition", "tracking"):
            for step in steps:
                group = [r for r in results if r["level"] == level and r["gear"] == gear and abs(r["step"]) == step]
                rows[level, gear, step] = group
                done = [r for r in group if r["pulled_in"]]
                worst = max(r["symbols"] for r in group)
                median = float(np.median([r["symbols"] for r in group]))
                slipped = sum(1 for r in group if r["slips"] != 0)
                print("%5g %-11s %6g | %4d of %d %8s %8.0f %7d %5d %6.0f deg" % (
                    level, gear, step / 1e3, len(done), len(group),
                    "%.0f" % worst if len(done) == len(group) else "none", median, slipped,
                    max(abs(r["slips"]) for r in group), max(r["excursion"] for r in group)))
                for r in group:
                    if not r["locked_before"] or not r["on_gear"]:
                        failures.append("%g units, %s, %+g kHz, seed %d: not locked on the gear at the step"
                                        % (level, gear, r["step"] / 1e3, r["seed"]))
    if args.runs:
        for r in results:
            print("run %g units %-11s %+6g kHz seed %d: %s after %.0f symbols, slips %+d, excursion %.0f deg" % (
                r["level"], r["gear"], r["step"] / 1e3, r["seed"], "in" if r["pulled_in"] else "NOT in",
                r["symbols"], r["slips"], r["excursion"]))

    if not args.no_claims:
        small = [r for step in steps if step <= within_hz for r in rows[CLAIM_LEVEL, "tracking", step]]
        worst = max(r["symbols"] for r in small)
        good = (all(r["pulled_in"] and r["slips"] == 0 for r in small)
                and worst <= (1 + args.tolerance) * within_symbols)
        print("stated: steps up to %g kHz at %d units on the tracking gains pull in within %.0f symbols (+%.0f%%) "
              "without a slip; worst %.0f, %d slips: %s" % (
                  within_hz / 1e3, CLAIM_LEVEL, within_symbols, 100 * args.tolerance, worst,
                  sum(1 for r in small if r["slips"]), "reproduced" if good else "FAIL"))
        if not good:
            failures.append("steps up to %g kHz: worst %.0f symbols against %.0f" % (within_hz / 1e3, worst,
                                                                                     within_symbols))
        group = rows[CLAIM_LEVEL, "tracking", takes_hz]
        worst = max(r["symbols"] for r in group)
        good = all(r["pulled_in"] for r in group) and abs(worst - takes_symbols) <= args.tolerance * takes_symbols
        print("stated: a %g kHz step at %d units on the tracking gains takes %.0f symbols (+-%.0f%%); worst %.0f: %s"
              % (takes_hz / 1e3, CLAIM_LEVEL, takes_symbols, 100 * args.tolerance, worst,
                 "reproduced" if good else "FAIL"))
        if not good:
            failures.append("%g kHz step: worst %.0f symbols against %.0f" % (takes_hz / 1e3, worst, takes_symbols))

    for line in failures:
        print("failed: " + line)
    print("pilot_steps: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
