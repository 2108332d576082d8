#!/usr/bin/env python3
"""Bit-exact model of the timing loop, cycle by cycle."""

import argparse
import math
import sys

import numpy as np

# formats
NCO_BITS = 24
NCO_MASK = (1 << NCO_BITS) - 1
U_LIMIT = 0xC000
T2_MAX = 16383
T2_MIN = -16384
ERR_W = 16
OUT_W = 25
SEQ_MASK = 0xFFF

# symbol counter
SEGMENT = 832
SEGMENT_SYNC = (5, -5, -5, 5)

# reset values
RATE_NOMINAL = 0xAAAAAB
RESET_GAIN_P = 9
RESET_GAIN_I = 11
RESET_FIELD_SEGMENTS = 313

# pipeline, cycles after the input that completes a sample
OUTPUT_LATENCY = 8
ERROR_LATENCY = 7
LOOP_LATENCY = 10
ALIGN_READY = 3

# signal presence: |I| + |Q| of a block of inputs against a sum that marks a signal, the blocks in a
# row without one after which the detector waits for an alignment, and the blocks in a row with one
# that let an alignment end a fade
PRESENCE_BLOCK = 64
PRESENCE_SUM = 1 << 12
LONG_FADE_BLOCKS = 384
STEADY_BLOCKS = 32

# integrator bounds around the nominal step (366 ppm), and the segments that settle the loops
RATE_MARGIN = 4096
SETTLE_SEGMENTS = 16

# gear shift: errors on the programmed gains after a load or a new pull-in, the tracking offsets, and
# the errors on the tracking gains before a fade may coast without a wait
SWITCH_ERRORS = 32
TRUST_ERRORS = 64
TRACK_OFFSET_P = 1
TRACK_OFFSET_I = 3

# synthetic signal
LEVEL = 48
PILOT = 1.25
ROLLOFF = 0.1152
PULSE_SPAN = 24


def saturate(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def weights(acc):
    """Farrow weights for an output between the previous two inputs, from the accumulator before the carry."""
    u = ((-acc) & NCO_MASK) >> 8
    u = min(u, U_LIMIT)
    mu = u + (u >> 1)
    m1 = u << 1
    m2 = (mu * mu + (1 << 15)) >> 16
    m3 = (m2 * m1 + (1 << 15)) >> 16
    return m1, m2, m3, mu


def interpolate(x_early, x0, x1, x2, w):
    """Cubic Lagrange value between x0 and x1 at gain 8, rounded half up and saturated to 15 bits."""
    m1, m2, m3 = w[0], w[1], w[2]
    a1 = -2 * x_early - 3 * x0 + 6 * x1 - x2
    a2 = x_early - 2 * x0 + x1
    a3 = -x_early + 3 * x0 - 3 * x1 + x2
    total = (x0 << 19) + (1 << 15) + a1 * m1 + 4 * a2 * m2 + a3 * m3
    return max(T2_MIN, min(T2_MAX, total >> 16))


def pi_step(err, gain):
    """Error aligned to the top of the output word, shifted right by gain, rounded half up."""
    aligned = err << (OUT_W - ERR_W + 1)
    return ((aligned >> gain) + 1) >> 1


class Presence:
    """Presence flag: the sum of |I| + |Q| over a block, negative values in ones' complement."""

    def __init__(self):
        self.count = 0
        self.total = 0
        self.full = False
        self.present = True

    def take(self, rot_i, rot_q):
        """One rotated input; returns whether it ended a block and whether that block reached the sum."""
        level = self.total + (rot_i if rot_i >= 0 else ~rot_i) + (rot_q if rot_q >= 0 else ~rot_q)
        reached = self.full or level >= PRESENCE_SUM
        last = self.count == PRESENCE_BLOCK - 1
        if last:
            self.present = reached
            self.total = 0
            self.full = False
        else:
            self.total = level & (PRESENCE_SUM - 1)
            self.full = reached
        self.count = (self.count + 1) % PRESENCE_BLOCK
        return last, reached


class TimingLoop:
    """Register-transfer model: clock() takes one cycle's inputs and returns what is visible in it."""

    def __init__(self):
        # NCO
        self.acc = 0
        self.step = RATE_NOMINAL
        self.pending = False
        self.w = (0, 0, 0, 0)
        self.taps_i = [0, 0, 0]
        self.taps_q = [0, 0, 0]
        self.inputs = 0
        # symbol counter
        self.half = 0
        self.seq = SEQ_MASK
        self.pos = SEGMENT - 1
        self.seg = RESET_FIELD_SEGMENTS - 1
        self.field_len = RESET_FIELD_SEGMENTS
        self.aligned = False
        self.target = None
        self.tracking = False
        # detector bias
        self.first = 0
        self.first_taken = False
        self.bias = 0
        # filter
        self.integ = 0
        self.out_value = 0
        self.out_valid = False
        self.step_valid = False
        self.prop_step = 0
        self.integ_step = 0
        self.rate_updated = False
        # signal presence, fades and settling
        self.presence = Presence()
        self.quiet_blocks = 0
        self.steady_blocks = 0
        self.faded = False
        self.long_fade = False
        self.untrusted_fade = False
        self.trust_count = 0
        self.settle_count = SETTLE_SEGMENTS
        self.rate_low = RATE_NOMINAL - RATE_MARGIN
        self.rate_high = RATE_NOMINAL + RATE_MARGIN
        # gear shift
        self.pull_in_wait = False
        self.switch_count = 0
        self.tracking_gains = False
        # scheduled events
        self.cycle = 0
        self.emit = {}
        self.errors = {}

    def clock(self, rot_valid=0, rot_i=0, rot_q=0, loop_closed=1, gain_p=RESET_GAIN_P,
              gain_i=RESET_GAIN_I, rate_load=0, rate_nominal=RATE_NOMINAL,
              field_segments=RESET_FIELD_SEGMENTS, align_valid=0, align_seq=0, pull_in_start=0,
              align_moved=0):
        t = self.cycle
        present = self.presence.present
        waiting = self.faded and (self.pull_in_wait or self.long_fade or self.untrusted_fade)
        out = {"cycle": t, "rate_now": self.step, "rate_updated": self.rate_updated,
               "t2": None, "error_start": False, "signal_present": present, "faded": self.faded,
               "waiting": waiting, "settled": self.settle_count == SETTLE_SEGMENTS}

        # outputs of earlier samples
        record = self.emit.pop(t, None)
        if record is not None:
            if record["aligned"]:
                self.tracking = True
            out["t2"] = record
        out["tracking"] = self.tracking
        err = self.errors.pop(t, None)

        active = self.aligned and bool(loop_closed)
        integ_load = (not active) or bool(rate_load)
        moved = bool(align_valid and align_moved) and self.aligned and not self.pull_in_wait

        # gear shift: tracking gains from the error after the switch on; a window without a peak or
        # a new acquisition holds the programmed gains until the next alignment
        if pull_in_start:
            next_pull_in_wait = True
        elif align_valid:
            next_pull_in_wait = False
        else:
            next_pull_in_wait = self.pull_in_wait
        hold = integ_load or pull_in_start or self.pull_in_wait or waiting or moved
        if hold:
            next_switch_count = 0
            next_tracking_gains = False
        elif err is not None and not self.tracking_gains:
            next_switch_count = (self.switch_count + 1) % SWITCH_ERRORS
            next_tracking_gains = self.switch_count == SWITCH_ERRORS - 1
        else:
            next_switch_count = self.switch_count
            next_tracking_gains = self.tracking_gains
        if not self.tracking_gains:
            next_trust = 0
        elif err is not None and self.trust_count != TRUST_ERRORS:
            next_trust = self.trust_count + 1
        else:
            next_trust = self.trust_count
        trusted = self.trust_count == TRUST_ERRORS
        if self.tracking_gains:
            gain_p = min(15, gain_p + TRACK_OFFSET_P)
            gain_i = min(15, gain_i + TRACK_OFFSET_I)

        # filter and NCO step
        next_step_valid = err is not None
        if next_step_valid:
            next_prop = pi_step(err, gain_p)
            next_integ_step = pi_step(err, gain_i)
        next_out_valid = self.step_valid and not integ_load
        if integ_load:
            next_integ = rate_nominal
            next_out = rate_nominal
        elif self.step_valid:
            # the bounds apply in the next cycle, as in the RTL
            next_integ = saturate(self.integ + self.integ_step, OUT_W)
            next_out = saturate(self.integ + self.prop_step, OUT_W)
        elif self.out_valid:
            next_integ = min(max(self.integ, self.rate_low), self.rate_high)
            next_out = self.out_value
        else:
            next_integ = self.integ
            next_out = self.out_value
        if integ_load:
            next_rate = rate_nominal
        elif self.out_valid:
            next_rate = max(0, self.out_value) & NCO_MASK
        elif not present or waiting:
            next_rate = max(0, self.integ) & NCO_MASK
        else:
            next_rate = self.step
        next_rate_updated = self.out_valid and not integ_load
        if rate_load:
            next_bounds = (rate_nominal - RATE_MARGIN, rate_nominal + RATE_MARGIN)
        else:
            next_bounds = (self.rate_low, self.rate_high)

        # fade since the last alignment on a steady signal, and the settling count
        if align_valid and self.steady_blocks == STEADY_BLOCKS:
            next_faded = False
        else:
            next_faded = self.faded or not present
        next_long_fade = self.long_fade and not align_valid
        if align_valid:
            next_untrusted = False
        else:
            next_untrusted = self.untrusted_fade or (self.aligned and not present and not trusted)
        clear_settle = (self.aligned and (not present or waiting)) or moved

        # alignment request, position of the symbol after the next one
        if align_valid:
            target_seq = (self.seq + 2) & SEQ_MASK
            distance = (target_seq - align_seq) & SEQ_MASK
            target_seg = distance // SEGMENT
            if target_seg >= field_segments:
                target_seg -= field_segments
            new_target = (target_seq, distance % SEGMENT, target_seg, field_segments)
        else:
            new_target = None

        # input sample
        next_settle = self.settle_count
        if rot_valid:
            total = self.acc + self.step
            carry = total > NCO_MASK
            if self.pending:
                ontime = self.half == 0
                detect = active and present and not waiting
                out["error_start"] = self.issue(t, rot_i, rot_q, detect, field_segments)
                if ontime and self.pos == 0 and next_settle != SETTLE_SEGMENTS:
                    next_settle += 1
            if carry:
                self.w = weights(self.acc)
            self.pending = carry
            self.acc = total & NCO_MASK
            last, reached = self.presence.take(rot_i, rot_q)
            if last:
                quiet = self.quiet_blocks
                if reached:
                    self.quiet_blocks = 0
                elif quiet != LONG_FADE_BLOCKS - 1:
                    self.quiet_blocks = quiet + 1
                if not reached and quiet == LONG_FADE_BLOCKS - 1 and not align_valid:
                    next_long_fade = True
                if not reached:
                    self.steady_blocks = 0
                elif self.steady_blocks != STEADY_BLOCKS:
                    self.steady_blocks += 1
            self.taps_i = [rot_i] + self.taps_i[:2]
            self.taps_q = [rot_q] + self.taps_q[:2]
            self.inputs += 1

        if align_valid:
            self.target = new_target

        # registers
        self.step_valid = next_step_valid
        if next_step_valid:
            self.prop_step = next_prop
            self.integ_step = next_integ_step
        self.out_valid = next_out_valid
        self.integ = next_integ
        self.out_value = next_out
        self.step = next_rate
        self.rate_updated = next_rate_updated
        self.pull_in_wait = next_pull_in_wait
        self.faded = next_faded
        self.long_fade = next_long_fade
        self.untrusted_fade = next_untrusted
        self.trust_count = next_trust
        self.settle_count = 0 if clear_settle else next_settle
        self.rate_low, self.rate_high = next_bounds
        self.switch_count = next_switch_count
        self.tracking_gains = next_tracking_gains
        self.cycle += 1
        return out

    def issue(self, t, rot_i, rot_q, active, field_segments):
        x1, x0, x_early = self.taps_i
        y_i = interpolate(x_early, x0, x1, rot_i, self.w)
        x1, x0, x_early = self.taps_q
        y_q = interpolate(x_early, x0, x1, rot_q, self.w)

        ontime = self.half == 0
        if ontime:
            self.seq = (self.seq + 1) & SEQ_MASK
            if self.target is not None and self.target[0] == self.seq:
                self.pos = self.target[1]
                self.seg = self.target[2]
                self.field_len = self.target[3]
                self.aligned = True
                self.target = None
            elif self.pos == SEGMENT - 1:
                self.pos = 0
                if self.seg + 1 >= self.field_len:
                    self.seg = 0
                    self.field_len = field_segments
                else:
                    self.seg += 1
            else:
                self.pos += 1
        ted = (not ontime) and self.pos in (0, 2) and active
        self.half ^= 1

        # instant of the sample, in input intervals from the first input
        instant = self.inputs - 2 + self.w[3] / 65536.0
        self.emit[t + OUTPUT_LATENCY] = {
            "i": y_i, "q": y_q, "ontime": int(ontime), "seq": self.seq, "pos": self.pos,
            "seg": self.seg, "aligned": self.aligned, "instant": instant}
        if ted:
            self.detect(t, y_i)
        return ted

    def detect(self, t, y_i):
        """Both transition samples less the running bias, the second one also updating the bias."""
        centred = y_i - self.bias
        if self.pos == 0:
            self.errors[t + ERROR_LATENCY] = -centred
            self.first = y_i
            self.first_taken = True
        else:
            self.errors[t + ERROR_LATENCY] = centred
            if self.first_taken:
                mean = (self.first + y_i) >> 1
                self.bias = (mean + self.bias) >> 1
            self.first_taken = False


# synthetic 8-VSB signal

def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * ROLLOFF * t) ** 2
    safe = np.where(np.abs(denominator) < 1e-9, 1.0, denominator)
    value = np.sinc(t) * np.cos(np.pi * ROLLOFF * t) / safe
    edge = np.pi / 4.0 * np.sinc(1.0 / (2.0 * ROLLOFF))
    return np.where(np.abs(denominator) < 1e-9, edge, value)


def quadrature_pulse(t):
    """Hilbert transform of the sinc core, under the same taper: the VSB quadrature component."""
    t = np.asarray(t, dtype=float)
    safe_t = np.where(np.abs(t) < 1e-9, 1.0, t)
    core = np.where(np.abs(t) < 1e-9, 0.0, (1.0 - np.cos(np.pi * t)) / (np.pi * safe_t))
    denominator = 1.0 - (2.0 * ROLLOFF * t) ** 2
    safe = np.where(np.abs(denominator) < 1e-9, 1e-9, denominator)
    return core * np.cos(np.pi * ROLLOFF * t) / safe


def vsb_symbols(segments, field_segments, first_field_sync, rng):
    symbols = rng.choice(np.array([-7, -5, -3, -1, 1, 3, 5, 7], dtype=float), size=segments * SEGMENT)
    for s in range(segments):
        start = s * SEGMENT
        if (s - first_field_sync) % field_segments == 0:
            symbols[start:start + SEGMENT] = rng.choice(np.array([-5.0, 5.0]), size=SEGMENT)
        symbols[start:start + 4] = SEGMENT_SYNC
    return symbols


def vsb_samples(symbols, ppm, phase, noise, level, rng):
    """Three samples per nominal symbol of a transmitter whose symbol rate is off by ppm."""
    count = 3 * (len(symbols) - 2 * PULSE_SPAN)
    time = phase + PULSE_SPAN + np.arange(count) * (1.0 + ppm * 1e-6) / 3.0
    base = np.floor(time).astype(int)
    value_i = np.full(count, PILOT)
    value_q = np.zeros(count)
    for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
        k = np.clip(base + offset, 0, len(symbols) - 1)
        d = time - k
        value_i += symbols[k] * raised_cosine(d)
        value_q += symbols[k] * quadrature_pulse(d)
    value_i += rng.normal(0.0, noise, count)
    value_q += rng.normal(0.0, noise, count)
    rot_i = np.clip(np.round(value_i * level), -2048, 2047).astype(int)
    rot_q = np.clip(np.round(value_q * level), -2048, 2047).astype(int)
    return rot_i, rot_q, time - PULSE_SPAN


def run_closed_loop(ppm, segments=40, field_segments=8, first_field_sync=2, noise=0.15, level=LEVEL,
                    phase=0.37, seed=1, gain_p=RESET_GAIN_P, gain_i=RESET_GAIN_I, stimulus=None, fade=None):
    """Run the model on a synthetic stream. A correlator stand-in gives align_valid 400 symbols after
    each field-sync segment starts, naming the on-time sample nearest to its first symbol. fade is a
    pair of input samples, from the first to before the last of which only the noise arrives."""
    rng = np.random.default_rng(seed)
    symbols = vsb_symbols(segments + 1, field_segments, first_field_sync, rng)
    symbols = np.concatenate([np.zeros(PULSE_SPAN), symbols, np.zeros(PULSE_SPAN)])
    rot_i, rot_q, symbol_time = vsb_samples(symbols, ppm, phase, noise, level, rng)
    count = min(len(rot_i), 3 * segments * SEGMENT)
    if fade is not None:
        first, last = fade
        rot_i[first:last] = np.round(rng.normal(0.0, noise, last - first) * level).astype(int)
        rot_q[first:last] = np.round(rng.normal(0.0, noise, last - first) * level).astype(int)

    loop = TimingLoop()
    ontime = []
    rates = []
    field_starts = [s * SEGMENT for s in range(first_field_sync, segments, field_segments)]
    next_field = 0
    nearest = None
    align_at = None
    align_seq = 0
    cycle = 0
    sample = 0
    while sample < count:
        valid = int(cycle % 4 == 0)
        align = int(align_at is not None and cycle == align_at)
        inputs = dict(rot_valid=valid, rot_i=int(rot_i[sample]) if valid else 0,
                      rot_q=int(rot_q[sample]) if valid else 0, gain_p=gain_p, gain_i=gain_i,
                      field_segments=field_segments, align_valid=align, align_seq=align_seq if align else 0)
        if stimulus is not None:
            stimulus.append(inputs)
        out = loop.clock(**inputs)
        if align:
            align_at = None
        if valid:
            sample += 1
        record = out["t2"]
        if record is not None:
            if record["ontime"]:
                position = np.interp(record["instant"], np.arange(count), symbol_time[:count])
                ontime.append((out["cycle"], record["seq"], record["pos"], position, record["aligned"]))
                if next_field < len(field_starts):
                    start = field_starts[next_field]
                    error = abs(position - start)
                    if error < 0.75 and (nearest is None or error < nearest[1]):
                        nearest = (record["seq"], error)
                    if position > start + 400 and nearest is not None:
                        align_at = cycle + 3
                        align_seq = nearest[0]
                        nearest = None
                        next_field += 1
        rates.append(out["rate_now"])
        cycle += 1
    return ontime, np.array(rates), loop


def lock_figures(ontime, ppm):
    """Timing error of the on-time samples per segment after tracking, in symbols."""
    tracked = [(c, pos, p) for (c, seq, pos, p, aligned) in ontime if aligned]
    if not tracked:
        return None
    position = np.array([p for (_, _, p) in tracked])
    error = position - np.round(position)
    label_error = np.array([(int(round(p)) % SEGMENT) != pos for (_, pos, p) in tracked])
    per_segment = len(error) // SEGMENT
    segment_rms = [float(np.sqrt(np.mean(error[k * SEGMENT:(k + 1) * SEGMENT] ** 2)))
                   for k in range(per_segment)]
    return error, label_error, segment_rms


def check_lock(ppm, label, **kwargs):
    ontime, rates, loop = run_closed_loop(ppm, **kwargs)
    figures = lock_figures(ontime, ppm)
    if figures is None:
        print(f"{label}: never tracking")
        return False
    error, label_error, segment_rms = figures
    settled = next((k for k in range(len(segment_rms)) if all(r < 0.1 for r in segment_rms[k:])), None)
    tail = error[-10 * SEGMENT:]
    rate_ppm = (np.mean(rates[-4 * 3 * SEGMENT * 4:]) / RATE_NOMINAL - 1.0) * 1e6
    ok = (settled is not None and settled <= 20 and abs(np.mean(tail)) < 0.02
          and np.sqrt(np.mean(tail ** 2)) < 0.06 and abs(rate_ppm - ppm) < 15.0
          and not label_error[-10 * SEGMENT:].any())
    print(f"{label}: settled after {settled} segments, last 10 segments mean {np.mean(tail):+.4f} T "
          f"rms {np.sqrt(np.mean(tail ** 2)):.4f} T, step offset {rate_ppm:+.1f} ppm, "
          f"per-segment rms {' '.join(f'{r:.3f}' for r in segment_rms[:8])} ... -> "
          f"{'locked' if ok else 'not locked'}")
    return ok


def selftest():
    failures = 0

    # interpolator arithmetic
    for acc in (1, 0x555555, 0xAAAAAA, 0xFFFFFF):
        w = weights(acc)
        if interpolate(1000, 1000, 1000, 1000, w) != 8000:
            print(f"dc gain wrong at acc {acc:#x}")
            failures += 1
    cubic = lambda t: 1.0 * t ** 3 - 4.0 * t ** 2 + 20.0 * t + 100.0
    for acc in (0x400000, 0x800000, 0xC00000, 0xF00000):
        w = weights(acc)
        mu = w[3] / 65536.0
        taps = [int(cubic(k)) for k in (-1, 0, 1, 2)]
        if any(cubic(k) != taps[i] for i, k in enumerate((-1, 0, 1, 2))):
            raise ValueError("cubic test taps must be integers")
        exact = 8.0 * cubic(mu)
        got = interpolate(*taps, w)
        if abs(got - exact) > 2.0:
            print(f"cubic not reproduced at mu {mu:.4f}: {got} against {exact:.2f}")
            failures += 1
    if interpolate(-2048, 2047, 2047, -2048, weights(0x800000)) != T2_MAX:
        failures += 1
        print("no saturation at full scale")
    print(f"interpolator arithmetic: {'pass' if failures == 0 else 'FAIL'}")

    # closed loop; the tracking gains take about 12 segments to settle what the acquisition leaves,
    # so the last 10 segments are read 24 segments after the switch
    for ppm in (100.0, -100.0):
        if not check_lock(ppm, f"closed loop at {ppm:+.0f} ppm", segments=SWITCH_ERRORS // 2 + 40):
            failures += 1

    # a loop without gain must be seen not to lock
    if check_lock(100.0, "check with the loop gain removed", gain_p=15, gain_i=15):
        print("the lock check passed a loop without gain")
        failures += 1

    print("selftest", "passed" if failures == 0 else f"FAILED ({failures})")
    return failures == 0


def presence_margins(symbols=18000, seed=5):
    """Mean |I| + |Q| a rotated sample and the extreme block of 64, for signals and noise alone.

    The streams come from the case generator's antenna model (model/stimulus.py) without a carrier,
    so the rotated sample is twice the input."""
    import stimulus
    rng = np.random.default_rng(seed)
    pulse = stimulus.Pulse()
    levels = rng.choice(np.array([-7, -5, -3, -1, 1, 3, 5, 7]), size=symbols + 2000)
    cycles = np.arange(3 * (symbols + 1000)) * stimulus.CYCLES_PER_SAMPLE
    carrier = dict(offset=0.0, phase=0.0)
    rows = (("signal", 28, 0.7, 28.0), ("signal", 28, 1.0, 28.0), ("signal", 48, 1.0, 28.0),
            ("noise alone", 28, 1.0, 28.0), ("noise alone", 48, 1.0, 28.0), ("noise alone", 48, 1.0, 20.0))
    print("input, level, gain, dB, mean, extreme block of 64 (lowest for a signal, highest for noise)")
    for kind, level, gain, snr_db in rows:
        antenna = dict(delay=10, phase=0.0, gain=gain, snr_db=snr_db, dead=kind != "signal")
        in_i, in_q = stimulus.antenna_stream(rng, pulse, levels, cycles, antenna, carrier,
                                             stimulus.CYCLES_PER_SYMBOL, float(level))
        rot_i = 2 * in_i[6000:6000 + 3 * symbols]
        rot_q = 2 * in_q[6000:6000 + 3 * symbols]
        flag = Presence()
        sums = []
        total = 0
        for x, y in zip(rot_i.tolist(), rot_q.tolist()):
            total += (x if x >= 0 else ~x) + (y if y >= 0 else ~y)
            last, _ = flag.take(x, y)
            if last:
                sums.append(total / PRESENCE_BLOCK)
                total = 0
        mean = float(np.mean(np.abs(rot_i) + np.abs(rot_q)))
        extreme = min(sums) if kind == "signal" else max(sums)
        print(f"{kind}, {level}, {gain}, {snr_db:.0f}, {mean:.1f}, {extreme:.1f}")
    print(f"threshold {PRESENCE_SUM / PRESENCE_BLOCK:.0f}")


def write_case(path, ppm, **kwargs):
    """Cycle-by-cycle stimulus for the testbench, from the closed-loop run."""
    stimulus = []
    run_closed_loop(ppm, stimulus=stimulus, **kwargs)
    with open(path, "w") as f:
        fade = kwargs.get("fade")
        span = f", noise alone from input {fade[0]} to {fade[1]}" if fade else ""
        f.write(f"# generated by model/timing.py --write-case, {ppm:+.0f} ppm{span}\n")
        f.write("# rot_valid rot_i rot_q loop_closed gain_p gain_i rate_load rate_nominal "
                "field_segments align_valid align_seq\n")
        for s in stimulus:
            f.write(f"{s['rot_valid']} {s['rot_i']} {s['rot_q']} 1 {s['gain_p']} {s['gain_i']} 0 "
                    f"{RATE_NOMINAL} {s['field_segments']} {s['align_valid']} {s['align_seq']}\n")


def read_case(path):
    rows = []
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            rows.append([int(v) for v in line.split()])
    return rows


def run_case(case, expect):
    """Run the model on a stimulus file and write the outputs in the testbench's format."""
    names = ("rot_valid", "rot_i", "rot_q", "loop_closed", "gain_p", "gain_i", "rate_load",
             "rate_nominal", "field_segments", "align_valid", "align_seq")
    loop = TimingLoop()
    rate = None
    fade = None
    with open(expect, "w") as f:
        for row in read_case(case):
            out = loop.clock(**dict(zip(names, row)))
            state = tuple(int(out[name]) for name in ("signal_present", "faded", "waiting", "settled"))
            if state != fade:
                fade = state
                f.write(f"fade {out['cycle']} {' '.join(str(v) for v in state)}\n")
            record = out["t2"]
            if record is not None:
                f.write(f"t2 {out['cycle']} {record['i']} {record['q']} {record['ontime']} "
                        f"{record['seq']} {record['pos']} {record['seg']} {int(out['tracking'])}\n")
            if out["rate_now"] != rate:
                rate = out["rate_now"]
                f.write(f"rate {out['cycle']} {rate}\n")
            if out["error_start"]:
                f.write(f"error {out['cycle']}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--write-case", metavar="FILE")
    parser.add_argument("--ppm", type=float, default=100.0)
    parser.add_argument("--segments", type=int, default=40)
    parser.add_argument("--fade", type=int, nargs=2, metavar=("FIRST", "LAST"),
                        help="with --write-case, input samples that carry noise alone")
    parser.add_argument("--run", nargs=2, metavar=("CASE", "EXPECT"))
    parser.add_argument("--presence", action="store_true", help="the presence flag's margins")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    if args.presence:
        presence_margins()
        return 0
    if args.write_case:
        write_case(args.write_case, args.ppm, segments=args.segments, fade=args.fade)
    if args.run:
        run_case(*args.run)
    return 0


if __name__ == "__main__":
    sys.exit(main())
