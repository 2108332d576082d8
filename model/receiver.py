#!/usr/bin/env python3
"""Cycle-exact, bit-exact model of the receiver: time base, combiner and phase tracker."""

import argparse
import collections
import functools
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from branch import DelayBuffer, PeakAge, PORT_READ_LATENCY  # noqa: E402
from pilot import COS_TABLE, SIN_TABLE, SINCOS_LATENCY, pi_step, saturate  # noqa: E402

MASK9 = 0x1FF
MASK10 = 0x3FF
MASK16 = 0xFFFF
MASK24 = 0xFFFFFF

NONE, REF_A, REF_B = 0, 1, 2

GAP_LOW = 4
GAP_HIGH = 508
KEEP_LOW = 2
KEEP_HIGH = 510
WRITTEN_LIMIT = 511
AGE_FRESH = 2048
SINCE_LIMIT = 15
SKEW_HALF = 6
ONE = 16384
COMB_LATENCY = 8
STROBE_LEAD = 8
SINCOS_SPACING = 2
PT_ERR_W = 12
PT_OUT_W = 24
TWO_PI_4096 = 25736
DELTA_LIMIT = 255

# weight unit states
W_IDLE, W_DIVIDE, W_REQUEST, W_WAIT, W_COS, W_SIN, W_COMMIT = range(7)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def in_bounds(gap):
    return KEEP_LOW <= gap <= KEEP_HIGH


def alignable(gap):
    return GAP_LOW <= gap <= GAP_HIGH


class TimeBase:
    """Read strobes, read pointers, reference choice and alignment of one receiver."""

    def __init__(self):
        self.strobe = 0
        self.tick = 0
        self.reading = 0
        self.prev_wr = [0, 0]
        self.written = [0, 0]
        self.since = [SINCE_LIMIT, SINCE_LIMIT]
        self.filled = [0, 0]
        self.hold_reads = True
        self.count = 0
        self.spacing = 6
        self.half = 0
        self.rd = [0, 0]
        self.reading_on = 0
        self.reading_mid = 0
        self.target = 0
        self.target_valid = 0
        self.fill = 0
        self.mid_seen = 0
        self.stage1_due = 0
        self.stage2_due = 0
        self.snap = None
        self.stage = None
        self.ref = NONE
        self.combine = [0, 0]
        self.waiting = [0, 0]
        self.load = [0, 0]
        self.addr = [0, 0]
        self.acquire = [0, 0]
        self.recentre = [0, 0]
        self.delay = 0

    def outputs(self):
        return {
            "tb_rd_strobe": self.strobe,
            "a_rd_load": self.load[0], "a_rd_addr": self.addr[0], "a_acquire": self.acquire[0],
            "b_rd_load": self.load[1], "b_rd_addr": self.addr[1], "b_acquire": self.acquire[1],
            "a_recentre": self.recentre[0], "b_recentre": self.recentre[1],
            "a_combine": self.combine[0], "b_combine": self.combine[1],
            "reference_valid": int(self.ref != NONE), "reference_b": int(self.ref == REF_B),
            "a_filled": self.filled[0], "b_filled": self.filled[1],
            "status_reference_b": int(self.ref == REF_B),
            "status_delay": self.delay & MASK10,
            "status_fill": self.fill,
        }

    def update(self, inp, active, present):
        wr = [inp["a_buf_wr_addr"], inp["b_buf_wr_addr"]]
        age = [inp["a_peak_age"], inp["b_peak_age"]]
        lock = [inp["a_locked"], inp["b_locked"]]
        ref_index = 1 if self.ref == REF_B else 0
        mid_now = self.tick and self.half

        # writes since reset, counted as changes of the write pointers
        next_written = [min(self.written[x] + int(wr[x] != self.prev_wr[x]), WRITTEN_LIMIT) for x in range(2)]
        next_prev_wr = list(wr)
        changed = [wr[x] != self.prev_wr[x] for x in range(2)]
        next_since = [1 if changed[x] else min(self.since[x] + 1, SINCE_LIMIT) for x in range(2)]
        next_filled = [int(self.filled[x] or (wr[x] != self.prev_wr[x] and self.written[x] == WRITTEN_LIMIT))
                       for x in range(2)]

        # cadence: a tick is a strobe while reading
        fire = self.count == self.spacing - 1
        next_tick = int(fire)
        next_reading = self.reading
        next_strobe = int(fire and (self.reading or not self.hold_reads))
        next_count = 0 if fire else self.count + 1
        next_half = self.half ^ 1 if self.tick else self.half
        next_spacing = self.spacing
        next_rd = list(self.rd)
        next_on, next_mid = self.reading_on, self.reading_mid
        next_target, next_target_valid, next_fill = self.target, self.target_valid, self.fill
        if self.tick:
            reading = (2 * wr[ref_index] - 2 * self.rd[ref_index] - self.half) & MASK10
            if self.half:
                next_mid = reading
                if self.strobe:
                    next_rd = [(r + 1) & MASK9 for r in self.rd]
            else:
                next_on = reading
                next_spacing = 6
        if self.mid_seen:
            total = self.reading_on + self.reading_mid
            adjust = 0
            if self.ref != NONE:
                if self.target_valid:
                    adjust = -1 if total > self.target else (1 if total < self.target else 0)
                else:
                    next_target = total
                    next_target_valid = 1
                next_fill = total >> 1
            next_spacing = 6 + adjust

        # snapshot, one cycle after the midway strobe
        next_snap = self.snap
        if self.mid_seen:
            next_snap = {
                "wr": wr, "age": age, "lock": lock, "active": list(active), "present": list(present),
                "enable": inp["combine_enable"], "ref_gap": inp["ref_gap"],
                "since": [0 if changed[x] else self.since[x] for x in range(2)],
            }

        # stage 1: gaps and alignment
        next_stage = self.stage
        if self.stage1_due:
            snap = self.snap
            gap = [(snap["wr"][x] - self.rd[x]) & MASK9 for x in range(2)]
            home = min(max(snap["ref_gap"], GAP_LOW), GAP_HIGH)
            other = 1 - ref_index
            difference = snap["age"][ref_index] - snap["age"][other]
            aligned = gap[ref_index] - difference
            # the difference rounded to the writes' own timing, for the alignment's bounds
            skew = snap["since"][other] - snap["since"][ref_index]
            rounded = difference - int(skew >= SKEW_HALF) + int(skew <= -SKEW_HALF)
            next_stage = {
                "gap": gap,
                "filled_home": [self.written[x] >= home for x in range(2)],
                "filled_gap": [self.written[x] >= gap[x] for x in range(2)],
                "inb": [in_bounds(g) for g in gap],
                "at_home_a": gap[0] == home,
                "home_addr": [(snap["wr"][x] - home) & MASK9 for x in range(2)],
                "fresh": snap["age"][0] < AGE_FRESH and snap["age"][1] < AGE_FRESH,
                "aligned_inb": alignable(home - rounded) and in_bounds(aligned),
                "aligned_addr": (snap["wr"][other] - aligned) & MASK9,
                "moved": (aligned & MASK9) != gap[other],
                "lock": [int(snap["lock"][x] and not self.waiting[x]) for x in range(2)],
                "lock_raw": list(snap["lock"]),
                "active": snap["active"],
                "present": snap["present"],
                "enable": snap["enable"],
            }

        # stage 2: decision
        next_load = [0, 0]
        next_acquire = [0, 0]
        next_recentre = [0, 0]
        next_addr = list(self.addr)
        next_ref = self.ref
        next_combine = list(self.combine)
        next_waiting = list(self.waiting)
        next_delay = self.delay
        if self.stage2_due:
            st = self.stage
            load, acquire, next_ref, next_combine, clear, next_recentre = self.decide(st)
            for x in range(2):
                if load[x] is not None:
                    next_load[x] = 1
                    next_addr[x] = load[x]
                    next_rd[x] = load[x]
                next_acquire[x] = acquire[x]
                if acquire[x]:
                    next_waiting[x] = 1
                elif not st["lock_raw"][x]:
                    next_waiting[x] = 0
            if clear:
                next_target_valid = 0
            if st["active"][0] and st["active"][1]:
                next_delay = st["gap"][0] - st["gap"][1]
            # the output branch is read once it has written its gap since reset
            out_index = 1 if next_ref == REF_B else 0
            if load[out_index] is not None:
                next_reading = int(st["filled_home"][out_index])
            else:
                next_reading = int(st["filled_gap"][out_index])

        self.strobe, self.count, self.half, self.spacing = next_strobe, next_count, next_half, next_spacing
        self.tick, self.reading = next_tick, next_reading
        self.written, self.prev_wr, self.filled = next_written, next_prev_wr, next_filled
        self.since = next_since
        self.rd = next_rd
        self.reading_on, self.reading_mid = next_on, next_mid
        self.target, self.target_valid, self.fill = next_target, next_target_valid, next_fill
        self.stage2_due = self.stage1_due
        self.stage1_due = self.mid_seen
        self.mid_seen = int(mid_now)
        self.snap, self.stage = next_snap, next_stage
        self.load, self.acquire, self.addr = next_load, next_acquire, next_addr
        self.recentre = next_recentre
        self.ref, self.combine, self.waiting, self.delay = next_ref, next_combine, next_waiting, next_delay

    def decide(self, st):
        """Reference and other-branch rules of one symbol decision."""
        lock, inb, combine = st["lock"], st["inb"], list(self.combine)
        load = [None, None]
        acquire = [0, 0]
        recentre = [0, 0]
        ref = self.ref
        clear = 0
        if self.ref == NONE:
            if not st["at_home_a"]:
                load[0] = st["home_addr"][0]
            if lock[0]:
                ref = REF_A
                combine[0] = 1
            elif lock[1]:
                ref = REF_B
                combine[1] = 1
                load[1] = st["home_addr"][1]
            if ref != REF_B and not inb[1]:
                load[1] = st["home_addr"][1]
            clear = int(ref != self.ref)
            return load, acquire, ref, combine, clear, recentre

        x = 1 if self.ref == REF_B else 0
        y = 1 - x
        if not lock[x] or not inb[x]:
            combine[x] = 0
            if lock[x]:
                acquire[x] = 1
            if combine[y] and lock[y] and inb[y]:
                ref = REF_A if y == 0 else REF_B
            elif lock[y] and not combine[y]:
                ref = REF_A if y == 0 else REF_B
                combine[y] = 1
                load[y] = st["home_addr"][y]
            else:
                ref = NONE
                if combine[y] and lock[y]:
                    acquire[y] = 1
                combine[y] = 0
                if not inb[0] and load[0] is None:
                    load[0] = st["home_addr"][0]
            return load, acquire, ref, combine, 1, recentre

        if not st["present"][x] and combine[y] and lock[y] and inb[y] and st["active"][y]:
            # the reference's antenna is out: the weighted other branch takes over with its pointer
            return load, acquire, REF_A if y == 0 else REF_B, combine, 1, recentre

        if self.ref == REF_B and lock[0] and combine[0] and st["active"][0] and st["present"][0]:
            return load, acquire, REF_A, combine, 1, recentre

        if combine[y]:
            if not lock[y] or not st["enable"]:
                combine[y] = 0
            elif not inb[y]:
                combine[y] = 0
                acquire[y] = 1
            elif st["fresh"] and st["moved"]:
                # field sync moved against the reference's: aligned again by the next decision, and
                # the weight unit drops its pending weights unless they come from its latest window
                combine[y] = 0
                recentre[y] = 1
        elif lock[y] and st["enable"] and st["fresh"]:
            if st["aligned_inb"]:
                load[y] = st["aligned_addr"]
                combine[y] = 1
            else:
                acquire[y] = 1
        elif not inb[y]:
            load[y] = st["home_addr"][y]
        return load, acquire, ref, combine, clear, recentre


class WeightUnit:
    """Weight unit shared by the receivers: one run at a time for its owner, the due receiver not served
    last first, with the sine/cosine requests on the owner's tracker."""

    def __init__(self, receivers=2):
        self.receivers = receivers
        self.state = W_IDLE
        self.count = 0
        self.owner = 0
        self.peak_gain = [[0, 0] for _ in range(receivers)]
        self.peak_phase = [[0, 0] for _ in range(receivers)]
        self.due = [0] * receivers
        self.settled = [[0, 0] for _ in range(receivers)]
        self.latest = [[0, 0] for _ in range(receivers)]
        self.ready = [[0, 0] for _ in range(receivers)]
        self.work_settled = [0, 0]
        self.pending = [empty_set() for _ in range(receivers)]
        self.gain = [0, 0]
        self.phase = [0, 0]
        self.remainder = 0
        self.quotient = 0
        self.total = 0
        self.weight = [0, 0]
        self.select = 0
        self.cos = 0
        self.sin = 0
        self.acc = 0
        self.part_r = 0
        self.single = [(0, 0), (0, 0)]
        self.double = [(0, 0), (0, 0)]
        self.request = 0
        self.collected = {}

    def outputs(self, port):
        return {"cophase_request": int(self.request and self.owner == port),
                "cophase_angle": self.phase[self.select]}

    def collect(self, port, inp, tracker):
        """One receiver's pins in this cycle; the unit steps once every receiver has given its own."""
        self.collected[port] = (inp, tracker)
        if len(self.collected) == self.receivers:
            self.update(self.collected)
            self.collected = {}

    def update(self, pins):
        next_gain = [list(g) for g in self.peak_gain]
        next_phase = [list(ph) for ph in self.peak_phase]
        next_due = list(self.due)
        next_settled = [list(f) for f in self.settled]
        next_ready = [list(f) for f in self.ready]
        next_latest = [list(f) for f in self.latest]
        drop = [[0, 0] for _ in range(self.receivers)]
        captured = [0] * self.receivers
        for r, (inp, _) in pins.items():
            for x, name in enumerate("ab"):
                # a re-centred branch keeps its weights only if they come from its latest found peak
                drop[r][x] = inp[name + "_absent"] or (inp[name + "_recentre"] and not self.latest[r][x])
                found = inp[name + "_peak_valid"] and inp[name + "_peak_found"]
                if found:
                    next_latest[r][x] = int(bool(inp[name + "_peak_settled"]))
                take = found and inp[name + "_peak_settled"]
                if take:
                    next_gain[r][x] = inp[name + "_peak_gain"]
                    next_phase[r][x] = inp[name + "_peak_phase"]
                    captured[r] = 1
                if drop[r][x]:
                    next_settled[r][x] = 0
                elif take:
                    next_settled[r][x] = 1
        tracker = pins[self.owner][1]
        grant, valid = tracker["cophase_grant"], tracker["cophase_valid"]
        cos, sin = tracker["cophase_cos"], tracker["cophase_sin"]

        pick = None
        if self.state == W_IDLE and any(self.due):
            due = [r for r in range(self.receivers) if self.due[r]]
            pick = due[0] if len(due) == 1 else 1 - self.owner

        state = self.state
        if state == W_IDLE:
            if pick is not None:
                gains = self.peak_gain[pick]
                self.owner = pick
                self.work_settled = list(self.settled[pick])
                self.gain = list(gains)
                self.phase = list(self.peak_phase[pick])
                self.total = gains[0] + gains[1]
                self.remainder = gains[0] >> 1
                self.quotient = 0
                self.count = 0
                self.select = 0
                self.state = W_DIVIDE
        elif state == W_DIVIDE:
            bit = self.gain[0] & 1 if self.count == 0 else 0
            shifted = (self.remainder << 1) | bit
            if shifted >= self.total:
                self.remainder = shifted - self.total
                self.quotient = (self.quotient << 1) | 1
            else:
                self.remainder = shifted
                self.quotient = self.quotient << 1
            self.count += 1
            if self.count == 15:
                weight_a = 8192 if self.total == 0 else self.quotient
                self.weight = [weight_a, ONE - weight_a]
                self.state = W_REQUEST
                self.request = 1
        elif state == W_REQUEST:
            if grant:
                self.request = 0
                self.state = W_WAIT
        elif state == W_WAIT:
            if valid:
                self.cos = cos
                self.sin = sin
                self.acc = 0
                self.count = 0
                self.state = W_COS
        elif state in (W_COS, W_SIN):
            weight = self.weight[self.select]
            factor = self.cos if state == W_COS else -self.sin
            bit = (weight >> (14 - self.count)) & 1
            self.acc = 2 * self.acc + (factor if bit else 0)
            self.count += 1
            if self.count == 15:
                part = self.acc >> 14
                self.acc = 0
                self.count = 0
                if state == W_COS:
                    self.part_r = part
                    self.state = W_SIN
                else:
                    self.single[self.select] = (self.cos, -self.sin)
                    self.double[self.select] = (self.part_r, part)
                    if self.select == 0:
                        self.select = 1
                        self.state = W_REQUEST
                        self.request = 1
                    else:
                        self.state = W_COMMIT
        elif state == W_COMMIT:
            self.pending[self.owner] = {
                "single": list(self.single), "double": list(self.double), "weight": list(self.weight),
            }
            for x in range(2):
                next_ready[self.owner][x] = int(self.work_settled[x] and self.settled[self.owner][x])
            self.select = 0
            self.state = W_IDLE

        # a fade seen at the read point, or a re-centring, clears the ready bit in any cycle
        for r in range(self.receivers):
            for x in range(2):
                if drop[r][x]:
                    next_ready[r][x] = 0

        for r in range(self.receivers):
            if captured[r]:
                next_due[r] = 1
            elif pick == r:
                next_due[r] = 0
        self.peak_gain, self.peak_phase, self.due = next_gain, next_phase, next_due
        self.settled, self.ready, self.latest = next_settled, next_ready, next_latest


def empty_set():
    return {"single": [(0, 0), (0, 0)], "double": [(0, 0), (0, 0)], "weight": [0, 0]}


class Combiner:
    """Weights, co-phases and adds the two branch samples of a receiver."""

    def __init__(self):
        self.toggle = 0
        self.sample = None
        self.in_due = 0
        self.in_ontime = 0
        self.active = [0, 0]
        self.held = [0, 0]
        self.present = [0, 0]
        self.absent = [0, 0]
        self.pass_b = 0
        self.sample_weighted = (0, 0)
        self.weighted_a = 0
        self.weighted_b = 0
        self.locked = 0
        self.parity = 0
        self.status_weight = [0, 0]
        self.field = empty_set()
        self.weights = (0, 0, 0, 0)
        self.marker1 = (0, 0)
        self.marker2 = (0, 0)
        self.phase = [0] * 8
        self.staged = [None, None]
        self.products = [None, None]
        self.acc = [0, 0]
        self.out_valid = 0
        self.out_marker = (0, 0)

    def outputs(self, inp):
        out = {
            "a_active": self.active[0], "b_active": self.active[1],
            "a_present": self.present[0], "b_present": self.present[1],
            "a_absent": self.absent[0], "b_absent": self.absent[1],
            "comb_start": inp["a_out_valid"],
            "comb_valid": self.out_valid,
            "comb_i": self.acc[0] >> 14, "comb_q": self.acc[1] >> 14,
            "comb_seg_sync": self.out_marker[0], "comb_field_sync": self.out_marker[1],
            "status_locked": self.locked,
            "status_a_weighted": self.weighted_a, "status_b_weighted": self.weighted_b,
            "status_parity": self.parity,
            "status_weight_a": self.status_weight[0], "status_weight_b": self.status_weight[1],
            "status_present_a": self.present[0], "status_present_b": self.present[1],
        }
        return out

    def update(self, inp, tb, pending, ready):
        lock = (inp["a_locked"], inp["b_locked"])

        # input stage
        next_sample, next_toggle, next_in_ontime = self.sample, self.toggle, self.in_ontime
        if inp["a_out_valid"]:
            next_sample = {
                "s": (inp["a_out_i"], inp["a_out_q"], inp["b_out_i"], inp["b_out_q"]),
                "marks": [(inp["a_out_seg_sync"], inp["a_out_field_sync"], inp["a_out_parity"]),
                          (inp["b_out_seg_sync"], inp["b_out_field_sync"], inp["b_out_parity"])],
                "present": (inp["a_out_present"], inp["b_out_present"]),
            }
            next_in_ontime = 1 - self.toggle
            next_toggle = 1 - self.toggle

        # weight decision on the sample taken in the previous cycle
        next_active = list(self.active)
        next_field = self.field
        next_weights = self.weights
        next_marker1 = self.marker1
        next_weighted_a, next_weighted_b, next_locked = self.weighted_a, self.weighted_b, self.locked
        next_pass_b = self.pass_b
        next_sample_weighted = self.sample_weighted
        next_parity, next_status_weight = self.parity, list(self.status_weight)
        next_present, next_absent = self.present, self.absent
        next_held = list(self.held)
        if self.in_due:
            ref = 1 if tb["reference_b"] else 0
            seg, field, par = self.sample["marks"][ref]
            ontime = self.in_ontime
            boundary = ontime and tb["reference_valid"] and field
            boundary_set = False
            combine = [tb["a_combine"], tb["b_combine"]]
            filled = [tb["a_filled"], tb["b_filled"]]
            marks = self.sample["present"]
            present = [int(filled[x] and marks[x]) for x in range(2)]
            if ontime:
                if boundary:
                    next_active = [int(combine[x] and present[x] and (ready[x] or self.active[x]))
                                   for x in range(2)]
                else:
                    next_active = [int(self.active[x] and combine[x] and present[x]) for x in range(2)]
                if not any(next_active):
                    # restart of an unweighted receiver by a held branch, the reference first
                    restart = [int(combine[x] and present[x] and self.held[x]) for x in range(2)]
                    if all(restart):
                        b_first = int(tb["reference_valid"] and tb["reference_b"])
                        restart = [1 - b_first, b_first]
                    next_active = restart
                    # a ready branch restarts on the pending set
                    if any(restart[x] and ready[x] for x in range(2)):
                        boundary_set = True
                for x in range(2):
                    if next_active[x] or (combine[x] and ready[x] and next_active[1 - x]):
                        next_held[x] = 1
                next_pass_b = int(tb["reference_valid"] and tb["reference_b"])
                next_present = present
                next_absent = [int(filled[x] and not marks[x]) for x in range(2)]
            take_pending = boundary or boundary_set
            weight_set = pending if take_pending else self.field
            if take_pending:
                next_field = pending
            any_active = next_active[0] or next_active[1]
            if next_active[0] and next_active[1]:
                ca, cb = weight_set["double"]
                weights = weight_set["weight"]
            elif next_active[0]:
                ca, cb = weight_set["single"][0], (0, 0)
                weights = [ONE, 0]
            elif next_active[1]:
                ca, cb = (0, 0), weight_set["single"][1]
                weights = [0, ONE]
            elif next_pass_b:
                ca, cb = (0, 0), (ONE, 0)
                weights = [0, ONE]
            else:
                ca, cb = (ONE, 0), (0, 0)
                weights = [ONE, 0]
            passing = not any_active
            next_sample_weighted = (int(next_active[0] or (passing and not next_pass_b)),
                                    int(next_active[1] or (passing and next_pass_b)))
            next_weights = (ca[0], ca[1], cb[0], cb[1])
            next_marker1 = (int(ontime and any_active and seg), int(ontime and any_active and field))
            if ontime:
                next_weighted_a = next_sample_weighted[0]
                next_weighted_b = next_sample_weighted[1]
                next_locked = int(any_active)
                next_status_weight = list(weights)
                if boundary and any_active:
                    next_parity = par

        # products: phase k uses weight part k and the matching sample parts
        next_products = [None, None]
        k = next(iter([i for i in range(4) if self.phase[i]]), None)
        if k is not None:
            ar, ai, br, bi = self.weights
            sai, saq, sbi, sbq = self.sample["s"]
            operands = [(ar, sai, ar, saq), (ai, saq, ai, sai), (br, sbi, br, sbq), (bi, sbq, bi, sbi)][k]
            next_products = [operands[0] * operands[1], operands[2] * operands[3], k]
        next_acc = list(self.acc)
        if self.products[0] is not None:
            p_re, p_im, pk = self.products
            sign = -1 if pk in (1, 3) else 1
            if pk == 0:
                next_acc = [p_re, p_im]
            else:
                next_acc = [self.acc[0] + sign * p_re, self.acc[1] + p_im]
        next_marker2 = self.marker1 if self.phase[2] else self.marker2
        next_out_marker = self.marker2 if self.phase[5] else self.out_marker

        self.sample, self.toggle, self.in_ontime = next_sample, next_toggle, next_in_ontime
        self.active, self.field, self.weights, self.marker1 = next_active, next_field, next_weights, next_marker1
        self.weighted_a, self.weighted_b, self.locked = next_weighted_a, next_weighted_b, next_locked
        self.parity, self.pass_b, self.sample_weighted = next_parity, next_pass_b, next_sample_weighted
        self.status_weight = next_status_weight
        self.present, self.absent = next_present, next_absent
        # held is lost in any cycle with the branch's lock low
        self.held = [int(next_held[x] and lock[x]) for x in range(2)]
        self.out_valid = self.phase[5]
        self.phase = [self.in_due] + self.phase[:-1]
        self.in_due = inp["a_out_valid"]
        self.products = self.staged
        self.staged = next_products
        self.acc, self.marker2, self.out_marker = next_acc, next_marker2, next_out_marker


class PhaseTracker:
    """PI loop on the equalizer's phase error, main rotation and small-angle final stage."""

    def __init__(self):
        self.theta = 0
        self.valid_d1 = 0
        self.integ = 0
        self.prop_step = 0
        self.integ_step = 0
        self.step_valid = 0
        self.tags = [0] * SINCOS_LATENCY
        self.sincos = [None] * SINCOS_LATENCY
        self.strobes = [0] * (STROBE_LEAD - 1)
        self.starts = [0] * (SINCOS_SPACING - 1)
        self.fifo = [0, 0]
        self.fifo_write = 0
        self.fifo_read = 0
        self.hold = None
        self.rot_phase = [0] * 7
        self.z = [0, 0]
        self.v = [0, 0]
        self.theta_used = 0
        self.marker_final = (0, 0)
        self.delta = 0
        self.clamped = 0
        self.final = 0

    def claimed(self, comb):
        """A combined sample enters the generator within SINCOS_SPACING - 1 cycles of this one. Strobe
        k cycles ago (strobes[k - 1]) starts a sample STROBE_LEAD - k cycles from now."""
        near = [self.starts[d - 1] or self.strobes[STROBE_LEAD - d - 1] for d in range(1, SINCOS_SPACING)]
        return bool(comb["comb_start"]) or any(near)

    def outputs(self, inp, comb):
        grant = int(comb["cophase_request"] and not self.claimed(comb))
        result = self.sincos[-1]
        aux = self.tags[-1]
        cos, sin = (result if result is not None else (0, 0))
        out = {
            "cophase_grant": grant,
            "cophase_valid": int(result is not None and aux),
            "cophase_cos": cos, "cophase_sin": sin,
            "status_phase": self.theta >> 8,
        }
        if self.final:
            zi, zq = self.z
            vi, vq = self.v
            out["eq_valid"] = 1
            out["eq_i"] = saturate((256 * zi + vq * self.delta) >> 11, 12)
            out["eq_q"] = saturate((256 * zq - vi * self.delta) >> 11, 12)
            out["eq_seg_sync"], out["eq_field_sync"] = self.marker_final
        else:
            out.update({"eq_valid": 0, "eq_i": None, "eq_q": None, "eq_seg_sync": 0, "eq_field_sync": 0})
        return out

    def proportional(self, inp):
        err = -signed(inp["phase_err"], 10)
        return err, pi_step(err, inp["gain_p"], PT_ERR_W, PT_OUT_W)

    def update(self, inp, comb, out, read_strobe):
        enable = inp["tracker_enable"]
        valid = int(inp["phase_valid"] and enable)
        err, prop = self.proportional(inp)
        if not valid:
            prop = 0

        # loop filter, as pi_filter, used for its integrator
        next_integ = self.integ
        if not enable:
            next_integ = 0
        elif self.step_valid:
            next_integ = saturate(self.integ + self.integ_step, PT_OUT_W)
        next_prop_step, next_integ_step = self.prop_step, self.integ_step
        if valid:
            next_prop_step = pi_step(err, inp["gain_p"], PT_ERR_W, PT_OUT_W)
            next_integ_step = pi_step(err, inp["gain_i"], PT_ERR_W, PT_OUT_W)

        integral = self.integ if self.valid_d1 else 0
        next_theta = (self.theta + prop + integral) & MASK24 if enable else 0

        # small-angle step for the sample whose final stage is next
        difference = signed((((self.theta + prop) & MASK24) >> 8) - self.theta_used, 16)
        next_delta = max(-DELTA_LIMIT, min(DELTA_LIMIT, difference)) if enable else 0
        next_clamped = int(enable and abs(difference) > DELTA_LIMIT)

        # sine and cosine requests
        start = comb["comb_start"]
        grant = out["cophase_grant"]
        angle = (self.theta >> 8) if start else comb["cophase_angle"]
        request = start or grant
        next_sincos = [(int(COS_TABLE[angle]), int(SIN_TABLE[angle])) if request else None] + self.sincos[:-1]
        next_tags = [grant] + self.tags[:-1]
        next_fifo = list(self.fifo)
        next_fifo_write, next_fifo_read = self.fifo_write, self.fifo_read
        if start:
            next_fifo[self.fifo_write] = self.theta >> 8
            next_fifo_write ^= 1

        # main rotation: one multiplier over four cycles, z and v complete four cycles after the sample
        next_hold = self.hold
        if comb["comb_valid"]:
            cos, sin = self.sincos[-1] if enable else (ONE, 0)
            next_hold = (comb["comb_i"], comb["comb_q"], cos, sin, comb["comb_seg_sync"], comb["comb_field_sync"],
                         self.fifo[self.fifo_read])
            next_fifo_read ^= 1
        next_z, next_v = list(self.z), list(self.v)
        next_theta_used, next_marker_final = self.theta_used, self.marker_final
        if self.rot_phase[3]:
            yi, yq, cos, sin, seg, field, used = self.hold
            next_z = [(yi * cos + yq * sin) >> 14, (yq * cos - yi * sin) >> 14]
            next_v = [(z * TWO_PI_4096) >> 20 for z in next_z]
            next_theta_used = used
            next_marker_final = (seg, field)

        self.marker_final = next_marker_final
        self.integ = next_integ
        self.prop_step, self.integ_step = next_prop_step, next_integ_step
        self.step_valid = valid
        self.valid_d1 = valid
        self.theta = next_theta
        self.delta, self.clamped = next_delta, next_clamped
        self.sincos, self.tags = next_sincos, next_tags
        self.strobes = [read_strobe] + self.strobes[:-1]
        self.starts = [start] + self.starts[:-1]
        self.fifo, self.fifo_write, self.fifo_read = next_fifo, next_fifo_write, next_fifo_read
        self.hold, self.theta_used = next_hold, next_theta_used
        self.z, self.v = next_z, next_v
        self.final = self.rot_phase[6]
        self.rot_phase = [int(comb["comb_valid"])] + self.rot_phase[:-1]


class Receiver:
    """One receiver at the pins of its three modules and its port of the weight unit; step() is one
    core_clk cycle. The receivers that share a unit are stepped one after the other in each cycle."""

    def __init__(self, weights=None, port=0):
        if weights is None:
            weights, port = WeightUnit(1), 0
        self.weights = weights
        self.port = port
        self.tb = TimeBase()
        self.comb = Combiner()
        self.pt = PhaseTracker()

    def step(self, inp):
        tb_out = self.tb.outputs()
        comb_out = self.comb.outputs(inp)
        comb_out.update(self.weights.outputs(self.port))
        pt_out = self.pt.outputs(inp, comb_out)
        out = {}
        out.update(tb_out)
        out.update(comb_out)
        out.update(pt_out)
        self.tb.update(inp, (comb_out["a_active"], comb_out["b_active"]),
                       (comb_out["a_present"], comb_out["b_present"]))
        self.comb.update(inp, tb_out, self.weights.pending[self.port], self.weights.ready[self.port])
        self.pt.update(inp, comb_out, pt_out, tb_out["tb_rd_strobe"])
        pins = dict(inp, a_absent=comb_out["a_absent"], b_absent=comb_out["b_absent"],
                    a_recentre=tb_out["a_recentre"], b_recentre=tb_out["b_recentre"])
        self.weights.collect(self.port, pins, pt_out)
        return out


# ---------------------------------------------------------------------------------------------------
# Stand-in branches for the self-test

SEGMENT = 832


def pattern(symbol, half):
    """Real test signal of transmitted symbol and half, a few levels of 8-VSB size."""
    return ((symbol * 7 + half * 3) % 15 - 7) * 700


class StandInBranch:
    """Delay buffer and peak reports of one branch, with the top's registers on both sides.

    The stream is the transmitter delayed by `delay` symbols. Symbol n of the transmitter is written
    about (n + delay) * period cycles after the start, on the 4-cycle input grid. With a spacing, the
    inputs come on a grid of that mean spacing instead, each held back by 1 to 3 cycles with the
    chance `late` and the ones after it at least 4 cycles apart, as the interface allows, and the
    symbol period is three spacings."""

    def __init__(self, delay=0, period=12.0, phase=0, gain=3000, field=4 * SEGMENT, lock_after=2,
                 dead=False, report_lag=300, start=40, flag_delay=32, settle=1000, spacing=None,
                 late=0.0, seed=0):
        self.delay = delay
        self.period = period
        self.phase = phase
        self.gain = gain
        self.field = field
        self.lock_after = lock_after
        self.dead = dead
        self.report_lag = report_lag
        self.start = start
        self.buffer = DelayBuffer()
        self.age = PeakAge()
        self.cycle = 0
        self.sample = max(0, -2 * delay)
        self.locked = 0
        self.found = 0
        self.force_unlock = False
        self.stop_writing = False
        self.pending_reports = []
        self.seq_of = {}
        self.to_branch = [dict(tb_rd_strobe=0, tb_rd_load=0, tb_rd_addr=0, tb_acquire=0)] * 2
        self.from_branch = [None, None]
        self.peak_out = (0, 0, 0, 0)
        self.read_log = {}
        self.port_in = None
        # fades: outages in written symbols, the flag's delay, and the symbols of signal that a window
        # needs before its field sync to count as settled; skip moves the transmitted symbols against
        # the writes, as slipped labels or a delay change do
        self.outages = []
        self.flag_delay = flag_delay
        self.settle = settle
        self.skip = 0
        self.all_settled = False
        self.all_present = False
        self.truth = []
        self.peak_settled = True
        self.read_addresses = collections.deque()
        # unsettled: the next windows to find a field sync that report it unsettled, as after a move
        self.unsettled = 0
        self.spacing = spacing
        self.late = late
        self.random = random.Random(seed)
        self.arrivals = []
        self.times = {}

    def out_at(self, symbol):
        return any(first <= symbol < last for first, last in self.outages)

    def flag_at(self, symbol):
        return not self.out_at(symbol - self.flag_delay)

    def settled_at(self, symbol):
        return all(self.flag_at(n) for n in range(max(0, symbol - self.settle), symbol + 1, 8))

    def sample_time(self, k):
        symbol = k // 2 + self.delay
        if self.spacing is None:
            return self.start + int(math.ceil((symbol * self.period + (k % 2) * self.period / 2) / 4.0)) * 4
        if k not in self.times:
            ideal = self.start + (symbol + (k % 2) / 2.0) * 3 * self.spacing
            n = max(0, int((ideal - self.start - 4) / self.spacing) - 1)
            while self.arrival(n) < ideal or (k - 1 in self.times and self.arrival(n) <= self.times[k - 1]):
                n += 1
            self.times[k] = self.arrival(n)
        return self.times[k]

    def arrival(self, n):
        while len(self.arrivals) <= n:
            grid = self.start + int(math.floor(len(self.arrivals) * self.spacing))
            held = self.random.randint(1, 3) if self.random.random() < self.late else 0
            after = self.arrivals[-1] + 4 if self.arrivals else 0
            self.arrivals.append(max(grid + held, after))
        return self.arrivals[n]

    def outputs(self):
        """Values at the receiver's inputs in this cycle."""
        return self.from_branch[1] if self.from_branch[1] is not None else self.idle()

    def idle(self):
        return {"out_valid": 0, "out_i": 0, "out_q": 0, "seg": 0, "field": 0, "parity": 0, "present": 0,
                "wr": 0, "age": 0xFFF, "locked": 0, "peak_valid": 0, "peak_found": 0, "peak_settled": 1,
                "peak_phase": 0, "peak_gain": 0, "tx": None, "unwritten": 0, "out": 0}

    def step(self, tb):
        """tb: the receiver's outputs for this branch in this cycle."""
        port = self.to_branch[1]

        # input sample of this cycle
        in_valid = 0
        in_ontime = 0
        in_i = in_q = in_seq = in_markers = 0
        if not self.dead and not self.stop_writing and self.sample_time(self.sample) == self.cycle:
            k = self.sample
            written = k // 2
            symbol = written + self.skip
            half = k % 2
            out = self.out_at(written)
            value = 0 if out else pattern(symbol, half)
            angle = 2 * math.pi * self.phase / 65536.0
            in_i = int(round(value * math.cos(angle)))
            in_q = int(round(value * math.sin(angle)))
            in_valid = 1
            in_ontime = 1 - half
            seq = (written + self.delay + 100) & 0xFFF
            in_seq = seq
            markers = 0
            if symbol % SEGMENT == 0:
                markers |= 8
            if symbol % self.field == 0:
                markers |= 4
                if half == 0 and not out:
                    truth = self.settled_at(written)
                    if self.unsettled:
                        self.unsettled -= 1
                        truth = False
                    self.pending_reports.append((self.cycle + self.report_lag * 12, seq,
                                                 self.all_settled or truth, truth))
            if (symbol // self.field) & 1:
                markers |= 2
            if self.all_present or self.flag_at(written):
                markers |= 1
            in_markers = markers
            self.seq_of[seq & MASK9] = (symbol, int(not self.flag_at(written)))
            self.sample += 1

        if port["tb_rd_strobe"]:
            self.read_addresses.append(port["tb_rd_addr"] if port["tb_rd_load"] else self.buffer.pointer)
        out = self.buffer.step(in_valid, in_ontime, in_i, in_q, in_seq, in_markers,
                               port["tb_rd_strobe"], port["tb_rd_load"], port["tb_rd_addr"])

        # peak reports
        peak_set = 0
        peak_seq = 0
        peak_valid = 0
        if self.pending_reports and self.pending_reports[0][0] == self.cycle:
            _, peak_seq, self.peak_settled, truth = self.pending_reports.pop(0)
            self.truth.append((self.cycle, truth))
            peak_valid = 1
            peak_set = 1
            self.found += 1
            if self.found >= self.lock_after and not self.force_unlock:
                self.locked = 1
        if port["tb_acquire"] or self.force_unlock:
            self.locked = 0
            self.found = 0
        age = self.age.step(out["written_seq"], peak_set, peak_seq)
        if peak_valid:
            self.peak_out = (1, self.phase, self.gain, 1)

        word = {
            "out_valid": out["out_valid"], "out_i": out["out_i"] or 0, "out_q": out["out_q"] or 0,
            "seg": 0, "field": 0, "parity": 0,
            "wr": out["wr_pointer"], "age": age, "locked": self.locked,
            "peak_valid": peak_valid, "peak_found": 1, "peak_phase": self.phase, "peak_gain": self.gain,
            "peak_settled": int(self.peak_settled), "present": 0,
            "tx": None, "out": 0, "unwritten": int(bool(out["out_valid"]) and out["out_i"] is None),
        }
        if out["out_markers"] is not None:
            word["seg"] = (out["out_markers"] >> 3) & 1
            word["field"] = (out["out_markers"] >> 2) & 1
            word["parity"] = (out["out_markers"] >> 1) & 1
            word["present"] = out["out_markers"] & 1
        if out["out_valid"]:
            word["tx"], word["out"] = self.seq_of.get(self.read_addresses.popleft(), (None, 0))

        # branch output register and the top's register
        self.from_branch = [word, self.from_branch[0]]
        self.to_branch = [dict(tb), self.to_branch[0]]
        self.cycle += 1


def receiver_inputs(a, b, enable=1, tracker=1, gain_p=4, gain_i=8, ref_gap=256, err=None):
    inp = {"combine_enable": enable, "tracker_enable": tracker, "gain_p": gain_p, "gain_i": gain_i,
           "ref_gap": ref_gap, "phase_valid": 0, "phase_err": 0}
    for name, w in (("a", a), ("b", b)):
        inp[name + "_out_valid"] = w["out_valid"]
        inp[name + "_out_i"] = w["out_i"]
        inp[name + "_out_q"] = w["out_q"]
        inp[name + "_out_seg_sync"] = w["seg"]
        inp[name + "_out_field_sync"] = w["field"]
        inp[name + "_out_parity"] = w["parity"]
        inp[name + "_out_present"] = w["present"]
        inp[name + "_buf_wr_addr"] = w["wr"]
        inp[name + "_peak_age"] = w["age"]
        inp[name + "_locked"] = w["locked"]
        inp[name + "_peak_valid"] = w["peak_valid"]
        inp[name + "_peak_found"] = w["peak_found"]
        inp[name + "_peak_settled"] = w["peak_settled"]
        inp[name + "_peak_phase"] = w["peak_phase"]
        inp[name + "_peak_gain"] = w["peak_gain"]
    if err is not None:
        inp["phase_valid"] = 1
        inp["phase_err"] = err & MASK10
    return inp


class Scenario:
    """Two stand-in branches, the receiver model and the self-test's observations."""

    def __init__(self, a, b, seed=1, error_rate=0.0, error_size=40, **settings):
        self.a = a
        self.b = b
        self.rx = Receiver(WeightUnit(1), 0)
        self.settings = settings
        self.random = random.Random(seed)
        self.error_rate = error_rate
        self.error_size = error_size
        self.cycle = 0
        self.strobes = []
        self.failures = []
        self.errors = []
        self.outputs = []
        self.misaligned = 0
        self.both_samples = 0
        self.loads = [[], []]
        self.acquires = [[], []]
        self.active_log = []
        self.last_out = None
        self.hooks = []
        self.unwritten_due = None
        self.unwritten_used = 0
        self.first_output = None
        self.grants = []
        self.starts = set()
        self.align_ages = []
        self.fade_due = None
        self.words = collections.deque(maxlen=8)
        self.present_log = [[], []]
        self.changes = []

    def fail(self, text):
        if len(self.failures) < 10:
            self.failures.append("cycle %d: %s" % (self.cycle, text))

    def run(self, cycles):
        for _ in range(cycles):
            for hook in self.hooks:
                hook(self)
            wa = self.a.outputs()
            wb = self.b.outputs()
            err = None
            if self.error_rate and self.random.random() < self.error_rate:
                err = self.random.randint(-self.error_size, self.error_size)
            inp = receiver_inputs(wa, wb, err=err, **self.settings)
            comb = self.rx.comb
            if wa["out_valid"] and comb.active[0] and comb.active[1]:
                self.both_samples += 1
                if wa["tx"] != wb["tx"]:
                    self.misaligned += 1
            if wa["out_valid"] != wb["out_valid"]:
                self.fail("branch samples not in the same cycle")
            pt = self.rx.pt
            final = (pt.final, pt.theta_used, pt.delta, pt.clamped)
            out = self.rx.step(inp)
            # a word never written since reset must not reach the output: the combiner takes the
            # weights of the sample one cycle later, so the check looks at them then
            if self.unwritten_due is not None:
                ua, ub = self.unwritten_due
                weighted = comb.sample_weighted
                if (ua and weighted[0]) or (ub and weighted[1]):
                    self.unwritten_used += 1
                    self.fail("a word not written since reset is weighted (A %d, B %d)" % (ua, ub))
            self.unwritten_due = (wa["unwritten"], wb["unwritten"]) if wa["out_valid"] else None
            # a word written while its antenna was out, past the flag's delay, never gets weight
            if self.fade_due is not None:
                for x in range(2):
                    if self.fade_due[x] and comb.active[x]:
                        self.fail("branch %s weighted on a word written with its antenna out" % "AB"[x])
            self.fade_due = (wa["out"], wb["out"]) if wa["out_valid"] else None
            if wa["out_valid"]:
                self.words.append((self.cycle, wa, wb))
                for x, w in enumerate((wa, wb)):
                    log = self.present_log[x]
                    if not log or log[-1][1] != w["present"]:
                        log.append((self.cycle, w["present"]))
            if out["eq_valid"] and self.first_output is None:
                self.first_output = self.cycle
            if err is not None:
                self.errors.append((self.cycle, err, inp["gain_p"], inp["gain_i"]))
            if out["tb_rd_strobe"]:
                self.strobes.append(self.cycle)
            if out["comb_start"]:
                self.starts.add(self.cycle)
            if out["cophase_grant"]:
                self.grants.append(self.cycle)
            # ages of the snapshot behind a decision that requests B, still held when it shows
            if out["b_combine"] and not (self.last_out or {}).get("b_combine"):
                self.align_ages.append(tuple(self.rx.tb.snap["age"]))
            for x, name in enumerate("ab"):
                if out[name + "_rd_load"]:
                    self.loads[x].append(self.cycle)
                if out[name + "_acquire"]:
                    self.acquires[x].append(self.cycle)
            if out["eq_valid"]:
                self.outputs.append((self.cycle, out, final))
            self.active_log.append((out["a_active"], out["b_active"]))
            # an active change shows two cycles after its sample reached the combiner
            if self.last_out is not None and (out["a_active"], out["b_active"]) != (
                    self.last_out["a_active"], self.last_out["b_active"]):
                sample = [(wa, wb) for c, wa, wb in self.words if c == self.cycle - 2]
                self.changes.append((self.cycle, (out["a_active"], out["b_active"]),
                                     sample[0] if sample else None, self.rx.tb.ref))
            self.a.step({"tb_rd_strobe": out["tb_rd_strobe"], "tb_rd_load": out["a_rd_load"],
                         "tb_rd_addr": out["a_rd_addr"], "tb_acquire": out["a_acquire"]})
            self.b.step({"tb_rd_strobe": out["tb_rd_strobe"], "tb_rd_load": out["b_rd_load"],
                         "tb_rd_addr": out["b_rd_addr"], "tb_acquire": out["b_acquire"]})
            self.last_out = out
            self.cycle += 1

    # checks

    def check_cadence(self):
        spacings = [t1 - t0 for t0, t1 in zip(self.strobes, self.strobes[1:])]
        for n, s in enumerate(spacings):
            if s not in (5, 6, 7):
                self.fail("strobe spacing %d" % s)
            if n % 2 == 0 and s != 6:
                self.fail("on-time to midway spacing %d at strobe %d" % (s, n))
        return spacings

    def check_grants(self):
        """No weight request is granted within SINCOS_SPACING - 1 cycles of a combined sample."""
        for g in self.grants:
            near = [g + d for d in range(1 - SINCOS_SPACING, SINCOS_SPACING) if g + d in self.starts]
            if near:
                self.fail("grant in cycle %d next to the combined sample of cycle %d" % (g, near[0]))
                break

    def check_alignment(self):
        if self.both_samples == 0:
            self.fail("the two branches were never combined")
        if self.misaligned:
            self.fail("%d of %d combined samples from different symbols" % (self.misaligned, self.both_samples))

    def check_tracker_bound(self, integ_clip=PT_OUT_W):
        """Every output sample carries every error of its port cycle minus 3 (unless clamped)."""
        props = []
        integs = []
        integ = 0
        for cycle, err, gain_p, gain_i in self.errors:
            e = -signed(err & MASK10, 10)
            props.append((cycle, pi_step(e, gain_p, PT_ERR_W, PT_OUT_W)))
            integs.append((cycle, integ))
            integ = saturate(integ + pi_step(e, gain_i, PT_ERR_W, PT_OUT_W), integ_clip)
        checked = 0
        prop_sum = 0
        integ_sum = 0
        next_prop = 0
        next_integ = 0
        for cycle, out, final in self.outputs:
            _, used, delta, clamped = final
            # errors are logged at the tracker's input, one cycle after their pin cycle
            port_cycle = cycle + 1
            while next_prop < len(props) and props[next_prop][0] - 1 <= port_cycle - 3:
                prop_sum += props[next_prop][1]
                next_prop += 1
            while next_integ < len(integs) and integs[next_integ][0] - 1 <= port_cycle - 5:
                integ_sum += integs[next_integ][1]
                next_integ += 1
            if clamped:
                continue
            expected = ((prop_sum + integ_sum) & MASK24) >> 8
            if (used + delta) & MASK16 != expected:
                self.fail("output at port cycle %d applies %d, expected %d" %
                          (port_cycle, (used + delta) & MASK16, expected))
            checked += 1
        return checked


def settle(a, b, cycles, **kw):
    sc = Scenario(a, b, **kw)
    sc.run(cycles)
    return sc


def scenario_align(delay_b, cycles=260000, **kw):
    a = StandInBranch(delay=0, phase=9000, gain=3000)
    b = StandInBranch(delay=delay_b, phase=40000, gain=1000, lock_after=3)
    return settle(a, b, cycles, **kw)


# B 252 symbols after and before A at exactly 4 cycles a sample, with B's writes 1 to 3 cycles after
# A's, at every start phase of the 12-cycle symbol, and the cycles that each run needs to align B
WRITE_LAG_CASES = [(delay, start, lag, cycles) for delay, cycles in ((252, 135000), (-252, 175000))
                   for lag in (1, 2, 3) for start in range(40, 52)]


def write_lag_scenario(delay, start, lag):
    a = StandInBranch(delay=0, phase=9000, gain=3000, start=start)
    b = StandInBranch(delay=delay, phase=40000, gain=1000, lock_after=3, start=start + lag)
    return Scenario(a, b)


def write_lag_run(case, skew_half=None):
    """One run of WRITE_LAG_CASES. B must be aligned once and then stay combined."""
    global SKEW_HALF
    delay, start, lag, cycles = case
    if skew_half is not None:
        SKEW_HALF = skew_half
    sc = write_lag_scenario(delay, start, lag)
    sc.run(cycles)
    sc.check_alignment()
    combined = [c for c, act, _, _ in sc.changes if act == (1, 1)]
    later = [c for c, act, _, _ in sc.changes if combined and c > combined[0]]
    if not combined or later or sc.acquires != [[], []]:
        sc.fail("combined from %s, then %d changes of the active flags and acquisitions %s"
                % (combined[:1], len(later), sc.acquires))
    return case, sc.failures, combined[:1]


def weights_of(gains, phases):
    """Pending set of a peak pair, from the formulas of the specification."""
    total = gains[0] + gains[1]
    weight_a = 8192 if total == 0 else (ONE * gains[0]) // total
    weight = [weight_a, ONE - weight_a]
    single, double = [], []
    for x in range(2):
        cos, sin = int(COS_TABLE[phases[x]]), int(SIN_TABLE[phases[x]])
        single.append((cos, -sin))
        double.append(((weight[x] * cos) >> 14, (-weight[x] * sin) >> 14))
    return {"single": single, "double": double, "weight": weight}


def shared_weights(break_select=False, cycles=40000, seed=5):
    """Drive one unit with two receivers' peaks and stand-in trackers, and check every pending set
    against the formulas and every commit against the bounds of the weight unit's schedule."""
    rnd = random.Random(seed)
    unit = WeightUnit(2)
    failures = []
    peaks = {}
    for _ in range(40):
        c = rnd.randrange(10, cycles - 1000)
        peaks.setdefault(c, {})[rnd.randrange(2)] = [rnd.randrange(2)]
    # both receivers in one cycle, and a peak in the start cycle of a run (found below)
    peaks[20] = {0: [0, 1], 1: [0, 1]}
    lines = [[None] * SINCOS_LATENCY for _ in range(2)]
    latched = [{"gain": [0, 0], "phase": [0, 0]} for _ in range(2)]
    last_peak = [None, None]
    waiting = [[], []]
    delays = []
    pending_seen = [unit.pending[0], unit.pending[1]]
    run_start = [None, None]
    forced = False
    for cycle in range(cycles):
        pins = {}
        start_now = unit.state == W_IDLE and any(unit.due)
        for r in range(2):
            inp = {"a_peak_valid": 0, "a_peak_found": 0, "a_peak_gain": 0, "a_peak_phase": 0,
                   "b_peak_valid": 0, "b_peak_found": 0, "b_peak_gain": 0, "b_peak_phase": 0,
                   "a_peak_settled": 1, "b_peak_settled": 1, "a_absent": 0, "b_absent": 0,
                   "a_recentre": 0, "b_recentre": 0}
            branches = peaks.get(cycle, {}).get(r, [])
            if not forced and start_now and unit.due[1 - r] and unit.due[r] and r == (1 - unit.owner):
                branches, forced = [0], True
            for x in branches:
                name = "ab"[x]
                inp[name + "_peak_valid"] = inp[name + "_peak_found"] = 1
                inp[name + "_peak_gain"] = rnd.randrange(1 << 16) if rnd.random() > 0.05 else 0
                inp[name + "_peak_phase"] = rnd.randrange(1 << 16)
                latched[r]["gain"][x] = inp[name + "_peak_gain"]
                latched[r]["phase"][x] = inp[name + "_peak_phase"]
            if branches:
                waiting[r].append((cycle, {"gain": list(latched[r]["gain"]),
                                           "phase": list(latched[r]["phase"])}))
            # stand-in tracker: combined samples 6, 6, 5, 7 cycles apart, busy within one cycle of each
            busy = (cycle % 24) in (23, 0, 1, 5, 6, 7, 11, 12, 16, 17, 18, 22)
            out = unit.outputs(r)
            grant = int(out["cophase_request"] and not busy)
            result = lines[r][-1]
            pins[r] = (inp, {"cophase_grant": grant, "cophase_valid": int(result is not None),
                             "cophase_cos": result[0] if result else 0,
                             "cophase_sin": result[1] if result else 0})
            angle = out["cophase_angle"]
            lines[r] = [(int(COS_TABLE[angle]), int(SIN_TABLE[angle])) if grant else None] + lines[r][:-1]
        if break_select:
            unit.owner = 0 if unit.state == W_COMMIT else unit.owner
        unit.update(pins)
        if start_now:
            run_start[unit.owner] = cycle
        for r in range(2):
            if unit.pending[r] is not pending_seen[r]:
                pending_seen[r] = unit.pending[r]
                if run_start[r] is None:
                    failures.append("receiver %d written in cycle %d before any run of its own" % (r, cycle))
                    continue
                done = [(p, v) for p, v in waiting[r] if p < run_start[r]]
                if not done:
                    failures.append("receiver %d written in cycle %d with no peak before its run" % (r, cycle))
                    continue
                p, values = done[-1]
                if unit.pending[r] != weights_of(values["gain"], values["phase"]):
                    failures.append("receiver %d pending set of cycle %d differs from the formulas" % (r, cycle))
                for q, _ in done:
                    delays.append((cycle + 1 - q, r, q))
                waiting[r] = [(q, v) for q, v in waiting[r] if q >= run_start[r]]
    for r in range(2):
        if waiting[r]:
            failures.append("receiver %d: peaks %s never written" % (r, [q for q, _ in waiting[r]]))
    worst = max(d for d, _, _ in delays)
    if worst > 303:
        failures.append("a peak written %d cycles after it came" % worst)
    if not forced or worst <= 203:
        failures.append("the worst case was not reached (longest %d cycles)" % worst)
    first = sorted(d for d, _, q in delays if q == 20)
    if len(first) != 2 or first[0] > 102 or first[1] > 203:
        failures.append("peaks in the same cycle written after %s cycles" % first)
    return failures, worst, first


FIELD = 4 * SEGMENT


def next_field_sync(branch):
    """Written symbol of the next field sync of a stand-in whose labels have not moved."""
    return (branch.sample // 2 // FIELD + 1) * FIELD


def fade_pair(inject, **kw):
    """Two stand-ins combined and weighted alike, the fade breakages of --inject applied."""
    a = StandInBranch(delay=0, phase=1000, gain=2000)
    b = StandInBranch(delay=30, phase=20000, gain=2000, lock_after=3)
    for branch in (a, b):
        branch.all_present = inject == "present"
        branch.all_settled = inject == "settled"
    sc = Scenario(a, b, **kw)
    sc.run(200000)
    if sc.rx.comb.active != [1, 1]:
        sc.fail("both branches not combined before the fade")
    if inject in ("handover", "recentre"):
        decide = sc.rx.tb.decide

        def broken(st):
            st = dict(st)
            if inject == "handover":
                st["present"] = [1, 1]
            else:
                st["moved"] = False
            return decide(st)
        sc.rx.tb.decide = broken
    if inject == "keep":
        outputs = sc.rx.tb.outputs

        def kept():
            out = outputs()
            out["a_recentre"] = out["b_recentre"] = 0
            return out
        sc.rx.tb.outputs = kept
    if inject in ("restart", "held"):
        comb = sc.rx.comb
        update = comb.update
        forced = [0, 0] if inject == "restart" else [1, 1]

        def broken_update(inp, tb, pending, ready):
            update(inp, tb, pending, ready)
            comb.held = list(forced)
        comb.update = broken_update
    return sc


def at_return(branch, last, action):
    """Hook that runs action once, when the stand-in writes its first symbol after an outage."""
    done = []

    def hook(sc):
        if not done and branch.sample // 2 >= last:
            done.append(sc.cycle)
            action()
    return hook, done


def truly_settled(branch, after):
    """Cycles of the stand-in's reports after a cycle whose window had settled."""
    return [c for c, settled in branch.truth if c > after and settled]


def first_change(sc, x, value, after):
    for c, act, words, ref in sc.changes:
        if c > after and act[x] == value:
            return c, words, ref
    return None, None, None


def fade_cases(inject, report):
    """The fade rules of the receiver on stand-ins: a fade of B, of the reference and of both, and a
    delay step of B while combined."""
    # B out for two fields, back 600 symbols before a field sync, so that the first peak after the
    # return is not settled and the next one is; B's gain is lower after the return
    sc = fade_pair(inject)
    f0 = next_field_sync(sc.b)
    first, last = f0 + 1600, f0 + 2 * FIELD + 2728
    sc.b.outages = [(first, last)]
    start = sc.cycle
    weights = []
    sc.hooks.append(lambda s: weights.append((s.cycle, list(s.rx.weights.pending[0]["weight"])))
                    if not weights or weights[-1][1] != s.rx.weights.pending[0]["weight"] else None)
    hook, returned = at_return(sc.b, last, lambda: setattr(sc.b, "gain", 1000))
    sc.hooks.append(hook)
    sc.run((5 * FIELD + 2000) * 12)
    drop, _, _ = first_change(sc, 1, 0, start)
    settled = truly_settled(sc.b, returned[0] if returned else sc.cycle)
    back, words, _ = first_change(sc, 1, 1, drop or sc.cycle)
    if drop is None:
        sc.fail("B never dropped")
    else:
        levels = [abs(((n * 7) % 15 - 7) * 700) / 8.0 for n in range(15)]
        after = [out for c, out, _ in sc.outputs if drop + 30 < c < drop + 600]
        off = [o for o in after if min(abs(math.hypot(o["eq_i"], o["eq_q"]) - lv) for lv in levels) > 3]
        if off:
            sc.fail("%d output samples off A's single-branch scale after the drop" % len(off))
    unsettled = [c for c, ok in sc.b.truth if returned and c > returned[0] and not ok]
    if not unsettled or not settled or unsettled[0] > settled[0]:
        sc.fail("the case lost its unsettled peak before a settled one (%s, %s)" % (unsettled, settled[:1]))
    elif [w for c, w in weights if start < c < settled[0]]:
        sc.fail("weights changed before the settled peak: %s" % weights[-3:])
    elif not [w for c, w in weights if c > settled[0] and w == [10922, 5462]]:
        sc.fail("the settled peak's weights never came: %s" % weights[-3:])
    if back is None:
        sc.fail("B never weighted again")
    elif settled and back < settled[0]:
        sc.fail("B weighted again in cycle %d, before its settled peak in %d" % (back, settled[0]))
    elif words is None or not words[0]["field"]:
        sc.fail("B taken back in cycle %d, not at a field boundary" % back)
    report("fade of B", sc, "(dropped %s, settled peak %s, back %s)" % (drop, settled[:1], back))

    # A, the reference, out for two fields with its labels 4 symbols off at the return
    sc = fade_pair(inject)
    f0 = next_field_sync(sc.a)
    first, last = f0 + 1600, f0 + 2 * FIELD + 2728
    sc.a.outages = [(first, last)]
    start = sc.cycle
    loads_b = len(sc.loads[1])
    hook, returned = at_return(sc.a, last, lambda: setattr(sc.a, "skip", 4))
    sc.hooks.append(hook)
    refs = []
    sc.hooks.append(lambda s: refs.append((s.cycle, s.rx.tb.ref)) if not refs or refs[-1][1] != s.rx.tb.ref
                    else None)
    sc.run((6 * FIELD + 2000) * 12)
    drop, _, _ = first_change(sc, 0, 0, start)
    handed = [c for c, ref in refs if c > (drop or sc.cycle) and ref == REF_B]
    if drop is None or not handed or handed[0] > drop + 60:
        sc.fail("B not the reference within 60 cycles of A's drop (%s, %s)" % (drop, refs[-3:]))
    if len(sc.loads[1]) != loads_b:
        sc.fail("B's read pointer loaded during A's fade")
    settled = truly_settled(sc.a, returned[0] if returned else sc.cycle)
    back, _, _ = first_change(sc, 0, 1, drop or sc.cycle)
    if not [c for c in sc.loads[0] if returned and c > returned[0]]:
        sc.fail("A not re-centred after its return")
    if back is None or not settled or back < settled[0]:
        sc.fail("A back in cycle %s, its settled peak in %s" % (back, settled[:1]))
    elif not [c for c, ref in refs if back < c < back + 60 and ref == REF_A]:
        sc.fail("the reference not handed back to A within 60 cycles of cycle %d" % back)
    sc.check_alignment()
    report("fade of the reference", sc, "(handed over %s, back %s)" % (handed[:1], back))

    # both antennas out, A back first
    sc = fade_pair(inject)
    f0 = next_field_sync(sc.a)
    sc.a.outages = [(f0 + 1600, f0 + 2 * FIELD + 2728)]
    sc.b.outages = [(f0 + 2000, f0 + 3 * FIELD + 1400)]
    start = sc.cycle
    sc.run((6 * FIELD + 2000) * 12)
    b_drop, _, _ = first_change(sc, 1, 0, start)
    a_rise = [c for c, p in sc.present_log[0] if c > (b_drop or sc.cycle) and p]
    a_back, _, ref = first_change(sc, 0, 1, b_drop or sc.cycle)
    if b_drop is None or a_back is None or not a_rise:
        sc.fail("no restart seen (B dropped %s, A's flag %s, A back %s)" % (b_drop, a_rise[:1], a_back))
    else:
        marked = [c for c, out, _ in sc.outputs if b_drop + 20 < c < a_back and out["eq_seg_sync"]]
        if marked or [a for c, a, _, _ in sc.changes if b_drop < c < a_back]:
            sc.fail("a branch weighted or a marker while both antennas were out")
        if not 2 <= a_back - a_rise[0] <= 16:
            sc.fail("A weighted %d cycles after its flag came back" % (a_back - a_rise[0]))
        if sc.rx.tb.ref != REF_A:
            sc.fail("A is not the reference at the end")
    settled = truly_settled(sc.b, a_back or sc.cycle)
    b_back, words, _ = first_change(sc, 1, 1, a_back or sc.cycle)
    if b_back is None or not settled or b_back < settled[0] or words is None or not words[0]["field"]:
        sc.fail("B back in cycle %s, its settled peak in %s" % (b_back, settled[:1]))
    report("fade of both", sc, "(A back %s after its flag, B back %s)"
           % (a_back - a_rise[0] if a_back and a_rise else None, b_back))

    # B's antenna delay grows by 3 symbols while combined. The window that finds the moved field sync
    # is not settled, so B comes back only after the settled peak of the window after it.
    sc = fade_pair(inject)
    start = sc.cycle
    sc.b.skip -= 3
    sc.b.unsettled = 1
    sc.run(4 * FIELD * 12)
    report_cycle = ([c for c, ok in sc.b.truth if c > start and not ok] or [None])[0]
    drop, _, _ = first_change(sc, 1, 0, start)
    settled = truly_settled(sc.b, drop or sc.cycle)
    back, words, _ = first_change(sc, 1, 1, drop or sc.cycle)
    if drop is None or report_cycle is None or not report_cycle < drop < report_cycle + 60:
        sc.fail("B dropped in cycle %s, its next peak in %s" % (drop, report_cycle))
    else:
        if not [c for c in sc.loads[1] if c > report_cycle]:
            sc.fail("B not aligned again after the drop")
        if back is None or not settled or back < settled[0]:
            sc.fail("B back in cycle %s, the first settled peak after the move in %s" % (back, settled[:1]))
        elif words is None or not words[0]["field"]:
            sc.fail("B taken back in cycle %d, not at a field boundary" % back)
        sc.misaligned = 0
        sc.both_samples = 0
        sc.run(FIELD * 12)
        sc.check_alignment()
    report("delay step of B", sc, "(peak %s, dropped %s, settled peak %s, back %s)"
           % (report_cycle, drop, settled[:1], back))

    # A's antenna delay grows by 3 symbols while both are combined. A keeps its weight, and B, which
    # the time base aligns again, keeps the weights of its own latest window, settled after the move.
    sc = fade_pair(inject)
    start = sc.cycle
    sc.a.skip -= 3
    sc.a.unsettled = 1
    sc.run(3 * FIELD * 12)
    report_cycle = ([c for c, ok in sc.a.truth if c > start and not ok] or [None])[0]
    drop, _, _ = first_change(sc, 1, 0, start)
    back, words, _ = first_change(sc, 1, 1, drop or sc.cycle)
    a_drop, _, _ = first_change(sc, 0, 0, start)
    boundary = report_cycle is not None and report_cycle - 300 * 12 + 256 * 12 + FIELD * 12
    if a_drop is not None:
        sc.fail("A dropped in cycle %d after its own delay step" % a_drop)
    if drop is None or report_cycle is None or not report_cycle < drop < report_cycle + 60 * 12:
        sc.fail("B dropped in cycle %s, A's next peak in %s" % (drop, report_cycle))
    elif back is None or back > boundary + 60:
        sc.fail("B back in cycle %s, not at the first field boundary after its alignment (%d)" % (back, boundary))
    elif words is None or not words[0]["field"]:
        sc.fail("B taken back in cycle %d, not at a field boundary" % back)
    else:
        sc.misaligned = 0
        sc.both_samples = 0
        sc.run(FIELD * 12)
        sc.check_alignment()
    report("delay step of A", sc, "(peak %s, B dropped %s, back %s)" % (report_cycle, drop, back))

    # B out for a field and back at a lower gain; A, the only weighted branch, goes while B is ready
    # and waits for its boundary
    sc = fade_pair(inject)
    f0 = next_field_sync(sc.b)
    sc.b.outages = [(f0 + 1600, f0 + FIELD + 2728)]
    hook, returned = at_return(sc.b, f0 + FIELD + 2728, lambda: setattr(sc.b, "gain", 1000))
    sc.hooks.append(hook)
    a_fade = []

    def fade_a(s):
        if not a_fade and returned and s.rx.weights.ready[0][1] and not s.rx.comb.active[1]:
            written = s.a.sample // 2
            s.a.outages = [(written + 40, written + 40 + FIELD)]
            a_fade.append(s.cycle)
    sc.hooks.append(fade_a)
    fields = []
    sc.hooks.append(lambda s: fields.append((s.cycle, list(s.rx.comb.field["weight"])))
                    if not fields or fields[-1][1] != s.rx.comb.field["weight"] else None)
    sc.run((4 * FIELD + 2000) * 12)
    a_drop, _, _ = first_change(sc, 0, 0, a_fade[0] if a_fade else sc.cycle)
    b_back, words, _ = first_change(sc, 1, 1, a_fade[0] if a_fade else sc.cycle)
    if not a_fade or a_drop is None:
        sc.fail("the case never reached B ready and waiting (%s) or A never dropped" % a_fade)
    elif b_back is None or b_back != a_drop:
        sc.fail("B weighted in cycle %s, A dropped in %s" % (b_back, a_drop))
    else:
        if sc.rx.tb.ref != REF_B:
            sc.fail("B is not the reference at the end")
        taken = [w for c, w in fields if c <= b_back + 2]
        if not taken or taken[-1] != [10922, 5462]:
            sc.fail("B restarted on the field set %s, not on its settled peak's" % taken[-1:])
    report("fade of A, B waiting", sc, "(A dropped %s, B weighted %s)" % (a_drop, b_back))

    # both antennas out until both locks fall, A back first: A waits for a field boundary
    sc = fade_pair(inject)
    f0 = next_field_sync(sc.a)
    sc.a.outages = [(f0 + 1600, f0 + 2 * FIELD + 2728)]
    sc.b.outages = [(f0 + 2000, f0 + 3 * FIELD + 1400)]
    start = sc.cycle
    sc.run(FIELD * 12)
    sc.a.force_unlock = sc.b.force_unlock = True
    sc.run(12 * 20)
    sc.a.force_unlock = sc.b.force_unlock = False
    sc.run((5 * FIELD + 2000) * 12)
    a_rise = [c for c, p in sc.present_log[0] if c > start + FIELD * 12 and p]
    a_back, words, _ = first_change(sc, 0, 1, start + FIELD * 12)
    if a_back is None or not a_rise:
        sc.fail("A never weighted again (flag back %s)" % a_rise[:1])
    elif words is None or not words[0]["field"]:
        sc.fail("A weighted in cycle %d, %d cycles after its flag, not at a field boundary"
                % (a_back, a_back - a_rise[0]))
    report("fade of both, locks lost", sc, "(A's flag %s, A back %s)" % (a_rise[:1], a_back))


def selftest(inject=None, jobs=1):
    results = []
    if inject == "grant":
        # the grant of release 1.0, which looks only at the present cycle
        PhaseTracker.claimed = lambda self, comb: bool(comb["comb_start"])

    def report(name, sc, extra=""):
        sc.check_grants()
        ok = not sc.failures
        results.append((name, ok))
        print("%-28s %s %s" % (name, "pass" if ok else "FAIL", extra))
        for f in sc.failures:
            print("    " + f)

    # start-up: the first output comes once branch A has written REF_GAP symbols since reset
    sc = Scenario(StandInBranch(delay=0, phase=9000, gain=3000),
                  StandInBranch(delay=100, phase=40000, gain=1000, lock_after=3))
    if inject == "unwritten":
        sc.rx.tb.hold_reads = False
    sc.run(8000)
    sc.check_cadence()
    if sc.first_output is None:
        sc.fail("no output within 8000 cycles")
    elif sc.first_output < 256 * 12:
        sc.fail("first output in cycle %d, before branch A can have written 256 symbols" % sc.first_output)
    if inject == "unwritten" and not sc.unwritten_used:
        sc.fail("no unwritten word seen with the read hold off")
    report("start-up", sc, "(first output in cycle %s)" % sc.first_output)

    # alignment with B later and earlier, and the tracker bound with errors everywhere
    for delay in (100, -60):
        sc = scenario_align(delay, error_rate=0.2)
        sc.check_cadence()
        sc.check_alignment()
        if sc.rx.tb.delay != delay and signed(sc.rx.tb.delay, 10) != delay:
            sc.fail("RX_DELAY %d, expected %d" % (signed(sc.rx.tb.delay, 10), delay))
        weights = sc.rx.comb.status_weight
        if weights != [12288, 4096]:
            sc.fail("weights %s, expected [12288, 4096] for gains 3000 and 1000" % weights)
        checked = sc.check_tracker_bound()
        if checked < 1000:
            sc.fail("only %d samples checked for the tracker bound" % checked)
        if inject == "align":
            sc.misaligned += 1
            sc.check_alignment()
        report("align d=%d" % delay, sc, "(%d combined samples)" % sc.both_samples)

    # gap edges at REF_GAP 256
    for delay, combined in ((252, True), (253, False), (-252, True), (-253, False)):
        sc = scenario_align(delay, cycles=200000)
        sc.check_cadence()
        was_active = any(b for _, b in sc.active_log)
        if inject == "edge" and delay == 253:
            was_active = True
        if combined:
            sc.check_alignment()
        elif was_active:
            sc.fail("B combined at d = %d" % delay)
        elif not sc.acquires[1]:
            sc.fail("B not sent back to acquisition at d = %d" % delay)
        report("gap edge d=%d" % delay, sc, "(acquire %d)" % len(sc.acquires[1]))

    # gaps on their bounds with late samples (a grid of 4.02 cycles, samples held back by up to 3):
    # REF_GAP 4 and 508 with both antennas at one delay, and B 252 symbols either side of A at REF_GAP
    # 256, at start phases where the reference reads its home gap one symbol off. Once combined, no
    # branch is dropped or sent back to acquisition. At 253 symbols B is never combined.
    for ref_gap, delay, starts in ((4, 0, (43, 44)), (508, 0, (46, 48)), (256, 252, (46,)),
                                   (256, -252, (46,)), (256, 253, (46,)), (256, -253, (46,))):
        for start in starts:
            a = StandInBranch(delay=0, phase=9000, gain=3000, start=start, spacing=4.02, late=0.03, seed=1)
            b = StandInBranch(delay=delay, phase=40000, gain=1000, lock_after=3, start=start, spacing=4.02,
                              late=0.03, seed=101)
            global KEEP_LOW, KEEP_HIGH
            kept = KEEP_LOW, KEEP_HIGH
            if inject == "bounds":
                KEEP_LOW, KEEP_HIGH = GAP_LOW, GAP_HIGH
            sc = settle(a, b, 200000, ref_gap=ref_gap)
            KEEP_LOW, KEEP_HIGH = kept
            combined = [c for c, act, _, _ in sc.changes if act == (1, 1)]
            if abs(delay) < 253:
                sc.check_alignment()
                later = [c for c, act, _, _ in sc.changes if combined and c > combined[0]]
                if not combined or later or sc.acquires != [[], []]:
                    sc.fail("combined from %s, then %d changes of the active flags and acquisitions %s"
                            % (combined[:1], len(later), [len(x) for x in sc.acquires]))
            elif combined or not sc.acquires[1]:
                sc.fail("B combined at d = %d (from %s) or not sent back to acquisition" % (delay, combined[:1]))
            report("late samples %d d=%d s%d" % (ref_gap, delay, start), sc,
                   "(combined from %s, acquire %s)" % (combined[:1], [len(x) for x in sc.acquires]))

    # B 252 symbols from A with its writes trailing A's, at every start phase: the snapshot falls
    # between the two writes at some phases, and the rounded difference must still align B
    skew_half = 99 if inject == "skew" else None
    with multiprocessing.Pool(jobs) as pool:
        lag_runs = pool.map(functools.partial(write_lag_run, skew_half=skew_half), WRITE_LAG_CASES)
    for delay in (252, -252):
        runs = [(case, failures, combined) for case, failures, combined in lag_runs if case[0] == delay]
        missed = [(case[1], case[2]) for case, failures, _ in runs if failures]
        aligned = [combined[0] for _, _, combined in runs if combined]
        results.append(("write lag d=%d" % delay, not missed))
        print("%-28s %s (%d runs, B combined in cycles %s to %s, missed at start and lag %s)"
              % ("write lag d=%d" % delay, "FAIL" if missed else "pass", len(runs), min(aligned, default=None),
                 max(aligned, default=None), missed))
        for case, failures, _ in runs:
            for f in failures[:2]:
                print("    start %d lag %d: %s" % (case[1], case[2], f))

    # drop mid-field: B loses lock, then A gets the single weight on the same sample
    sc = Scenario(StandInBranch(delay=0, phase=1000, gain=2000),
                  StandInBranch(delay=30, phase=20000, gain=2000, lock_after=3))
    sc.run(200000)
    if not (sc.rx.comb.active[0] and sc.rx.comb.active[1]):
        sc.fail("both branches not combined before the drop")
    before = len(sc.outputs)
    sc.b.force_unlock = True
    sc.run(2000)
    sc.b.force_unlock = False
    scale_errors = 0
    for cycle, out, _ in sc.outputs[before - 50:]:
        # tracker is on, so compare magnitudes: the co-phased output equals the pattern's level
        magnitude = math.hypot(out["eq_i"], out["eq_q"])
        levels = [abs(((n * 7) % 15 - 7) * 700) / 8.0 for n in range(15)]
        if min(abs(magnitude - lv) for lv in levels) > 3:
            scale_errors += 1
    if scale_errors:
        sc.fail("%d output samples off the single-branch scale around the drop" % scale_errors)
    if sc.rx.comb.active != [1, 0] or sc.rx.comb.status_weight != [ONE, 0]:
        sc.fail("after the drop active %s weights %s" % (sc.rx.comb.active, sc.rx.comb.status_weight))
    # the weight change must be on an on-time sample within a field
    transitions = [i for i in range(1, len(sc.active_log)) if sc.active_log[i] != sc.active_log[i - 1]]
    report("drop mid-field", sc, "(transitions at %s)" % transitions[-1:])

    # drift drop: B slower, its gap leaves the bounds and it is dropped and re-centred
    sc = Scenario(StandInBranch(delay=0, phase=0, gain=2000),
                  StandInBranch(delay=250, phase=0, gain=2000, lock_after=3))
    sc.run(170000)
    if not sc.rx.comb.active[1]:
        sc.fail("B not combined at d = 250")
    sc.b.period = 12.0 * 1.004
    sc.b.start -= int(sc.b.sample * 6 * 0.004)
    sc.run(30000)
    if not sc.acquires[1]:
        sc.fail("B drifting out of its gap bounds was not re-centred")
    if sc.rx.comb.active[1]:
        sc.fail("B still combined after leaving its gap bounds")
    report("drift drop", sc, "(acquire at %s)" % sc.acquires[1][:1])

    # dead antenna A: B becomes the reference and the output follows B's rate
    slow = 12.0 * (1 + 300e-6)
    sc = Scenario(StandInBranch(dead=True), StandInBranch(delay=5, period=slow, phase=3000))
    sc.run(300000)
    spacings = sc.check_cadence()
    if sc.rx.tb.ref != REF_B:
        sc.fail("reference is not B with A dead")
    if sc.rx.comb.active != [0, 1]:
        sc.fail("active %s with A dead" % sc.rx.comb.active)
    late = [s for s in spacings[len(spacings) // 2:]]
    rate = len(late) / float(sum(late))
    expected = 2 / slow
    if abs(rate / expected - 1) > 20e-6:
        sc.fail("output rate %.7f per cycle, B writes %.7f" % (rate, expected))
    if inject == "rate":
        sc.fail("injected")
    report("dead antenna A", sc, "(7-spacings %d, loads of A %d)" % (late.count(7), len(sc.loads[0])))

    # tracker: single errors at every phase against the sample grid, large gains
    sc = Scenario(StandInBranch(delay=0, phase=0), StandInBranch(dead=True), gain_p=1, gain_i=6)
    sc.run(100000)

    def single_errors(s):
        if s.cycle > 100000 and s.cycle % 37 == 0:
            s.error_rate = 1.0
        else:
            s.error_rate = 0.0
    sc.hooks.append(single_errors)
    sc.error_size = 100
    sc.run(20000)
    checked = sc.check_tracker_bound()
    phases = set()
    output_cycles = [c for c, _, _ in sc.outputs]
    position = 0
    for cycle, _, _, _ in sc.errors:
        # first output at the port (c + 1) at least 3 cycles after the error's pin cycle (cycle - 1)
        while position < len(output_cycles) and output_cycles[position] + 1 < cycle - 1 + 3:
            position += 1
        if position < len(output_cycles):
            phases.add(output_cycles[position] + 1 - (cycle - 1))
    if inject == "bound":
        sc.errors = [(c - 1, e, gp, gi) for c, e, gp, gi in sc.errors]
        sc.check_tracker_bound()
    if phases - set(range(3, 10)) or len(phases) < 6:
        sc.fail("first carrying sample at offsets %s" % sorted(phases))
    report("tracker bound", sc, "(%d samples, offsets %s)" % (checked, sorted(phases)))

    # widest setting: REF_GAP 508, B 504 symbols after A, and peaks reported 525 symbols after their
    # field sync, so that A's age at the aligning decision passes 1024 as at 256 taps with the iterative
    # vectoring unit
    global AGE_FRESH
    if inject == "fresh":
        AGE_FRESH = 1024
    a = StandInBranch(delay=0, phase=9000, gain=3000, report_lag=525)
    b = StandInBranch(delay=504, phase=40000, gain=1000, lock_after=3, report_lag=525)
    sc = settle(a, b, 200000, ref_gap=508)
    AGE_FRESH = 2048
    sc.check_alignment()
    ages = sc.align_ages[:1]
    if not ages or not 1024 <= ages[0][0] < 2048:
        sc.fail("ages at the aligning decision %s, not A's between 1024 and 2047" % ages)
    report("widest gap d=504", sc, "(ages %s, %d combined samples)" % (ages, sc.both_samples))

    fade_cases(inject, report)

    # one weight unit for two receivers: peaks at once, during runs and in a run's start cycle
    failures, worst, first = shared_weights(inject == "share")
    print("%-28s %s (peaks in one cycle written after %s cycles, longest %d)"
          % ("shared weight unit", "FAIL" if failures else "pass", first, worst))
    for f in failures[:10]:
        print("    " + f)
    results.append(("shared weight unit", not failures))

    failed = [name for name, ok in results if not ok]
    print("%d of %d passed" % (len(results) - len(failed), len(results)))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the self-test")
    parser.add_argument("--inject", help="break one check on purpose: align, edge, rate, bound, unwritten, grant, fresh, share, "
                        "present, settled, handover, restart, held, recentre, bounds, keep, skew")
    parser.add_argument("--jobs", type=int, default=1, help="processes for the write-lag runs")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.inject, args.jobs)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
