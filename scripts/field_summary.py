#!/usr/bin/env python3
"""Verdicts and timing-loop figures of the field runs (make field-runs), from their logs."""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import field_blocks  # noqa: E402
import gen_cases  # noqa: E402

SEGMENT_SYMBOLS = 832
RATE_NOMINAL = 0xAAAAAB
STREAM_BASE = 64
ST_START = 0
ST_SLIP = 1
ST_DELAY = 2
ST_DEAD = 6
ST_OUTAGE_FIRST = 7
ST_OUTAGE_LAST = 8
PROBES_PER_SEGMENT = 8

# The timing loop chapter's figures: a segment's mean error within PULLED_SYMBOLS after at most
# PULL_IN_SEGMENTS from the first detector error, every segment within HOLD_SYMBOLS from
# HOLD_FROM on, the step within STEP_PPM of the stream's rate over the last STEP_SEGMENTS, and no
# sample past SLIP_SYMBOLS.
PULL_IN_SEGMENTS = 8
PULLED_SYMBOLS = 0.1
HOLD_FROM = 10
HOLD_SYMBOLS = 0.25
STEP_PPM = 15.0
STEP_SEGMENTS = 300
SLIP_SYMBOLS = 0.45
RETURN_SEGMENTS = 4
# After a fade or a step the loop starts up to half a symbol off, and the timing loop chapter (Fades,
# Settling) gives it the settling count of 16 segments from the window that ends its wait.
RETURN_PULL_IN = 16
# A delay step puts the loop on the acquisition gains from up to half a symbol, twice the quarter symbol
# that they pull in from in 8 segments, so 16 segments plus 8 of margin. The next window opens about
# 312 segments after the moved one, so the settling count of 16 does not bound this pull-in.
MOVED_PULL_IN = 24
# a window found while the timing loop coasts gives up to about a third less than the ideal peak, at
# an arbitrary phase
COASTING_GAIN = 2 / 3
# the integrator's bound around the nominal step, which limits the walk on data after a delay step
INTEGRATOR_PPM = 366
# symbols from a field sync's arrival to its window's result, beyond the taps
WINDOW_RESULT = 258


def read_figures(path):
    values = []
    with open(path) as f:
        for line in f:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def symbol_position(figures, stream, inputs, acc, symbol_cycles):
    """Transmitted symbol position of an on-time output."""
    base = STREAM_BASE + 16 * stream
    start = figures[base + ST_START]
    slip = figures[base + ST_SLIP]
    delay = figures[base + ST_DELAY] / 65536.0
    u = min(((1 << 24) - acc) % (1 << 24) >> 8, 0xC000)
    instant = inputs - 1 + 1.5 * u / 65536.0
    cycle = start + 4 * instant + (instant / slip if slip else 0.0)
    return (cycle - 12 * delay) / symbol_cycles


def timing_error(figures, stream, inputs, acc, symbol_cycles):
    """Symbol position error of an on-time output, in symbols, late positive."""
    position = symbol_position(figures, stream, inputs, acc, symbol_cycles)
    return position - round(position)


def loop_figures(figures, stream, probes, symbol_cycles, interruption=None):
    """Pull-in and hold figures of one branch from its probe lines (on-time index, input, acc, step).

    While an antenna is out, or its labels are off after a delay step, the branch's timing leaves the
    stream. interruption gives the inputs (first, resume) of that span: its samples from the first
    count neither for the hold nor as slips, until the branch pulls in again after the resume (for the
    slips) and HOLD_FROM segments after it (for the hold)."""
    expected_step = (1 << 24) * 8 / symbol_cycles
    closed = next((j for j, p in enumerate(probes) if p[3] != RATE_NOMINAL), None)
    if closed is None or closed == 0:
        return None
    errors = [timing_error(figures, stream, p[1], p[2], symbol_cycles) for p in probes]
    first_segment = probes[closed][0] // SEGMENT_SYMBOLS
    means = {}
    for p, e in zip(probes[closed:], errors[closed:]):
        means.setdefault(p[0] // SEGMENT_SYMBOLS - first_segment, []).append(e)
    segments = sorted(means)
    mean = [sum(means[s]) / len(means[s]) for s in segments]
    if len(mean) <= STEP_SEGMENTS:
        return None
    pulled = next((j for j, m in enumerate(mean) if abs(m) <= PULLED_SYMBOLS), len(mean))

    # the interruption, and the pull-in after it
    returned = None
    starts = range(0)
    slip_skip = hold_skip = range(0)
    if interruption:
        gone = next((j for j, p in enumerate(probes) if p[1] >= interruption[0]), len(probes))
        back = next((j for j, p in enumerate(probes) if p[1] >= interruption[1]), len(probes))
        # The branch is back from the first of RETURN_SEGMENTS segments in a row whose mean error is
        # small and whose outputs keep pace with the transmitter to that much, because the mean of a slipping
        # phase is small too.
        positions = [symbol_position(figures, stream, p[1], p[2], symbol_cycles) for p in probes]
        starts = range(back, len(probes) - PROBES_PER_SEGMENT, PROBES_PER_SEGMENT)
        returned = len(starts)
        run = 0
        for n, j in enumerate(starts):
            block = errors[j:j + PROBES_PER_SEGMENT]
            gained = (probes[j + PROBES_PER_SEGMENT][0] - probes[j][0]) - (positions[j + PROBES_PER_SEGMENT] - positions[j])
            run = run + 1 if abs(sum(block) / len(block)) <= PULLED_SYMBOLS and abs(gained) <= PULLED_SYMBOLS else 0
            if run == RETURN_SEGMENTS:
                returned = n - RETURN_SEGMENTS + 1
                break
        slip_skip = range(gone, min(back + returned * PROBES_PER_SEGMENT, len(probes)))
        hold_skip = range(gone, min(back + HOLD_FROM * PROBES_PER_SEGMENT, len(probes)))

    early = errors[closed:closed + 40 * PROBES_PER_SEGMENT]
    held = [e for j, e in enumerate(errors) if j >= closed + HOLD_FROM * PROBES_PER_SEGMENT and j not in hold_skip]
    skipped = {probes[j][0] // SEGMENT_SYMBOLS - first_segment for j in hold_skip if j >= closed}
    hold_worst = max(abs(sum(means[s]) / len(means[s])) for s in segments if s >= HOLD_FROM and s not in skipped)
    steps = [p[3] for p in probes[-STEP_SEGMENTS * PROBES_PER_SEGMENT:]]
    return dict(start=errors[closed - 1], peak=max(early, key=abs), pulled=pulled, segments=len(mean),
                hold_mean=sum(held) / len(held), hold_rms=(sum(e * e for e in held) / len(held)) ** 0.5,
                hold_worst=hold_worst,
                step_ppm=(sum(steps) / len(steps) / expected_step - 1.0) * 1e6,
                rate_ppm=(expected_step / RATE_NOMINAL - 1.0) * 1e6,
                slips=sum(1 for j, e in enumerate(errors) if j >= closed and j not in slip_skip and abs(e) > SLIP_SYMBOLS),
                trace=mean[:40], returned=returned, after_outage=len(starts))


def interruption(case, figures, stream, symbol_cycles):
    """Inputs of a stream (first, resume) between which its branch's timing is not judged: from an
    outage's start to the antenna's return, or, where the detector waits after the fade, to the window
    whose alignment ends the wait, and from a delay step to the next window."""
    size = case["field_segments"] * SEGMENT_SYMBOLS
    rx = gen_cases.case_views(case)[stream // 2]
    ant = rx["antennas"][stream % 2]
    base = STREAM_BASE + 16 * stream

    def inputs(position):
        symbol = rx["lead"] + position
        return (symbol * symbol_cycles + 12 * figures[base + ST_DELAY] / 65536.0 - figures[base + ST_START]) / 4

    result = gen_cases.TAPS + WINDOW_RESULT
    if "outage_fields" in ant:
        fade = gen_cases.branch_after_fade(ant, case["fields"], size)
        first, last = figures[base + ST_OUTAGE_FIRST], figures[base + ST_OUTAGE_LAST]
        if fade["waits"] and fade["align"] is not None:
            last = inputs(fade["align"] * size + result)
        return first, last
    for at, _ in ant.get("delay_steps", ()):
        return inputs(at * size), inputs(-(-at // 1) * size + result)
    return None


def coasting_error(line, windows):
    """Whether a bench error is a lag, gain or phase of the first found window after a wait (stream,
    field) within the timing loop chapter's bounds: 256 plus at most the coasting drift, the gain at
    least COASTING_GAIN of the ideal peak, and any phase."""
    match = re.search(r"field (\d+) branch (\d): PEAK_(LAG|GAIN|PHASE) ([0-9a-f]+), expected (?:about )?([0-9a-f]+)$",
                      line)
    if not match:
        return False
    field, stream, kind, value, expected = match.groups()
    bound = windows.get((int(stream), int(field)))
    if bound is None:
        return False
    if kind == "PHASE":
        return True
    if kind == "LAG":
        return int(expected) == 256 and abs(int(value) - 256) <= bound
    return COASTING_GAIN * int(expected) <= int(value) <= int(expected)


def moved_windows(case):
    """The window that finds a stepped antenna's field sync, per (stream, field), with its lag bound: the
    walk of a loop held inside the integrator's bound while the detector ran on data for a field."""
    windows = {}
    size = case["field_segments"] * SEGMENT_SYMBOLS
    walk = int(np.ceil((INTEGRATOR_PPM + abs(case["rate_ppm"])) * 1e-6 * size))
    for r, rx in enumerate(gen_cases.case_views(case)):
        for k, ant in enumerate(rx["antennas"]):
            for at, _ in ant.get("delay_steps", ()):
                windows[(2 * r + k, int(-(-at // 1)))] = walk
    return windows


def moved_error(line, windows):
    """Whether a bench error is a lag, gain or phase of a window that moves a stepped branch's labels,
    within the timing loop chapter's bounds for it: the expected lag plus at most the walk, the gain at
    least COASTING_GAIN of the ideal peak, and any phase."""
    match = re.search(r"field (\d+) branch (\d): PEAK_(LAG|GAIN|PHASE) ([0-9a-f]+), expected (?:about )?([0-9a-f]+)$",
                      line)
    if not match:
        return False
    field, stream, kind, value, expected = match.groups()
    bound = windows.get((int(stream), int(field)))
    if bound is None:
        return False
    if kind == "PHASE":
        return True
    if kind == "LAG":
        return abs(int(value) - int(expected)) <= bound
    return COASTING_GAIN * int(expected) <= int(value) <= int(expected)


# the block in which the phase tracker pulls in after a field of mode 0
TRACKER_BLOCK = 512


def tracker_error(line, modes):
    """Whether a bench error is the waveform of block 512 in the first judged field after a field of
    mode 0, where the phase tracker pulls in after a field without phase errors (receiver chapter,
    Modes of the field runs)."""
    match = re.search(r"rx(\d): field (\d+) symbols 512\+: [0-9.]+ of a level rms from the transmitted waveform$",
                      line)
    if not match:
        return False
    rx, field = int(match.group(1)), int(match.group(2))
    return 0 < field < len(modes[rx]) and modes[rx][field - 1] == "0" and modes[rx][field] != "0"


def return_bound(case, stream):
    """Segments within which a branch must pull in after its interruption."""
    ant = gen_cases.case_views(case)[stream // 2]["antennas"][stream % 2]
    return MOVED_PULL_IN if ant.get("delay_steps") else RETURN_PULL_IN


def case_folder(cases, run):
    """A variant BASE.NAME of a field case lies in the folder CASES-NAME beside the base cases."""
    if "." in run:
        return cases + "-" + run.split(".", 1)[1]
    return cases


def summarize(run, folder, cases, pull_in, fewer_exempt=0):
    log_path = os.path.join(folder, run + ".log")
    lines = []
    failures = []
    if not os.path.isfile(log_path):
        return ["%s: FAIL, no log" % run], 1
    with open(log_path, errors="replace") as f:
        text = f.read().splitlines()
    seconds_path = os.path.join(folder, run + ".seconds")
    seconds = None
    if os.path.isfile(seconds_path):
        with open(seconds_path) as f:
            match = re.search(r"^\s*([0-9.]+)\s*$", f.read(), re.M)
            seconds = float(match.group(1)) if match else None

    # The bench's verdict. It compares PEAK_LAG exactly, while the timing loop chapter gives the first
    # found window after a detector's wait the lag 256 plus the coasting drift and a coasting branch's
    # gain, so its errors on those windows alone are taken against the chapter's bounds, and only when
    # the bench printed every error that it counted.
    case = gen_cases.field_case(run)
    errors = [line for line in text if line.startswith("BENCH ERROR")]
    modes = [gen_cases.output_modes(case, rx) for rx in range(2)]
    allowed = [line for line in errors
               if coasting_error(line, gen_cases.coasting_windows(case)) or tracker_error(line, modes)
               or moved_error(line, moved_windows(case))]
    counted = next((int(m.group(1)) for m in (re.match(r"^BENCH FAIL \((\d+) errors\)", line) for line in text) if m),
                   None)
    passed = any(line.strip() == "BENCH PASS" for line in text)
    if counted is not None and counted == len(errors) == len(allowed) and not passed:
        passed = True
        lines_allowed = allowed
    else:
        lines_allowed = []
        if not passed or counted is not None:
            failures.append("no BENCH PASS")
    for line in text:
        if line.startswith("%Error") or "Assertion failed" in line or "Segmentation" in line:
            failures.append(line.strip())
            break
    cycles = next((int(m.group(1)) for m in (re.match(r"^%s: (\d+) cycles" % gen_cases.field_base(run), line)
                                             for line in text)
                   if m), None)
    lines.append("%s: %s, %s cycles, %s s of CPU" % (
        run, "PASS" if not failures else "FAIL", cycles if cycles is not None else "?",
        "%.0f" % seconds if seconds is not None else "?"))
    for line in errors[:10]:
        lines.append("  " + line)
    for line in lines_allowed:
        if tracker_error(line, modes):
            lines.append("  the phase tracker's pull-in after a field of mode 0, exempt: " + line.split(": ", 1)[1])
        elif moved_error(line, moved_windows(case)):
            lines.append("  within the timing loop chapter's bounds for a window after a delay step: " +
                         line.split(": ", 1)[1])
        else:
            lines.append("  within the timing loop chapter's bounds for the first window after a wait: " +
                         line.split(": ", 1)[1])
    for line in text:
        if re.match(r"^rx\d (field \d+:|: \d+ fields checked)", line):
            lines.append("  " + line)

    # timing loop figures from the probe
    # The symbol period is taken from the case itself: the figure's 16 fraction bits would move the
    # symbol instants by about half a symbol over a run.
    figures = read_figures(os.path.join(case_folder(cases, run), gen_cases.field_base(run) + ".figures.hex"))
    symbol_cycles = 12.0 * (1 + gen_cases.field_case(run)["rate_ppm"] * 1e-6)
    probes = {}
    for line in text:
        match = re.match(r"^PROBE \S*u_branch(\d)\S* (\d+) (\d+) (\d+) (\d+)$", line)
        if match:
            probes.setdefault(int(match.group(1)), []).append(tuple(int(v) for v in match.groups()[1:]))
    for stream in range(4):
        if figures[STREAM_BASE + 16 * stream + ST_DEAD]:
            continue
        result = loop_figures(figures, stream, probes.get(stream, []), symbol_cycles,
                              interruption(case, figures, stream, symbol_cycles))
        if result is None:
            failures.append("branch %d: no probe lines with the loop closed" % stream)
            lines.append("  branch %d: no timing figures" % stream)
            continue
        lines.append("  branch %d: rate %+.0f ppm, start %+.3f symbol, peak %+.3f, within %.2f after %d "
                     "segments; over %d segments from segment %d mean %+.3f, rms %.3f, worst segment %.3f; "
                     "step %+.1f ppm from the rate; %d samples past %.2f" % (
                         stream, result["rate_ppm"], result["start"], result["peak"], PULLED_SYMBOLS,
                         result["pulled"], result["segments"], HOLD_FROM, result["hold_mean"],
                         result["hold_rms"], result["hold_worst"], result["step_ppm"], result["slips"],
                         SLIP_SYMBOLS))
        lines.append("    segment means from the first error: " + " ".join("%+.2f" % m for m in result["trace"]))
        if result["returned"] is not None:
            if result["returned"] < result["after_outage"]:
                lines.append("    after the interruption: within %.2f without a slip from segment %d, for %d segments"
                             % (PULLED_SYMBOLS, result["returned"], RETURN_SEGMENTS))
            else:
                lines.append("    after the interruption: not within %.2f without a slip in the %d segments left"
                             % (PULLED_SYMBOLS, result["after_outage"]))
            if result["returned"] >= result["after_outage"]:
                failures.append("branch %d is not back within the run after the interruption" % stream)
            elif result["returned"] > return_bound(case, stream):
                failures.append("branch %d pulls in after %d segments from the interruption's end, more than %d" % (
                    stream, result["returned"], return_bound(case, stream)))
        if result["pulled"] > pull_in:
            failures.append("branch %d pulls in after %d segments, more than %d" % (
                stream, result["pulled"], pull_in))
        if result["hold_worst"] > HOLD_SYMBOLS:
            failures.append("branch %d: a segment %.3f symbol off after pull-in" % (stream, result["hold_worst"]))
        if abs(result["step_ppm"]) > STEP_PPM:
            failures.append("branch %d: step %+.1f ppm from the stream's rate" % (stream, result["step_ppm"]))
        if result["slips"]:
            failures.append("branch %d: %d samples more than %.2f symbol off" % (
                stream, result["slips"], SLIP_SYMBOLS))
    # every output field block by block, from the output probe's samples
    monitor = {}
    for line in text:
        match = re.match(r"^rx(\d) field (\d+): .* waveform rms ([0-9.]+) at most", line)
        if match:
            monitor.setdefault(int(match.group(1)), {})[int(match.group(2))] = float(match.group(3))
    for rx in range(2):
        modes = "".join(str(figures[field_blocks.MODE_BASE + 32 * rx + f]) for f in range(case["fields"]))
        if modes != gen_cases.output_modes(case, rx):
            failures.append("rx%d: the case's modes %s, the rule gives %s" % (rx, modes, gen_cases.output_modes(case, rx)))
        timeline, exempt, _ = gen_cases.output_weighting(case, rx)
        size = case["field_segments"] * SEGMENT_SYMBOLS
        exempt = [field_blocks.shorten(low, high, fewer_exempt, size) for low, high in exempt]
        exempt += [(f * size + TRACKER_BLOCK, f * size + TRACKER_BLOCK + 256) for f in range(1, case["fields"])
                   if modes[f - 1] == "0" and modes[f] != "0"]
        block_lines, block_faults, worst = field_blocks.judge_receiver(
            os.path.join(folder, "%s.rx%d.txt" % (run, rx)), figures, case_folder(cases, run),
            gen_cases.field_base(run), rx, timeline, exempt, monitor.get(rx, {}))
        lines += ["  " + line for line in block_lines]
        if worst is not None:
            lines.append("  rx%d: worst judged block %.3f" % (rx, worst))
        failures += block_faults[:10]
        if len(block_faults) > 10:
            failures.append("rx%d: %d more block faults" % (rx, len(block_faults) - 10))

    for failure in failures:
        lines.append("  failed: " + failure)
    if failures:
        lines[0] = lines[0].replace(": PASS,", ": FAIL,")
    return lines, 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--dir", required=True, help="folder of the run logs")
    parser.add_argument("--cases", required=True, help="folder of the field cases")
    parser.add_argument("--pull-in", type=int, default=PULL_IN_SEGMENTS,
                        help="segments within which every branch must pull in")
    parser.add_argument("--fewer-exempt", type=int, default=0, metavar="N",
                        help="judge the last N blocks of every exempt range too, to see the block check fail")
    args = parser.parse_args()
    status = 0
    for run in args.runs:
        if run not in gen_cases.FIELD_CASES and run not in gen_cases.FIELD_VARIANTS:
            print("%s: FAIL, no such field case or variant" % run)
            status = 1
            continue
        lines, failed = summarize(run, args.dir, args.cases, args.pull_in, args.fewer_exempt)
        print("\n".join(lines))
        status |= failed
    print("FIELD RUNS %s" % ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
