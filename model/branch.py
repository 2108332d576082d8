"""Cycle-exact model of the branch delay buffer, peak age and branch register file."""

MASK9 = 0x1FF
MASK12 = 0xFFF
MASK15 = 0x7FFF

READ_LATENCY = 4
PORT_READ_LATENCY = READ_LATENCY + 2

MARKER_SEGMENT = 8
MARKER_FIELD = 4
MARKER_PARITY = 2
MARKER_PRESENT = 1


def pack_word(markers, ontime_i, ontime_q, midway_i, midway_q):
    """Delay-buffer word: markers [63:60], on-time I, Q [59:30], midway I, Q [29:0]."""
    word = markers & 0xF
    for part in (ontime_i, ontime_q, midway_i, midway_q):
        word = (word << 15) | (part & MASK15)
    return word


def to_signed15(value):
    value &= MASK15
    return value - 0x8000 if value & 0x4000 else value


class DelayBuffer:
    """One call of step() is one core_clk cycle at the delay buffer's own ports.

    step() returns the outputs seen during the cycle and then applies the cycle's inputs, which take
    effect at the edge that ends it.
    """

    def __init__(self):
        self.memory = [None] * 512
        self.ontime = (0, 0, 0)
        self.have_ontime = False
        self.pending = False
        self.pending_word = None
        self.pending_seq = 0
        self.pointer = 0
        self.half = 0
        self.slot = None
        self.macro_dout = None
        self.read_done = False
        self.capture_due = False
        self.read_word = None
        self.strobes = [0] * READ_LATENCY
        self.halves = [0] * READ_LATENCY
        self.written_seq = MASK12

    def outputs(self):
        half = self.halves[-1]
        word = self.read_word
        if word is None:
            sample = (None, None)
            markers = None
        elif half:
            sample = (to_signed15(word >> 15), to_signed15(word))
            markers = word >> 60
        else:
            sample = (to_signed15(word >> 45), to_signed15(word >> 30))
            markers = word >> 60
        return {
            "out_valid": self.strobes[-1],
            "out_i": sample[0],
            "out_q": sample[1],
            "out_markers": markers,
            "written_seq": self.written_seq,
            "wr_pointer": (self.written_seq + 1) & MASK9,
            "rd_pointer": self.pointer,
            "rd_half": self.half,
        }

    def step(self, in_valid=0, in_ontime=0, in_i=0, in_q=0, in_seq=0, in_markers=0,
             rd_strobe=0, rd_load=0, rd_addr=0):
        out = self.outputs()

        # read pointer
        pointer_now = rd_addr & MASK9 if rd_load else self.pointer
        half_now = 0 if rd_load else self.half
        read_start = bool(rd_strobe and not half_now)

        # write register
        word_done = bool(in_valid and not in_ontime and self.have_ontime)
        slot_read = self.slot is not None and self.slot[0] == "read"
        write_start = self.pending and not read_start and not slot_read
        if word_done and self.pending:
            raise AssertionError("a word arrived while the previous one was still waiting")

        # SRAM: the slot of this cycle is performed at the edge that ends it
        if self.capture_due:
            self.read_word = self.macro_dout
        self.capture_due = self.read_done
        self.read_done = slot_read
        if self.slot is not None:
            kind, address = self.slot
            if kind == "read":
                self.macro_dout = self.memory[address]
            else:
                self.memory[address] = self.pending_word
        if read_start:
            self.slot = ("read", pointer_now)
        elif write_start:
            self.slot = ("write", self.pending_seq & MASK9)
        else:
            self.slot = None

        # write pointer, updated with the slot
        if write_start:
            self.written_seq = self.pending_seq
        if word_done:
            markers, ontime_i, ontime_q = self.ontime
            self.pending_word = pack_word(markers, ontime_i, ontime_q, in_i, in_q)
            self.pending_seq = in_seq & MASK12
        self.pending = word_done or (self.pending and not write_start)

        # on-time half
        if in_valid and in_ontime:
            self.ontime = (in_markers & 0xF, in_i, in_q)
        if in_valid:
            self.have_ontime = bool(in_ontime)

        # pointer update
        if rd_strobe:
            self.pointer = (pointer_now + 1) & MASK9 if half_now else pointer_now
            self.half = 0 if half_now else 1
        else:
            self.pointer = pointer_now
            self.half = half_now

        # output alignment
        self.strobes = [int(bool(rd_strobe))] + self.strobes[:-1]
        self.halves = [half_now] + self.halves[:-1]
        return out


class PeakAge:
    """Symbols written since the last found peak's field-sync symbol, saturating at 4095.

    The age is the write sequence minus the found symbol's sequence number, so it moves together with
    buf_wr_addr. It is 4095 from reset until the first found peak.
    """

    def __init__(self):
        self.found_seq = 0
        self.saturated = True

    def step(self, written_seq, peak_set, peak_seq):
        """Age seen in the cycle (before the port register), then the cycle's update."""
        count = (written_seq - self.found_seq) & MASK12
        out = MASK12 if self.saturated else count
        if peak_set:
            self.found_seq = peak_seq & MASK12
            self.saturated = False
        elif count == MASK12:
            self.saturated = True
        return out


def marker_bits(sym_pos, seg_pos, tracking, parity, present):
    """Marker nibble written with a symbol, from the timing loop's counters at its on-time sample."""
    markers = 0
    if sym_pos == 0:
        markers |= MARKER_SEGMENT
        if seg_pos == 0 and tracking:
            markers |= MARKER_FIELD
    if parity:
        markers |= MARKER_PARITY
    if present:
        markers |= MARKER_PRESENT
    return markers


BR_ID = 0x000
BR_CTRL = 0x001
PILOT_FREQ_LO = 0x002
PILOT_FREQ_HI = 0x003
PILOT_GAIN = 0x004
TIMING_RATE_LO = 0x005
TIMING_RATE_HI = 0x006
TIMING_GAIN = 0x007
FIELD_SEGMENTS = 0x008
PEAK_THRESHOLD = 0x009
BR_STATUS = 0x00A
PEAK_LAG = 0x00B
PEAK_PHASE = 0x00C
PEAK_GAIN = 0x00D
PEAK_ADDR = 0x00E
FIELD_COUNT = 0x00F
PILOT_FREQ_NOW = 0x010
TIMING_RATE_NOW = 0x011
FADE_STATUS = 0x013
CORR_WINDOW = 0x400

# reset values of the gain and threshold registers, from the loop and correlator chapters
PILOT_GAIN_RESET = 0x00D6
TIMING_GAIN_RESET = 0x00B9
TAPS = 64
PEAK_THRESHOLD_RESET = 60 * TAPS

RESET_VALUES = {
    BR_CTRL: 0x0003,
    PILOT_FREQ_LO: 0x0000,
    PILOT_FREQ_HI: 0x0000,
    PILOT_GAIN: PILOT_GAIN_RESET,
    TIMING_RATE_LO: 0xAAAB,
    TIMING_RATE_HI: 0x00AA,
    TIMING_GAIN: TIMING_GAIN_RESET,
    FIELD_SEGMENTS: 313,
    PEAK_THRESHOLD: PEAK_THRESHOLD_RESET,
}

WRITABLE_BITS = {
    BR_CTRL: 0x0003,
    PILOT_FREQ_LO: 0xFFFF,
    PILOT_FREQ_HI: 0x00FF,
    PILOT_GAIN: 0x00FF,
    TIMING_RATE_LO: 0xFFFF,
    TIMING_RATE_HI: 0x00FF,
    TIMING_GAIN: 0x00FF,
    FIELD_SEGMENTS: 0x03FF,
    PEAK_THRESHOLD: 0xFFFF,
}


class BranchRegs:
    """Register file seen on the rb_ bus; status comes from the caller's status dictionary."""

    def __init__(self):
        self.regs = dict(RESET_VALUES)
        self.status = {
            "locked": 0, "peak_found": 0, "parity": 0, "acquiring": 0, "tracking": 0,
            "peak_lag": 0, "peak_phase": 0, "peak_gain": 0, "peak_addr": 0, "field_count": 0,
            "freq_now": 0, "rate_now": 0xAAAAAB,
            "present": 1, "faded": 0, "waiting": 0, "settled": 1,
        }
        self.events = []

    def config(self):
        """Values driven to the loops and the correlator."""
        regs = self.regs
        freq = (regs[PILOT_FREQ_HI] << 16) | regs[PILOT_FREQ_LO]
        if freq & 0x800000:
            freq -= 1 << 24
        return {
            "pilot_closed": regs[BR_CTRL] & 1,
            "timing_closed": (regs[BR_CTRL] >> 1) & 1,
            "freq_start": freq,
            "pilot_gain_p": regs[PILOT_GAIN] & 0xF,
            "pilot_gain_i": (regs[PILOT_GAIN] >> 4) & 0xF,
            "rate_nominal": (regs[TIMING_RATE_HI] << 16) | regs[TIMING_RATE_LO],
            "timing_gain_p": regs[TIMING_GAIN] & 0xF,
            "timing_gain_i": (regs[TIMING_GAIN] >> 4) & 0xF,
            "field_segments": regs[FIELD_SEGMENTS],
            "threshold": regs[PEAK_THRESHOLD],
        }

    def write(self, address, data):
        """A write; returns the one-cycle pulses it raises (freq_load, rate_load, acquire)."""
        address &= 0x7FF
        data &= 0xFFFF
        pulses = []
        if address in WRITABLE_BITS:
            self.regs[address] = data & WRITABLE_BITS[address]
        if address == BR_CTRL and data & 4:
            pulses.append("acquire")
        if address == PILOT_FREQ_HI:
            pulses.append("freq_load")
        if address == TIMING_RATE_HI:
            pulses.append("rate_load")
        return pulses

    def read(self, address, window=None):
        """A read; window(lag_address) gives the correlator's answer for CORR_WINDOW."""
        address &= 0x7FF
        st = self.status
        if address >= CORR_WINDOW:
            return window(address - CORR_WINDOW) & 0xFFFF if window else 0
        if address == BR_ID:
            return 0x5642
        if address in WRITABLE_BITS:
            return self.regs[address]
        if address == BR_STATUS:
            return (st["locked"] | st["peak_found"] << 1 | st["parity"] << 2
                    | st["acquiring"] << 3 | st["tracking"] << 4)
        if address == PEAK_LAG:
            return st["peak_lag"] & MASK9
        if address == PEAK_PHASE:
            return st["peak_phase"] & 0xFFFF
        if address == PEAK_GAIN:
            return st["peak_gain"] & 0xFFFF
        if address == PEAK_ADDR:
            return st["peak_addr"] & MASK9
        if address == FIELD_COUNT:
            return st["field_count"] & 0xFFFF
        if address == PILOT_FREQ_NOW:
            return (st["freq_now"] >> 8) & 0xFFFF
        if address == TIMING_RATE_NOW:
            return (st["rate_now"] >> 8) & 0xFFFF
        if address == FADE_STATUS:
            return st["present"] | st["faded"] << 1 | st["waiting"] << 2 | st["settled"] << 3
        return 0
