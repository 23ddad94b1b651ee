#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py: case files for the glaslyn_prf testbench
# -----------------------------------------------------------------------------
"""Write the test cases in tests/cases/ from the reference model.

Usage: python3 model/gen_cases.py [--held-stages N] [--out DIR]

Case file format (tests/cases/*.hex)

A case file holds one line per core_clk cycle. Lines that start with '#' form
the header and come first. Every other line holds the following fields as
unprefixed hexadecimal numbers separated by spaces, with the width in bits in
parentheses. A per-slot or per-source field packs slot or source x into bits
[w*x+w-1 : w*x].

  inputs of the cycle, sampled at the edge that ends it
    core_rst_n(1)
    iss_valid(6) iss_id(48) iss_reissue(6) iss_src_valid(12) iss_src_tag(108)
    iss_src_bypass(12) iss_dst_valid(6) iss_dst_tag(54) iss_pidx(36)
    res_tag_valid(6) res_tag(54) res_data(384)
    ren_valid(6) ren_pidx(36)
  outputs expected in the same cycle, from registers loaded at the edge before
    opd_valid(6) opd_data(768) opd_mask(12) rpl_valid(6) rpl_id(48)
    rpl_cause(12) prd_valid(6) prd_bypass(12)

The first data line is cycle 0. The testbench drives the inputs of line n
before edge n and compares the outputs of line n just before edge n. Source j
of opd_data is compared only where bit j of opd_mask is set, which the model
does where the value is defined. rpl_id and rpl_cause of a slot are compared
only where its rpl_valid bit is set. opd_valid, rpl_valid, prd_valid and
prd_bypass are compared in every cycle. The AHB port stays idle with fab_rst_n
high, so CTRL keeps pred_enable and count_enable at 1.

The model starts as if core_rst_n had been low before cycle 0, and every case
holds it low for its first cycles.
"""

import argparse
import os
import re
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from prf_model import (BANKS, SLOTS, SOURCES, CycleInputs, IssueSlot,  # noqa: E402
                       PrfModel, bank_of)

# -----------------------------------------------------------------------------
# Line format
# -----------------------------------------------------------------------------

FIELDS = (
    ("core_rst_n",      1),
    ("iss_valid",       6),
    ("iss_id",         48),
    ("iss_reissue",     6),
    ("iss_src_valid",  12),
    ("iss_src_tag",   108),
    ("iss_src_bypass", 12),
    ("iss_dst_valid",   6),
    ("iss_dst_tag",    54),
    ("iss_pidx",       36),
    ("res_tag_valid",   6),
    ("res_tag",        54),
    ("res_data",      384),
    ("ren_valid",       6),
    ("ren_pidx",       36),
    ("opd_valid",       6),
    ("opd_data",      768),
    ("opd_mask",       12),
    ("rpl_valid",       6),
    ("rpl_id",         48),
    ("rpl_cause",      12),
    ("prd_valid",       6),
    ("prd_bypass",     12),
)


def pack(values, width):
    word = 0
    for x, value in enumerate(values):
        word |= (int(value) & ((1 << width) - 1)) << (width * x)
    return word


def unpack(word, width, count):
    return [(word >> (width * x)) & ((1 << width) - 1) for x in range(count)]


def format_line(inputs, outputs):
    iss = inputs.iss
    values = {
        "core_rst_n":     inputs.core_rst_n,
        "iss_valid":      pack([op.valid for op in iss], 1),
        "iss_id":         pack([op.id for op in iss], 8),
        "iss_reissue":    pack([op.reissue for op in iss], 1),
        "iss_src_valid":  pack([op.src_valid[s] for op in iss for s in range(2)], 1),
        "iss_src_tag":    pack([op.src_tag[s] for op in iss for s in range(2)], 9),
        "iss_src_bypass": pack([op.src_bypass[s] for op in iss for s in range(2)], 1),
        "iss_dst_valid":  pack([op.dst_valid for op in iss], 1),
        "iss_dst_tag":    pack([op.dst_tag for op in iss], 9),
        "iss_pidx":       pack([op.pidx for op in iss], 6),
        "res_tag_valid":  pack(inputs.res_tag_valid, 1),
        "res_tag":        pack(inputs.res_tag, 9),
        "res_data":       pack(inputs.res_data, 64),
        "ren_valid":      pack(inputs.ren_valid, 1),
        "ren_pidx":       pack(inputs.ren_pidx, 6),
        "opd_valid":      pack(outputs.opd_valid, 1),
        "opd_data":       pack([d if m else 0 for d, m in zip(outputs.opd_data, outputs.opd_defined)], 64),
        "opd_mask":       pack(outputs.opd_defined, 1),
        "rpl_valid":      pack(outputs.rpl_valid, 1),
        "rpl_id":         pack(outputs.rpl_id, 8),
        "rpl_cause":      pack(outputs.rpl_cause, 2),
        "prd_valid":      pack(outputs.prd_valid, 1),
        "prd_bypass":     pack(outputs.prd_bypass, 1),
    }
    return " ".join(f"{values[name]:0{(width + 3) // 4}x}" for name, width in FIELDS)


def parse_line(line):
    words = line.split()
    if len(words) != len(FIELDS):
        raise ValueError(f"expected {len(FIELDS)} fields, found {len(words)}")
    return {name: int(word, 16) for (name, _), word in zip(FIELDS, words)}


# -----------------------------------------------------------------------------
# Stimulus helpers
# -----------------------------------------------------------------------------

def tag(bank, entry):
    return (bank << 6) | entry


class Stimulus:
    """Inputs by cycle, filled by the directed cases before the model runs."""

    def __init__(self, cycles):
        self.cycles = [CycleInputs() for _ in range(cycles)]

    def reset(self, first, last):
        for n in range(first, last + 1):
            self.cycles[n].core_rst_n = 0

    def issue(self, cycle, slot, op_id, sources=(), dst=None, reissue=0, pidx=0):
        op = self.cycles[cycle].iss[slot]
        op.valid, op.id, op.reissue, op.pidx = 1, op_id & 0xFF, reissue, pidx
        for s, (source_tag, bypass) in enumerate(sources):
            if source_tag is not None:
                op.src_valid[s], op.src_tag[s], op.src_bypass[s] = 1, source_tag, bypass
        if dst is not None:
            op.dst_valid, op.dst_tag = 1, dst

    def result(self, cycle, result_tag, value, lane=None):
        lane = bank_of(result_tag) if lane is None else lane
        self.cycles[cycle].res_tag_valid[lane] = 1
        self.cycles[cycle].res_tag[lane] = result_tag
        self.cycles[cycle + 1].res_data[lane] = value

    def lookup(self, cycle, slot, pidx):
        self.cycles[cycle].ren_valid[slot] = 1
        self.cycles[cycle].ren_pidx[slot] = pidx

    def fill(self, start, entries, rng):
        """Write entries 0 to entries-1 of every bank, one per lane and cycle."""
        for entry in range(entries):
            for bank in range(BANKS):
                self.result(start + entry, tag(bank, entry), rng.getrandbits(64))
        return start + entries + 1


def run_open(stimulus, held_stages):
    model = PrfModel(held_stages)
    lines = []
    for inputs in stimulus.cycles:
        outputs = model.outputs()
        lines.append((inputs, outputs))
        model.clock(inputs)
    return lines, model


# -----------------------------------------------------------------------------
# Closed-loop scheduler
# -----------------------------------------------------------------------------

class Scheduler:
    """Issues ops, returns their results and reissues replayed ops.

    Every slot writes the bank of its own lane. An op delivered in cycle n
    puts its result tag on its lane in cycle n and its data in cycle n+1,
    unless it is made late. Source registers are chosen near (expected on
    the bypass at OS) or far (expected in the file) after a per-entry habit,
    so that the predictor can learn it.
    """

    def __init__(self, rng, held_stages, entries=24, issue_rate=1.0, source_rate=0.9,
                 dst_rate=0.9, prediction="oracle", conflict_free=True, early_rate=0.0,
                 late_rate=0.0, wrong_bank_rate=0.0, reissue_delay=5):
        self.rng = rng
        self.held_stages = held_stages
        self.entries = entries
        self.issue_rate = issue_rate
        self.source_rate = source_rate
        self.dst_rate = dst_rate
        self.prediction = prediction
        self.conflict_free = conflict_free
        self.early_rate = early_rate
        self.late_rate = late_rate
        self.wrong_bank_rate = wrong_bank_rate
        self.reissue_delay = reissue_delay

        # a register is reused only after every reader of its last value
        self.reuse = entries * 4 // 5
        self.window = self.reuse - 6

        self.habit = [[rng.random() < 0.5 for _ in range(2)] for _ in range(64)]
        self.next_id = 0
        self.allocate = [0] * BANKS
        self.written_cycle = {}
        self.planned_pidx = [rng.randrange(64) for _ in range(SLOTS)]
        self.enabled = False
        self.clear()

    def clear(self):
        self.expect = dict(self.written_cycle)
        self.pending = set()
        self.in_flight = {}
        self.retry = [[] for _ in range(SLOTS)]
        self.tags = {}
        self.data = {}

    def filled(self, start):
        for bank in range(BANKS):
            for entry in range(self.entries):
                self.written_cycle[tag(bank, entry)] = start + entry + 1
        self.clear()

    # source choice
    def candidates(self, os_cycle, near):
        if near:
            low, high = os_cycle - self.held_stages, os_cycle
        else:
            low, high = os_cycle - self.window, os_cycle - 3
        return sorted(register for register, data_cycle in self.expect.items()
                      if low <= data_cycle <= high and (near or register not in self.pending))

    def choose_source(self, os_cycle, near):
        if self.early_rate and self.rng.random() < self.early_rate and self.pending:
            return self.rng.choice(sorted(self.pending))
        options = self.candidates(os_cycle, near) or self.candidates(os_cycle, not near)
        return self.rng.choice(options) if options else None

    def on_bypass(self, source_tag, os_cycle):
        d = self.expect.get(source_tag)
        return d is not None and os_cycle - self.held_stages <= d <= os_cycle

    def schedule_result(self, cycle, lane, result_tag):
        while lane in self.tags.get(cycle, {}):
            cycle += 1
        self.tags.setdefault(cycle, {})[lane] = result_tag
        self.data.setdefault(cycle + 1, {})[lane] = self.rng.getrandbits(64)
        return cycle + 1

    # one cycle
    def drive(self, cycle, outputs, inputs):
        if not self.enabled:
            return

        # outcomes of the group issued four cycles ago
        group = self.in_flight.pop(cycle - 4, [None] * SLOTS)
        for i, op in enumerate(group):
            if op is None:
                continue
            if outputs.opd_valid[i]:
                if op.dst_valid and bank_of(op.dst_tag) == i:
                    late = self.rng.randrange(1, 5) if self.rng.random() < self.late_rate else 0
                    data_cycle = self.schedule_result(cycle + late, i, op.dst_tag)
                    self.expect[op.dst_tag] = data_cycle
                    self.written_cycle[op.dst_tag] = data_cycle
                    self.pending.discard(op.dst_tag)
            elif outputs.rpl_valid[i]:
                self.retry[i].append((cycle + self.reissue_delay, op))

        # results
        for lane, result_tag in self.tags.pop(cycle, {}).items():
            if self.rng.random() < self.wrong_bank_rate:
                result_tag = tag((lane + 1 + self.rng.randrange(BANKS - 1)) % BANKS, result_tag & 0x3F)
            inputs.res_tag_valid[lane] = 1
            inputs.res_tag[lane] = result_tag
        for lane, value in self.data.pop(cycle, {}).items():
            inputs.res_data[lane] = value

        # issue group
        os_cycle = cycle + 3
        file_reads = [set() for _ in range(BANKS)]
        ops = [None] * SLOTS
        for i in range(SLOTS):
            ready = [entry for entry in self.retry[i] if entry[0] <= cycle and
                     all(not op_source or op_source not in self.pending for op_source in
                         [entry[1].src_tag[s] if entry[1].src_valid[s] else None for s in range(2)])]
            if ready:
                self.retry[i].remove(ready[0])
                op = ready[0][1]
                op = IssueSlot(1, op.id, 1, list(op.src_valid), list(op.src_tag), list(op.src_bypass),
                               op.dst_valid, op.dst_tag, op.pidx)
                ops[i] = op
                continue
            if self.rng.random() >= self.issue_rate:
                continue
            op = IssueSlot(valid=1, id=self.next_id, pidx=self.planned_pidx[i])
            self.next_id = (self.next_id + 1) & 0xFF
            for s in range(2):
                if self.rng.random() >= self.source_rate:
                    continue
                near = self.habit[op.pidx][s] != (self.rng.random() < 0.1)
                for _ in range(4):
                    source_tag = self.choose_source(os_cycle, near)
                    if source_tag is None:
                        break
                    bypass = self.predict(outputs, i, s, source_tag, os_cycle)
                    bank = bank_of(source_tag)
                    reads = file_reads[bank] | ({source_tag} if not bypass else set())
                    if not self.conflict_free or len(reads) <= 2:
                        file_reads[bank] = reads
                        op.src_valid[s], op.src_tag[s], op.src_bypass[s] = 1, source_tag, bypass
                        break
            if self.rng.random() < self.dst_rate:
                dst = self.allocate_register(i, cycle)
                if dst is not None:
                    if self.rng.random() < self.wrong_bank_rate:
                        dst = tag((i + 1) % BANKS, dst & 0x3F)
                    op.dst_valid, op.dst_tag = 1, dst
            ops[i] = op

        for i, op in enumerate(ops):
            if op is None:
                continue
            inputs.iss[i] = op
            if op.dst_valid and bank_of(op.dst_tag) == i:
                self.pending.add(op.dst_tag)
                self.expect[op.dst_tag] = cycle + 5
        self.in_flight[cycle] = ops

        # lookups for the next group
        self.planned_pidx = [self.rng.randrange(64) for _ in range(SLOTS)]
        for i in range(SLOTS):
            inputs.ren_valid[i] = 1
            inputs.ren_pidx[i] = self.planned_pidx[i]

    def predict(self, outputs, slot, source, source_tag, os_cycle):
        if self.prediction == "oracle":
            return int(self.on_bypass(source_tag, os_cycle))
        if self.prediction == "predictor":
            return outputs.prd_bypass[2 * slot + source] if outputs.prd_valid[slot] else 0
        return self.rng.randrange(2)

    def allocate_register(self, bank, cycle):
        for _ in range(self.entries):
            entry = self.allocate[bank]
            self.allocate[bank] = (entry + 1) % self.entries
            candidate = tag(bank, entry)
            busy = candidate in self.pending or self.written_cycle.get(candidate, -99) > cycle - self.reuse
            if not busy:
                return candidate
        return None


def run_closed(cycles, held_stages, scheduler, rng, reset_at=None, reset_length=0, on_cycle=None):
    """Run the model in loop with the scheduler; on_cycle may add directed inputs."""
    model = PrfModel(held_stages)
    lines = []
    stimulus = Stimulus(cycles + 1)
    stimulus.reset(0, 3)
    fill_start = 5
    fill_end = stimulus.fill(fill_start, scheduler.entries, rng)
    for n in range(cycles):
        inputs = stimulus.cycles[n]
        outputs = model.outputs()
        if n == fill_end:
            scheduler.filled(fill_start)
            scheduler.enabled = True
        if reset_at is not None and n == reset_at:
            scheduler.enabled = False
        scheduler.drive(n, outputs, inputs)
        if on_cycle is not None:
            on_cycle(n, inputs, outputs, scheduler)
        lines.append((inputs, outputs))
        model.clock(inputs)
    return lines, model


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload(held_stages):
    """Sustained conflict-free issue of six ops a cycle, then an idle window."""
    rng = random.Random(101)
    scheduler = Scheduler(rng, held_stages, entries=48, source_rate=1.0, prediction="oracle",
                          conflict_free=True)
    idle_from = 340

    def idle(n, inputs, outputs, sched):
        if n >= idle_from:
            inputs.iss = [IssueSlot() for _ in range(SLOTS)]
            inputs.ren_valid = [0] * SLOTS
            sched.in_flight.pop(n, None)

    lines, model = run_closed(360, held_stages, scheduler, rng, on_cycle=idle)
    steady = (80, idle_from)
    return lines, model, steady


def case_conflicts(held_stages):
    """Random groups with bank conflicts, shared ports and reissues."""
    rng = random.Random(202)
    scheduler = Scheduler(rng, held_stages, entries=16, issue_rate=0.85, prediction="predictor",
                          conflict_free=False)
    lines, model = run_closed(300, held_stages, scheduler, rng)
    return lines, model, None


def case_reissue_bypass_miss(held_stages):
    """A reissue reads every source from the file and trains nothing."""
    rng = random.Random(303)
    stimulus = Stimulus(80)
    stimulus.reset(0, 3)
    start = stimulus.fill(5, 8, rng)
    r1, r2, r3 = tag(1, 3), tag(2, 5), tag(3, 7)

    # predicted bypass with nothing on the bypass, then reissued
    t = start + 2
    stimulus.issue(t, 0, 0x10, [(r1, 1), (r2, 0)], pidx=9)
    stimulus.issue(t + 6, 0, 0x10, [(r1, 1), (r2, 0)], reissue=1, pidx=9)

    # denied op whose bypass source hits, then reissued after the result has aged out
    t = start + 12
    producer = tag(4, 2)
    stimulus.issue(t, 0, 0x20, [(tag(4, 0), 0)])
    stimulus.issue(t, 1, 0x21, [(tag(4, 1), 0)])
    stimulus.issue(t, 2, 0x22, [(tag(4, 4), 0), (producer, 1)], pidx=17)
    stimulus.result(t + 2, producer, 0x0123456789ABCDEF)
    stimulus.issue(t + 10, 2, 0x22, [(tag(4, 4), 0), (producer, 1)], reissue=1, pidx=17)

    # reissued source shares a port with a predicted-bypass source of another op
    t = start + 30
    stimulus.issue(t, 3, 0x30, [(r3, 1)], reissue=1, pidx=20)
    stimulus.issue(t, 4, 0x31, [(r3, 1)], pidx=21)
    stimulus.issue(t, 5, 0x32, [(r3, 1)], pidx=22)

    # lookups of the entries, before and after
    for n in (start + 1, start + 24, start + 40):
        for slot, pidx in enumerate((9, 17, 20, 21, 22, 0)):
            stimulus.lookup(n, slot, pidx)
    lines, model = run_open(stimulus, held_stages)
    return lines, model, None


def case_replayed_producer(held_stages):
    """Consumers of a denied producer, with its tag sent, and of a late result."""
    rng = random.Random(404)
    stimulus = Stimulus(100)
    stimulus.reset(0, 3)
    start = stimulus.fill(5, 8, rng)

    # producer in slot 2 denied by two one-read ops of its source bank
    t = start + 2
    destination = tag(2, 6)
    stimulus.issue(t, 0, 0x40, [(tag(5, 0), 0)])
    stimulus.issue(t, 1, 0x41, [(tag(5, 1), 0)])
    stimulus.issue(t, 2, 0x42, [(tag(5, 2), 0), (tag(5, 3), 0)], dst=destination)

    # consumers woken for a result that never comes, though its one-cycle lane
    # sends the tag before it sees the replay
    stimulus.result(t + 4, destination, 0xBAD0BAD0BAD0BAD0)
    stimulus.issue(t + 2, 0, 0x43, [(destination, 0)])
    stimulus.issue(t + 2, 1, 0x44, [(destination, 1)])
    stimulus.issue(t + 3, 3, 0x45, [(destination, 1), (tag(3, 1), 0)])
    stimulus.issue(t + 3, 4, 0x46, [(destination, 0), (destination, 1)])

    # producer reissued alone, its result, consumers at each age
    stimulus.issue(t + 8, 2, 0x42, [(tag(5, 2), 0), (tag(5, 3), 0)], dst=destination, reissue=1)
    value_cycle = t + 8 + 5
    stimulus.result(value_cycle - 1, destination, 0xFEEDFACECAFEF00D)
    for age, slot in zip(range(-1, 6), (0, 1, 3, 4, 5, 0, 1)):
        os_cycle = value_cycle + age
        stimulus.issue(os_cycle - 3, slot, 0x50 + age + 1, [(destination, int(0 <= age <= held_stages))])

    # late result: delivered producer whose result comes three cycles late
    t = start + 40
    late = tag(1, 4)
    stimulus.issue(t, 1, 0x60, [(tag(0, 1), 0)], dst=late)
    data_cycle = t + 5 + 3
    stimulus.result(data_cycle - 1, late, 0x1111222233334444)
    for shift in range(0, 6):
        stimulus.issue(t + 2 + shift, 5 if shift % 2 else 4, 0x61 + shift, [(late, 0), (late, 1)])
    lines, model = run_open(stimulus, held_stages)
    return lines, model, None


def case_producer_two_ahead(held_stages):
    """Results whose data cycle is o-4 to o for file and bypass predictions."""
    rng = random.Random(505)
    stimulus = Stimulus(110)
    stimulus.reset(0, 3)
    start = stimulus.fill(5, 8, rng)
    t = start + 2
    for lane in range(BANKS):
        register = tag(lane, 10 + lane)
        data_cycle = t + 8 + 12 * lane
        stimulus.issue(data_cycle - 5, lane, 0x70 + lane, [(tag(lane, 0), 0)], dst=register)
        stimulus.result(data_cycle - 1, register, rng.getrandbits(64))
        for age in range(0, 5):
            for bypass in (0, 1):
                slot = (lane + age + 3 * bypass) % SLOTS
                stimulus.issue(data_cycle + age - 3, slot, (age << 4) | (bypass << 3) | lane,
                               [(register, bypass)])
        # both copies of the bank read a register written on the read edge
        stimulus.issue(data_cycle - 1, (lane + 1) % SLOTS, 0xA0 + lane, [(register, 0), (tag(lane, 1), 0)])
    lines, model = run_open(stimulus, held_stages)
    return lines, model, None


def case_wrong_bank(held_stages):
    """Wrong-bank results and destinations beside correct ones."""
    rng = random.Random(606)
    stimulus = Stimulus(70)
    stimulus.reset(0, 3)
    start = stimulus.fill(5, 8, rng)
    t = start + 2
    register = tag(2, 5)

    # correct result on lane 2, wrong-bank result of the same tag on lane 4
    stimulus.result(t, register, 0xAAAA0000AAAA0000)
    stimulus.result(t + 1, register, 0xBBBB0000BBBB0000, lane=4)
    for age in range(0, 5):
        stimulus.issue(t - 1 + age, age % SLOTS, 0x80 + age, [(register, 1), (register, 0)])

    # wrong-bank result of an entry never written since fill, on every other lane
    for lane in range(BANKS):
        stimulus.result(t + 10 + lane, tag((lane + 3) % BANKS, 2), 0xC0DE000000000000 | lane, lane=lane)
        stimulus.issue(t + 10 + lane, lane, 0x90 + lane, [(tag((lane + 3) % BANKS, 2), 1)])
        stimulus.issue(t + 16 + lane, lane, 0x98 + lane, [(tag((lane + 3) % BANKS, 2), 0)])

    # wrong-bank destination clears no scoreboard bit
    stimulus.issue(t + 30, 1, 0xB0, [(tag(0, 0), 0)], dst=tag(3, 4))
    stimulus.issue(t + 32, 2, 0xB1, [(tag(3, 4), 0)])
    stimulus.issue(t + 30, 3, 0xB2, [(tag(1, 0), 0)], dst=tag(3, 5))
    stimulus.issue(t + 32, 4, 0xB3, [(tag(3, 5), 0)])
    lines, model = run_open(stimulus, held_stages)
    return lines, model, None


def case_core_reset(held_stages):
    """Core reset in mid-traffic, with an access at the first accepting edge."""
    rng = random.Random(707)
    scheduler = Scheduler(rng, held_stages, entries=16, issue_rate=0.9, prediction="predictor",
                          conflict_free=False, late_rate=0.05)
    reset_low, reset_high = 120, 124
    accept = reset_high + 1
    first_tag = tag(3, 9)

    def reset_traffic(n, inputs, outputs, sched):
        if reset_low <= n < reset_high:
            inputs.core_rst_n = 0
        if reset_low <= n <= reset_high:
            # ignored traffic, the scheduler is reset too
            for i in range(SLOTS):
                inputs.iss[i] = IssueSlot(1, 0xE0 + i, 0, [1, 1], [tag(i, 1), tag(i, 2)], [0, 1], 1, tag(i, 3), i)
                inputs.res_tag_valid[i] = 1
                inputs.res_tag[i] = tag(i, 4)
                inputs.res_data[i] = 0xDEAD000000000000 | i
                inputs.ren_valid[i] = 1
                inputs.ren_pidx[i] = i
            sched.clear()
        if n == accept:
            sched.enabled = True
            inputs.iss = [IssueSlot() for _ in range(SLOTS)]
            inputs.iss[0] = IssueSlot(1, 0xF0, 0, [1, 0], [tag(0, 1), 0], [0, 0], 1, tag(0, 3), 5)
            inputs.iss[1] = IssueSlot(1, 0xF1, 0, [1, 1], [tag(1, 4), tag(2, 1)], [0, 0], 0, 0, 6)
            inputs.res_tag_valid = [0] * SLOTS
            inputs.res_tag_valid[3] = 1
            inputs.res_tag[3] = first_tag
            inputs.ren_valid = [1] * SLOTS
            inputs.ren_pidx = [0, 1, 2, 3, 4, 5]
            sched.in_flight[n] = list(inputs.iss)
            sched.in_flight[n][2:] = [None] * 4
            sched.schedule_result(n, 3, first_tag)
            sched.tags.pop(n, None)
            sched.expect[first_tag] = n + 1
            sched.written_cycle[first_tag] = n + 1
            sched.planned_pidx = [0, 1, 2, 3, 4, 5]
        if n == accept + 1:
            inputs.res_data[3] = 0x5EED5EED5EED5EED
            inputs.iss[5] = IssueSlot(1, 0xF5, 0, [1, 0], [first_tag, 0], [1, 0], 0, 0, 7)
        if n == accept + 4:
            inputs.iss[4] = IssueSlot(1, 0xF6, 0, [1, 0], [first_tag, 0], [0, 0], 0, 0, 8)

    def drive(n, inputs, outputs, sched):
        reset_traffic(n, inputs, outputs, sched)

    lines, model = run_closed(260, held_stages, scheduler, rng, reset_at=reset_low, on_cycle=drive)
    return lines, model, None


def case_training(held_stages):
    """Training collisions and lookups on the training edge."""
    rng = random.Random(808)
    stimulus = Stimulus(90)
    stimulus.reset(0, 3)
    start = stimulus.fill(5, 8, rng)
    producer = tag(0, 12)

    # one entry named by several ops, lowest slot has source 1 invalid
    t = start + 2
    for step in range(4):
        cycle = t + 2 * step
        stimulus.result(cycle + 2, producer + step, rng.getrandbits(64))
        stimulus.issue(cycle, 1, 0x10 + step, [(producer + step, 1)], pidx=33)
        stimulus.issue(cycle, 2, 0x20 + step, [(producer + step, 1), (producer + step, 1)], pidx=33)
        stimulus.issue(cycle, 4, 0x30 + step, [(tag(4, 1), 0), (tag(4, 2), 1)], pidx=33)
        stimulus.issue(cycle, 0, 0x40 + step, [(tag(0, 2), 1), (tag(0, 3), 0)], reissue=1, pidx=33)

    # lookups of the entry in every cycle, one of them on each training edge
    for cycle in range(t, t + 16):
        stimulus.lookup(cycle, cycle % SLOTS, 33)
        stimulus.lookup(cycle, (cycle + 1) % SLOTS, 34)

    # distinct entries trained in one group, up and down
    t = start + 30
    for step in range(6):
        cycle = t + step
        stimulus.result(cycle + 2, tag(5, 20 + step), rng.getrandbits(64))
        for slot in range(SLOTS):
            bypass_source = tag(5, 20 + step) if slot % 2 == 0 else tag(slot, 1)
            stimulus.issue(cycle, slot, (step << 4) | slot, [(bypass_source, 1), (tag(slot, 2), 0)],
                           pidx=40 + slot)
    for cycle in range(t, t + 14):
        for slot in range(SLOTS):
            stimulus.lookup(cycle, slot, 40 + (slot + cycle) % SLOTS)
    lines, model = run_open(stimulus, held_stages)
    return lines, model, None


def case_random(held_stages):
    """Mixed random traffic with mispredictions, late and wrong-bank results."""
    rng = random.Random(909)
    scheduler = Scheduler(rng, held_stages, entries=20, issue_rate=0.7, prediction="random",
                          conflict_free=False, early_rate=0.05, late_rate=0.1, wrong_bank_rate=0.02,
                          reissue_delay=3)
    lines, model = run_closed(300, held_stages, scheduler, rng)
    return lines, model, None


CASES = (
    ("workload",            case_workload),
    ("conflicts",           case_conflicts),
    ("reissue_bypass_miss", case_reissue_bypass_miss),
    ("replayed_producer",   case_replayed_producer),
    ("producer_two_ahead",  case_producer_two_ahead),
    ("wrong_bank",          case_wrong_bank),
    ("core_reset",          case_core_reset),
    ("training",            case_training),
    ("random",              case_random),
)


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def summary(lines, first=0, last=None):
    window = lines[first:last]
    delivered = sum(sum(outputs.opd_valid) for _, outputs in window)
    replayed = sum(sum(outputs.rpl_valid) for _, outputs in window)
    return delivered, replayed, len(window)


def write_case(path, name, description, lines, held_stages, command):
    header = [
        f"# {name}.hex: {description}",
        f"# Generated by the Glaslyn-PRF reference model with: {command}",
        "# Do not edit. Regenerate with the command above.",
        f"# HELD_STAGES {held_stages}, {len(lines)} cycles",
        "#",
    ]
    header += ["# " + line if line else "#" for line in __doc__.split("Case file format")[1].strip().splitlines()[2:]]
    with open(path, "w", newline="\n") as handle:
        for line in header:
            handle.write(line.rstrip() + "\n")
        for inputs, outputs in lines:
            handle.write(format_line(inputs, outputs) + "\n")


def design_held_stages():
    """HELD_STAGES as the RTL package sets it."""
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "prf_pkg.sv")
    with open(package) as handle:
        found = re.search(r"parameter int HELD_STAGES\s*=\s*(\d+);", handle.read())
    if not found:
        raise SystemExit(f"HELD_STAGES not found in {package}")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Generate the glaslyn_prf test cases.")
    parser.add_argument("--held-stages", type=int, choices=(1, 2, 3),
                        help="default: the value in rtl/prf_pkg.sv")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    arguments = parser.parse_args()
    design = design_held_stages()
    if arguments.held_stages is None:
        arguments.held_stages = design

    command = "python3 model/gen_cases.py"
    if arguments.held_stages != design:
        command += f" --held-stages {arguments.held_stages}"
    os.makedirs(arguments.out, exist_ok=True)
    suffix = "" if arguments.held_stages == design else f"_h{arguments.held_stages}"

    for name, builder in CASES:
        lines, model, steady = builder(arguments.held_stages)
        path = os.path.join(arguments.out, f"{name}{suffix}.hex")
        write_case(path, name + suffix, builder.__doc__, lines, arguments.held_stages, command)
        delivered, replayed, cycles = summary(lines)
        counters = " ".join(f"{key}={value}" for key, value in model.counters.items())
        print(f"{name + suffix:24s} {cycles:4d} cycles  delivered {delivered:5d}  replayed {replayed:4d}  "
              f"{os.path.getsize(path):8d} bytes")
        print(f"{'':24s} counters at end: {counters}")
        if steady is not None:
            first, last = steady
            delivered, _, window = summary(lines, first, last)
            operands = sum(lines[n - 4][0].iss[i].src_valid[s]
                           for n in range(first, last) for i in range(SLOTS) for s in range(2)
                           if lines[n][1].opd_valid[i])
            print(f"FIGURE ops_per_cycle {delivered / window:.3f} (cycles {first} to {last - 1}, "
                  f"HELD_STAGES {arguments.held_stages})")
            print(f"FIGURE operands_per_cycle {operands / window:.3f}")


if __name__ == "__main__":
    main()
