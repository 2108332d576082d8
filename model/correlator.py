#!/usr/bin/env python3
"""Bit-exact model of the field-sync correlator and its vectoring unit."""

import argparse
import sys

import numpy as np

SEGMENT_SYMBOLS = 832
SEARCH_SYMBOLS = 32
WINDOW_LAGS = 512
CORDIC_ITERATIONS = 11
ANGLE_FRACTION = 18

# one report follows lag 511 by 52 cycles, so at the 12-cycle symbol cadence
# the next four symbols still see the old state
REPORT_DELAY_SYMBOLS = 5

PN511_FIRST_CHIPS = "0000 0001 0111 1111 1100 1010 1010 1110"
PN63_FIRST_CHIPS = "1110 0100 1011 0111"


def lfsr_chips(preload, taps, count):
    cells = [int(c) for c in preload]
    chips = []
    for _ in range(count):
        chips.append(cells[-1])
        feedback = 0
        for tap in taps:
            feedback ^= cells[tap - 1]
        cells = [feedback] + cells[:-1]
    return np.array(chips, dtype=np.int64)


def pn511():
    return lfsr_chips("010000000", [2, 3, 5, 6, 8, 9], 511)


def pn63():
    return lfsr_chips("100111", [5, 6], 63)


def signs(chips):
    return np.where(chips == 1, 1, -1).astype(np.int64)


def quantize(t2):
    return np.clip((np.asarray(t2, dtype=np.int64) + 128) >> 8, -7, 7)


def approx_magnitude(i, q):
    big = np.maximum(np.abs(i), np.abs(q))
    small = np.minimum(np.abs(i), np.abs(q))
    return 16 * big + 6 * small


ATAN_TABLE = [int(round(np.arctan(2.0 ** -k) / (2 * np.pi) * 2 ** ANGLE_FRACTION))
              for k in range(CORDIC_ITERATIONS)]


def vector_cordic(x, y):
    """Magnitude (17 bits) and angle (2^-16 turn) of signed 16-bit x, y; arrays or scalars."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    negative_x = x < 0
    negative_y = y < 0
    ax = np.abs(x)
    ay = np.abs(y)
    both = ax | ay
    shift = np.zeros_like(both)
    for bit in range(16):
        shift = np.where((both > 0) & ((both << shift) < (1 << 15)), shift + 1, shift)
    big_x = ax << shift
    big_y = ay << shift
    big_z = np.zeros_like(big_x)
    for k in range(CORDIC_ITERATIONS):
        up = big_y >= 0
        next_x = np.where(up, big_x + (big_y >> k), big_x - (big_y >> k))
        next_y = np.where(up, big_y - (big_x >> k), big_y + (big_x >> k))
        big_z = np.where(up, big_z + ATAN_TABLE[k], big_z - ATAN_TABLE[k])
        big_x = next_x
        big_y = next_y
    scaled = ((big_x >> 1) + (big_x >> 3) - (big_x >> 6) - (big_x >> 9)
              - (big_x >> 13) - (big_x >> 15))
    magnitude = np.where(shift > 0, ((scaled >> np.maximum(shift - 1, 0)) + 1) >> 1, scaled)
    half = ((big_z + 2) >> 2) & 0xFFFF
    angle = np.where(~negative_x & ~negative_y, half,
                     np.where(negative_x & ~negative_y, 32768 - half,
                              np.where(negative_x & negative_y, 32768 + half, 65536 - half)))
    angle = angle & 0xFFFF
    zero = both == 0
    magnitude = np.where(zero, 0, magnitude)
    angle = np.where(zero, 0, angle)
    return magnitude, angle


class Correlator:
    """Symbol-level model: call symbol() once per on-time sample, acquire() between symbols."""

    def __init__(self, taps, threshold, field_segments):
        self.taps = taps
        self.threshold = threshold
        self.field_segments = field_segments
        self.reference = signs(pn511()[:taps])
        self.reference63 = signs(pn63())
        self.history_i = np.zeros(taps, dtype=np.int64)
        self.history_q = np.zeros(taps, dtype=np.int64)
        self.sram = np.zeros((WINDOW_LAGS, 2), dtype=np.int64)
        self.sram_valid = np.zeros(WINDOW_LAGS, dtype=bool)
        self.position_symbol = 0
        self.position_segment = 0
        self.field_count = 0
        self.reports = []
        self.parities = []
        self.windows = []
        self.symbol_index = -1
        self.parity_distance = 1023
        self.parity_sums = np.zeros((3, 2, 2), dtype=np.int64)
        self.parity_done = False
        self.parity_bits = [0, 0, 0]
        self.acquire()

    def acquire(self):
        self.acquiring = True
        self.locked = False
        self.found_run = 0
        self.miss_run = 0
        self.searching = False
        self.window_open = False
        self.pending = None
        self.parity_wait = False
        self.realign = True

    def keeps_settled(self, result):
        """False for a result that moves the labels while tracking, which is never settled."""
        return self.realign or (result["lag"] & 0x1FF) == 256

    def _report(self, result):
        found = result["found"]
        self.reports.append(dict(result, symbol=self.symbol_index, moves=not self.keeps_settled(result)))
        self.realign = not found
        if found:
            self.field_count = (self.field_count + 1) & 0xFFFF
            self.position_symbol -= result["lag"] - 256
            self.miss_run = 0
            self.found_run = min(self.found_run + 1, 2)
            if self.found_run == 2:
                self.locked = True
            self.parity_wait = True
            self.parity_offset = result["offset"]
        else:
            self.found_run = 0
            self.miss_run = min(self.miss_run + 1, 3)
            if not self.locked or self.miss_run == 3:
                self.acquiring = True
                self.locked = False
                self.searching = False
        self.reports[-1].update(locked=self.locked, acquiring=self.acquiring,
                                field_count=self.field_count)
        self._parity_out()

    def _parity_out(self):
        if self.parity_wait and self.parity_done:
            self.parities.append(dict(parity=self.parity_bits[self.parity_offset + 1],
                                      symbol=self.symbol_index))
            self.parity_wait = False

    def _close_window(self):
        candidate = self.candidate_lag
        lags = [candidate, candidate - 1, candidate + 1]
        usable = [True, candidate >= 1, candidate <= WINDOW_LAGS - 2]
        words = np.array([self.sram[lag % WINDOW_LAGS] for lag in lags])
        magnitude, angle = vector_cordic(16 * words[:, 0], 16 * words[:, 1])
        best = 0
        for k in (1, 2):
            if usable[k] and magnitude[best] < magnitude[k]:
                best = k
        lag = lags[best]
        gain = int(magnitude[best])
        found = (1 <= candidate <= 510) and (1 <= lag <= 510) and gain >= self.threshold
        result = dict(found=found, lag=lag, phase=int(angle[best]), gain=gain & 0xFFFF,
                      seq=(self.window_base + lag) & 0xFFF, offset=lag - candidate)
        self.windows.append(dict(sram=self.sram.copy(), symbol=self.symbol_index))
        self.pending = [REPORT_DELAY_SYMBOLS, result]

    def symbol(self, t2_i, t2_q, seq):
        taps = self.taps
        self.symbol_index += 1
        if self.pending is not None:
            self.pending[0] -= 1
            if self.pending[0] == 0:
                result = self.pending[1]
                self.pending = None
                self._report(result)

        # position and window
        if self.position_symbol == SEGMENT_SYMBOLS - 1:
            self.position_symbol = 0
            last = self.position_segment >= self.field_segments - 1
            self.position_segment = 0 if last else self.position_segment + 1
        else:
            self.position_symbol += 1
        opens = (self.position_symbol == 576
                 and self.position_segment >= self.field_segments - 1)
        if not self.acquiring and opens:
            self.window_open = True
            self.lag = 0
            self.window_base = (seq - (taps + 3)) & 0xFFF
        elif self.window_open and self.lag == WINDOW_LAGS - 1:
            self.window_open = False
        elif self.window_open:
            self.lag += 1
        in_window = self.window_open and not self.acquiring

        # correlation
        qi = int(quantize(t2_i))
        qq = int(quantize(t2_q))
        self.history_i = np.roll(self.history_i, -1)
        self.history_q = np.roll(self.history_q, -1)
        self.history_i[-1] = qi
        self.history_q[-1] = qq
        corr_i = int(np.dot(self.reference, self.history_i))
        corr_q = int(np.dot(self.reference, self.history_q))
        if in_window:
            self.sram[self.lag] = (corr_i, corr_q)
            self.sram_valid[self.lag] = True
        level = int(approx_magnitude(corr_i, corr_q))

        # acquisition search
        if self.acquiring:
            if not self.searching:
                if level >= self.threshold:
                    self.searching = True
                    self.search_count = 0
                    self.search_best = level
                    self.search_since = 0
            else:
                self.search_count += 1
                if level > self.search_best:
                    self.search_best = level
                    self.search_since = 0
                else:
                    self.search_since += 1
                if self.search_count == SEARCH_SYMBOLS - 1:
                    self.searching = False
                    self.acquiring = False
                    self.locked = False
                    self.found_run = 0
                    self.miss_run = 0
                    self.position_symbol = self.search_since
                    self.position_segment = 0

        # running maximum
        restart = False
        if in_window:
            if self.lag == 0 or level > self.candidate_level:
                self.candidate_level = level
                self.candidate_lag = self.lag
                restart = True

        # parity sums
        if restart:
            self.parity_distance = 0
            self.parity_sums[:] = 0
            self.parity_done = False
        else:
            self.parity_distance = min(self.parity_distance + 1, 1023)
            for e in (-1, 0, 1):
                j = self.parity_distance - e - (512 - taps)
                if 0 <= j < 63:
                    self.parity_sums[e + 1, 0] += self.reference63[j] * np.array([qi, qq])
                elif 63 <= j < 126:
                    self.parity_sums[e + 1, 1] += self.reference63[j - 63] * np.array([qi, qq])
            if self.parity_distance == 638 - taps:
                for e in range(3):
                    first, middle = self.parity_sums[e]
                    axis = 0 if abs(first[0]) >= abs(first[1]) else 1
                    self.parity_bits[e] = int((first[axis] < 0) != (middle[axis] < 0))
                self.parity_done = True
                self._parity_out()

        if in_window and self.lag == WINDOW_LAGS - 1:
            self._close_window()
        return corr_i, corr_q


def synthetic_stream(symbols, field_segments, start, phase, level_unit, noise, seed,
                     silent=()):
    """On-time samples of a transmitted stream with random 8-level data.

    The stream begins `start` symbols into field 0. The field sync sits on I before the rotation by
    `phase` (radians); Q carries uncorrelated data of the same power. `level_unit` is in t2 units per
    8-VSB level unit, `noise` the standard deviation in level units, `silent` a list of symbol ranges
    carrying noise only.
    """
    rng = np.random.default_rng(seed)
    field = field_segments * SEGMENT_SYMBOLS
    chips511 = np.where(pn511() == 1, 5.0, -5.0)
    chips63 = np.where(pn63() == 1, 5.0, -5.0)
    index = np.arange(start, start + symbols)
    levels = rng.choice([-7.0, -5.0, -3.0, -1.0, 1.0, 3.0, 5.0, 7.0], symbols)
    position = index % SEGMENT_SYMBOLS
    levels[position < 4] = np.array([5.0, -5.0, -5.0, 5.0])[position[position < 4]]
    field_number = index // field
    first_segment = (index % field) < SEGMENT_SYMBOLS
    for k in np.nonzero(first_segment)[0]:
        p = position[k]
        if 4 <= p < 515:
            levels[k] = chips511[p - 4]
        elif 515 <= p < 704:
            sign = -1.0 if (p >= 578 and p < 641 and field_number[k] % 2 == 1) else 1.0
            levels[k] = sign * chips63[(p - 515) % 63]
    quadrature = rng.normal(0.0, np.sqrt(21.0), symbols)
    signal = (levels + 1.25) + 1j * quadrature
    for first, last in silent:
        signal[first:last] = 0.0
    received = signal * np.exp(1j * phase)
    received += rng.normal(0.0, noise, symbols) + 1j * rng.normal(0.0, noise, symbols)
    t2_i = np.clip(np.round(received.real * level_unit), -16384, 16383).astype(np.int64)
    t2_q = np.clip(np.round(received.imag * level_unit), -16384, 16383).astype(np.int64)
    return t2_i, t2_q, field_number % 2


def check_pn():
    failures = []
    for name, chips, text in (("PN511", pn511(), PN511_FIRST_CHIPS), ("PN63", pn63(), PN63_FIRST_CHIPS)):
        expected = [int(c) for c in text.replace(" ", "")]
        if list(chips[:len(expected)]) != expected:
            failures.append(f"{name} first chips differ")
    if pn511().sum() != 256 or pn63().sum() != 32:
        failures.append("PN sequences are not maximal length")
    return failures


def check_cordic(samples):
    rng = np.random.default_rng(11)
    grid = np.arange(-64, 65)
    gx, gy = np.meshgrid(grid, grid)
    sets = [(gx.ravel(), gy.ravel()),
            (np.array([-32768, -32768, 32767, 0, -32768, 1, -1]), np.array([-32768, 0, 32767, -32768, 32767, 0, 0])),
            (rng.integers(-32768, 32768, samples), rng.integers(-32768, 32768, samples))]
    radius = 2.0 ** rng.uniform(0.0, 15.0, samples)
    turn = rng.uniform(0.0, 2 * np.pi, samples)
    sets.append((np.clip(np.round(radius * np.cos(turn)), -32768, 32767).astype(np.int64),
                 np.clip(np.round(radius * np.sin(turn)), -32768, 32767).astype(np.int64)))
    worst_magnitude = 0.0
    worst_angle = 0.0
    for x, y in sets:
        magnitude, angle = vector_cordic(x, y)
        true_magnitude = np.hypot(x, y)
        true_angle = np.mod(np.arctan2(y, x) / (2 * np.pi), 1.0)
        nonzero = true_magnitude > 0
        excess = np.maximum(np.abs(magnitude - true_magnitude) - 0.5, 0.0)
        worst_magnitude = max(worst_magnitude, float((excess[nonzero] / true_magnitude[nonzero]).max()))
        angle_error = np.abs(np.mod(angle / 65536.0 - true_angle + 0.5, 1.0) - 0.5)
        worst_angle = max(worst_angle, float(angle_error[nonzero].max()))
        if np.any(magnitude[~nonzero] != 0) or np.any(magnitude >= 1 << 17):
            return ["vectoring output out of range"], worst_magnitude, worst_angle
    failures = []
    if worst_magnitude > 2.0 ** -11:
        failures.append(f"vectoring magnitude error {worst_magnitude * 2048:.3f} x 2^-11")
    if worst_angle > 2.0 ** -11:
        failures.append(f"vectoring angle error {worst_angle * 2048:.3f} x 2^-11 turn")
    return failures, worst_magnitude, worst_angle


def run_stream(taps, field_segments, threshold, symbols, start, **options):
    t2_i, t2_q, odd = synthetic_stream(symbols, field_segments, start, **options)
    model = Correlator(taps, threshold, field_segments)
    for k in range(symbols):
        model.symbol(t2_i[k], t2_q[k], k & 0xFFF)
    return model, odd


def check_system(taps):
    failures = []
    field_segments = 4
    field = field_segments * SEGMENT_SYMBOLS
    start = 1234
    symbols = 7 * field
    phase = 0.7
    model, odd = run_stream(taps, field_segments, 6400 * taps // 160, symbols, start, phase=phase,
                            level_unit=256, noise=0.5, seed=taps)
    reports = model.reports
    if len(reports) < 5:
        return [f"{taps} taps: {len(reports)} windows reported"]
    for number, report in enumerate(reports):
        if not report["found"]:
            failures.append(f"{taps} taps: window {number} not found")
            continue
        symbol = report["symbol"] - REPORT_DELAY_SYMBOLS
        field_start = (start + symbol) // field * field - start
        if (field_start & 0xFFF) != report["seq"]:
            failures.append(f"{taps} taps: window {number} seq {report['seq']} != {field_start & 0xFFF}")
        expected_phase = phase / (2 * np.pi) * 65536
        tolerance = 4 * np.sqrt(21.0 / taps) / 5 / (2 * np.pi) * 65536
        if abs(((report["phase"] - expected_phase + 32768) % 65536) - 32768) > tolerance:
            failures.append(f"{taps} taps: window {number} phase {report['phase']}")
        if number > 0 and report["lag"] != 256:
            failures.append(f"{taps} taps: window {number} lag {report['lag']}")
    if not reports[1]["locked"] or reports[0]["locked"]:
        failures.append(f"{taps} taps: lock not confirmed on the second window")
    if len(model.parities) != len(reports):
        failures.append(f"{taps} taps: {len(model.parities)} parities for {len(reports)} windows")
    for report, parity in zip(reports, model.parities):
        symbol = report["symbol"] - REPORT_DELAY_SYMBOLS
        if parity["parity"] != odd[symbol]:
            failures.append(f"{taps} taps: parity {parity['parity']} at symbol {symbol}")

    # three silent fields drop lock and the correlator acquires again
    silent = [(3 * field, 6 * field)]
    model, odd = run_stream(taps, field_segments, 6400 * taps // 160, 9 * field, start, phase=-2.0,
                            level_unit=256, noise=0.5, seed=taps + 1, silent=silent)
    states = [(r["found"], r["locked"], r["acquiring"]) for r in model.reports]
    if (False, False, True) not in states:
        failures.append(f"{taps} taps: lock not lost in silence ({states})")
    if not model.reports[-1]["found"]:
        failures.append(f"{taps} taps: no window found after the silence ({states})")
    return failures


def selftest(samples):
    failures = check_pn()
    cordic_failures, magnitude, angle = check_cordic(samples)
    failures += cordic_failures
    print(f"vectoring: worst magnitude error {magnitude * 2048:.3f} x 2^-11, "
          f"worst angle error {angle * 2048:.3f} x 2^-11 turn")
    for taps in (64, 160, 256):
        failures += check_system(taps)
    for failure in failures:
        print("FAIL", failure)
    print("selftest", "failed" if failures else "passed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--samples", type=int, default=2_000_000)
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.samples)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
