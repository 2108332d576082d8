"""8-VSB source and two-antenna channel for the testbench.

The frame follows ATSC A/53 Part 2, RF/Transmission System Characteristics, in its sections on the
data segment sync and the data field sync. Only the field length is shortened, through the
FIELD_SEGMENTS register, to keep simulations short, except in the field runs.
"""

import numpy as np

SEGMENT_SYMBOLS = 832
SEGMENT_SYNC = (5, -5, -5, 5)
PILOT = 1.25
CYCLES_PER_SYMBOL = 12
CYCLES_PER_SAMPLE = 4

# first chips as printed in the standard, to check the generators
PN511_HEAD = "0000000101111111"
PN63_HEAD = "1110010010110111"

# VSB mode symbols of the field sync segment for 8-VSB
VSB_MODE_8 = "000010100101111101011010"


def pn_sequence(exponents, preload, length):
    """Chips of a Fibonacci LFSR: chip k + n is the sum of the chips at the polynomial's terms.

    The standard draws the register with its preload read from the last stage to the first, so the
    first n chips are the preload reversed.
    """
    order = max(exponents)
    chips = [int(c) for c in reversed(preload)]
    terms = [e for e in exponents if e != order]
    while len(chips) < length:
        k = len(chips) - order
        chips.append(sum(chips[k + e] for e in terms) & 1)
    return np.array(chips[:length], dtype=np.int8)


def pn511():
    chips = pn_sequence([9, 7, 6, 4, 3, 1, 0], "010000000", 511)
    head = "".join(str(c) for c in chips[:len(PN511_HEAD)])
    assert head == PN511_HEAD, head
    return chips


def pn63():
    chips = pn_sequence([6, 1, 0], "100111", 63)
    head = "".join(str(c) for c in chips[:len(PN63_HEAD)])
    assert head == PN63_HEAD, head
    return chips


def chips_to_levels(chips):
    return np.where(np.asarray(chips) > 0, 5, -5).astype(np.int8)


def field_sync_segment(inverted, reserved, precode):
    """Levels of one field sync segment.

    inverted selects the field whose middle PN63 is inverted. reserved holds the 92 reserved symbols and
    precode the last 12 data symbols of the previous field, which the standard repeats at the end.
    """
    middle = pn63() ^ (1 if inverted else 0)
    mode = np.array([int(c) for c in VSB_MODE_8], dtype=np.int8)
    parts = [
        np.array(SEGMENT_SYNC, dtype=np.int8),
        chips_to_levels(pn511()),
        chips_to_levels(pn63()),
        chips_to_levels(middle),
        chips_to_levels(pn63()),
        chips_to_levels(mode),
        np.asarray(reserved, dtype=np.int8),
        np.asarray(precode, dtype=np.int8),
    ]
    segment = np.concatenate(parts)
    assert segment.size == SEGMENT_SYMBOLS
    return segment


class Transmitter:
    """Symbol stream of whole fields, starting lead_symbols before the first field sync segment.

    tail data symbols follow the last field, so that its end still reaches the output.

    levels holds one level per symbol (odd values -7 to +7). field_start[k] is the index of the first
    symbol of field k's field sync segment, and field_inverted[k] says whether its middle PN63 is
    inverted. Field k alternates, starting from first_inverted.
    """

    def __init__(self, rng, field_segments, fields, lead_symbols, first_inverted=False, tail=0):
        assert field_segments >= 4
        self.field_segments = field_segments
        self.field_symbols = field_segments * SEGMENT_SYMBOLS
        data_levels = np.array([-7, -5, -3, -1, 1, 3, 5, 7], dtype=np.int8)
        total = lead_symbols + fields * self.field_symbols + tail
        levels = data_levels[rng.integers(0, 8, size=total)]

        # segment sync on every segment, counted back from the first field sync
        first = lead_symbols
        for start in range(first % SEGMENT_SYMBOLS, total, SEGMENT_SYMBOLS):
            if start + 4 <= total:
                levels[start:start + 4] = SEGMENT_SYNC
        self.field_start = []
        self.field_inverted = []
        for k in range(fields):
            start = first + k * self.field_symbols
            inverted = bool(first_inverted) ^ bool(k & 1)
            reserved = chips_to_levels(rng.integers(0, 2, size=92))
            precode = levels[start - 12:start] if start >= 12 else levels[0:12]
            levels[start:start + SEGMENT_SYMBOLS] = field_sync_segment(inverted, reserved, precode)
            self.field_start.append(start)
            self.field_inverted.append(inverted)
        self.levels = levels


class Pulse:
    """Complex pulse of the VSB signal with the pilot at 0 Hz.

    The in-phase part is a raised-cosine Nyquist pulse with a 0.31 MHz transition at the band edge
    (roll-off 0.0576 of the symbol rate). The quadrature part is its vestigial sideband partner: the
    Hilbert transform of the same spectrum, with the sign taken through the same 0.31 MHz transition
    around the pilot. Both are tabulated and read by linear interpolation.
    """

    def __init__(self, rolloff=0.0576, vestige=0.0288, span=48, steps=64):
        self.span = span
        self.steps = steps
        freq = np.linspace(0.0, (1 + rolloff) / 2, 4097)
        low = (1 - rolloff) / 2
        spectrum = np.ones_like(freq)
        edge = freq > low
        spectrum[edge] = 0.5 * (1 + np.cos(np.pi / rolloff * (freq[edge] - low)))
        side = np.ones_like(freq)
        near = freq < vestige
        side[near] = np.sin(0.5 * np.pi * freq[near] / vestige)
        weight = np.full_like(freq, freq[1] - freq[0])
        weight[0] *= 0.5
        weight[-1] *= 0.5
        self.time = np.arange(-span * steps, span * steps + 1) / steps
        self.in_phase = np.empty(self.time.size)
        self.quadrature = np.empty(self.time.size)
        for first in range(0, self.time.size, 1024):
            part = slice(first, first + 1024)
            phase = 2 * np.pi * np.outer(self.time[part], freq)
            self.in_phase[part] = 2 * (np.cos(phase) @ (spectrum * weight))
            self.quadrature[part] = 2 * (np.sin(phase) @ (spectrum * side * weight))
        taper = np.cos(0.5 * np.pi * self.time / span) ** 2
        self.in_phase *= taper
        self.quadrature *= taper

    def __call__(self, t):
        position = (np.asarray(t) + self.span) * self.steps
        inside = (position >= 0) & (position < 2 * self.span * self.steps)
        position = np.clip(position, 0, 2 * self.span * self.steps - 1)
        index = np.floor(position).astype(np.int64)
        frac = position - index
        i = self.in_phase[index] * (1 - frac) + self.in_phase[index + 1] * frac
        q = self.quadrature[index] * (1 - frac) + self.quadrature[index + 1] * frac
        return np.where(inside, i + 1j * q, 0)


def arrival_cycles(samples, start_cycle, slip_every):
    """Core cycle of each sample of a stream: every fourth cycle, one cycle later every slip_every."""
    n = np.arange(samples)
    cycles = start_cycle + CYCLES_PER_SAMPLE * n
    if slip_every:
        cycles = cycles + n // slip_every
    return cycles


def delivery_cycles(rng, samples, start, spacing, jitter=3, chance=0.03):
    """Core cycle in which each sample of a stream reaches the pins, from a down-converter clock of
    its own with a mean spacing of spacing cycles (at least 4).

    A sample is held back by 1 to jitter cycles past its place on that clock's grid now and then, and
    the samples after it follow at 4 cycles until the grid has caught up again.
    """
    assert spacing >= CYCLES_PER_SAMPLE
    n = np.arange(samples, dtype=np.int64)
    grid = np.ceil(start + spacing * n).astype(np.int64)
    held = np.where(rng.random(samples) < chance, rng.integers(1, jitter + 1, size=samples), 0)
    return np.maximum.accumulate(grid + held - CYCLES_PER_SAMPLE * n) + CYCLES_PER_SAMPLE * n


def antenna_stream(rng, pulse, levels, cycles, antenna, carrier, symbol_cycles, scale, rail=511):
    """10-bit I and Q of one antenna at the given arrival cycles, clipped to -rail - 1 .. rail.

    antenna holds delay (symbols), phase (degrees), gain, snr_db, dead, and outages as (first, last)
    sample ranges in which only noise arrives. carrier holds the receiver's offset in turns per cycle
    and its phase in degrees at cycle 0. symbol_cycles is the transmitter's symbol period in cycles.
    """
    cycles = np.asarray(cycles, dtype=np.float64)
    position = (cycles - antenna["delay"] * CYCLES_PER_SYMBOL) / symbol_cycles
    signal = np.zeros(cycles.size, dtype=np.complex128)
    if not antenna.get("dead", False):
        base = np.floor(position).astype(np.int64)
        for offset in range(-pulse.span, pulse.span + 1):
            k = base - offset
            valid = (k >= 0) & (k < levels.size)
            symbol = np.where(valid, levels[np.clip(k, 0, levels.size - 1)], 0)
            signal += symbol * pulse(position - k)
        signal += PILOT * (position >= 0)
    for first, last in antenna.get("outages", []):
        signal[first:last] = 0
    turns = carrier["offset"] * cycles + (carrier["phase"] + antenna["phase"]) / 360.0
    signal = signal * antenna["gain"] * np.exp(2j * np.pi * turns)
    sigma = np.sqrt(21.0 / 10 ** (antenna["snr_db"] / 10) / 2)
    signal += sigma * (rng.standard_normal(cycles.size) + 1j * rng.standard_normal(cycles.size))
    i = np.clip(np.rint(signal.real * scale), -rail - 1, rail).astype(np.int64)
    q = np.clip(np.rint(signal.imag * scale), -rail - 1, rail).astype(np.int64)
    return i, q
