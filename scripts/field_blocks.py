"""Output fields of a field run judged block by block against the transmitted waveform.

The fit is the monitor's: each block of 256 on-time I samples against the transmitted waveform at 13
timing offsets, I = u x_i + v x_q + c, keeping the offset with the least residual.
"""

import os

import numpy as np

SEGMENT_SYMBOLS = 832
BLOCK = 256
PULSE_TAPS = 24
PULSE_OFFSETS = 13
RMS_BOUND = 0.45
SCALE_BOUND = 0.08
STEADY_BOUND = 0.04
TURN_BOUND = 15.0
JUMP_BOUND = 0.101

FIG_FIELDS = 4
FIG_FIELD_SEGMENTS = 3
RX_BASE = 16
RX_SCALE_AB = 3
RX_SOURCE = 6
RX_LEAD = 7
STREAM_BASE = 64
ST_DEAD = 6
ST_SCALE = 9
ARRIVAL_BASE = 128
MODE_BASE = 384

NAMES = {1: "A", 2: "B", 3: "both"}


def read_hex(path):
    values = []
    with open(path) as f:
        for line in f:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_pulse(cases):
    words = np.array(read_hex(os.path.join(cases, "pulse.hex")), dtype=np.int64)
    words = np.where(words >= 1 << 31, words - (1 << 32), words).reshape(PULSE_OFFSETS, 2, 2 * PULSE_TAPS + 1)
    return words[:, 0, :] / 16384.0, words[:, 1, :] / 16384.0


def read_levels(cases, base, source):
    codes = read_hex(os.path.join(cases, "%s.rx%d.symbols.hex" % (base, source)))
    return 2 * np.array(codes, dtype=np.int64) - 7


def read_output(path):
    """One receiver's output log: the on-time samples (I), their markers, the sample index of every field
    sync with its cycle, and the lines that a well-formed log never has (markers off the on-time
    samples, resets)."""
    words = []
    marks = []
    syncs = []
    faults = []
    with open(path) as f:
        for line in f:
            if line.startswith("@"):
                syncs.append((len(words), int(line.split()[1])))
            elif line[0] in "mr":
                faults.append(line.strip())
            else:
                words.append(int(line[:3], 16))
                marks.append(int(line[6]))
    words = np.array(words, dtype=np.int64)
    samples = np.where(words >= 2048, words - 4096, words).astype(np.float64)
    return samples, np.array(marks, dtype=np.int64), syncs, faults


def place_output(samples, syncs, field_of, size, total):
    """Each on-time sample at its output position, counted back from the next field sync, and forward
    from the last. Returns the placed samples (NaN where none), the marked fields and the field syncs
    that lie off the count of the samples between them, as (field, symbols)."""
    placed = np.full(total, np.nan)
    fields = [field_of(cycle) for _, cycle in syncs]
    off = []
    index = [0] + [n for n, _ in syncs] + [samples.size]
    for j in range(len(syncs)):
        low, high = syncs[j][0], index[j + 2]
        if j + 1 < len(syncs):
            start = fields[j + 1] * size - (high - low)
            if start != fields[j] * size:
                off.append((fields[j], fields[j] * size - start))
        else:
            start = fields[j] * size
        first = max(start, 0)
        end = min(start + high - low, total)
        if end > first:
            placed[first:end] = samples[low + first - start:low + end - start]
    return placed, fields, off


def fit_blocks(samples, levels, start, pulse):
    """Per block of the field's samples: residual rms in levels, amplitude, turn in degrees and timing
    offset in symbols. start is the transmitted index of the field's first symbol."""
    count = samples.size
    firsts = list(range(0, count - BLOCK // 2 + 1, BLOCK))
    if not firsts:
        return []
    padded = np.zeros(count + 2 * PULSE_TAPS)
    low = start - PULSE_TAPS
    take = levels[max(low, 0):min(low + padded.size, levels.size)]
    padded[max(-low, 0):max(-low, 0) + take.size] = take
    sizes = np.array([min(BLOCK, count - first) for first in firsts], dtype=np.float64)
    # the samples after the last judged block stay out of its sums
    end = firsts[-1] + int(sizes[-1])
    edges = np.array(firsts)
    best = None
    for o in range(PULSE_OFFSETS):
        x_i = np.convolve(padded, pulse[0][o], "valid")[:end]
        x_q = np.convolve(padded, pulse[1][o], "valid")[:end]
        y = samples[:end]

        def block_sum(values):
            return np.add.reduceat(values, edges)

        m11 = block_sum(x_i * x_i)
        m12 = block_sum(x_i * x_q)
        m13 = block_sum(x_i)
        m22 = block_sum(x_q * x_q)
        m23 = block_sum(x_q)
        m33 = sizes
        b1 = block_sum(x_i * y)
        b2 = block_sum(x_q * y)
        b3 = block_sum(y)
        yy = block_sum(y * y)
        det = m11 * (m22 * m33 - m23 * m23) - m12 * (m12 * m33 - m23 * m13) + m13 * (m12 * m23 - m22 * m13)
        with np.errstate(divide="ignore", invalid="ignore"):
            u = (b1 * (m22 * m33 - m23 * m23) - m12 * (b2 * m33 - m23 * b3) + m13 * (b2 * m23 - m22 * b3)) / det
            v = (m11 * (b2 * m33 - m23 * b3) - b1 * (m12 * m33 - m23 * m13) + m13 * (m12 * b3 - b2 * m13)) / det
            c = (m11 * (m22 * b3 - b2 * m23) - m12 * (m12 * b3 - b2 * m13) + b1 * (m12 * m23 - m22 * m13)) / det
        rss = np.where(det == 0.0, np.inf, yy - u * b1 - v * b2 - c * b3)
        if best is None:
            best = dict(rss=rss, u=u, v=v, o=np.zeros(len(firsts), dtype=int))
        else:
            better = rss < best["rss"]
            for key, value in (("rss", rss), ("u", u), ("v", v)):
                best[key] = np.where(better, value, best[key])
            best["o"] = np.where(better, o, best["o"])
    amplitude = np.hypot(best["u"], best["v"])
    rms = np.sqrt(np.maximum(best["rss"], 0.0) / sizes) / np.where(amplitude > 0.0, amplitude, 1.0)
    phase = np.degrees(np.arctan2(-best["v"], best["u"]))
    offset = 0.05 * (best["o"] - PULSE_OFFSETS // 2)
    return [dict(first=first, rms=rms[j], amplitude=amplitude[j], phase=phase[j], offset=offset[j],
                 edge=best["o"][j] in (0, PULSE_OFFSETS - 1))
            for j, first in enumerate(firsts)]


def judge_span(blocks, expected, field, label, turn_checked=True):
    """The monitor's block checks over a run of blocks with one weighting: the waveform bound, the
    timing table and its steps, the turn, the scale against the expected one and against the span's
    first block. The turn is checked only where the monitor's phase detector drives the equalizer
    port, which it does in the fields of modes 1 to 3 alone."""
    faults = []
    previous = None
    first_amplitude = None
    for block in blocks:
        where = "field %d symbols %d+ (%s)" % (field, block["first"], label)
        if block["rms"] > RMS_BOUND:
            faults.append("%s: %.3f of a level rms from the transmitted waveform" % (where, block["rms"]))
        if block["edge"]:
            faults.append("%s: on-time samples %.2f symbol or more off" % (where, block["offset"]))
        if previous is not None and abs(block["offset"] - previous) > JUMP_BOUND:
            faults.append("%s: timing jumps from %.2f to %.2f symbol" % (where, previous, block["offset"]))
        turn = -90.0 * block["offset"]
        if turn_checked and (block["phase"] > max(turn, 0.0) + TURN_BOUND or block["phase"] < min(turn, 0.0) - TURN_BOUND):
            faults.append("%s: output turned by %.1f degrees at %.2f symbol" % (where, block["phase"], block["offset"]))
        if abs(block["amplitude"] - expected) > SCALE_BOUND * expected:
            faults.append("%s: scale %.2f, expected %.2f" % (where, block["amplitude"], expected))
        if first_amplitude is None:
            first_amplitude = block["amplitude"]
        elif abs(block["amplitude"] - first_amplitude) > STEADY_BOUND * first_amplitude:
            faults.append("%s: scale moves from %.2f to %.2f" % (where, first_amplitude, block["amplitude"]))
        previous = block["offset"]
    return faults


def field_arrivals(figures, rx):
    """Arrival of each field sync at the receiver's earlier live antenna, as the monitor takes it."""
    fields = figures[FIG_FIELDS]
    live = [k for k in (2 * rx, 2 * rx + 1) if not figures[STREAM_BASE + 16 * k + ST_DEAD]]
    return [min(figures[ARRIVAL_BASE + 32 * k + f] for k in live) for f in range(fields + 1)]


def shorten(low, high, blocks, size):
    """An exempt range without the last of the blocks that it touches, counted on the blocks of each
    field."""
    for _ in range(blocks):
        last = (high - 1) // size * size + ((high - 1) % size) // BLOCK * BLOCK
        high = max(low, last)
    return low, high


def weighting_at(timeline, position):
    """The weighting in force at an output position, from (position, weighting) changes in order."""
    current = None
    for at, weighting in timeline:
        if at > position:
            break
        current = weighting
    return current


def judge_receiver(path, figures, cases, base, rx, timeline, exempt, monitor):
    """One receiver's output fields. timeline holds (position, weighting) changes in output symbols
    from the receiver's first field sync (weighting 1 A, 2 B, 3 both, 0 none), exempt the (first, end)
    ranges whose blocks are not judged, monitor the monitor's worst block of each field that it judged.
    Returns the report lines, the faults and the worst judged block."""
    lines = []
    faults = []
    if not os.path.isfile(path):
        return lines, ["rx%d: no output log %s" % (rx, path)], None
    samples, marks, syncs, oddities = read_output(path)
    faults += ["rx%d: %s in the output log" % (rx, text) for text in oddities[:3]]
    fields = figures[FIG_FIELDS]
    size = figures[FIG_FIELD_SEGMENTS] * SEGMENT_SYMBOLS
    lead = figures[RX_BASE + 16 * rx + RX_LEAD]
    levels = read_levels(cases, base, figures[RX_BASE + 16 * rx + RX_SOURCE])
    pulse = read_pulse(cases)
    scales = {1: figures[STREAM_BASE + 16 * 2 * rx + ST_SCALE] / 256.0,
              2: figures[STREAM_BASE + 16 * (2 * rx + 1) + ST_SCALE] / 256.0,
              3: figures[RX_BASE + 16 * rx + RX_SCALE_AB] / 256.0}
    arrivals = field_arrivals(figures, rx)

    def field_of(cycle):
        return max((f for f, at in enumerate(arrivals) if at <= cycle), default=-1)

    total = fields * size
    placed, marked, off = place_output(samples, syncs, field_of, size, total)
    segment_marks = np.zeros(total, dtype=bool)
    if syncs:
        # segment markers of the samples that were placed, for the judged blocks
        pos = np.full(samples.size, -1)
        for j, (n, _) in enumerate(syncs):
            high = syncs[j + 1][0] if j + 1 < len(syncs) else samples.size
            start = (marked[j + 1] * size - (high - n)) if j + 1 < len(syncs) else marked[j] * size
            pos[n:high] = np.arange(start, start + high - n)
        keep = (pos >= 0) & (pos < total)
        segment_marks[pos[keep]] = (marks[keep] & 1) == 1
    for field in sorted(set(f for f in marked if f < 0 or f >= fields)):
        faults.append("rx%d: a field marker outside the case's fields" % rx)
    for field, symbols in off:
        lines.append("rx%d field %d: its marker lies %+d symbols off the next one's count" % (rx, field, symbols))

    worst = None
    for field in range(fields):
        start = field * size
        values = placed[start:start + size]
        present = np.flatnonzero(~np.isnan(values))
        if present.size == 0:
            if weighting_at(timeline, start) or any(w for p, w in timeline if start <= p < start + size):
                faults.append("rx%d field %d: no output where a branch is weighted" % (rx, field))
            continue
        count = present[-1] + 1
        blocks = fit_blocks(np.nan_to_num(values[:count]), levels, lead + start, pulse)

        # blocks by the weighting in force over them, the exempt ones and those without output left out
        spans = []
        skipped = 0
        exempt_rms = []
        for block in blocks:
            first = start + block["first"]
            end = min(first + BLOCK, start + count)
            weighting = weighting_at(timeline, end - 1)
            if any(low < end and first < high for low, high in exempt if low < high) or not weighting:
                skipped += 1
                if weighting and not np.isnan(values[block["first"]:end - start]).any():
                    exempt_rms.append(block["rms"])
                continue
            if np.isnan(values[block["first"]:end - start]).any():
                faults.append("rx%d field %d symbols %d+: no output to judge" % (rx, field, block["first"]))
                continue
            expected = (np.arange(first, end) - start) % SEGMENT_SYMBOLS == 0
            wrong = np.flatnonzero(segment_marks[first:end] != expected)
            if wrong.size:
                faults.append("rx%d field %d symbol %d: segment marker %d" % (
                    rx, field, block["first"] + wrong[0], int(segment_marks[first + wrong[0]])))
            if not spans or spans[-1][0] != weighting:
                spans.append((weighting, []))
            spans[-1][1].append(block)
        judged = [block for _, span in spans for block in span]
        field_worst = max((block["rms"] for block in judged), default=None)
        # In a field of mode 0 the monitor feeds no phase error back, so the phase tracker holds its
        # phase and frequency and the turn drifts; the turn is then left unjudged.
        tracked = figures[MODE_BASE + 32 * rx + field] != 0
        for weighting, span in spans:
            faults += ["rx%d %s" % (rx, text)
                       for text in judge_span(span, scales[weighting], field, NAMES[weighting], tracked)]
        parts = ["%d blocks" % len(blocks)]
        parts += ["%s %d" % (NAMES[w], len(span)) for w, span in spans]
        if skipped:
            parts.append("%d not judged" % skipped)
        text = "rx%d field %d: %s" % (rx, field, ", ".join(parts))
        if field_worst is not None:
            text += ", worst block %.3f" % field_worst
            worst = field_worst if worst is None else max(worst, field_worst)
        lines.append(text)

        # where the monitor judged the field, both fits must agree, with the exempt blocks that it judged
        seen_worst = max([field_worst] + exempt_rms) if field_worst is not None else None
        if field in monitor and (seen_worst is None or abs(seen_worst - monitor[field]) > 0.0015):
            faults.append("rx%d field %d: worst block %s here, %.3f in the monitor" % (
                rx, field, "none" if field_worst is None else "%.3f" % field_worst, monitor[field]))
    for field in sorted(set(monitor) - set(marked)):
        faults.append("rx%d field %d: judged by the monitor, without a marker in the output log" % (rx, field))
    return lines, faults, worst
