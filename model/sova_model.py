#!/usr/bin/env python3
# sova_detector reference model

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

NUM_STATES = 16
PM_MODULUS = 1024
BM_MAX = 100
SUM_LIMIT = 511
EPOCH_WORDS = 32
# Hold steps come in laps of four epochs, after which the banks, passes and
# delay line of the RTL repeat.
LAP_STEPS = 4 * EPOCH_WORDS
LLR_LIMIT = 31
CODE_TOP = 7
DEAD_RECORD = (CODE_TOP << 5) | (CODE_TOP << 2)
SECTOR_MIN_PAIRS = 64
WINDOW_DEFAULT = 32
PAD_LATENCY_DEFAULT = 136
REVISIONS = ("base", "eco")

# compand table, lower edge of each code is also its value
COMPAND_VALUES = (0, 1, 2, 4, 6, 9, 14, 20)

# register addresses
ADDR_CTRL = 0x01
ADDR_CW_LEN = 0x02
ADDR_METRIC_SHIFT = 0x03
ADDR_TAP = (0x04, 0x05, 0x06, 0x07)
ADDR_PRED = (0x08, 0x09)
ADDR_CLEAR = 0x0B
ADDR_TABLE_COMMIT = 0x12
TABLE_ADDRESSES = (ADDR_METRIC_SHIFT,) + ADDR_TAP + ADDR_PRED

REGISTER_RESET = {
    ADDR_CTRL: 0x0000,
    ADDR_CW_LEN: 0x0080,
    ADDR_METRIC_SHIFT: 0x0002,
    0x04: 0x0010,
    0x05: 0x0010,
    0x06: 0x0030,
    0x07: 0x0030,
    0x08: 0x0000,
    0x09: 0x0000,
}
REGISTER_MASK = {
    ADDR_CTRL: 0x0001,
    ADDR_CW_LEN: 0x00FE,
    ADDR_METRIC_SHIFT: 0x0007,
    0x04: 0x003F,
    0x05: 0x003F,
    0x06: 0x003F,
    0x07: 0x003F,
    0x08: 0x003F,
    0x09: 0x003F,
}

# CTRL[1] llr_scale exists only in the ECO revision
CTRL_MASK_ECO = 0x0003


class ModelError(Exception):
    pass


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def compand(distance):
    code = 0
    while code < CODE_TOP and distance >= COMPAND_VALUES[code + 1]:
        code += 1
    return code


# 3/4 of the magnitude, rounded to nearest with ties away from zero
def scale_three_quarters(value):
    magnitude = (3 * abs(value) + 2) >> 2
    return -magnitude if value < 0 else magnitude


def extrinsic(bit, code, la, scale=False):
    value = COMPAND_VALUES[code]
    llr = value if bit == 0 else -value
    raw = llr - la
    if scale:
        raw = scale_three_quarters(raw)
    result = max(-LLR_LIMIT, min(LLR_LIMIT, raw))

    # the top code only says "at least", so never turn against the decision
    if code == CODE_TOP and ((bit == 0 and result < 0) or (bit == 1 and result > 0)):
        result = 0
    return result


def predecessor(state, candidate):
    bit3 = (state >> 1) & 1
    parity = (state ^ (state >> 3) ^ (state >> 2)) & 1
    return (bit3 << 3) | (candidate << 1) | parity


def alternates(bits5):
    return bits5 in (0b10101, 0b01010)


def alternates_short(bits4):
    return bits4 in (0b1010, 0b0101)


def below(a, b):
    return (a - b) % PM_MODULUS >= PM_MODULUS // 2


# trellis constants
PREDECESSOR = [[predecessor(s, c) for c in range(4)] for s in range(NUM_STATES)]

# branch pattern without the survivor bits, P[4:0] = {c0, c1, S[1], S[2], S[3]}
BRANCH_LOW = [
    [((c & 1) << 4) | ((c >> 1) << 3) | (((s >> 1) & 1) << 2) | (((s >> 2) & 1) << 1) | ((s >> 3) & 1)
     for c in range(4)]
    for s in range(NUM_STATES)
]

# survivor bits P[6:5] = {d0, d1} for d = {d1, d0}
SURVIVOR_HIGH = [((d & 1) << 6) | ((d >> 1) << 5) for d in range(4)]

RUN_OK = [not alternates(x >> 1) and not alternates(x & 31) for x in range(64)]

# ECO boundary mask on P[4:0], three transitions ending at a(2n) or a(2n+1)
BOUNDARY_OK = [not alternates_short(x >> 1) and not alternates_short(x & 15) for x in range(32)]


@dataclass
class TableConfig:
    taps: tuple = (16, 16, -16, -16)
    pred: tuple = (0, 0)
    shift: int = 6

    def whitened_target(self):
        t0, t1, t2, t3 = self.taps
        p1, p2 = self.pred
        return (
            32 * t0,
            32 * t1 - p1 * t0,
            32 * t2 - p1 * t1 - p2 * t0,
            32 * t3 - p1 * t2 - p2 * t1,
            -p1 * t3 - p2 * t2,
            -p2 * t3,
        )

    # noiseless whitened samples G({0, i}) of the 32 patterns with a(k-5) = 0
    def targets(self):
        taps_h = self.whitened_target()
        values = []
        for i in range(32):
            g = -taps_h[5]
            for j in range(5):
                g += taps_h[j] * (2 * ((i >> j) & 1) - 1)
            if abs(g) > 18432:
                raise ModelError(f"noiseless sample {g} out of range")
            values.append(g)
        return values

    def table(self):
        entries = []
        for g in self.targets():
            entry = g >> self.shift
            if not -2048 <= entry < 2048:
                raise ModelError(f"table entry {entry} exceeds 12 bits")
            entries.append(entry)
        return entries

    # entries whose shift drops a set bit
    def inexact(self):
        return [g % (1 << self.shift) != 0 for g in self.targets()]

    # Mirrored patterns share one entry, as in "Area Efficient and Low Power
    # Folding Viterbi Detector for EPRML Read Channels", section IV. G(q) of a
    # pattern with a(k-5) = 1 is -G({0, ~q}), so its reference is -T(~q) less
    # one where the entry is inexact.
    def references(self):
        entries = self.table()
        flags = self.inexact()
        return [entries[q] if q < 32 else -entries[~q & 31] - int(flags[~q & 31]) for q in range(64)]

    # references of a sector's first step, from the target without the predictor
    def raw_references(self):
        return TableConfig(self.taps, (0, 0), self.shift).references()


@dataclass
class SectorConfig:
    table: TableConfig
    copy: int
    cw_len: int
    apr_en: bool
    llr_scale: bool = False


@dataclass
class Sector:
    samples: list
    apriori: list = None
    pads_after: object = 0
    first_flag: bool = True
    cut: bool = False
    holds: dict = field(default_factory=dict)

    @property
    def pairs(self):
        return len(self.samples) // 2


@dataclass
class Write:
    pairs_taken: int
    address: int
    data: int


@dataclass
class SectorReport:
    config: SectorConfig
    first_step: int
    last_step: int
    error_energy: int = 0
    cw_count: int = 0
    sec_count: int = 0
    bit_errors: int = -1
    final_metrics: list = None
    final_best: int = -1
    holds: dict = field(default_factory=dict)


@dataclass
class Result:
    outputs: list = field(default_factory=list)
    decisions: list = field(default_factory=list)
    codes: list = field(default_factory=list)
    extrinsic: list = field(default_factory=list)
    sectors: list = field(default_factory=list)
    steps: int = 0
    max_sum_spread: int = 0
    max_sum_spread_step: int = -1
    max_pm_spread: int = 0
    boundary_steps: int = 0
    words: list = None


def sector_branch_metrics(samples, apriori, table_config, apr_en):
    y = np.asarray(samples, dtype=np.int64)
    p1, p2 = table_config.pred
    if y.min() < -128 or y.max() > 127:
        raise ModelError("sample outside 8 bits")

    # whiten the samples, leaving the first step raw
    z = 32 * y
    z[2:] -= p1 * y[1:-1] + p2 * y[:-2]
    if np.abs(z).max() > 12288:
        raise ModelError("whitened sample out of range")
    z_scaled = z >> table_config.shift

    # square the errors against the 64 references
    references = np.empty((len(y), 64), dtype=np.int64)
    references[:2] = table_config.raw_references()
    references[2:] = table_config.references()
    error = np.clip(z_scaled[:, None] - references, -31, 31)
    squares = (error * error) // 4

    # charge a priori costs for bit values 0 and 1
    if apr_en:
        la = np.asarray(apriori, dtype=np.int64)
        if la.min() < -32 or la.max() > 31:
            raise ModelError("a priori LLR outside 6 bits")
    else:
        la = np.zeros_like(y)
    cost = np.stack((np.maximum(-la, 0), np.maximum(la, 0)), axis=1)

    # add up the radix-4 branch metrics
    pattern = np.arange(128)
    bm = (squares[0::2][:, pattern >> 1] + squares[1::2][:, pattern & 63]
          + cost[0::2][:, (pattern >> 1) & 1] + cost[1::2][:, pattern & 1])
    return np.minimum(bm, BM_MAX)


class Detector:

    def __init__(self, window_bits=WINDOW_DEFAULT, pad_latency=PAD_LATENCY_DEFAULT, keep_words=False,
                 revision="base"):
        if window_bits % 2 or not 20 <= window_bits <= 48:
            raise ModelError("WINDOW_BITS must be even, 20 to 48")
        if revision not in REVISIONS:
            raise ModelError(f"revision must be one of {', '.join(REVISIONS)}")
        self.window_bits = window_bits
        self.pad_latency = pad_latency
        self.keep_words = keep_words
        self.revision = revision
        self.eco = revision == "eco"
        self.register_mask = dict(REGISTER_MASK)
        if self.eco:
            self.register_mask[ADDR_CTRL] = CTRL_MASK_ECO

    # registers

    def reset_registers(self):
        self.registers = dict(REGISTER_RESET)
        self.committed = self.table_config(self.registers)
        self.copy_tables = [self.committed, self.committed]
        self.cw_count = 0
        self.sec_count = 0

    @staticmethod
    def table_config(values):
        taps = tuple(signed(values[a], 6) for a in ADDR_TAP)
        pred = tuple(signed(values[a], 6) for a in ADDR_PRED)
        return TableConfig(taps, pred, values[ADDR_METRIC_SHIFT] + 4)

    def write_register(self, address, data):
        # The error energy is reported per sector, so CLEAR[2] has nothing to clear here.
        if address == ADDR_CLEAR:
            if data & 1:
                self.cw_count = 0
            if data & 2:
                self.sec_count = 0
            return False
        if address == ADDR_TABLE_COMMIT:
            return self.commit_tables(data)
        if address not in self.register_mask:
            return False
        self.registers[address] = data & self.register_mask[address]
        return False

    # Table registers are staged, so only a commit requests a rebuild.
    def commit_tables(self, data):
        if not data & 1:
            return False
        self.committed = self.table_config(self.registers)
        return True

    def apply_writes(self, pairs_taken):
        rebuild = False
        while self.write_index < len(self.writes) and self.writes[self.write_index].pairs_taken <= pairs_taken:
            write = self.writes[self.write_index]
            rebuild |= self.write_register(write.address, write.data)
            self.write_index += 1
        return rebuild

    def running_config(self, copy):
        cw_len = min(128, max(40, self.registers[ADDR_CW_LEN] & 0xFE))
        apr_en = bool(self.registers[ADDR_CTRL] & 1)
        llr_scale = bool(self.registers[ADDR_CTRL] & 2)
        return SectorConfig(self.copy_tables[copy], copy, cw_len, apr_en, llr_scale)

    # add-compare-select

    def start_values(self):
        alive = [s & 1 == 0 for s in range(NUM_STATES)]
        return [0] * NUM_STATES, [0] * NUM_STATES, alive, [0] * NUM_STATES

    def acs(self, bm, restart, run_en, cw_end, step, boundary=False):
        if restart:
            pm, pm_true, alive, choice = self.start_values()
        else:
            pm, pm_true, alive, choice = self.pm, self.pm_true, self.alive, self.choice
        new_pm = [0] * NUM_STATES
        new_true = [0] * NUM_STATES
        new_alive = [False] * NUM_STATES
        new_choice = [0] * NUM_STATES
        records = [DEAD_RECORD] * NUM_STATES

        for state in range(NUM_STATES):
            if cw_end and state & 1:
                continue

            # gather valid candidates
            valid = []
            for c in range(4):
                p = PREDECESSOR[state][c]
                if not alive[p]:
                    continue
                pattern = SURVIVOR_HIGH[choice[p]] | BRANCH_LOW[state][c]
                if run_en and not RUN_OK[pattern & 63]:
                    continue
                if boundary and not restart and not BOUNDARY_OK[pattern & 31]:
                    continue
                metric = bm[pattern]
                valid.append((c, (pm[p] + metric) % PM_MODULUS, pm_true[p] + metric))
            if not valid:
                continue

            # check the compared-sum bound
            low = high = valid[0][2]
            for v in valid:
                low = min(low, v[2])
                high = max(high, v[2])
            spread = high - low
            if spread > self.result.max_sum_spread:
                self.result.max_sum_spread = spread
                self.result.max_sum_spread_step = step
            if spread > SUM_LIMIT:
                raise ModelError(f"step {step} state {state}: compared sums differ by {spread}")

            # select by the modular compare, lowest candidate on a tie
            c_best, sigma_best, true_best = valid[0]
            for c, sigma, true_sum in valid[1:]:
                if below(sigma, sigma_best):
                    c_best, sigma_best, true_best = c, sigma, true_sum
            for c, sigma, _ in valid:
                if c != c_best and not (below(sigma_best, sigma) or (sigma == sigma_best and c_best < c)):
                    raise ModelError(f"step {step} state {state}: no winner")
            if true_best != low:
                raise ModelError(f"step {step} state {state}: modular compare disagrees")

            # find the distances to the best opposite decisions
            newer = older = None
            for c, sigma, _ in valid:
                distance = (sigma - sigma_best) % PM_MODULUS
                if (c >> 1) != (c_best >> 1) and (newer is None or distance < newer):
                    newer = distance
                if (c & 1) != (c_best & 1) and (older is None or distance < older):
                    older = distance
            code_newer = CODE_TOP if newer is None else compand(newer)
            code_older = CODE_TOP if older is None else compand(older)

            records[state] = (code_older << 5) | (code_newer << 2) | c_best
            new_pm[state] = sigma_best
            new_true[state] = true_best
            new_alive[state] = True
            new_choice[state] = c_best

        if not any(new_alive):
            raise ModelError(f"step {step}: every state is dead")
        self.pm, self.pm_true, self.alive, self.choice = new_pm, new_true, new_alive, new_choice

        # check the live metric spread
        live = [new_true[s] for s in range(NUM_STATES) if new_alive[s]]
        self.result.max_pm_spread = max(self.result.max_pm_spread, max(live) - min(live))
        return records

    def lowest_state(self, states):
        for s in states:
            if all(below(self.pm[s], self.pm[o]) or (self.pm[s] == self.pm[o] and s < o)
                   for o in states if o != s):
                return s
        raise ModelError("no best state")

    def best_state(self):
        return self.lowest_state([s for s in range(NUM_STATES) if self.alive[s]])

    # Entry e holds the best final state that differs from the best one in
    # state bit 3 - e, with the code of its metric gap.
    def end_entries(self):
        entries = []
        for bit in (8, 4, 2):
            others = [s for s in range(NUM_STATES) if self.alive[s] and (s ^ self.best) & bit]
            if not others:
                entries.append((0, CODE_TOP))
                continue
            state = self.lowest_state(others)
            entries.append((state, compand((self.pm[state] - self.pm[self.best]) % PM_MODULUS)))
        return entries

    def take_step(self, bm, restart, run_en, cw_end, pad, first, last, copy, boundary=False, scale=False):
        step = len(self.records)
        entries = self.end_entries() if restart else None
        records = self.acs(bm, restart, run_en, cw_end, step, boundary)
        if restart:
            self.entries[step] = entries
            for e, (state, code) in enumerate(entries):
                records[e] = (code << 4) | state
        stored = self.best if restart else 0
        self.best = self.best_state()
        self.records.append(records)
        self.flags.append((not pad, restart, last, first, stored, copy, scale))
        self.best_after.append(self.best)

    # Hold steps run only while the last real step of the sector before is on
    # its way to the output FIFO, which it reaches pad_latency steps later,
    # and they come in laps of LAP_STEPS. A lap begins while that step is
    # still on its way, and laps follow each other until it has arrived.
    def hold_steps_due(self, previous_end):
        if previous_end is None:
            return 0
        room = self.pad_latency - (len(self.records) - 1 - previous_end)
        laps = 0
        while room > 0:
            laps += 1
            room -= LAP_STEPS
        return laps * LAP_STEPS

    def word_value(self, step):
        records = self.records[step]
        valid, restart, last, first, stored, copy, scale = self.flags[step]
        value = 0
        for state in range(NUM_STATES):
            value |= records[state] << (8 * state)
        value |= int(valid) << 128
        value |= int(restart) << 129
        value |= int(last) << 130
        value |= int(first) << 131
        value |= stored << 132
        value |= copy << 136
        value |= int(scale) << 137
        return value

    # pass engines

    def run_pass(self, epoch):
        half = self.window_bits // 2
        top = EPOCH_WORDS * epoch + EPOCH_WORDS - 1
        bottom = EPOCH_WORDS * (epoch - 1) if epoch > 0 else EPOCH_WORDS * epoch
        state = self.best_after[top]
        trackers = []

        for m in range(top, bottom - 1, -1):
            records = self.records[m]
            restart = self.flags[m][1]
            record = records[state]
            choice = record & 3

            # compare trackers at step m
            code_low = code_high = CODE_TOP
            moved = []
            for tracker_state, code, compared in trackers:
                if (tracker_state ^ state) & 8 and code < code_high:
                    code_high = code
                if (tracker_state ^ state) & 4 and code < code_low:
                    code_low = code
                compared += 1
                if restart or compared == half:
                    continue
                moved.append((PREDECESSOR[tracker_state][records[tracker_state] & 3], code, compared))
            trackers = moved

            # start trackers on the single-flip paths, or on the end entries
            in_converge = m >= EPOCH_WORDS * epoch
            starting = not in_converge or m - EPOCH_WORDS * epoch < half
            if starting and restart:
                # The third entry goes into the second place of the store, so
                # it counts as compared once already.
                for e, (entry_state, code) in enumerate(self.entries[m]):
                    trackers.append((entry_state, code, int(e == 2)))
            elif starting:
                trackers.append((PREDECESSOR[state][choice ^ 2], (record >> 2) & 7, 0))
                trackers.append((PREDECESSOR[state][choice ^ 1], (record >> 5) & 7, 0))

            if len(trackers) > self.window_bits:
                raise ModelError(f"pass {epoch} holds {len(trackers)} trackers")
            if not in_converge:
                self.decoded[m] = ((state >> 2) & 1, (state >> 3) & 1, code_low, code_high)

            state = self.flags[m][4] if restart else PREDECESSOR[state][choice]

    # whole run

    def run(self, sectors, writes=()):
        self.reset_registers()
        self.result = Result()
        self.pm, self.pm_true, self.alive, self.choice = self.start_values()
        self.best = 0
        self.records = []
        self.flags = []
        self.best_after = []
        self.entries = {}
        self.decoded = {}
        self.writes = sorted(writes, key=lambda w: w.pairs_taken)
        self.write_index = 0
        pairs_taken = 0
        copy = 0
        pad_bm = [0] * 128
        rebuild = False
        previous_end = None

        for number, sector in enumerate(sectors):
            # A sector cut short by the next one's smp_first may be as short as one pair.
            if len(sector.samples) % 2 or sector.pairs < (1 if sector.cut else SECTOR_MIN_PAIRS):
                raise ModelError(f"sector {number}: fewer than {SECTOR_MIN_PAIRS} pairs")
            # A cutting pair that waits runs pad steps, but no full pad run follows a cut.
            if sector.cut and (number == len(sectors) - 1 or sector.pads_after == "full"):
                raise ModelError(f"sector {number}: a cut sector must be followed by the sector that cuts it")

            # apply writes issued up to the first pair, and swap to a rebuilt copy
            rebuild |= self.apply_writes(pairs_taken)
            if rebuild:
                copy ^= 1
                self.copy_tables[copy] = self.committed
                rebuild = False
            config = self.running_config(copy)
            report = SectorReport(config, len(self.records), -1)
            self.result.sectors.append(report)

            # compute the sector's branch metrics
            apriori = sector.apriori if sector.apriori is not None else [0] * len(sector.samples)
            bm_rows = sector_branch_metrics(sector.samples, apriori, config.table, config.apr_en).tolist()
            half_length = config.cw_len // 2

            # run the real steps, with the ECO boundary mask next to every codeword end
            # A cut sector has no last pair, so its last step ends a codeword
            # only where the codeword length puts an end.
            scale = config.llr_scale
            previous_cw_end = False
            for j in range(sector.pairs):
                if j > 0:
                    rebuild |= self.apply_writes(pairs_taken)
                    # A stall inside the hold window runs its laps of hold
                    # steps. They write no word and leave the sector's steps
                    # and outputs as they are, so only their number is kept.
                    holds = sector.holds.get(j, 0)
                    due = self.hold_steps_due(previous_end)
                    if holds == "fill":
                        holds = due
                    if holds not in (0, due):
                        raise ModelError(f"sector {number}: {holds} hold steps before pair {j}, where a stall "
                                         f"runs {due}")
                    if holds:
                        report.holds[j] = holds
                last = j == sector.pairs - 1 and not sector.cut
                cw_end = (j + 1) % half_length == 0 or last
                boundary = self.eco and j > 0 and (cw_end or previous_cw_end)
                self.take_step(bm_rows[j], j == 0, j > 0, cw_end, False, j == 0, last, copy, boundary, scale)
                self.result.boundary_steps += int(boundary)
                previous_cw_end = cw_end
                pairs_taken += 1
                self.cw_count += int(cw_end)
            self.sec_count += int(not sector.cut)
            report.last_step = len(self.records) - 1
            previous_end = report.last_step
            report.final_metrics = [self.pm[s] if self.alive[s] else None for s in range(NUM_STATES)]
            report.final_best = self.best
            report.cw_count = self.cw_count
            report.sec_count = self.sec_count

            # run the pad steps
            pads = sector.pads_after
            if number == len(sectors) - 1:
                pads = "full"
            if pads == "full":
                last_step = len(self.records) - 1
                pads = self.pad_latency
                while (last_step + pads) % EPOCH_WORDS != EPOCH_WORDS - 1:
                    pads += 1
            for k in range(pads):
                self.take_step(pad_bm, k == 0, False, False, True, False, False, copy, False, scale)

        self.result.steps = len(self.records)
        self.sectors = sectors
        self.trace()
        if self.keep_words:
            self.result.words = [self.word_value(n) for n in range(len(self.records))]
        return self.result

    def retrace(self, window_bits):
        if window_bits % 2 or not 20 <= window_bits <= 48:
            raise ModelError("WINDOW_BITS must be even, 20 to 48")
        self.window_bits = window_bits
        previous = self.result
        self.result = Result(sectors=previous.sectors, steps=previous.steps,
                             boundary_steps=previous.boundary_steps,
                             max_sum_spread=previous.max_sum_spread,
                             max_sum_spread_step=previous.max_sum_spread_step,
                             max_pm_spread=previous.max_pm_spread)
        self.trace()
        return self.result

    def trace(self):
        # run the pass of every complete epoch
        self.decoded = {}
        for epoch in range(len(self.records) // EPOCH_WORDS):
            self.run_pass(epoch)
        self.collect_outputs(self.sectors)

    def collect_outputs(self, sectors):
        result = self.result
        for number, sector in enumerate(sectors):
            report = result.sectors[number]
            taps = report.config.table.taps
            apriori = sector.apriori if report.config.apr_en and sector.apriori is not None \
                else [0] * len(sector.samples)
            bits = []
            real_steps = range(report.first_step, report.last_step + 1)
            for j, step in enumerate(real_steps):
                if step not in self.decoded:
                    raise ModelError(f"step {step} was never decoded")
                bit_low, bit_high, code_low, code_high = self.decoded[step]
                ext = []
                for bit, code, la in ((bit_low, code_low, apriori[2 * j]), (bit_high, code_high, apriori[2 * j + 1])):
                    ext.append(extrinsic(bit, code, la, report.config.llr_scale))
                bits += [bit_low, bit_high]
                first = j == 0
                last = step == report.last_step and not sector.cut
                word = (bit_high << 1) | bit_low
                word |= ((ext[1] & 63) << 6 | (ext[0] & 63)) << 2
                word |= int(first) << 14 | int(last) << 15
                result.outputs.append(word)
                result.decisions += [bit_low, bit_high]
                result.codes += [code_low, code_high]
                result.extrinsic += ext

            # sum the error energy over the sector
            # A cut sector's sum is dropped, and ERR keeps the last sector's.
            if sector.cut:
                report.error_energy = result.sectors[number - 1].error_energy if number else 0
                continue
            energy = 0
            levels = [-1, -1, -1] + [2 * b - 1 for b in bits]
            for k, sample in enumerate(sector.samples):
                estimate = sum(taps[i] * levels[k + 3 - i] for i in range(4))
                energy += (sample - estimate) ** 2
            report.error_energy = min(energy, (1 << 32) - 1)


# vector files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_case(stem):
    sectors = []
    current = None
    for value in read_hex(stem + ".in.hex"):
        y0 = signed(value, 8)
        y1 = signed(value >> 8, 8)
        la0 = signed(value >> 16, 6)
        la1 = signed(value >> 22, 6)
        first = (value >> 28) & 1
        last = (value >> 29) & 1
        pad_run = (value >> 30) & 1
        if current is not None and first:
            # smp_first inside a sector cuts it short
            current.cut = True
            sectors.append(current)
            current = None
        if current is None:
            current = Sector([], [], 0, bool(first))
        current.samples += [y0, y1]
        current.apriori += [la0, la1]
        if last:
            current.pads_after = "full" if pad_run else 0
            sectors.append(current)
            current = None
    if current is not None:
        raise ModelError("last sector has no smp_last")

    # pad steps counted before a sector start, where the case states them
    if os.path.exists(stem + ".pad.hex"):
        firsts = {}
        total = 0
        for number, sector in enumerate(sectors):
            firsts[total] = number
            total += sector.pairs
        for value in read_hex(stem + ".pad.hex"):
            pair = value & 0xFFFFF
            number = firsts.get(pair, 0)
            if number == 0 or sectors[number - 1].pads_after == "full":
                raise ModelError(f"pad steps stated before pair {pair}, which starts no sector after a counted wait")
            sectors[number - 1].pads_after = (value >> 20) & 0xFFF

    # pad and hold steps that a case's schedule gives before its sample pairs
    if os.path.exists(stem + ".sched.hex"):
        starts = []
        total = 0
        for sector in sectors:
            starts.append(total)
            total += sector.pairs
        for value in read_hex(stem + ".sched.hex"):
            pair = value & 0xFFFFF
            steps = (value >> 46) & 0xFFF
            if (value >> 20) & 3 or not steps:
                continue
            number = max(n for n, first in enumerate(starts) if first <= pair)
            if pair > starts[number]:
                sectors[number].holds[pair - starts[number]] = steps
            elif number == 0 or sectors[number - 1].pads_after == "full":
                raise ModelError(f"pad steps scheduled before pair {pair}, which starts the case or follows a full "
                                 f"pad run")
            else:
                sectors[number - 1].pads_after = steps
    writes = []
    for value in read_hex(stem + ".cfg.hex"):
        writes.append(Write(value >> 22, (value >> 16) & 0x3F, value & 0xFFFF))
    return sectors, writes


def main():
    parser = argparse.ArgumentParser(description="Run a vector case through the reference model.")
    parser.add_argument("stem", help="case path without suffix, e.g. tests/cases/workload")
    parser.add_argument("--window", type=int, default=WINDOW_DEFAULT)
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="base, or eco for the boundary run limit and CTRL[1] llr_scale")
    parser.add_argument("--words", help="write the decision words of every step to this file")
    args = parser.parse_args()

    sectors, writes = read_case(args.stem)
    print(f"{args.stem}: {len(sectors)} sectors, {sum(s.pairs for s in sectors)} pairs, {len(writes)} writes, "
          f"{args.revision} revision")
    detector = Detector(args.window, keep_words=bool(args.words), revision=args.revision)
    result = detector.run(sectors, writes)
    print(f"steps {result.steps}, largest compared-sum spread {result.max_sum_spread}, "
          f"largest live metric spread {result.max_pm_spread}")
    if args.words:
        with open(args.words, "w") as handle:
            for value in result.words:
                handle.write(f"{value:035x}\n")
    expected = read_hex(args.stem + ".out.hex")
    mismatches = sum(1 for a, b in zip(result.outputs, expected) if a != b)
    mismatches += abs(len(result.outputs) - len(expected))
    print(f"{len(expected)} output pairs compared, {mismatches} mismatches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
