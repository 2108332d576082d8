#!/usr/bin/env python3
"""Timing loop trace of a field run, segment by segment, from a log with the loop probe's lines."""

import argparse
import os
import re
import sys
from bisect import bisect_right

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import field_summary  # noqa: E402
import gen_cases  # noqa: E402

SEGMENT_SYMBOLS = field_summary.SEGMENT_SYMBOLS
FIELD_SEGMENTS = 313
FIELD_SYMBOLS = FIELD_SEGMENTS * SEGMENT_SYMBOLS
BLOCK = 256
PULSE_TAPS = 24
PULSE_OFFSETS = 13
ARRIVAL_BASE = 128
RX_BASE = 16
RX_LEAD = 7
RX_WEIGHT = 8
MODE_BASE = 384
BRANCH = re.compile(r"u_branch(\d)")


class Run:
    """The lines of one run's log, by branch."""

    def __init__(self, path, name, cases, period_ns, need_probe=True):
        self.name = name
        self.cases = cases
        self.period_ns = period_ns
        self.figures = field_summary.read_figures(os.path.join(cases, gen_cases.field_base(name) + ".figures.hex"))
        self.rate_ppm = gen_cases.field_case(name)["rate_ppm"]
        self.symbol_cycles = 12.0 * (1 + self.rate_ppm * 1e-6)
        self.expected_step = (1 << 24) * 8 / self.symbol_cycles
        self.errors = {b: [] for b in range(4)}
        self.times = {b: [] for b in range(4)}
        self.events = {b: [] for b in range(4)}
        self.fields = {}
        self.dumps = {0: {}, 1: {}}
        self.verdict = None
        if not os.path.isfile(path):
            raise SystemExit("%s: no log" % path)
        with open(path, errors="replace") as log:
            for line in log:
                self.take(line.rstrip("\n"))
        if need_probe and not any(self.errors.values()):
            raise SystemExit("%s: no LOOP ERR lines; was the bench built with the loop probe?" % path)

    def take(self, line):
        words = line.split()
        if not words:
            return
        head = words[0]
        if head == "LOOP":
            branch = int(BRANCH.search(words[2]).group(1))
            kind = words[1]
            t = float(words[3])
            values = [int(v) for v in words[4:]]
            if kind == "ERR":
                self.errors[branch].append((t, *values))
            elif kind == "TIME":
                self.times[branch].append(tuple(values))
            else:
                self.events[branch].append((kind, t, values))
        elif head == "dump":
            rx = int(words[1][2:])
            if words[3] == "1":
                self.dumps[rx][int(words[2])] = int(words[4])
        elif head.startswith("rx") and len(words) > 2 and words[1] == "field":
            match = re.match(r"rx(\d) field (\d+): .* waveform rms ([0-9.]+) at most", line)
            if match:
                self.fields[(int(match.group(1)), int(match.group(2)))] = float(match.group(3))
        elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            self.verdict = line.strip()

    def arrival(self, branch, field):
        return self.figures[ARRIVAL_BASE + 32 * branch + field]

    def field_of(self, branch, t, seg, pos):
        """The field whose field sync lies nearest to where the labels place it."""
        cycle = t / self.period_ns
        start = cycle - (seg * SEGMENT_SYMBOLS + pos) * self.symbol_cycles
        return min(range(self.figures[4] + 1), key=lambda f: abs(self.arrival(branch, f) - start))

    def segments(self, branch):
        """Per labelled segment (field, segment): errors, last integrator and step, first on-time index."""
        table = {}
        for t, index, seg, pos, err, integ, rate in self.errors[branch]:
            key = (self.field_of(branch, t, seg, pos), seg)
            entry = table.setdefault(key, dict(errors=[], integ=None, rate=None, start=None, time=t))
            entry["errors"].append(err)
            entry["integ"] = integ
            entry["rate"] = rate
            if entry["start"] is None:
                entry["start"] = index - pos
        return table

    def sample_errors(self, branch):
        """Timing error of each on-time output that the loop probe samples: (on-time index, symbols)."""
        return [(k, field_summary.timing_error(self.figures, branch, inputs, acc, self.symbol_cycles))
                for k, inputs, acc in self.times[branch]]

    def labelled(self, branch, table):
        """Sampled timing errors placed at their labelled symbol (field, segment, position)."""
        starts = sorted((entry["start"], key) for key, entry in table.items())
        keys = [s for s, _ in starts]
        placed = []
        for k, error in self.sample_errors(branch):
            j = bisect_right(keys, k) - 1
            if j < 0:
                continue
            start, (field, seg) = starts[j]
            if k - start < SEGMENT_SYMBOLS:
                placed.append((field, seg, k - start, error))
        return placed


def segment_rows(run, branch, table, placed):
    by_segment = {}
    for field, seg, pos, error in placed:
        by_segment.setdefault((field, seg), []).append(error)
    events = {}
    for kind, t, values in run.events[branch]:
        events.setdefault(kind, []).append((t, values))
    rows = []
    keys = sorted(table)
    times = [table[key]["time"] for key in keys]
    marks = {key: [] for key in keys}
    for kind, entries in events.items():
        for t, values in entries:
            j = bisect_right(times, t) - 1
            if j < 0:
                continue
            if kind == "SKIP":
                marks[keys[j]].append("skip%d" % values[-1])
            elif kind == "ALIGN":
                marks[keys[j]].append("align %d" % values[1])
            elif kind == "PEAK":
                marks[keys[j]].append("peak %s lag %d" % ("found" if values[0] else "missed", values[1]))
            else:
                marks[keys[j]].append("%s %d" % (kind.lower(), values[-1]))
    for key in keys:
        entry = table[key]
        errors = by_segment.get(key, [])
        rows.append(dict(field=key[0], seg=key[1], err=sum(entry["errors"]) / len(entry["errors"]),
                         integ=entry["integ"], ppm=(entry["rate"] / run.expected_step - 1) * 1e6,
                         timing=sum(errors) / len(errors) if errors else float("nan"),
                         samples=len(errors), marks=marks[key]))
    return rows


def print_window(run, branches, field, first, last):
    print("%s, field %d, segments %d to %d" % (run.name, field, first, last))
    per_branch = {}
    for b in branches:
        table = run.segments(b)
        per_branch[b] = {(r["field"], r["seg"]): r for r in segment_rows(run, b, table, run.labelled(b, table))}
    header = "  seg " + "".join("| b%d  err   integ-nominal  ppm   timing  " % b for b in branches) + "| events"
    print(header)
    for seg in range(first, last + 1):
        cells = []
        marks = []
        for b in branches:
            r = per_branch[b].get((field, seg))
            if r is None:
                cells.append("| %-36s" % "no errors")
                continue
            cells.append("| %+6.0f %+9d %+7.1f %+7.3f " % (r["err"], r["integ"] - gen_cases.RATE_NOMINAL,
                                                           r["ppm"], r["timing"]))
            marks += ["b%d %s" % (b, m) for m in r["marks"]]
        print("  %3d " % seg + "".join(cells) + "| " + ", ".join(sorted(set(marks))))


def field_statistics(run, field):
    """Per branch: rms and worst of the segment means over a field, and the rms of the samples."""
    result = {}
    for b in range(4):
        if run.figures[field_summary.STREAM_BASE + 16 * b + field_summary.ST_DEAD]:
            continue
        table = run.segments(b)
        placed = [p for p in run.labelled(b, table) if p[0] == field]
        by_segment = {}
        for _, seg, _, error in placed:
            by_segment.setdefault(seg, []).append(error)
        means = [sum(v) / len(v) for v in by_segment.values()]
        if not means:
            result[b] = None
            continue
        result[b] = dict(segments=len(means), rms=float(np.sqrt(np.mean(np.square(means)))),
                         worst=float(max(abs(m) for m in means)), mean=float(np.mean(means)),
                         sample_rms=float(np.sqrt(np.mean([p[3] ** 2 for p in placed]))))
    return result


def segment_means(run, branch, field):
    table = run.segments(branch)
    by_segment = {}
    for f, seg, _, error in run.labelled(branch, table):
        if f == field:
            by_segment.setdefault(seg, []).append(error)
    return {seg: sum(v) / len(v) for seg, v in by_segment.items()}


def print_correlations(run, field, others):
    """How alike the segment means are: between the branches of this run, and against other runs."""
    means = {b: segment_means(run, b, field) for b in range(4)
             if not run.figures[field_summary.STREAM_BASE + 16 * b + field_summary.ST_DEAD]}

    def correlation(x, y):
        common = sorted(set(x) & set(y))
        return np.corrcoef([x[s] for s in common], [y[s] for s in common])[0, 1] if len(common) > 2 else float("nan")

    pairs = [(a, b) for a in means for b in means if a < b]
    print("%s field %d, correlation of the segment means between branches: %s" % (
        run.name, field, ", ".join("%d-%d %+.2f" % (a, b, correlation(means[a], means[b])) for a, b in pairs)))
    for other in others:
        theirs = {b: segment_means(other, b, field) for b in means}
        print("  against %s, branch by branch: %s" % (
            other.name, ", ".join("%d %+.2f" % (b, correlation(means[b], theirs[b])) for b in means)))


def read_symbols(path):
    values = []
    with open(path) as f:
        for line in f:
            text = line.split("//")[0].strip()
            if text:
                values.append(2 * int(text, 16) - 7)
    return np.array(values, dtype=np.float64)


def read_pulse(path):
    words = np.array([v if v < 1 << 31 else v - (1 << 32) for v in field_summary.read_figures(path)],
                     dtype=np.float64) / 16384.0
    taps = 2 * PULSE_TAPS + 1
    words = words.reshape(PULSE_OFFSETS, 2, taps)
    return words[:, 0, :], words[:, 1, :]


def block_residuals(run, rx, field):
    """The bench's waveform fit of every block of an output field: (first symbol, rms, offset)."""
    samples = run.dumps[rx]
    if not samples:
        return None
    lead = run.figures[RX_BASE + 16 * rx + RX_LEAD]
    source = run.figures[RX_BASE + 16 * rx + 6]
    base = gen_cases.field_base(run.name)
    levels = read_symbols(os.path.join(run.cases, "%s.rx%d.symbols.hex" % (base, source)))
    pulse_i, pulse_q = read_pulse(os.path.join(run.cases, "pulse.hex"))
    # The dump starts after the field's first on-time sample, so block 0 is fitted without symbol 0.
    first_symbol = lead + field * FIELD_SYMBOLS
    count = 1
    while first_symbol + count in samples:
        count += 1
    if count == 1:
        return None
    y = np.array([samples.get(first_symbol + m, 0) for m in range(count)], dtype=np.float64)
    index = first_symbol + np.arange(count)
    wave_i = np.zeros((PULSE_OFFSETS, count))
    wave_q = np.zeros((PULSE_OFFSETS, count))
    for k in range(-PULSE_TAPS, PULSE_TAPS + 1):
        a = levels[index - k]
        wave_i += np.outer(pulse_i[:, k + PULSE_TAPS], a)
        wave_q += np.outer(pulse_q[:, k + PULSE_TAPS], a)
    blocks = []
    for first in range(0, count - BLOCK // 2 + 1, BLOCK):
        n = min(BLOCK, count - first)
        part = slice(max(first, 1), first + n)
        n = part.stop - part.start
        best = None
        for o in range(PULSE_OFFSETS):
            design = np.stack([wave_i[o, part], wave_q[o, part], np.ones(n)], axis=1)
            solution, _, _, _ = np.linalg.lstsq(design, y[part], rcond=None)
            rss = float(np.sum((y[part] - design @ solution) ** 2))
            if best is None or rss < best[0]:
                best = (rss, o, solution)
        rss, o, (u, v, _) = best
        amplitude = np.hypot(u, v)
        blocks.append((first, np.sqrt(max(rss, 0.0) / n) / amplitude, 0.05 * (o - PULSE_OFFSETS // 2)))
    return blocks


def block_timing(run, rx, field):
    """Mean timing error of each branch of a receiver over each block of an output field, by symbol."""
    branches = (2 * rx, 2 * rx + 1)
    result = {}
    for b in branches:
        table = run.segments(b)
        by_block = {}
        for f, seg, pos, error in run.labelled(b, table):
            if f == field:
                by_block.setdefault((seg * SEGMENT_SYMBOLS + pos) // BLOCK, []).append(error)
        result[b] = {j: (float(np.mean(v)), float(np.std(v))) for j, v in by_block.items()}
    return result


def print_blocks(run, rx, field):
    blocks = block_residuals(run, rx, field)
    if blocks is None:
        print("%s rx%d field %d: no dump lines (+dump_field=%d)" % (run.name, rx, field, field))
        return None
    timing = block_timing(run, rx, field)
    weight = run.figures[RX_BASE + 16 * rx + RX_WEIGHT] / 16384.0
    mode = run.figures[MODE_BASE + 32 * rx + field]
    a, b = 2 * rx, 2 * rx + 1
    rows = []
    for first, rms, offset in blocks:
        j = first // BLOCK
        if j not in timing[a] or j not in timing[b]:
            continue
        ta, sa = timing[a][j]
        tb, sb = timing[b][j]
        if mode == 1:
            combined = ta
        elif mode == 2:
            combined = tb
        else:
            combined = weight * ta + (1 - weight) * tb
        rows.append((first, rms, offset, ta, tb, combined, ta - tb, max(sa, sb)))
    data = np.array([r[1:] for r in rows])
    worst = max(blocks, key=lambda r: r[1])
    print("%s rx%d field %d: %d blocks, worst %.3f at symbol %d (bench: %s), weight of branch %d %.3f" % (
        run.name, rx, field, len(blocks), worst[1], worst[0],
        "%.3f" % run.fields[(rx, field)] if (rx, field) in run.fields else "?", a, weight))
    names = ["|combined timing|", "|branch %d - branch %d|" % (a, b), "|branch %d|" % a, "|branch %d|" % b,
             "spread within the block"]
    columns = [np.abs(data[:, 4]), np.abs(data[:, 5]), np.abs(data[:, 2]), np.abs(data[:, 3]), data[:, 6]]
    for name, column in zip(names, columns):
        print("  correlation of the block residual with %-24s %+.2f" % (name, np.corrcoef(data[:, 0], column)[0, 1]))
    print("  by |combined timing| (symbol): blocks, mean and largest residual")
    edges = [0.0, 0.05, 0.10, 0.15, 0.20, 1.0]
    for low, high in zip(edges, edges[1:]):
        inside = data[(np.abs(data[:, 4]) >= low) & (np.abs(data[:, 4]) < high), 0]
        if inside.size:
            print("    %.2f to %.2f: %4d, %.3f, %.3f" % (low, high, inside.size, inside.mean(), inside.max()))
    order = sorted(rows, key=lambda r: -r[1])[:8]
    print("  worst blocks: first symbol, residual, fitted offset, branch %d, branch %d, combined, difference" % (a, b))
    for r in order:
        print("    %6d %.3f %+.2f %+.3f %+.3f %+.3f %+.3f" % r[:7])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--run", required=True, help="run name, such as field_fast or field_fast.high")
    parser.add_argument("--cases", required=True, help="the run's case folder")
    parser.add_argument("--period-ns", type=float, default=7.742)
    parser.add_argument("--rx", type=int, default=1)
    parser.add_argument("--field", type=int, default=3)
    parser.add_argument("--segments", default="220:240", help="first:last segment of the window")
    parser.add_argument("--blocks", action="store_true", help="fit the dumped field and correlate")
    parser.add_argument("--against", nargs=3, action="append", default=[], metavar=("LOG", "RUN", "CASES"),
                        help="another run whose segment means to correlate with")
    args = parser.parse_args()
    run = Run(args.log, args.run, args.cases, args.period_ns)
    first, last = (int(v) for v in args.segments.split(":"))
    print_window(run, (2 * args.rx, 2 * args.rx + 1), args.field, first, last)
    print("%s field %d, segment means of the timing error:" % (run.name, args.field))
    for b, figures in sorted(field_statistics(run, args.field).items()):
        if figures is None:
            print("  branch %d: no samples" % b)
            continue
        print("  branch %d: %d segments, mean %+.3f, rms %.3f, worst %.3f symbol; samples rms %.3f" % (
            b, figures["segments"], figures["mean"], figures["rms"], figures["worst"], figures["sample_rms"]))
    skips = {b: {} for b in range(4)}
    for b in range(4):
        for kind, _, values in run.events[b]:
            if kind == "SKIP":
                skips[b][values[-1]] = skips[b].get(values[-1], 0) + 1
    print("sample skips over the run (3: three carries in a row, 1: a lone carry, 0: two inputs without): " +
          ", ".join("branch %d %s" % (b, " ".join("%d x%d" % (n, c) for n, c in sorted(s.items())) or "none")
                    for b, s in skips.items()))
    print_correlations(run, args.field, [Run(log, name, cases, args.period_ns) for log, name, cases in args.against])
    if args.blocks:
        print_blocks(run, args.rx, args.field)
    return 0


if __name__ == "__main__":
    sys.exit(main())
