#!/usr/bin/env python3
"""Bit-exact model of the pilot carrier loop, sincos_gen and pi_filter."""

import argparse
import collections
import math
import sys

import numpy as np

from timing import Presence

# sincos_gen
SINCOS_STAGES = 7
SINCOS_ITERATIONS = 2 * SINCOS_STAGES
SINCOS_LATENCY = SINCOS_STAGES + 1
VECTOR_FRACTION = 17
ANGLE_FRACTION = 20
SINCOS_GAIN = 79594
ARCTANGENT = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20]

# pilot loop
NCO_BITS = 24
WINDOW = 4
ERR_W = 14
OUT_W = 24
ROT_LATENCY = 16
UPDATE_LATENCY = 3
RESET_GAIN_P = 6
RESET_GAIN_I = 13
SWITCH_ERRORS = 2048
TRACK_OFFSET_P = 1
TRACK_OFFSET_I = 1

# rates
CORE_CLOCK_HZ = 129.15e6
SAMPLE_RATE_HZ = CORE_CLOCK_HZ / 4
SYMBOL_RATE_HZ = CORE_CLOCK_HZ / 12


def sincos(phase):
    """Cosine and sine of 16-bit phases (2^-16 turn), 1.0 = 16384, exactly as sincos_gen."""
    phase = np.asarray(phase, dtype=np.int64) & 0xFFFF
    residual = phase & 0x3FFF
    residual = np.where(residual >= 0x2000, residual - 0x4000, residual)
    quadrant = ((phase >> 14) + ((phase >> 13) & 1)) & 3
    x = np.choose(quadrant, [SINCOS_GAIN, 0, -SINCOS_GAIN, 0]).astype(np.int64)
    y = np.choose(quadrant, [0, SINCOS_GAIN, 0, -SINCOS_GAIN]).astype(np.int64)
    z = residual << (ANGLE_FRACTION - 16)
    for i in range(SINCOS_ITERATIONS):
        forward = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y = np.where(forward, x - y_shift, x + y_shift), np.where(forward, y + x_shift, y - x_shift)
        z = np.where(forward, z - ARCTANGENT[i], z + ARCTANGENT[i])
    shift = VECTOR_FRACTION - 14
    return x >> shift, y >> shift


def saturate(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def pi_step(err, gain, err_w, out_w):
    """Error aligned to the top of the output word, shifted right by gain, rounded half up."""
    aligned = err << (out_w - err_w + 1)
    return ((aligned >> gain) + 1) >> 1


class PiFilter:
    """pi_filter: out = integ + p step, then integ = integ + i step, both saturated."""

    def __init__(self, err_w=ERR_W, out_w=OUT_W):
        self.err_w = err_w
        self.out_w = out_w
        self.integ = 0
        self.out = 0

    def load(self, value):
        self.integ = value
        self.out = value

    def update(self, err, gain_p, gain_i):
        prop = pi_step(err, gain_p, self.err_w, self.out_w)
        step = pi_step(err, gain_i, self.err_w, self.out_w)
        self.out = saturate(self.integ + prop, self.out_w)
        self.integ = saturate(self.integ + step, self.out_w)
        return self.out


def rotate(in_i, in_q, cos, sin):
    """rot = 2 * in * e^-j phase, rounded half up, saturated to 12 bits."""
    rot_i = (int(in_i) * int(cos) + int(in_q) * int(sin) + 4096) >> 13
    rot_q = (int(in_q) * int(cos) - int(in_i) * int(sin) + 4096) >> 13
    return saturate(rot_i, 12), saturate(rot_q, 12)


COS_TABLE, SIN_TABLE = sincos(np.arange(65536))


class PilotLoop:
    """pilot_loop one input sample at a time, with its gear shift.

    The gear holds in every cycle for which held(first, last) reports a hold between first and last,
    which the branch model answers from the correlator's lock as it goes. A start frequency load,
    an open loop and a reset only come before the stream here, where they leave the count at 0. The
    timing loop's presence flag is measured here again on the rotated samples, and a window that
    ends while it is low passes no error."""

    def __init__(self, gain_p=RESET_GAIN_P, gain_i=RESET_GAIN_I, freq_start=0, loop_closed=True,
                 window=WINDOW, err_w=ERR_W, switch_errors=SWITCH_ERRORS, held=None):
        self.gains = (gain_p, gain_i)
        self.tracking_gains = (min(gain_p + TRACK_OFFSET_P, 15), min(gain_i + TRACK_OFFSET_I, 15))
        self.loop_closed = loop_closed
        self.window = window
        self.switch_errors = switch_errors
        self.held = held
        self.pi = PiFilter(err_w)
        self.pi.load(freq_start)
        self.presence = Presence()
        self.phase = 0
        self.pending = collections.deque()
        self.window_sum = 0
        self.samples = 0
        self.errors = []
        self.switch_count = 0
        self.tracking = False
        self.gear_cycle = None

    def gear(self, err_cycle):
        """Gains of the error whose err_valid falls in err_cycle, and the gear's edge at its end."""
        held = self.held
        if held is not None and self.gear_cycle is not None and err_cycle > self.gear_cycle + 1:
            if held(self.gear_cycle + 1, err_cycle - 1):
                self.switch_count = 0
                self.tracking = False
        gains = self.tracking_gains if self.tracking else self.gains
        if held is not None and held(err_cycle, err_cycle):
            self.switch_count = 0
            self.tracking = False
        elif not self.tracking and self.switch_errors is not None:
            self.switch_count += 1
            if self.switch_count >= self.switch_errors:
                self.tracking = True
        self.gear_cycle = err_cycle
        return gains

    def sample(self, in_i, in_q, cycle):
        """One input sample at its arrival cycle: its rotated value, NCO step and NCO phase."""
        pi = self.pi

        # updates that reached freq_now by this sample's cycle
        while self.pending and self.pending[0][0] <= cycle:
            due, err = self.pending.popleft()
            pi.update(err, *self.gear(due - UPDATE_LATENCY + 1))

        # NCO
        phase = self.phase
        freq = pi.out
        word = phase >> (NCO_BITS - 16)
        self.phase = (phase + freq) & ((1 << NCO_BITS) - 1)

        # rotator
        rot_i, rot_q = rotate(in_i, in_q, COS_TABLE[word], SIN_TABLE[word])

        # detector window, with the flag as it stands before this sample's block ends
        present = self.presence.present
        self.presence.take(int(rot_i), int(rot_q))
        self.window_sum += int(rot_q)
        if self.samples % self.window == self.window - 1:
            if self.loop_closed and present:
                due = cycle + ROT_LATENCY + UPDATE_LATENCY
                self.pending.append((due, self.window_sum))
                self.errors.append((due, self.window_sum))
            self.window_sum = 0
        self.samples += 1
        return rot_i, rot_q, freq, phase


def run_loop(in_i, in_q, cycles=None, gain_p=RESET_GAIN_P, gain_i=RESET_GAIN_I,
             freq_start=0, loop_closed=True, window=WINDOW, err_w=ERR_W, switch_errors=SWITCH_ERRORS):
    """Run the pilot loop sample by sample, locked throughout.

    cycles gives the core cycle of each input sample (default every 4th cycle). Returns the rotated
    samples, the frequency used for each sample's NCO step, the NCO phase of each sample and the
    detector errors with the cycles at which their updates reach freq_now. The errors from
    switch_errors on use the tracking gains, the programmed shifts plus the offsets held at 15; None
    keeps the programmed gains."""
    count = len(in_i)
    if cycles is None:
        cycles = 4 * np.arange(count)
    loop = PilotLoop(gain_p, gain_i, freq_start, loop_closed, window, err_w, switch_errors)
    rot_i = np.zeros(count, dtype=np.int64)
    rot_q = np.zeros(count, dtype=np.int64)
    freq = np.zeros(count, dtype=np.int64)
    phases = np.zeros(count, dtype=np.int64)
    for n in range(count):
        rot_i[n], rot_q[n], freq[n], phases[n] = loop.sample(in_i[n], in_q[n], int(cycles[n]))
    return rot_i, rot_q, freq, phases, loop.errors


def raised_cosine(t, alpha):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * alpha * t) ** 2
    safe = np.abs(denominator) > 1e-9
    shape = np.where(safe, np.cos(np.pi * alpha * t) / np.where(safe, denominator, 1.0), np.pi / 4)
    return np.sinc(t) * shape


def vsb_signal(symbols, offset_hz, phase_turns, snr_db, level_lsb, seed):
    """8-VSB-like input at three samples per symbol: random 8-level data, 11.5% roll-off, pilot of 1.25.

    The complex pulse is a raised cosine of one quarter of the symbol rate shifted up by that much,
    so I carries the data free of intersymbol interference and the spectrum lies between the pilot
    and half the symbol rate. White noise is set so that its power in a band of the symbol rate is
    the data power divided by the SNR."""
    rng = np.random.default_rng(seed)
    data = rng.choice(np.array([-7, -5, -3, -1, 1, 3, 5, 7]), size=symbols)
    span = 24
    t = np.arange(-3 * span, 3 * span + 1) / 3.0
    pulse = raised_cosine(t / 2.0, 0.1152) * np.exp(1j * np.pi * t / 2.0)
    upsampled = np.zeros(3 * symbols, dtype=complex)
    upsampled[::3] = data
    baseband = np.convolve(upsampled, pulse)[3 * span:3 * span + 3 * symbols]
    signal_power = np.mean(np.abs(baseband) ** 2)
    noise_power = 3.0 * signal_power / 10 ** (snr_db / 10.0)
    noise = rng.normal(scale=math.sqrt(noise_power / 2), size=(2, 3 * symbols))
    n = np.arange(3 * symbols)
    carrier = np.exp(2j * np.pi * (offset_hz * n / SAMPLE_RATE_HZ + phase_turns))
    received = (baseband + 1.25) * carrier + noise[0] + 1j * noise[1]
    in_i = np.clip(np.round(received.real * level_lsb), -512, 511).astype(np.int64)
    in_q = np.clip(np.round(received.imag * level_lsb), -512, 511).astype(np.int64)
    return in_i, in_q


def pilot_phase_error(rot_i, rot_q, window):
    """Pilot phase in turns after the rotator, from a moving mean over window samples."""
    kernel = np.ones(window) / window
    mean_i = np.convolve(rot_i, kernel, mode="valid")
    mean_q = np.convolve(rot_q, kernel, mode="valid")
    return np.arctan2(mean_q, mean_i) / (2 * np.pi)


def acquisition(offset_hz, phase_turns, symbols, seed, level_lsb=40, snr_db=20,
                switch_errors=SWITCH_ERRORS):
    """Symbols until the NCO phase error stays within 30 degrees, and the rms error after that."""
    in_i, in_q = vsb_signal(symbols, offset_hz, phase_turns, snr_db, level_lsb, seed)
    rot_i, rot_q, freq, phases, errors = run_loop(in_i, in_q, switch_errors=switch_errors)
    n = np.arange(len(in_i))
    truth = offset_hz * n / SAMPLE_RATE_HZ + phase_turns
    error = (truth - (phases >> (NCO_BITS - 16)) / 65536.0 + 0.5) % 1.0 - 0.5
    degrees = 360.0 * error
    outside = np.nonzero(np.abs(degrees) > 30.0)[0]
    locked_at = (outside[-1] + 1) / 3.0 if len(outside) else 0.0
    tail = degrees[-3000:]
    return locked_at, float(np.sqrt(np.mean(tail ** 2))), float(np.mean(tail))


def selftest(switch_errors=SWITCH_ERRORS, symbols=4000):
    failures = 0

    # sincos_gen over every phase
    cos, sin = sincos(np.arange(65536))
    angle = 2 * np.pi * np.arange(65536) / 65536
    worst = max(np.abs(cos - 16384 * np.cos(angle)).max(), np.abs(sin - 16384 * np.sin(angle)).max())
    bound = 16384 * 2.0 ** -11
    print(f"sincos: worst error {worst:.3f} LSB of 16384, bound {bound:.0f}")
    if worst > bound:
        failures += 1

    # pi_filter rounding and saturation
    checks = [
        (pi_step(5, 1, 14, 24), 5 << 9),
        (pi_step(1, 11, 14, 24), 1),
        (pi_step(-1, 11, 14, 24), 0),
        (pi_step(-3, 11, 14, 24), -1),
        (pi_step(-8192, 0, 14, 24), -(1 << 23)),
    ]
    pi = PiFilter()
    pi.load((1 << 23) - 100)
    checks.append((pi.update(8191, 0, 0), (1 << 23) - 1))
    checks.append((pi.integ, (1 << 23) - 1))
    for got, expected in checks:
        if got != expected:
            print(f"pi_filter: got {got}, expected {expected}")
            failures += 1
    print(f"pi_filter: {len(checks)} cases checked")

    # acquisition at the reset gains
    cases = [(20e3, 170 / 360), (-20e3, 0.25), (0.0, 170 / 360), (12e3, 0.5), (-7e3, 0.9)]
    for seed, (offset, phase) in enumerate(cases):
        locked_at, rms, mean = acquisition(offset, phase, symbols, 11 + seed, switch_errors=switch_errors)
        good = locked_at <= 3000 and rms < 8.0
        print(f"acquisition: offset {offset / 1e3:+6.1f} kHz, start {360 * phase:5.1f} deg: "
              f"locked after {locked_at:6.0f} symbols, then {rms:4.1f} deg rms, mean {mean:+5.1f} deg"
              f"{'' if good else '  FAIL'}")
        if not good:
            failures += 1

    print("selftest", "failed" if failures else "passed")
    return 1 if failures else 0


def sweep(level_lsb, switch_errors=SWITCH_ERRORS, symbols=4000,
          offsets=(-20e3, -12e3, -5e3, 0.0, 5e3, 12e3, 20e3)):
    """Acquisition over offsets, start phases and noise seeds at one input level."""
    results = []
    for seed in range(3):
        for offset in offsets:
            for phase in [0.0, 170 / 360, 0.5, 0.75]:
                results.append(acquisition(offset, phase, symbols, 100 + seed, level_lsb,
                                           switch_errors=switch_errors))
    table = np.array(results)
    jitter = np.sqrt(np.mean(table[:, 1] ** 2 - table[:, 2] ** 2))
    print(f"level {level_lsb:g} LSB per unit, {len(results)} runs: worst lock {table[:, 0].max():.0f} "
          f"symbols, median {np.median(table[:, 0]):.0f}, jitter after lock {jitter:.1f} deg rms, "
          f"mean {table[:, 2].mean():+.1f} deg"
          f"{'' if switch_errors is None else ', gear after %d errors' % switch_errors}")
    labels = [offset for seed in range(3) for offset in offsets for phase in range(4)]
    for offset in sorted(set(offsets)):
        rows = table[[label == offset for label in labels]]
        print(f"  offset {offset / 1e3:+6.1f} kHz: worst lock {rows[:, 0].max():.0f} symbols, "
              f"median {np.median(rows[:, 0]):.0f}, jitter {np.sqrt(np.mean(rows[:, 1] ** 2 - rows[:, 2] ** 2)):.1f} deg rms")
    return 1 if table[:, 0].max() > 3000 else 0


def run_file(input_path, output_path, gain_p, gain_i, freq_start, loop_closed):
    """Input lines: cycle, I, Q. Output lines: rot_i, rot_q, NCO frequency and phase of the sample."""
    data = np.loadtxt(input_path, dtype=np.int64, ndmin=2)
    rot_i, rot_q, freq, phases, errors = run_loop(data[:, 1], data[:, 2], cycles=data[:, 0],
                                                   gain_p=gain_p, gain_i=gain_i,
                                                   freq_start=freq_start, loop_closed=loop_closed)
    with open(output_path, "w") as out:
        for values in zip(rot_i, rot_q, freq, phases):
            out.write(" ".join(str(int(v)) for v in values) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--run", nargs=2, metavar=("INPUT", "OUTPUT"))
    parser.add_argument("--sweep", type=float, metavar="LEVEL", help="input LSB per 8-VSB level unit")
    parser.add_argument("--gain-p", type=int, default=RESET_GAIN_P)
    parser.add_argument("--gain-i", type=int, default=RESET_GAIN_I)
    parser.add_argument("--freq-start", type=int, default=0)
    parser.add_argument("--open", action="store_true", help="loop open")
    parser.add_argument("--gear", type=int, metavar="ERRORS", default=SWITCH_ERRORS,
                        help=f"tracking gains from this error on (default {SWITCH_ERRORS})")
    parser.add_argument("--no-gear", dest="gear", action="store_const", const=None,
                        help="the programmed gains throughout, as before the gear shift")
    parser.add_argument("--symbols", type=int, default=4000, help="symbols a sweep run")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.gear, args.symbols)
    if args.sweep:
        return sweep(args.sweep, args.gear, args.symbols)
    if args.run:
        run_file(args.run[0], args.run[1], args.gain_p, args.gain_i, args.freq_start, not args.open)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
