#!/usr/bin/env python3
"""Loop states of a faded branch, segment by segment, from a field run with the fade probe's lines."""

import argparse
import os
import re
import sys
from bisect import bisect_right

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import field_summary  # noqa: E402
import gen_cases  # noqa: E402
from field_summary import SEGMENT_SYMBOLS, STREAM_BASE, ST_OUTAGE_FIRST, ST_OUTAGE_LAST  # noqa: E402

FIELD_SYMBOLS = 313 * SEGMENT_SYMBOLS
RX_BASE = 16
RX_LEAD = 7

# pilot NCO step per input sample, at the nominal four cycles a sample
PILOT_HZ = 129.15e6 / 4 / (1 << 24)

# pulled in: a segment's mean timing error and the outputs that it gains on the transmitter within
# TIMING_PULLED symbol (the mean of a slipping phase is small too), and the pilot's integrator
# within the band that it kept over the AHEAD segments before the fade, each for SETTLED segments in a row
TIMING_PULLED = 0.1
AHEAD = 40
SETTLED = 4
LINE = re.compile(r"^FADE ([TPGW]) \S*u_branch(\d)\S* (.*)$")


class Branch:
    """One branch's probe lines and its stream's figures."""

    def __init__(self, figures, case, stream):
        base = STREAM_BASE + 16 * stream
        self.figures = figures
        self.stream = stream
        self.outage = (figures[base + ST_OUTAGE_FIRST], figures[base + ST_OUTAGE_LAST])
        self.lead = figures[RX_BASE + 16 * (stream // 2) + RX_LEAD]
        self.symbol_cycles = 12.0 * (1 + case["rate_ppm"] * 1e-6)
        self.expected_step = (1 << 24) * 8 / self.symbol_cycles
        self.timing = []
        self.pilot = []
        self.events = []
        self.windows = []
        self.timing_times = None

    def position(self, inputs, acc):
        return field_summary.symbol_position(self.figures, self.stream, inputs, acc, self.symbol_cycles)

    def ppm(self, step):
        return (step / self.expected_step - 1.0) * 1e6

    def field_position(self, symbol):
        return (symbol - self.lead) / FIELD_SYMBOLS

    def timing_at(self, time):
        """The timing probe line nearest before a time (the first line for an earlier time)."""
        if self.timing_times is None or len(self.timing_times) != len(self.timing):
            self.timing_times = [t["time"] for t in self.timing]
        return self.timing[max(bisect_right(self.timing_times, time) - 1, 0)]

    def inputs_at(self, time):
        return self.timing_at(time)["inputs"]


def read_run(log, figures, case):
    branches = {k: Branch(figures, case, k) for k in range(4)}
    with open(log, errors="replace") as f:
        for line in f:
            match = LINE.match(line)
            if not match or len(match.group(3).split()) != dict(T=10, P=5, G=5, W=4)[match.group(1)]:
                continue
            kind, k, rest = match.group(1), int(match.group(2)), match.group(3).split()
            branch = branches[k]
            time = float(rest[0])
            values = [int(v) for v in rest[1:]]
            if kind == "T":
                ontime, inputs, acc, rate, integ, gear, wait, error_sum, error_count = values
                symbol = branch.position(inputs, acc)
                branch.timing.append(dict(time=time, ontime=ontime, inputs=inputs, symbol=symbol,
                                          error=symbol - round(symbol), rate=rate, integ=integ, gear=gear,
                                          wait=wait, detector=(error_sum, error_count)))
            elif kind in "PG":
                freq, integ, gear, locked = values
                entry = dict(time=time, freq=freq * PILOT_HZ, integ=integ * PILOT_HZ, gear=gear, locked=locked)
                (branch.pilot if kind == "P" else branch.events).append(entry)
            else:
                found, lag, locked = values
                branch.windows.append(dict(time=time, found=found, lag=lag, locked=locked))
    return branches


def segment_rows(branch, end_symbol):
    """Per segment, counted from the antenna's return: timing and pilot state at the segment's end."""
    rows = {}
    for t in branch.timing:
        segment = int((t["symbol"] - end_symbol) // SEGMENT_SYMBOLS)
        row = rows.setdefault(segment, dict(errors=[], detector=[0, 0], first=t))
        row["errors"].append(t["error"])
        row["gained"] = (t["ontime"] - row["first"]["ontime"]) - (t["symbol"] - row["first"]["symbol"])
        row["detector"][0] += t["detector"][0]
        row["detector"][1] += t["detector"][1]
        row.update(time=t["time"], rate=t["rate"], integ=t["integ"], gear=t["gear"], wait=t["wait"])
    pilot_times = [p["time"] for p in branch.pilot]
    for segment, row in rows.items():
        row["mean"] = sum(row["errors"]) / len(row["errors"])
        j = bisect_right(pilot_times, row["time"]) - 1
        pilot = branch.pilot[j] if j >= 0 else dict(freq=0.0, integ=0.0, gear=0, locked=0)
        row.update(pilot_freq=pilot["freq"], pilot_integ=pilot["integ"], pilot_gear=pilot["gear"],
                   locked=pilot["locked"])
    return rows


def settled_after(rows, segments, test):
    """The first segment from which test holds for SETTLED segments in a row."""
    run = 0
    for segment in segments:
        run = run + 1 if test(rows[segment]) else 0
        if run == SETTLED:
            return segment - SETTLED + 1
    return None


def report(branch, before, after):
    first, last = branch.outage
    if last <= first:
        return []
    start_symbol = next(t["symbol"] for t in branch.timing if t["inputs"] >= first)
    end_symbol = next(t["symbol"] for t in branch.timing if t["inputs"] >= last)
    rows = segment_rows(branch, end_symbol)
    segments = sorted(rows)
    start_segment = int((start_symbol - end_symbol) // SEGMENT_SYMBOLS)
    ahead = [rows[s] for s in segments if start_segment - AHEAD <= s < start_segment]
    steady_integ = sum(r["integ"] for r in ahead) / len(ahead)
    steady_pilot = sum(r["pilot_integ"] for r in ahead) / len(ahead)
    pilot_band = max(abs(r["pilot_integ"] - steady_pilot) for r in ahead)
    inside = [t for t in branch.timing if first <= t["inputs"] < last]
    # A pilot loop that takes no error while the antenna is out logs no line there, and keeps the
    # integrator of its last line before the fade.
    pilot_inside = [p for p in branch.pilot if first <= branch.inputs_at(p["time"]) < last]
    if not pilot_inside:
        pilot_inside = [p for p in branch.pilot if branch.inputs_at(p["time"]) < first][-1:]

    # Symbols that the branch's on-time outputs gained on the transmitter since the fade began, so
    # the shift of its buffer against the other branch's: before the next found window, at the end.
    offset = round(inside[0]["symbol"]) - inside[0]["ontime"]
    found_after = [w["time"] for w in branch.windows if w["found"] and w["time"] > inside[-1]["time"]]

    def slip_at(time):
        t = branch.timing_at(time)
        return t["ontime"] - (round(t["symbol"]) - offset)

    lines = []
    lines.append("branch %d: antenna out from field position %.2f to %.2f (inputs %d to %d)" % (
        branch.stream, branch.field_position(start_symbol), branch.field_position(end_symbol), first, last))
    lines.append("  before the fade: timing integrator %+.1f ppm from the stream's rate, pilot integrator %+.1f Hz "
                 "(within %.0f Hz over %d segments)" % (branch.ppm(steady_integ), steady_pilot, pilot_band, AHEAD))
    lines.append("  during the fade: timing integrator %+.1f to %+.1f ppm, %+.1f ppm at the return; "
                 "pilot integrator %+.1f to %+.1f Hz, %+.1f Hz at the return" % (
                     min(branch.ppm(t["integ"]) for t in inside), max(branch.ppm(t["integ"]) for t in inside),
                     branch.ppm(inside[-1]["integ"]),
                     min(p["integ"] for p in pilot_inside), max(p["integ"] for p in pilot_inside),
                     pilot_inside[-1]["integ"]))
    lines.append("  outputs gained on the transmitter: %+d symbols at the return, %+d before the next found window, "
                 "%+d at the end" % (slip_at(inside[-1]["time"]),
                                     slip_at(found_after[0] - 1.0) if found_after else 0,
                                     slip_at(branch.timing[-1]["time"])))
    lines.append("  timing error at the return %+.3f symbol" % (rows[0]["mean"] if 0 in rows else float("nan")))
    later = [s for s in segments if s >= 0]
    timing_in = settled_after(rows, later, lambda r: abs(r["mean"]) <= TIMING_PULLED and abs(r["gained"]) <= TIMING_PULLED)
    pilot_in = settled_after(rows, later, lambda r: abs(r["pilot_integ"] - steady_pilot) <= pilot_band)
    lines.append("  pulled in again: timing within %.2f symbol from segment %s, pilot within its band from segment %s "
                 "(%d segments in a row)" % (TIMING_PULLED, timing_in, pilot_in, SETTLED))
    for w in branch.windows:
        position = branch.field_position(branch.timing_at(w["time"])["symbol"])
        if position > 1.5:
            lines.append("  window at field position %.3f: %s, lag %d, lock %d" % (
                position, "found" if w["found"] else "no peak", w["lag"], w["locked"]))
    for e in branch.events:
        position = branch.field_position(branch.timing_at(e["time"])["symbol"])
        lines.append("  pilot gear %d, lock %d from field position %.3f" % (e["gear"], e["locked"], position))
    lines.append("  segment  timing error  gained  detector mean  timing integ (ppm)  step (ppm)  gear  wait  "
                 "pilot freq (Hz)  pilot integ (Hz)  pilot gear  lock")
    for s in segments:
        if -before <= s <= after:
            r = rows[s]
            lines.append("  %+7d  %+12.3f  %+6.1f  %+13.0f  %+18.1f  %+10.1f  %4d  %4d  %+15.1f  %+16.1f  %10d  %4d" % (
                s, r["mean"], r["gained"], r["detector"][0] / r["detector"][1] if r["detector"][1] else 0.0,
                branch.ppm(r["integ"]), branch.ppm(r["rate"]), r["gear"], r["wait"], r["pilot_freq"],
                r["pilot_integ"], r["pilot_gear"], r["locked"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--run", required=True, help="variant name, such as field_fast.fade")
    parser.add_argument("--cases", required=True, help="the variant's case folder")
    parser.add_argument("--before", type=int, default=4, help="segments shown before the antenna returns")
    parser.add_argument("--after", type=int, default=40, help="segments shown after it returns")
    args = parser.parse_args()
    case = gen_cases.field_case(args.run)
    figures = field_summary.read_figures(os.path.join(args.cases, gen_cases.field_base(args.run) + ".figures.hex"))
    branches = read_run(args.log, figures, case)
    if not any(b.timing for b in branches.values()):
        raise SystemExit("%s: no FADE lines; was the bench built with tests/field/fade_probe.sv?" % args.log)
    for k in range(4):
        lines = report(branches[k], args.before, args.after)
        if lines:
            print("\n".join(lines))


if __name__ == "__main__":
    main()
