#!/usr/bin/env python3
"""Block residuals of field runs at several levels against the clipping of their input codes."""

import argparse
import os
import re
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "model"))
import field_probe  # noqa: E402
import field_summary  # noqa: E402
import gen_cases  # noqa: E402
import stimulus  # noqa: E402

BLOCK = field_probe.BLOCK
FIELD_SYMBOLS = field_probe.FIELD_SYMBOLS
BOUND = 0.45
SMALL_TIMING = 0.05
RANGE = re.compile(r"^RANGE (\S+) (\S+) (\d+) (\d+) (\d+)")
STAGES = [
    ("input", r"u_branch\d\.u_input_[iq]$"),
    ("rotator", r"u_rotator\.u_rotated_[iq]$"),
    ("T/2 sum", r"u_interpolator\.u_interpolated$"),
    ("correlator codes", r"u_corr\.u_code_[iq]$"),
    ("delay buffer", r"u_dbuf\.u_buffered_[iq]$"),
    ("combiner", r"_comb\.u_combined_[iq]$"),
    ("output", r"_pt\.u_output_[iq]$"),
    ("tracker step", r"_pt\.u_clamped$"),
]


def read_streams(path):
    """I and Q codes of the four file streams, one row a sample."""
    with open(path, "rb") as f:
        f.readline()
        data = f.read()
    width = data.index(b"\n") + 1
    table = np.frombuffer(data, dtype=np.uint8).reshape(-1, width)[:, :width - 1]
    digits = np.where(table >= ord("a"), table - ord("a") + 10, table - ord("0")).astype(np.int64)
    first = width - 1 - 20
    codes = []
    for k in range(4):
        column = first + 5 * (3 - k)
        word = np.zeros(table.shape[0], dtype=np.int64)
        for d in range(5):
            word = (word << 4) | digits[:, column + d]
        i = (word >> 10) & 0x3FF
        q = word & 0x3FF
        codes.append((np.where(i >= 512, i - 1024, i), np.where(q >= 512, q - 1024, q)))
    return codes


def unclipped_streams(name, case, scratch):
    """The streams of a case before their codes are clipped, from the generator's own draws."""
    captured = []
    original = stimulus.antenna_stream

    def capture(*args):
        i, q = original(*args[:8], rail=1 << 40)
        captured.append((i, q))
        return i, q

    stimulus.antenna_stream = capture
    try:
        gen_cases.build(name, case, scratch)
    finally:
        stimulus.antenna_stream = original
    return captured


class Level:
    """One field run: its case, its block fit and the clipping of its inputs."""

    def __init__(self, log, name, cases, period_ns, field):
        self.name = name
        self.field = field
        self.case = gen_cases.field_case(name)
        self.level = self.case.get("level_unit", gen_cases.LEVEL_UNIT)
        self.rail = self.case.get("rail", 511)
        self.run = field_probe.Run(log, name, cases, period_ns)
        self.figures = self.run.figures
        self.symbol_cycles = self.run.symbol_cycles
        base = gen_cases.field_base(name)
        self.codes = read_streams(os.path.join(cases, base + ".streams.hex"))
        self.ranges = self.read_ranges(log)

    @staticmethod
    def read_ranges(log):
        lines = {}
        with open(log, errors="replace") as f:
            for line in f:
                match = RANGE.match(line)
                if match:
                    name, when, samples, limited, largest = match.groups()
                    lines.setdefault(name, []).append((when, int(samples), int(limited), int(largest)))
        return lines

    def stream_position(self, stream, n):
        """Symbol of output field self.field at which input sample n of a stream lies."""
        base = field_summary.STREAM_BASE + 16 * stream
        start = self.figures[base + field_summary.ST_START]
        delay = self.figures[base + field_summary.ST_DELAY] / 65536.0
        rx = stream // 2
        lead = self.figures[field_probe.RX_BASE + 16 * rx + field_probe.RX_LEAD]
        position = (start + 4.0 * n - 12 * delay) / self.symbol_cycles
        return position - (lead + self.field * FIELD_SYMBOLS)

    def clipped(self, stream):
        i, q = self.codes[stream]
        return (i >= self.rail) | (i <= -self.rail - 1), (q >= self.rail) | (q <= -self.rail - 1)

    def clipped_per_block(self, rx, blocks):
        """Clipped codes of both streams of a receiver in each block of the output field."""
        counts = np.zeros(blocks, dtype=np.int64)
        for stream in (2 * rx, 2 * rx + 1):
            clip_i, clip_q = self.clipped(stream)
            n = np.arange(clip_i.size)
            block = np.floor(self.stream_position(stream, n) / BLOCK).astype(np.int64)
            inside = (block >= 0) & (block < blocks)
            counts += np.bincount(block[inside], weights=(clip_i.astype(int) + clip_q)[inside],
                                  minlength=blocks).astype(np.int64)
        return counts

    def field_fraction(self, stream):
        """Share of the codes of a stream at its rails over the output field."""
        clip_i, clip_q = self.clipped(stream)
        position = self.stream_position(stream, np.arange(clip_i.size))
        inside = (position >= 0) & (position < FIELD_SYMBOLS)
        return (clip_i[inside].sum() + clip_q[inside].sum()) / (2.0 * inside.sum())

    def clip_error(self, rx, blocks, unclipped):
        """Rms over each block of the clipping's error at the on-time I samples of the combined output,
        in level units: each stream's error turned back by its carrier, at the symbol instants."""
        source = self.case["receivers"][rx]
        weight_a = self.figures[field_probe.RX_BASE + 16 * rx + field_probe.RX_WEIGHT] / 16384.0
        weights = (weight_a, 1.0 - weight_a)
        lead = self.figures[field_probe.RX_BASE + 16 * rx + field_probe.RX_LEAD]
        symbols = np.arange(blocks * BLOCK)
        total = np.zeros(symbols.size)
        gain = 0.0
        for k, stream in enumerate((2 * rx, 2 * rx + 1)):
            antenna = source["antennas"][k]
            base = field_summary.STREAM_BASE + 16 * stream
            start = self.figures[base + field_summary.ST_START]
            delay = self.figures[base + field_summary.ST_DELAY] / 65536.0
            i, q = self.codes[stream]
            free_i, free_q = unclipped[stream]
            cycles = start + 4.0 * np.arange(i.size)
            turns = source["carrier_hz"] / 129.15e6 * cycles + (source["carrier_phase"] + antenna["phase"]) / 360.0
            error = ((i - free_i) + 1j * (q - free_q)) * np.exp(-2j * np.pi * turns)
            instant = ((lead + self.field * FIELD_SYMBOLS + symbols) * self.symbol_cycles + 12 * delay - start) / 4.0
            total += weights[k] * np.interp(instant, np.arange(i.size), error.real)
            gain += weights[k] * antenna["gain"]
        total /= self.level * gain
        return np.sqrt(np.mean(total.reshape(blocks, BLOCK) ** 2, axis=1))

    def stage_fractions(self):
        """Per stage over the whole run: samples, share at the limit and the largest magnitude."""
        result = []
        for stage, pattern in STAGES:
            chosen = [lines[-1] for name, lines in self.ranges.items()
                      if re.search(pattern, name) and lines[-1][0] == "end"]
            if not chosen:
                result.append((stage, None))
                continue
            samples = sum(c[1] for c in chosen)
            limited = sum(c[2] for c in chosen)
            result.append((stage, (samples, limited / samples if samples else 0.0, max(c[3] for c in chosen))))
        return result


def correlation(x, y):
    x = np.asarray(x, dtype=np.float64)
    y = np.asarray(y, dtype=np.float64)
    if x.std() == 0 or y.std() == 0:
        return float("nan")
    return float(np.corrcoef(x, y)[0, 1])


def symbol_errors(run, rx, field):
    """The bench's block fit redone symbol by symbol: the error of every on-time I sample in level units,
    and the transmitted waveform's quadrature part and slope at the fitted offset."""
    samples = run.dumps[rx]
    lead = run.figures[field_probe.RX_BASE + 16 * rx + field_probe.RX_LEAD]
    source = run.figures[field_probe.RX_BASE + 16 * rx + 6]
    base = gen_cases.field_base(run.name)
    levels = field_probe.read_symbols(os.path.join(run.cases, "%s.rx%d.symbols.hex" % (base, source)))
    pulse_i, pulse_q = field_probe.read_pulse(os.path.join(run.cases, "pulse.hex"))
    first_symbol = lead + field * FIELD_SYMBOLS
    count = 1
    while first_symbol + count in samples:
        count += 1
    y = np.array([samples.get(first_symbol + m, 0) for m in range(count)], dtype=np.float64)
    index = first_symbol + np.arange(count)
    offsets = field_probe.PULSE_OFFSETS
    wave_i = np.zeros((offsets, count))
    wave_q = np.zeros((offsets, count))
    for k in range(-field_probe.PULSE_TAPS, field_probe.PULSE_TAPS + 1):
        a = levels[index - k]
        wave_i += np.outer(pulse_i[:, k + field_probe.PULSE_TAPS], a)
        wave_q += np.outer(pulse_q[:, k + field_probe.PULSE_TAPS], a)
    error = np.full(count, np.nan)
    quadrature = np.zeros(count)
    slope = np.zeros(count)
    for first in range(0, count - BLOCK // 2 + 1, BLOCK):
        part = slice(max(first, 1), min(first + BLOCK, count))
        best = None
        for o in range(offsets):
            design = np.stack([wave_i[o, part], wave_q[o, part], np.ones(part.stop - part.start)], axis=1)
            solution, _, _, _ = np.linalg.lstsq(design, y[part], rcond=None)
            r = y[part] - design @ solution
            if best is None or r @ r < best[0]:
                best = (r @ r, o, solution, r)
        _, o, (u, v, _), r = best
        error[part] = r / np.hypot(u, v)
        quadrature[part] = wave_q[o, part]
        low, high = max(o - 1, 0), min(o + 1, offsets - 1)
        slope[part] = (wave_i[high, part] - wave_i[low, part]) / (0.05 * (high - low))
    keep = ~np.isnan(error)
    return error[keep], quadrature[keep], slope[keep]


def phase_jitter(error, quadrature, slope, window=8):
    """Turn and timing of the output against the fit, from each window's regression of the error on
    the quadrature part and on the slope: rms turn (radian) and rms timing (symbol)."""
    turns = []
    timings = []
    for first in range(0, error.size - window + 1, window):
        part = slice(first, first + window)
        design = np.stack([quadrature[part], slope[part]], axis=1)
        solution, _, _, _ = np.linalg.lstsq(design, error[part], rcond=None)
        turns.append(-solution[0])
        timings.append(solution[1])
    turns = np.array(turns)
    # The slope and the quadrature part of 8-VSB go together, so the error power is split by the
    # quadrature part alone: error^2 = floor + turn^2 x_q^2.
    design = np.stack([np.ones(error.size), quadrature ** 2], axis=1)
    power, _, _, _ = np.linalg.lstsq(design, error ** 2, rcond=None)
    return dict(turn=float(np.std(turns)), timing=float(np.std(timings)), floor=float(power[0]),
                turn_power=float(power[1] * np.mean(quadrature ** 2)), total=float(np.mean(error ** 2)))


def report(level, rx, unclipped):
    blocks = field_probe.block_residuals(level.run, rx, level.field)
    if blocks is None:
        raise SystemExit("%s: no dump of rx%d field %d (+dump_field=%d)" % (level.name, rx, level.field, level.field))
    timing = field_probe.block_timing(level.run, rx, level.field)
    weight = level.figures[field_probe.RX_BASE + 16 * rx + field_probe.RX_WEIGHT] / 16384.0
    a, b = 2 * rx, 2 * rx + 1
    residual = np.array([r[1] for r in blocks])
    count = len(blocks)
    combined = np.full(count, np.nan)
    for j in range(count):
        if j in timing[a] and j in timing[b]:
            combined[j] = weight * timing[a][j][0] + (1 - weight) * timing[b][j][0]
    clipped = level.clipped_per_block(rx, count)
    small = np.abs(combined) < SMALL_TIMING
    row = dict(worst=residual.max(), over=int(np.sum(residual > BOUND)), small=residual[small].mean(),
               small_blocks=int(small.sum()), mean=residual.mean(),
               input=[level.field_fraction(s) for s in (a, b)], residual=residual, timing=combined,
               clipped=clipped)
    print("%s rx%d field %d (%g units, rails +%d): worst %.3f, %d blocks over %.2f, mean %.3f, "
          "%.3f over %d blocks within %.2f symbol" % (level.name, rx, level.field, level.level, level.rail,
                                                     row["worst"], row["over"], BOUND, row["mean"], row["small"],
                                                     row["small_blocks"], SMALL_TIMING))
    print("  clipped input codes over the field: stream %d %.2f%%, stream %d %.2f%%" % (
        a, 100 * row["input"][0], b, 100 * row["input"][1]))
    print("  correlation of the residual with the clipped codes of the block %+.2f, with |timing| %+.2f" % (
        correlation(residual, clipped), correlation(residual[~np.isnan(combined)],
                                                    np.abs(combined[~np.isnan(combined)]))))
    jitter = phase_jitter(*symbol_errors(level.run, rx, level.field))
    row["jitter"] = jitter
    print("  output against the fit in windows of 8 symbols: turn %.3f radian (%.1f degrees) rms, timing %.3f "
          "symbol rms; of the error power %.4f, %.4f grows with the quadrature part (turn) and %.4f is flat" % (
              jitter["turn"], np.degrees(jitter["turn"]), jitter["timing"], jitter["total"], jitter["turn_power"],
              jitter["floor"]))
    if unclipped is not None:
        error = level.clip_error(rx, count, unclipped)
        row["clip_error"] = error
        print("  clipping's error at the on-time I samples: rms %.3f level, largest block %.3f; "
              "correlation with the residual %+.2f, of the squares %+.2f" % (
                  np.sqrt(np.mean(error ** 2)), error.max(), correlation(residual, error),
                  correlation(residual ** 2, error ** 2)))
        order = np.argsort(error)
        for name, part in (("lowest third", order[:count // 3]), ("middle third", order[count // 3:2 * count // 3]),
                           ("highest third", order[2 * count // 3:])):
            print("    blocks in the %s of that error (%.3f to %.3f): mean residual %.3f, largest %.3f, %d over %.2f"
                  % (name, error[part].min(), error[part].max(), residual[part].mean(), residual[part].max(),
                     int(np.sum(residual[part] > BOUND)), BOUND))
    none = clipped == 0
    if none.any() and (~none).any():
        print("  blocks without clipped codes: %d, mean %.3f; with: %d, mean %.3f" % (
            none.sum(), residual[none].mean(), (~none).sum(), residual[~none].mean()))
    for stage, figures in level.stage_fractions():
        if figures is None:
            continue
        samples, share, largest = figures
        print("  range %-16s %11d samples, %.4f%% at the limit, largest %d" % (stage, samples, 100 * share, largest))
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LOG", "NAME", "CASES"),
                        help="a field run's log, its name (such as field_fast.high) and its case folder")
    parser.add_argument("--rx", type=int, default=1)
    parser.add_argument("--field", type=int, default=3)
    parser.add_argument("--period-ns", type=float, default=7.742)
    parser.add_argument("--error", metavar="SCRATCH",
                        help="regenerate each case without clipping into this folder and fit its error")
    parser.add_argument("--against", metavar="NAME",
                        help="a run of the same draws whose block residuals to compare with, such as field_fast")
    args = parser.parse_args()
    rows = {}
    for log, name, cases in args.run:
        level = Level(log, name, cases, args.period_ns, args.field)
        unclipped = None
        if args.error:
            os.makedirs(args.error, exist_ok=True)
            unclipped = unclipped_streams(gen_cases.field_base(name), gen_cases.field_case(name), args.error)
        rows[name] = report(level, args.rx, unclipped)
    if args.against:
        base = rows[args.against]
        for name, row in rows.items():
            if name == args.against or row["residual"].size != base["residual"].size:
                continue
            extra = np.sqrt(np.maximum(row["residual"] ** 2 - base["residual"] ** 2, 0.0))
            line = "%s against %s, block by block: residual %+.3f on average, rms of the rise %.3f" % (
                name, args.against, np.mean(row["residual"] - base["residual"]), np.sqrt(np.mean(extra ** 2)))
            if "clip_error" in row:
                predicted = np.sqrt(base["residual"] ** 2 + row["clip_error"] ** 2)
                line += ("; sqrt(%s^2 + clipping's error^2) gives mean %.3f (run %.3f), correlation with the run "
                         "%+.2f, rise correlates with the error at %+.2f" % (
                             args.against, predicted.mean(), row["residual"].mean(),
                             correlation(predicted, row["residual"]),
                             correlation(row["residual"] ** 2 - base["residual"] ** 2, row["clip_error"] ** 2)))
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
