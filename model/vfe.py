#!/usr/bin/env python3
"""Cycle-based, bit-exact model of vfe_top in the core domain, chained from the unit models."""

import argparse
import bisect
import collections
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import branch as branch_model  # noqa: E402
import correlator as correlator_model  # noqa: E402
import pilot as pilot_model  # noqa: E402
import receiver as receiver_model  # noqa: E402
import timing as timing_model  # noqa: E402



def design_taps():
    """TAPS as the RTL's design constants set it."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "common", "vfe_pkg.sv")
    with open(path) as package:
        return int(re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)", package.read()).group(1))


TAPS = design_taps()
STREAMS = 4
RECEIVERS = 2

# register stages, in cycles of core_clk
DC_PORT = 1            # dcK pin to in_ of the branch
BRANCH_IN = 1          # branch input register to pilot_loop
PILOT_LATENCY = pilot_model.ROT_LATENCY
LEVEL_STAGE = 7        # on-time sample on t2_ to the correlator's level_valid
REPORT_EDGE = 44       # level_valid of lag 511 to the edge of report_event

# branch pins in the order of the traces
PIN_NAMES = ("out_valid", "out_i", "out_q", "out_seg_sync", "out_field_sync", "out_parity", "out_present",
             "buf_wr_addr", "buf_rd_addr", "buf_rd_half", "peak_valid", "peak_found", "peak_lag",
             "peak_phase", "peak_gain", "peak_age", "peak_settled", "locked")

# top register addresses
TOP_CTRL = 0x001
PT_GAIN = 0x002
REF_GAP = 0x003
TOP_RESET = {TOP_CTRL: 0x000F, PT_GAIN: 0x0084, REF_GAP: 256}
TOP_WRITABLE = {TOP_CTRL: 0x000F, PT_GAIN: 0x00FF, REF_GAP: 0x01FF}

# branch registers that the pilot loop reads; the model takes them only before the first sample
PILOT_REGISTERS = (branch_model.PILOT_FREQ_LO, branch_model.PILOT_FREQ_HI, branch_model.PILOT_GAIN)

# case files
FIGURE_STREAMS = 2
STREAM_BASE = 64
STREAM_START = 0
STREAM_SLIP = 1
STREAM_SOURCE = 10


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


class BranchCorrelator:
    """Correlator of one branch with the RTL's cycle timing around the symbol-level model.

    A symbol is handed to the model at its level stage, 7 cycles after its on-time sample, which is
    where the RTL's search, running maximum and parity step take it. The window result that the model
    would give five symbols later is taken from it at once and reported at the edge of report_event,
    44 cycles after the level stage of lag 511, and an acquire at the same edge or earlier drops it.
    A result is settled when the timing loop's settled was high in every cycle from the one in which
    its window opened (the cycle after the opening symbol's on-time sample) to the one before the
    report; unsettled(first, last) tells whether it was low in any cycle of that span.
    """

    def __init__(self, taps, threshold, field_segments, unsettled=None):
        self.model = correlator_model.Correlator(taps, threshold, field_segments)
        self.unsettled = unsettled
        self.open_cycle = None
        self.queue = collections.deque()
        self.report = None
        self.parity = 0
        self.parity_changes = collections.deque()
        self.peak_due = None
        self.done_visible = 0

    def outputs(self, cycle):
        """Values on the correlator's ports in this cycle."""
        out = {"locked": int(self.model.locked), "peak_valid": 0, "align_valid": 0, "result": None}
        if self.peak_due is not None and self.peak_due[0] == cycle:
            out["peak_valid"] = 1
            out["result"] = self.peak_due[1]
            if self.peak_due[1]["found"]:
                out["align_valid"] = 1
            self.peak_due = None
        while self.parity_changes and self.parity_changes[0][0] <= cycle:
            self.parity = self.parity_changes.popleft()[1]
        out["field_parity"] = self.parity
        return out

    def ontime(self, cycle, t2_i, t2_q, seq):
        self.queue.append((cycle + LEVEL_STAGE, t2_i, t2_q, seq))

    def edge(self, cycle, acquire, threshold, field_segments):
        """Work of the correlator at the edge that ends this cycle."""
        model = self.model
        model.threshold = threshold
        model.field_segments = field_segments
        while self.queue and self.queue[0][0] == cycle:
            _, t2_i, t2_q, seq = self.queue.popleft()
            done_before = model.parity_done
            parities = len(model.parities)
            model.symbol(t2_i, t2_q, seq)
            if model.window_open and model.lag == 0:
                self.open_cycle = cycle - LEVEL_STAGE + 1
            if model.pending is not None:
                self.report = (cycle + REPORT_EDGE, model.pending[1])
                model.pending = None
            if model.parity_done and not done_before:
                self.done_visible = cycle + 3
            if len(model.parities) > parities:
                # parity_valid follows done by one cycle, the marker register by one more
                self.parity_changes.append((self.done_visible + 2, model.parities[-1]["parity"]))
        if acquire:
            model.acquire()
            self.report = None
        elif self.report is not None and self.report[0] == cycle:
            settled = self.unsettled is None or not self.unsettled(self.open_cycle, cycle - 1)
            settled = settled and model.keeps_settled(self.report[1])
            result = dict(self.report[1], settled=int(settled))
            self.report = None
            parities = len(model.parities)
            model._report(result)
            self.peak_due = (cycle + 1, result)
            if len(model.parities) > parities:
                ready = max(cycle + 1, self.done_visible)
                self.parity_changes.append((ready + 2, model.parities[-1]["parity"]))


class Branch:
    """One vfe_branch: input registers, the loops, correlator, delay buffer and port registers."""

    def __init__(self, index, taps=TAPS):
        self.index = index
        self.regs = branch_model.BranchRegs()
        config = self.regs.config()
        self.timing = timing_model.TimingLoop()
        self.corr = BranchCorrelator(taps, config["threshold"], config["field_segments"],
                                     unsettled=self.unsettled_between)
        self.dbuf = branch_model.DelayBuffer()
        self.age = branch_model.PeakAge()
        self.rot = {}
        self.stream = None
        self.pilot = None
        self.unlocked = []
        self.lock_cycle = 0
        self.unsettled_ranges = []
        self.pulses = set()
        self.config = config
        self.buffer_out = self.dbuf.outputs()

        # branch input registers of the tb_ controls
        self.tb_reg = (0, 0, 0, 0)

        # held window result and output port registers
        self.held = {"valid": 0, "found": 0, "lag": 0, "phase": 0, "gain": 0, "settled": 1}
        self.pins = self.reset_pins()
        self.trace = None

    @staticmethod
    def reset_pins():
        return {"out_valid": 0, "out_i": 0, "out_q": 0, "out_seg_sync": 0, "out_field_sync": 0,
                "out_parity": 0, "out_present": 0, "buf_wr_addr": 0, "buf_rd_addr": 0, "buf_rd_half": 0,
                "peak_valid": 0, "peak_found": 0, "peak_lag": 0, "peak_phase": 0, "peak_gain": 0,
                "peak_age": 0xFFF, "peak_settled": 1, "locked": 0}

    def load_stream(self, cycles, in_i, in_q):
        """Take the stream for the pilot loop; cycles are those at the dcK pins.

        The loop runs a sample at a time as the cycles come, because its gear holds while the
        correlator is not locked. A sample's rotated value is due PILOT_LATENCY cycles after its
        arrival, and depends on errors whose gear decisions lie further back still."""
        config = self.regs.config()
        arrival = np.asarray(cycles, dtype=np.int64) + DC_PORT + BRANCH_IN
        self.stream = (arrival, np.asarray(in_i), np.asarray(in_q))
        self.stream_next = 0
        self.pilot = pilot_model.PilotLoop(
            gain_p=config["pilot_gain_p"], gain_i=config["pilot_gain_i"], freq_start=config["freq_start"],
            loop_closed=bool(config["pilot_closed"]), held=self.unlocked_between)
        if self.trace is not None:
            self.trace["rot"] = []

    def unlocked_between(self, first, last):
        """True if the correlator's lock was low in any cycle from first to last."""
        if last >= self.lock_cycle:
            raise ValueError(f"the pilot gear asks for the lock in cycle {last} before the model got there")
        ranges = self.unlocked
        index = bisect.bisect_right(ranges, [last, float("inf")]) - 1
        return index >= 0 and ranges[index][1] >= first

    @staticmethod
    def mark(ranges, cycle):
        """Add a cycle to a list of [first, last] ranges of consecutive cycles."""
        if ranges and ranges[-1][1] == cycle - 1:
            ranges[-1][1] = cycle
        else:
            ranges.append([cycle, cycle])

    def unsettled_between(self, first, last):
        """True if the timing loop's settled was low in any cycle from first to last."""
        ranges = self.unsettled_ranges
        index = bisect.bisect_right(ranges, [last, float("inf")]) - 1
        return index >= 0 and ranges[index][1] >= first

    def pilot_advance(self, cycle):
        """Rotated samples of the stream that are due by this cycle."""
        arrival, in_i, in_q = self.stream
        while self.stream_next < len(arrival) and arrival[self.stream_next] + PILOT_LATENCY <= cycle:
            n = self.stream_next
            rot_i, rot_q, _, _ = self.pilot.sample(in_i[n], in_q[n], int(arrival[n]))
            due = int(arrival[n]) + PILOT_LATENCY
            self.rot[due] = (int(rot_i), int(rot_q))
            if self.trace is not None:
                self.trace["rot"].append((due, int(rot_i), int(rot_q)))
            self.stream_next += 1

    def write(self, address, data):
        pulses = self.regs.write(address, data)
        config = self.regs.config()
        if self.stream is not None and (config["pilot_closed"] != self.config["pilot_closed"]
                                        or "freq_load" in pulses):
            raise ValueError("the model takes the pilot loop's settings only before the streams")
        self.pulses.update(pulses)
        self.config = config

    def timing_idle(self, config, pull_in_start):
        """True when a cycle without input changes nothing in the timing loop but its cycle count."""
        loop = self.timing
        t = loop.cycle
        if loop.step_valid or loop.out_valid or loop.rate_updated or t in loop.emit or t in loop.errors:
            return False
        active = loop.aligned and config["timing_closed"]
        if pull_in_start and not loop.pull_in_wait:
            return False
        if (loop.switch_count or loop.tracking_gains) and not active:
            return False
        present = loop.presence.present
        coasting = not present or (loop.faded and (loop.pull_in_wait or loop.long_fade
                                                    or loop.untrusted_fade))
        if not present and not loop.faded:
            return False
        if loop.trust_count and not loop.tracking_gains:
            return False
        trusted = loop.trust_count == timing_model.TRUST_ERRORS
        if loop.aligned and not present and not trusted and not loop.untrusted_fade:
            return False
        if coasting and (loop.switch_count or loop.tracking_gains):
            return False
        if coasting and loop.aligned and loop.settle_count:
            return False
        if active and coasting and loop.step != max(0, loop.integ) & timing_model.NCO_MASK:
            return False
        if active:
            return True
        nominal = config["rate_nominal"]
        return loop.integ == nominal and loop.out_value == nominal and loop.step == nominal

    def buffer_idle(self):
        """True when a cycle without write, strobe or load changes nothing in the delay buffer."""
        d = self.dbuf
        return (d.slot is None and not d.read_done and not d.capture_due and not d.pending
                and not any(d.strobes) and all(h == d.half for h in d.halves))

    def step(self, cycle, tb_pins):
        """One cycle; tb_pins are the tb_ controls at the branch pins. Returns the pins of the cycle."""
        pins = self.pins
        config = self.config
        pulses = self.pulses
        if pulses:
            self.pulses = set()
        strobe, load, addr, acquire_pin = self.tb_reg
        self.tb_reg = tb_pins

        # correlator ports, and the lock as the pilot loop's gear sees it
        corr = self.corr.outputs(cycle)
        result = corr["result"]
        if not corr["locked"]:
            self.mark(self.unlocked, cycle)
        self.lock_cycle = cycle + 1

        # timing loop; a window without a peak or an acquisition start begins a new pull-in
        if self.stream is not None:
            self.pilot_advance(cycle)
        rot = self.rot.pop(cycle, None)
        acquire = bool(acquire_pin or "acquire" in pulses)
        pull_in_start = int(acquire or bool(corr["peak_valid"] and not result["found"]))
        if (rot is None and not corr["align_valid"] and "rate_load" not in pulses
                and self.timing_idle(config, pull_in_start)):
            self.timing.cycle += 1
            loop = self.timing
            timing = {"t2": None, "tracking": loop.tracking, "signal_present": loop.presence.present,
                      "settled": loop.settle_count == timing_model.SETTLE_SEGMENTS}
        else:
            timing = self.timing.clock(
                rot_valid=int(rot is not None), rot_i=rot[0] if rot else 0, rot_q=rot[1] if rot else 0,
                loop_closed=config["timing_closed"], gain_p=config["timing_gain_p"],
                gain_i=config["timing_gain_i"], rate_load=int("rate_load" in pulses),
                rate_nominal=config["rate_nominal"], field_segments=config["field_segments"],
                align_valid=corr["align_valid"], align_seq=result["seq"] if corr["align_valid"] else 0,
                align_moved=int(bool(corr["align_valid"]) and result["lag"] != 256),
                pull_in_start=pull_in_start)
        t2 = timing["t2"]
        if not timing["settled"]:
            self.mark(self.unsettled_ranges, cycle)

        # markers with the on-time sample
        markers = 0
        if t2 is not None:
            if t2["pos"] == 0:
                markers |= branch_model.MARKER_SEGMENT
                if t2["seg"] == 0 and timing["tracking"]:
                    markers |= branch_model.MARKER_FIELD
            if corr["field_parity"]:
                markers |= branch_model.MARKER_PARITY
            if timing["signal_present"]:
                markers |= branch_model.MARKER_PRESENT
            if t2["ontime"]:
                self.corr.ontime(cycle, t2["i"], t2["q"], t2["seq"])
            if self.trace is not None:
                self.trace["t2"].append((cycle, t2["i"], t2["q"], t2["ontime"], t2["seq"], t2["pos"],
                                         t2["seg"], int(timing["tracking"])))

        # delay buffer
        if t2 is not None:
            buffer = self.dbuf.step(1, t2["ontime"], t2["i"], t2["q"], t2["seq"], markers,
                                    strobe, load, addr)
            self.buffer_out = None
        elif strobe or load or not self.buffer_idle():
            buffer = self.dbuf.step(0, 0, 0, 0, 0, 0, strobe, load, addr)
            self.buffer_out = None
        else:
            if self.buffer_out is None:
                self.buffer_out = self.dbuf.outputs()
            buffer = self.buffer_out

        # peak age from the write sequence and the last found result
        found = bool(result is not None and result["found"])
        age = self.age.step(buffer["written_seq"], found, result["seq"] if found else 0)

        # correlator's work at the end of the cycle
        self.corr.edge(cycle, acquire, config["threshold"],
                       config["field_segments"])

        # output port registers, seen from the next cycle
        held = self.held
        valid = buffer["out_valid"]
        marks = buffer["out_markers"] or 0
        next_pins = {
            "out_valid": valid,
            "out_i": (buffer["out_i"] or 0) if valid else pins["out_i"],
            "out_q": (buffer["out_q"] or 0) if valid else pins["out_q"],
            "out_seg_sync": int(valid and marks & 8 != 0),
            "out_field_sync": int(valid and marks & 4 != 0),
            "out_parity": int(valid and marks & 2 != 0),
            "out_present": int(valid and marks & 1 != 0),
            "buf_wr_addr": buffer["wr_pointer"],
            "buf_rd_addr": buffer["rd_pointer"],
            "buf_rd_half": buffer["rd_half"],
            "peak_valid": held["valid"],
            "peak_found": held["found"],
            "peak_lag": held["lag"],
            "peak_phase": held["phase"],
            "peak_gain": held["gain"],
            "peak_age": age,
            "peak_settled": held["settled"],
            "locked": corr["locked"],
        }
        if held["valid"] != corr["peak_valid"]:
            next_held = dict(held, valid=corr["peak_valid"])
        else:
            next_held = held
        if result is not None:
            next_held = dict(next_held)
            next_held.update(found=int(result["found"]), lag=result["lag"], phase=result["phase"],
                             gain=result["gain"], settled=int(result["settled"]))
        self.held = next_held
        self.pins = pins if next_pins == pins else next_pins
        return pins


class Vfe:
    """vfe_top in the core domain; step() is one cycle of core_clk after the core reset's release."""

    def __init__(self, taps=TAPS, trace=False):
        self.branches = [Branch(k, taps) for k in range(STREAMS)]
        weights = receiver_model.WeightUnit(RECEIVERS)
        self.receivers = [receiver_model.Receiver(weights, r) for r in range(RECEIVERS)]
        self.top = dict(TOP_RESET)
        self.cycle = 0
        self.strip = [self.reset_strip() for _ in range(STREAMS)]
        self.to_branch = [(0, 0, 0, 0)] * STREAMS
        self.phase_port = [(0, 0)] * RECEIVERS
        self.eq_port = [self.reset_eq() for _ in range(RECEIVERS)]
        self.writes = collections.defaultdict(list)
        self.loaded = False
        self.top_version = 0
        self.inputs_cache = [None] * RECEIVERS
        self.trace = None
        if trace:
            self.trace = {"eq": [[], []], "peak": [[] for _ in range(STREAMS)],
                          "lock": [[] for _ in range(STREAMS)], "branch_out": [[] for _ in range(STREAMS)],
                          "tb": [[] for _ in range(STREAMS)], "pins": [[] for _ in range(STREAMS)]}
            for b in self.branches:
                b.trace = {"t2": []}

    @staticmethod
    def reset_strip():
        pins = Branch.reset_pins()
        pins["peak_age"] = 0
        return pins

    @staticmethod
    def reset_eq():
        return {"eq_valid": 0, "eq_i": 0, "eq_q": 0, "eq_seg_sync": 0, "eq_field_sync": 0}

    def write(self, cycle, target, address, data):
        """A register write whose new value the datapath sees from this cycle on.

        target 0 is the top, 1 to 4 the branches. Writes to the pilot loop's registers are taken only
        before load_streams()."""
        if target == 0:
            self.writes[cycle].append((target, address, data))
        elif address in PILOT_REGISTERS and not self.loaded:
            self.branches[target - 1].regs.write(address, data)
        elif address in PILOT_REGISTERS:
            raise ValueError("the model takes pilot loop registers only before the streams")
        else:
            self.writes[cycle].append((target, address, data))

    def load_streams(self, streams):
        """streams[k] = (pin cycles, I, Q) of stream k."""
        for b, (cycles, in_i, in_q) in zip(self.branches, streams):
            b.load_stream(cycles, in_i, in_q)
        self.loaded = True

    def receiver_inputs(self, r, phase):
        a, b = self.strip[2 * r], self.strip[2 * r + 1]
        cached = self.inputs_cache[r]
        if (cached is not None and cached[0] is a and cached[1] is b and cached[2] == phase
                and cached[3] == self.top_version):
            return cached[4]
        top = self.top
        inp = {"combine_enable": (top[TOP_CTRL] >> r) & 1, "tracker_enable": (top[TOP_CTRL] >> (2 + r)) & 1,
               "gain_p": top[PT_GAIN] & 0xF, "gain_i": (top[PT_GAIN] >> 4) & 0xF,
               "ref_gap": top[REF_GAP] & 0x1FF, "phase_valid": phase[0], "phase_err": phase[1] & 0x3FF}
        for name, k in (("a", 2 * r), ("b", 2 * r + 1)):
            s = self.strip[k]
            for port in ("out_valid", "out_i", "out_q", "out_seg_sync", "out_field_sync", "out_parity",
                         "out_present", "buf_wr_addr", "peak_age", "locked", "peak_valid", "peak_found",
                         "peak_phase", "peak_gain", "peak_settled"):
                inp[name + "_" + port] = s[port]
        self.inputs_cache[r] = (a, b, phase, self.top_version, inp)
        return inp

    def step(self, phase_pins=((0, 0), (0, 0))):
        """One cycle. phase_pins[r] = (eqR_phase_valid, eqR_phase_err) at the pins in this cycle.

        Returns the eqR_ pins of the cycle."""
        cycle = self.cycle
        for target, address, data in self.writes.pop(cycle, []):
            if target == 0:
                if address in TOP_WRITABLE:
                    self.top[address] = data & TOP_WRITABLE[address]
                    self.top_version += 1
            else:
                self.branches[target - 1].write(address, data)

        # branches
        pins = [b.step(cycle, self.to_branch[k]) for k, b in enumerate(self.branches)]

        # receivers on the edge-strip registers
        eq_pins = self.eq_port
        next_to_branch = list(self.to_branch)
        next_eq = []
        for r, rx in enumerate(self.receivers):
            out = rx.step(self.receiver_inputs(r, self.phase_port[r]))
            next_to_branch[2 * r] = (out["tb_rd_strobe"], out["a_rd_load"], out["a_rd_addr"], out["a_acquire"])
            next_to_branch[2 * r + 1] = (out["tb_rd_strobe"], out["b_rd_load"], out["b_rd_addr"],
                                         out["b_acquire"])
            eq = {"eq_valid": out["eq_valid"], "eq_seg_sync": out["eq_seg_sync"],
                  "eq_field_sync": out["eq_field_sync"],
                  "eq_i": out["eq_i"] if out["eq_valid"] else 0, "eq_q": out["eq_q"] if out["eq_valid"] else 0}
            next_eq.append(eq)

        if self.trace is not None:
            self.record(cycle, pins, eq_pins)

        self.strip = pins
        self.to_branch = next_to_branch
        self.eq_port = next_eq
        self.phase_port = [tuple(p) for p in phase_pins]
        self.cycle += 1
        return eq_pins

    def record(self, cycle, pins, eq_pins):
        trace = self.trace
        for r, eq in enumerate(eq_pins):
            if eq["eq_valid"]:
                trace["eq"][r].append((cycle, eq["eq_i"], eq["eq_q"], eq["eq_seg_sync"], eq["eq_field_sync"]))
        for k, p in enumerate(pins):
            if p["peak_valid"]:
                trace["peak"][k].append((cycle, p["peak_found"], p["peak_lag"], p["peak_phase"], p["peak_gain"],
                                         p["peak_age"], p["peak_settled"]))
            lock = trace["lock"][k]
            if (lock[-1][1] if lock else 0) != p["locked"]:
                lock.append((cycle, p["locked"]))
            previous = trace["pins"][k][-1][1] if trace["pins"][k] else None
            values = tuple(p[name] for name in PIN_NAMES)
            if values != previous:
                trace["pins"][k].append((cycle, values))
            if p["out_valid"]:
                trace["branch_out"][k].append((cycle, p["out_i"], p["out_q"], p["out_seg_sync"],
                                               p["out_field_sync"], p["out_parity"], p["out_present"]))
            strobe, load, addr, acquire = self.to_branch[k]
            if strobe or load or acquire:
                trace["tb"][k].append((cycle, strobe, load, addr if load else 0, acquire))


# case files of model/gen_cases.py

def read_hex(path):
    values = []
    with open(path) as f:
        for line in f:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_case(prefix, epoch=0):
    """Pin streams of a case: streams[k] = (cycles, I, Q), cycles counted from the model's cycle 0."""
    figures = read_hex(prefix + ".figures.hex")
    words = read_hex(prefix + ".streams.hex")
    count = figures[FIGURE_STREAMS] & 0xFF
    file_streams = []
    for s in range(count):
        word = np.array([(w >> (20 * s)) & 0xFFFFF for w in words], dtype=np.int64)
        i = word >> 10
        q = word & 0x3FF
        file_streams.append((np.where(i >= 512, i - 1024, i), np.where(q >= 512, q - 1024, q)))
    streams = []
    n = np.arange(len(words), dtype=np.int64)
    for k in range(STREAMS):
        base = STREAM_BASE + 16 * k
        start = figures[base + STREAM_START]
        slip = figures[base + STREAM_SLIP]
        source = figures[base + STREAM_SOURCE]
        # cycles beyond 4 before each sample of an irregular delivery, above the file streams
        late = np.cumsum([(w >> (80 + 4 * k)) & 0xF for w in words], dtype=np.int64)
        cycles = epoch + start + 4 * n + (n // slip if slip else 0) + late
        streams.append((cycles,) + file_streams[source])
    return streams, figures


def run(streams, cycles, writes=(), phase_errors=None, taps=TAPS, trace=True, field_segments=4,
        config_cycle=2):
    """Run the model for a number of cycles and return it, with its trace.

    streams[k] = (pin cycles, I, Q) of stream k. writes holds (cycle, target, address, data), each
    in effect from its cycle (see Vfe.write). FIELD_SEGMENTS of every branch is written at
    config_cycle unless field_segments is None; 2 is the cycle of a write whose rb_req is at the
    branch pins in cycle 0. phase_errors is either a pair of dictionaries, one per receiver, from a
    pin cycle to the error on eqR_phase_err in it, or a function called in every cycle with the cycle
    and the previous cycle's eqR_ pins that returns ((valid, err), (valid, err)) for this cycle, so a
    decision-directed equalizer can close the loop."""
    vfe = Vfe(taps, trace=trace)
    if field_segments is not None:
        for target in range(1, STREAMS + 1):
            vfe.write(config_cycle, target, branch_model.FIELD_SEGMENTS, field_segments)
    for w in writes:
        vfe.write(*w)
    vfe.load_streams(streams)
    idle = ((0, 0), (0, 0))
    eq_pins = [Vfe.reset_eq() for _ in range(RECEIVERS)]
    for c in range(cycles):
        if phase_errors is None:
            phase = idle
        elif callable(phase_errors):
            phase = phase_errors(c, eq_pins)
        else:
            phase = tuple((1, phase_errors[r][c]) if c in phase_errors[r] else (0, 0)
                          for r in range(RECEIVERS))
        eq_pins = vfe.step(phase)
    return vfe


def run_case(prefix, epoch=0, cycles=None, **options):
    """Model a case of model/gen_cases.py: prefix is for example tests/cases/workload.

    The case's cycle 0 is put at the model's cycle epoch. By default the run covers the whole stream
    and the output latency. Other options are those of run()."""
    streams, _ = read_case(prefix, epoch)
    if cycles is None:
        cycles = int(max(s[0][-1] for s in streams)) + 400
    return run(streams, cycles, **options)


def write_outputs(vfe, outdir):
    os.makedirs(outdir, exist_ok=True)
    trace = vfe.trace
    with open(os.path.join(outdir, "eq.txt"), "w") as f:
        f.write("# generated by model/vfe.py: receiver cycle i q seg_sync field_sync at the eqR_ pins\n")
        for r in range(RECEIVERS):
            for row in trace["eq"][r]:
                f.write("%d %s\n" % (r, " ".join(str(v) for v in row)))
    with open(os.path.join(outdir, "peaks.txt"), "w") as f:
        f.write("# generated by model/vfe.py: branch cycle found lag phase gain age settled at the branch pins\n")
        for k in range(STREAMS):
            for row in trace["peak"][k]:
                f.write("%d %s\n" % (k, " ".join(str(v) for v in row)))
    with open(os.path.join(outdir, "locks.txt"), "w") as f:
        f.write("# generated by model/vfe.py: branch cycle locked at the branch pins\n")
        for k in range(STREAMS):
            for row in trace["lock"][k]:
                f.write("%d %d %d\n" % (k, row[0], row[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="case prefix, for example tests/cases/workload")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--cycles", type=int, help="cycles to run (default: the whole stream)")
    parser.add_argument("--epoch", type=int, default=0, help="cycle of the case's cycle 0")
    parser.add_argument("--taps", type=int, default=TAPS)
    args = parser.parse_args()
    vfe = run_case(args.case, args.epoch, args.cycles, taps=args.taps)
    write_outputs(vfe, args.out)
    cycles = vfe.cycle
    counts = [len(e) for e in vfe.trace["eq"]]
    peaks = [len(p) for p in vfe.trace["peak"]]
    print("%d cycles, eq samples %s, peak reports %s" % (cycles, counts, peaks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
