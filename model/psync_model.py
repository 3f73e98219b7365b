import bisect
import math
import os
import re
from functools import lru_cache

import numpy as np

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "psync_pkg.sv")


def package_correlators(path=PACKAGE):
    with open(path) as f:
        found = re.findall(r"^\s*localparam\s+int\s+CORRELATORS\s*=\s*(\d+)\s*;", f.read(), re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{path}: expected one CORRELATORS line, found {len(found)}")
    value = int(found[0])
    if not 3 <= value <= 5:
        raise ValueError(f"{path}: CORRELATORS is {value}, outside 3 to 5")
    return value


PARTITIONS = 4

CODE_LENGTH = 10230
MSAMPLE_LAST = 131071
HISTORY_DUMPS = 32
EPOCHS = 8

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF

# samples from a dump strobe until its loop update is visible at the registers
LOOP_LATENCY = 40

REPLICA = [(8, 0), (6, 6), (0, 8), (-6, 6), (-8, 0), (-6, -6), (0, -8), (6, -6)]
WIPE_COS = [2, 1, -1, -2, -2, -1, 1, 2]
WIPE_SIN = [1, 2, 2, 1, -1, -2, -2, -1]
# angle of each (cos, sin) entry, 2^-16 cycle
WIPE_ANGLE = [4836, 11548, 21220, 27932, 37604, 44316, 53988, 60700]

# wipe-off residue, 2^-12 cycle: the angle of an odd and an even entry within its step of 512
RESIDUE_ODD = 210
RESIDUE_EVEN = 302

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

RESET_CORE = 1
RESET_SMP = 2
RESET_LOOP = 4

# rst_smp_n asserted 1 ns after the clk_smp edge that captures sample k at the pins, held 16 clk_core cycles:
# samples k-4 to k are still in the pipeline and are cleared with it, k+1 to k+8 are captured while the pin is
# low and k+9, k+10 while the two-stage synchronizer releases
RESET_CYCLES = 16
SMP_LOST_BEFORE = 4
SMP_LOST_AFTER = RESET_CYCLES // 2 + 2

# the first valid sample after rst_smp_n has stamp 5, because the partition captures it on the fifth clk_smp edge
# after the release. The testbench releases the power-up resets as if they had been asserted after sample -1.
STAMP_FIRST = 5
POWER_UP_RESET = -1


# a partition driven alone has no pipeline before it: sample n has the stamp n + 1
PARTITION_ORIGIN = -1

# rst_smp_n of a partition alone is asserted 1 ns after sample k is driven and held 16 clk_core cycles. Sample
# k-1 sits in the capture registers and is cleared before a slave takes it, and k to k+7 are driven while the pin
# is low, so k+8 is the first valid sample and has stamp 1.
PARTITION_LOST_BEFORE = 1
PARTITION_LOST_AFTER = RESET_CYCLES // 2 - 1


def partition_core_first(k, delay, slave):
    """First sample that a slave of a partition alone takes after rst_core_n, asserted delay clk_core edges after
    sample k is driven and held 16 clk_core cycles. With no delay the release comes just after the clk_smp edge
    that captures sample k+7, and with a delay of one in the second cycle of that sample, which only the odd
    slaves then take."""
    release = delay + RESET_CYCLES
    return k - 1 + (release + 1 - slave % 2) // 2


def stamp_origin(k):
    return k + SMP_LOST_AFTER + 1 - STAMP_FIRST

# top registers
ID = 0x000
CONTROL = 0x001
SLOT_LENGTH = 0x002
SLOT_COUNT = 0x003
CANCEL_CFG = 0x004
W0_RE = 0x005
W0_IM = 0x006
W1_RE = 0x007
W1_IM = 0x008
CORR_DROPS = 0x009
HISTORY_INDEX = 0x00A
HISTORY_DATA = 0x00B
VALID_EPOCHS = 0x00C
SLOT_TABLE = 0x100

# partition registers, offsets in the partition window
SLOTS_SERVED = 0x00
P_HISTORY_INDEX = 0x01
P_HISTORY_DATA = 0x02
MEAS_DROPS = 0x03
LOOP_GAINS = 0x04
CODE_BASE = 0x05
CARRIER_BASE = 0x06
SLAVE_CTRL = 0x10

CODE_BASE_RESET = 0x27627627


def partition_address(partition, offset):
    return 0x400 + 0x100 * partition + offset


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# code generators

def g1_step(g):
    f = ((g >> 13) ^ (g >> 12) ^ (g >> 11) ^ (g >> 1)) & 1
    return ((g << 1) & 0x3FFF) | f


def g2_step(g):
    f = ((g >> 13) ^ (g >> 4) ^ (g >> 2) ^ g) & 1
    return ((g << 1) & 0x3FFF) | f


def register_period(step, start):
    g = step(start)
    count = 1
    while g != start:
        g = step(g)
        count += 1
        if count > 20000:
            return None
    return count


@lru_cache(maxsize=None)
def gold_code(seed):
    g1 = 0x3FFF
    g2 = seed & 0x3FFF
    chips = np.zeros(CODE_LENGTH, dtype=np.int8)
    for k in range(CODE_LENGTH):
        chips[k] = ((g1 >> 13) ^ (g2 >> 13)) & 1
        g1 = g1_step(g1)
        g2 = g2_step(g2)
    return chips


# loop arithmetic

def cordic(prompt_i, prompt_q):
    def wrap18(v):
        return sext(v, 18)
    x = wrap18(prompt_i << 4)
    y = wrap18(prompt_q << 4)
    if x < 0:
        x = wrap18(-x)
        y = wrap18(-y)
        z = 32768
    else:
        z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = wrap18(x + (y >> i)), wrap18(y - (x >> i)), (z + CORDIC_ANGLES[i]) & MASK16
        else:
            x, y, z = wrap18(x - (y >> i)), wrap18(y + (x >> i)), (z - CORDIC_ANGLES[i]) & MASK16
    return z


def wipe_step(phase, residue):
    """Table entry and next residue for a sample taken at the NCO phase carrier_phase[31:20], either of which may
    be an array."""
    target = (phase - residue) & 0xFFF
    entry = target >> 9
    return entry, np.where(entry & 1, RESIDUE_ODD, RESIDUE_EVEN) - (target & 0x1FF)


# the next target less the next NCO phase, by target, for the sample loop
WIPE_FEEDBACK = [int(-wipe_step(target, 0)[1]) & 0xFFF for target in range(4096)]


def wipe_entries(phase, window=None):
    """Table entries of a run of samples from a start or dump sample, where the residue is 0, for the NCO phases
    carrier_phase[31:20]. A sample steps the residue only with its window open, since only those are accumulated."""
    phases = np.asarray(phase, dtype=np.int64).tolist()
    opened = [True] * len(phases) if window is None else np.asarray(window, dtype=bool).tolist()
    targets = []
    feedback = 0
    for x, open_ in zip(phases, opened):
        target = (x + feedback) & 0xFFF
        targets.append(target)
        if open_:
            feedback = WIPE_FEEDBACK[target]
        else:
            feedback = (target - x) & 0xFFF
    return np.array(targets, dtype=np.int64) >> 9


def code_error(early_i, early_q, late_i, late_q):
    early = early_i * early_i + early_q * early_q
    late = late_i * late_i + late_q * late_q
    return clamp((early - late) >> 4, -32768, 32767)


def pack_record(values):
    exponent = 0
    while exponent < 14 and not all(-512 <= (v >> exponent) <= 511 for v in values):
        exponent += 1
    word = exponent
    for v in values:
        word = (word << 10) | ((v >> exponent) & 0x3FF)
    return word


def unpack_record(word):
    exponent = word >> 60
    fields = [sext(word >> (50 - 10 * k), 10) for k in range(6)]
    return exponent, fields


def history_entry(meas_code, meas_carrier, meas_freq, meas_mref, corr_code, corr_carrier):
    value = meas_code & MASK24
    value = (value << 16) | (meas_carrier & MASK16)
    value = (value << 24) | (meas_freq & MASK24)
    value = (value << 20) | (meas_mref & 0xFFFFF)
    value = (value << 24) | (corr_code & MASK24)
    value = (value << 16) | (corr_carrier & MASK16)
    return value << 4


class Loop:
    def __init__(self, observed=None):
        self.carrier_frequency = 0
        self.carrier_offset = 0
        self.code_frequency = 0
        self.code_offset = 0
        # bits of carrier_frequency seen at 1 and at 0 by updates with LOOP_EN set, and then by those without
        self.observed = observed if observed is not None else [0, 0, 0, 0]

    def update(self, record, loop_en, gains):
        """One loop update, which returns theta, the prompt's angle against the NCO."""
        held = 0 if loop_en else 2
        self.observed[held] |= self.carrier_frequency
        self.observed[held + 1] |= ~self.carrier_frequency & MASK32
        _, (early_i, early_q, prompt_i, prompt_q, late_i, late_q) = unpack_record(record)
        theta = cordic(prompt_i, prompt_q)
        error = code_error(early_i, early_q, late_i, late_q)
        if loop_en:
            kp_c = gains & 15
            ki_c = (gains >> 4) & 15
            kp_d = (gains >> 8) & 15
            ki_d = (gains >> 12) & 15
            t = sext(theta, 16)
            self.carrier_frequency = (self.carrier_frequency + (t << ki_c)) & MASK32
            self.carrier_offset = (self.carrier_frequency + (t << kp_c)) & MASK32
            self.code_frequency = (self.code_frequency + (error << ki_d)) & MASK32
            self.code_offset = (self.code_frequency + (error << kp_d)) & MASK32
        else:
            self.carrier_offset = self.carrier_frequency
            self.code_offset = self.code_frequency
        return theta


# registers

TOP_RESET = {CONTROL: 0, SLOT_LENGTH: 260, SLOT_COUNT: 256, CANCEL_CFG: 0x408, HISTORY_INDEX: 0}


def partition_reset():
    values = {P_HISTORY_INDEX: 0, LOOP_GAINS: 0, CODE_BASE: CODE_BASE_RESET, CARRIER_BASE: 0}
    for s in range(SLAVES):
        values[SLAVE_CTRL + s] = 0
        values[SLAVE_SEED + s] = s + 1
    return values


def set_size(correlators):
    """Every figure that follows CORRELATORS, as the interface's table of sizes gives it."""
    global CORRELATORS, SLAVES, NETWORK_SLAVES, SLAVE_BLOCK, SLAVE_SEED, SLAVE_STATUS, CODE_OFFSET, CARRIER_OFFSET
    global PARTITION_INDEX_BITS, TOP_INDEX_BITS, ID_VALUE, TOP_MASK, PARTITION_MASK
    if not 3 <= correlators <= 5:
        raise ValueError(f"CORRELATORS is {correlators}, outside 3 to 5")
    CORRELATORS = correlators
    SLAVES = 2 * correlators
    NETWORK_SLAVES = PARTITIONS * SLAVES
    slave_bits = (SLAVES - 1).bit_length()
    id_bits = (NETWORK_SLAVES - 1).bit_length()

    # slave blocks of the partition window, 2^slave_bits words apart from SLAVE_CTRL
    SLAVE_BLOCK = 1 << slave_bits
    SLAVE_SEED = SLAVE_CTRL + SLAVE_BLOCK
    SLAVE_STATUS = SLAVE_CTRL + 2 * SLAVE_BLOCK
    CODE_OFFSET = SLAVE_CTRL + 3 * SLAVE_BLOCK
    CARRIER_OFFSET = SLAVE_CTRL + 4 * SLAVE_BLOCK

    # history indices: {slave, dump[4:0], word} and {id, epoch[2:0], word[1:0]}
    PARTITION_INDEX_BITS = slave_bits + 6
    TOP_INDEX_BITS = id_bits + 5

    ID_VALUE = 0x50530000 | (PARTITIONS << 8) | CORRELATORS
    TOP_MASK = {CONTROL: 0x7, SLOT_LENGTH: 0xFFFF, SLOT_COUNT: 0x1FF, CANCEL_CFG: 0xF0F,
                HISTORY_INDEX: (1 << TOP_INDEX_BITS) - 1}
    PARTITION_MASK = {P_HISTORY_INDEX: (1 << PARTITION_INDEX_BITS) - 1, LOOP_GAINS: 0xFFFF, CODE_BASE: MASK32,
                      CARRIER_BASE: MASK32}
    for s in range(SLAVES):
        PARTITION_MASK[SLAVE_CTRL + s] = 0x7FFFF
        PARTITION_MASK[SLAVE_SEED + s] = 0x3FFF


set_size(package_correlators())


def register_reset():
    state = {addr: value for addr, value in TOP_RESET.items()}
    for p in range(PARTITIONS):
        for offset, value in partition_reset().items():
            state[partition_address(p, offset)] = value
    return state


def writable_mask(addr):
    region = addr >> 8
    if region == 0:
        return TOP_MASK.get(addr & 0xFF)
    if 4 <= region <= 3 + PARTITIONS:
        return PARTITION_MASK.get(addr & 0xFF)
    return None


class RegisterTimeline:
    def __init__(self, writes, loop_resets):
        self.times = [-1]
        self.states = [register_reset()]
        actions = [(k, 0, addr, data) for k, addr, data in writes]
        actions += [(k, 1, None, None) for k in loop_resets]
        state = dict(self.states[0])
        for k, kind, addr, data in sorted(actions, key=lambda a: (a[0], a[1])):
            if kind == 1:
                state = register_reset()
            else:
                mask = writable_mask(addr)
                if mask is None:
                    continue
                state = dict(state)
                state[addr] = data & mask
            self.times.append(k)
            self.states.append(state)

    def at(self, sample):
        return self.states[bisect.bisect_right(self.times, sample) - 1]


class SlotTable:
    def __init__(self, writes):
        self.writes = sorted([(k, addr & 0xFF, data & MASK32) for k, addr, data in writes if addr >> 8 == 1])
        self.position = 0
        self.words = {}

    def advance(self, sample):
        while self.position < len(self.writes) and self.writes[self.position][0] <= sample:
            _, index, data = self.writes[self.position]
            self.words[index] = data
            self.position += 1


def window_mask(word):
    mask = 0
    for entry in range(4):
        byte = (word >> (8 * entry)) & 0xFF
        if byte & 0x80:
            mask |= 1 << (byte & 0x3F)
    return mask


class Block:
    """Sample-domain model of psync, driven by a sample stream and timed register actions."""

    def __init__(self, stream, writes, resets, ready_changes=()):
        self.fe_i = stream["fe_i"]
        self.fe_q = stream["fe_q"]
        self.mod_chip = stream["mod_chip"]
        self.mod_epoch = stream["mod_epoch"]
        self.mod_phase = stream["mod_phase"]
        self.length = len(self.fe_i)
        self.writes = sorted(writes, key=lambda w: w[0])
        self.resets = sorted(resets)
        self.ready_changes = sorted(ready_changes)
        loop_resets = [k for k, mask in self.resets if mask & RESET_LOOP]
        self.registers = RegisterTimeline(self.writes, loop_resets)
        self.smp_resets = [k for k, mask in self.resets if mask & RESET_SMP]
        # rst_smp_n returns every slave to idle from the first sample that it clears
        self.smp_stops = [max(0, k - SMP_LOST_BEFORE) for k in self.smp_resets]
        self.core_resets = [k for k, mask in self.resets if mask & RESET_CORE]
        self.core_stops = {}
        self.loop_resets = loop_resets

    # top: canceller, scheduler and broadcast

    def run_top(self):
        n_total = self.length
        valid = np.ones(n_total, dtype=bool)
        valid[:POWER_UP_RESET + SMP_LOST_AFTER + 1] = False
        self.origins = [stamp_origin(POWER_UP_RESET)]
        for k in self.smp_resets:
            valid[max(0, k - SMP_LOST_BEFORE):k + SMP_LOST_AFTER + 1] = False
            self.origins.append(stamp_origin(k))
        self.valid = valid
        self.era = np.zeros(n_total, dtype=np.int32)
        for k in self.smp_resets:
            self.era[max(0, k - SMP_LOST_BEFORE):] += 1

        res_i = np.zeros(n_total, dtype=np.int8)
        res_q = np.zeros(n_total, dtype=np.int8)
        msample = np.full(n_total, MSAMPLE_LAST, dtype=np.int32)
        windows = np.zeros(n_total, dtype=np.uint64)
        weights = np.zeros((4, n_total), dtype=np.int32)
        epoch_of = np.full(n_total, -1, dtype=np.int64)

        slots = SlotTable(self.writes)
        smp_reset_set = {max(0, k - SMP_LOST_BEFORE) for k in self.smp_resets}
        mask_cache = {}

        w0r = w0i = w1r = w1i = 0
        r1r = r1i = r2r = r2i = 0
        e1r = e1i = 0
        m = MSAMPLE_LAST
        latest_epoch = -1
        cancel_en = adapt = False
        step = 8
        rq_shift = 4
        sched_en = False
        slot_length = 260
        slot_count = 256
        fe_i, fe_q = self.fe_i, self.fe_q
        mod_chip, mod_epoch, mod_phase = self.mod_chip, self.mod_epoch, self.mod_phase
        self.epochs = []

        for n in range(n_total):
            if n in smp_reset_set:
                w0r = w0i = w1r = w1i = 0
                r1r = r1i = r2r = r2i = 0
                e1r = e1i = 0
                m = MSAMPLE_LAST
                latest_epoch = -1
                cancel_en = adapt = False
                step = 8
                rq_shift = 4
                sched_en = False
                slot_length = 260
                slot_count = 256
            if not valid[n]:
                weights[:, n] = (w0r, w0i, w1r, w1i)
                continue

            if mod_epoch[n]:
                m = 0
                latest_epoch = n
                self.epochs.append(n)
                regs = self.registers.at(n)
                control = regs[CONTROL]
                sched_en = bool(control & 1)
                cancel_en = bool(control & 2)
                adapt = bool(control & 4)
                step = regs[CANCEL_CFG] & 15
                rq_shift = (regs[CANCEL_CFG] >> 8) & 15
                slot_length = regs[SLOT_LENGTH]
                slot_count = regs[SLOT_COUNT]
            elif m < MSAMPLE_LAST:
                m += 1
            msample[n] = m
            epoch_of[n] = latest_epoch

            # canceller
            c = -1 if mod_chip[n] else 1
            tr, ti = REPLICA[mod_phase[n]]
            rr, ri = c * tr, c * ti
            xr, xi = int(fe_i[n]), int(fe_q[n])
            yr = (w0r * rr - w0i * ri + w1r * r1r - w1i * r1i) >> 8
            yi = (w0r * ri + w0i * rr + w1r * r1i + w1i * r1r) >> 8
            if cancel_en:
                er = clamp(xr - yr, -8192, 8191)
                ei = clamp(xi - yi, -8192, 8191)
            else:
                er, ei = xr, xi
            weights[:, n] = (w0r, w0i, w1r, w1i)
            if cancel_en and adapt:
                w0r = clamp(w0r + ((e1r * r1r + e1i * r1i) >> step), -524288, 524287)
                w0i = clamp(w0i + ((e1i * r1r - e1r * r1i) >> step), -524288, 524287)
                w1r = clamp(w1r + ((e1r * r2r + e1i * r2i) >> step), -524288, 524287)
                w1i = clamp(w1i + ((e1i * r2r - e1r * r2i) >> step), -524288, 524287)
            r2r, r2i = r1r, r1i
            r1r, r1i = rr, ri
            e1r, e1i = er, ei
            res_i[n] = clamp(er >> rq_shift, -8, 7)
            res_q[n] = clamp(ei >> rq_shift, -8, 7)

            # scheduler
            if sched_en and m < MSAMPLE_LAST:
                slot = m // slot_length
                if slot < slot_count:
                    slots.advance(n)
                    # the table has no reset value, so a word read before it is written is undefined
                    if slot not in slots.words:
                        raise ValueError(f"sample {n} reads slot table word {slot}, which is never written before it")
                    word = slots.words[slot]
                    mask = mask_cache.get(word)
                    if mask is None:
                        mask = window_mask(word)
                        mask_cache[word] = mask
                    windows[n] = mask

        self.res_i = res_i
        self.res_q = res_q
        self.msample = msample
        self.windows = windows
        self.weights = weights
        self.epoch_of = epoch_of

    # partitions

    def run_slaves(self):
        valid_index = np.flatnonzero(self.valid)
        self.valid_index = valid_index
        v_res_i = self.res_i[valid_index].astype(np.int64)
        v_res_q = self.res_q[valid_index].astype(np.int64)
        v_msample = self.msample[valid_index]
        v_windows = self.windows[valid_index]
        v_epoch = self.mod_epoch[valid_index].astype(bool)
        epoch_positions = np.flatnonzero(v_epoch & (self.msample[valid_index] == 0))
        cos_table = np.array(WIPE_COS, dtype=np.int64)
        sin_table = np.array(WIPE_SIN, dtype=np.int64)

        self.dumps = []
        self.active = {}
        self.frequency_bits = {}
        for p in range(PARTITIONS):
            for s in range(SLAVES):
                network_id = SLAVES * p + s
                window = ((v_windows >> np.uint64(network_id)) & np.uint64(1)).astype(bool)
                self._run_slave(p, s, window, valid_index, v_res_i, v_res_q, v_msample,
                                epoch_positions, cos_table, sin_table)
        self.dumps.sort(key=lambda d: (d["sample"], d["partition"], d["slave"]))

    def _stop_positions(self, p, s, valid_index):
        """Valid positions at which the slave is forced idle: core and smp resets and ENABLE cleared."""
        stops = list(self.smp_stops)
        for k in self.core_resets:
            stops.append(self.core_stops[k][s] if k in self.core_stops else k)
        ctrl_addr = partition_address(p, SLAVE_CTRL + s)
        times = self.registers.times
        states = self.registers.states
        for i in range(1, len(times)):
            if not (states[i][ctrl_addr] & 1) and (states[i - 1][ctrl_addr] & 1):
                stops.append(times[i])
        return sorted(np.searchsorted(valid_index, stops).tolist())

    def _run_slave(self, p, s, window, valid_index, v_res_i, v_res_q, v_msample,
                   epoch_positions, cos_table, sin_table):
        ctrl_addr = partition_address(p, SLAVE_CTRL + s)
        stops = self._stop_positions(p, s, valid_index)
        n_valid = len(valid_index)
        key = (p, s)
        self.active[key] = []
        self.frequency_bits[key] = [0, 0, 0, 0]
        loop = Loop(self.frequency_bits[key])
        loop_events = []
        position = 0

        def next_stop(after):
            i = bisect.bisect_right(stops, after)
            return stops[i] if i < len(stops) else n_valid

        while True:
            # arm at the next epoch with ENABLE set
            start = None
            for e in epoch_positions[np.searchsorted(epoch_positions, position):]:
                regs = self.registers.at(int(valid_index[e]))
                ctrl = regs[ctrl_addr]
                if not ctrl & 1:
                    continue
                target = (ctrl >> 2) & 0x1FFFF
                # first sample at or after the epoch whose msample equals START
                limit = min(n_valid, e + target + 2)
                hits = np.flatnonzero(v_msample[e:limit] == target)
                if len(hits) == 0:
                    continue
                candidate = e + int(hits[0])
                if next_stop(e) <= candidate:
                    position = next_stop(e)
                    start = "retry"
                    break
                start = candidate
                break
            if start == "retry":
                continue
            if start is None:
                return

            stop = next_stop(start)
            regs = self.registers.at(int(valid_index[start]))
            seed = regs[partition_address(p, SLAVE_SEED + s)]
            chips = gold_code(seed)
            amplitude = 1 - 2 * chips.astype(np.int64)
            self.active[key].append([int(valid_index[start]), None])

            segment_start = start
            code_phase = 0
            carrier_phase = 0
            loop = self._loop_state_at(loop, loop_events, int(valid_index[start]))
            steering = (loop.code_offset, loop.carrier_offset)
            while True:
                sample = int(valid_index[segment_start])
                regs = self.registers.at(sample)
                code_rate = (regs[partition_address(p, CODE_BASE)] + steering[0]) & MASK32
                carrier_rate = (regs[partition_address(p, CARRIER_BASE)] + steering[1]) & MASK32
                if code_rate == 0:
                    raise ValueError("code rate of zero")
                span = -(-(CODE_LENGTH * (1 << 32) - code_phase) // code_rate)
                dump_position = segment_start + span
                end = min(dump_position, stop, n_valid)
                count = end - segment_start
                offsets = np.arange(count, dtype=np.int64)
                total = code_phase + code_rate * offsets
                chip_index = total >> 32
                phase = total & MASK32
                upper = (phase >> 31).astype(bool)
                carrier = (carrier_phase + carrier_rate * offsets) & MASK32
                open_ = window[segment_start:end]
                q = wipe_entries(carrier >> 20, open_)
                ri = v_res_i[segment_start:end]
                rq = v_res_q[segment_start:end]
                wi = ri * cos_table[q] + rq * sin_table[q]
                wq = rq * cos_table[q] - ri * sin_table[q]
                prompt = amplitude[chip_index]
                next_chip = amplitude[(chip_index + 1) % CODE_LENGTH]
                previous_chip = amplitude[(chip_index - 1) % CODE_LENGTH]
                early = np.where(upper, next_chip, prompt)
                late = np.where(upper, prompt, previous_chip)
                wi = np.where(open_, wi, 0)
                wq = np.where(open_, wq, 0)
                # the prompt wiped off at the NCO phase itself, against which the cases measure a carrier
                rotation = np.exp(-2j * math.pi * carrier / 2**32)
                exact = complex(np.sum(np.where(open_, prompt * (ri + 1j * rq) * rotation, 0)))
                sums = [int(np.sum(wi * early)), int(np.sum(wq * early)),
                        int(np.sum(wi * prompt)), int(np.sum(wq * prompt)),
                        int(np.sum(wi * late)), int(np.sum(wq * late))]
                if stop <= dump_position and stop < n_valid:
                    self.active[key][-1][1] = int(valid_index[stop])
                    position = stop
                    break
                if dump_position >= n_valid:
                    return
                values = [sext(v, 24) for v in sums]
                record = pack_record(values)
                code_phase = (code_phase + code_rate * span) & MASK32
                carrier_phase = (carrier_phase + carrier_rate * span) & MASK32
                dump_sample = int(valid_index[dump_position])
                reference = int(self.epoch_of[dump_sample])
                if reference < 0:
                    raise ValueError(f"dump of partition {p} slave {s} at sample {dump_sample} "
                                     f"has no master epoch since rst_smp_n")
                origin = self.origins[int(self.era[dump_sample])]
                dump = {
                    "sample": dump_sample, "partition": p, "slave": s, "id": SLAVES * p + s,
                    "record": record, "values": values,
                    "code_phase": code_phase, "carrier_phase": carrier_phase,
                    "reference": reference, "mphase": int(self.mod_phase[dump_sample]), "exact_prompt": exact,
                    "era": int(self.era[dump_sample]),
                }
                regs = self.registers.at(dump_sample)
                ctrl = regs[ctrl_addr]
                gains = regs[partition_address(p, LOOP_GAINS)]
                carrier_base = regs[partition_address(p, CARRIER_BASE)]
                loop = self._loop_state_at(loop, loop_events, dump_sample)
                # the rates loaded at this dump come from the previous record's loop update
                steering = (loop.code_offset, loop.carrier_offset)
                theta = loop.update(record, bool(ctrl & 2), gains)
                dump["meas_code"] = (((dump_sample - origin) & 0x1FFFF) << 7) | (code_phase >> 25)
                dump["meas_carrier"] = ((carrier_phase >> 16) + theta) & MASK16
                dump["meas_freq"] = ((carrier_base + loop.carrier_offset) & MASK32) >> 8
                dump["meas_mref"] = (dump["mphase"] << 17) | ((reference - origin) & 0x1FFFF)
                dump["code_offset"] = loop.code_offset
                dump["carrier_offset"] = loop.carrier_offset
                loop_events.append((dump_sample, dump))
                self.dumps.append(dump)
                segment_start = dump_position

    def _loop_state_at(self, loop, loop_events, sample):
        """Apply loop resets that fall between the last loop update and this sample."""
        last = loop_events[-1][0] if loop_events else -1
        for k in self.loop_resets:
            if last < k <= sample:
                loop = Loop(loop.observed)
        return loop

    # combiner

    def run_combiner(self, contention=60):
        self.measurements = list(self.dumps)
        count = [0] * NETWORK_SLAVES
        pointer = [0] * NETWORK_SLAVES
        entries = {}
        self.entry_writes = []
        self.combiner_states = []
        corrections = []
        loop_resets = list(self.loop_resets)
        reset_index = 0
        for d in self.measurements:
            formed = d["sample"] + LOOP_LATENCY // 2
            while reset_index < len(loop_resets) and loop_resets[reset_index] <= d["sample"]:
                count = [0] * NETWORK_SLAVES
                pointer = [0] * NETWORK_SLAVES
                self.combiner_states.append((loop_resets[reset_index], None, None, None))
                reset_index += 1
            i = d["id"]
            meas_code = d["meas_code"]
            meas_mref = d["meas_mref"]
            corr_code = ((((meas_code >> 7) - (meas_mref & 0x1FFFF)) & 0x1FFFF) << 7) | (meas_code & 0x7F)
            corr_carrier = (d["meas_carrier"] - ((meas_mref >> 17) << 13)) & MASK16
            entry = history_entry(meas_code, d["meas_carrier"], d["meas_freq"], meas_mref, corr_code, corr_carrier)
            if count[i] >= 1:
                previous = entries[(i, (pointer[i] - 1) & 7)]
                previous_carrier = (previous["entry"] >> 4) & MASK16
                corr_freq = sext((corr_carrier - previous_carrier) & MASK16, 16) & MASK24
                corrections.append({
                    "id": i, "code": corr_code, "carrier": corr_carrier, "freq": corr_freq,
                    "sample": d["sample"], "formed": formed, "flags": 0,
                })
            written = {"entry": entry, "sample": d["sample"], "era": d["era"], "id": i}
            entries[(i, pointer[i])] = written
            self.entry_writes.append((d["sample"], i, pointer[i], written))
            pointer[i] = (pointer[i] + 1) & 7
            count[i] = min(count[i] + 1, EPOCHS)
            self.combiner_states.append((d["sample"], i, count[i], pointer[i]))
        self.corrections = corrections
        self._flag_corrections(contention)

    def _ready_at(self, sample):
        level = 1
        for k, value in self.ready_changes:
            if k <= sample:
                level = value
        return level

    def _flag_corrections(self, contention):
        formed = [c["formed"] for c in self.corrections]
        held_until = None
        for index, c in enumerate(self.corrections):
            neighbours = [f for j, f in enumerate(formed) if j != index and abs(f - c["formed"]) < contention]
            ready = self._ready_at(c["formed"])
            if not ready:
                release = next((k for k, v in self.ready_changes if k > c["formed"] and v), None)
                if held_until is not None and c["formed"] < held_until:
                    c["flags"] |= MUST_DROP
                else:
                    c["flags"] |= HELD
                    held_until = release if release is not None else 1 << 62
                continue
            if held_until is not None and c["formed"] < held_until + contention:
                c["flags"] |= DROPPABLE
                continue
            earlier = [f for f in neighbours if f <= c["formed"]]
            if earlier:
                c["flags"] |= DROPPABLE
            elif not neighbours:
                c["flags"] |= TIMED

    # queries at a sample time, for register reads

    def partition_record(self, p, s, position, sample):
        value = None
        pointer = 0
        events = [(k, 0, None) for k in self.core_resets if k < sample]
        events += [(d["sample"], 1, d) for d in self.dumps if d["partition"] == p and d["slave"] == s and d["sample"] < sample]
        for k, kind, d in sorted(events, key=lambda e: (e[0], e[1])):
            if kind == 0:
                pointer = 0
            else:
                if pointer == position:
                    value = d["record"]
                pointer = (pointer + 1) % HISTORY_DUMPS
        return value

    def write_pointer(self, p, s, sample):
        pointer = 0
        events = [(k, 0) for k in self.core_resets if k < sample]
        events += [(d["sample"], 1) for d in self.dumps if d["partition"] == p and d["slave"] == s and d["sample"] < sample]
        for k, kind in sorted(events):
            pointer = 0 if kind == 0 else (pointer + 1) % HISTORY_DUMPS
        return pointer

    def slave_active(self, p, s, sample):
        for begin, end in self.active[(p, s)]:
            if begin <= sample and (end is None or sample < end):
                return True
        return False

    def loop_offsets(self, p, s, sample):
        code_offset = carrier_offset = 0
        events = [(k, 0, None) for k in self.loop_resets if k < sample]
        events += [(d["sample"], 1, d) for d in self.dumps
                   if d["partition"] == p and d["slave"] == s and d["sample"] < sample]
        for k, kind, d in sorted(events, key=lambda e: (e[0], e[1])):
            if kind == 0:
                code_offset = carrier_offset = 0
            else:
                code_offset = d["code_offset"]
                carrier_offset = d["carrier_offset"]
        return code_offset, carrier_offset

    def combiner_entry(self, network_id, epoch, sample):
        value = None
        for k, i, position, written in self.entry_writes:
            if k >= sample:
                break
            if i == network_id and position == epoch:
                value = written
        return value

    def valid_epochs(self, network_id, sample):
        count = pointer = 0
        for k, i, c, ptr in self.combiner_states:
            if k >= sample:
                break
            if i is None:
                count = pointer = 0
            elif i == network_id:
                count, pointer = c, ptr
        return count, pointer

    def corr_drops(self, sample):
        drops = 0
        last_reset = max([k for k in self.loop_resets if k < sample], default=-1)
        for c in self.corrections:
            if last_reset < c["formed"] < sample and c["flags"] & MUST_DROP:
                drops += 1
        return drops

    def run(self):
        self.run_top()
        self.run_slaves()
        self.run_combiner()
        return self

    # one partition driven at its own ports

    @classmethod
    def partition_alone(cls, residual, writes, loop_resets=(), smp_resets=(), core_resets=()):
        """Model of psync_track alone, from its residual ports: sample n is the one driven after the n-th clk_smp
        edge from the release of its resets, so every sample is valid and has the stamp n + 1 until the first
        rst_smp_n. That reset clears the capture registers and the sample counters: msample is 131,071 until the
        next master epoch, the stamps restart, and every slave returns to idle until the next master epoch arms it.
        core_resets holds (k, delay) pairs for rst_core_n alone, placed as partition_core_first gives."""
        block = cls.__new__(cls)
        n_total = len(residual["res_i"])
        block.length = n_total
        block.writes = sorted(writes, key=lambda w: w[0])
        block.resets = sorted([(k, RESET_LOOP) for k in loop_resets] + [(k, RESET_SMP) for k in smp_resets]
                              + [(k, RESET_CORE) for k, _ in core_resets])
        block.ready_changes = []
        block.loop_resets = sorted(loop_resets)
        block.smp_resets = sorted(smp_resets)
        block.smp_stops = [k - PARTITION_LOST_BEFORE for k in block.smp_resets]
        block.core_resets = sorted(k for k, _ in core_resets)
        block.core_stops = {k: [partition_core_first(k, delay, s) for s in range(SLAVES)] for k, delay in core_resets}
        block.registers = RegisterTimeline(block.writes, block.loop_resets)
        block.valid = np.ones(n_total, dtype=bool)
        block.origins = [PARTITION_ORIGIN]
        block.era = np.zeros(n_total, dtype=np.int32)
        cleared = set()
        for k in block.smp_resets:
            first = k - PARTITION_LOST_BEFORE
            block.valid[first:k + PARTITION_LOST_AFTER + 1] = False
            block.era[first:] += 1
            block.origins.append(k + PARTITION_LOST_AFTER)
            cleared.add(first)
        block.res_i = np.asarray(residual["res_i"], dtype=np.int8)
        block.res_q = np.asarray(residual["res_q"], dtype=np.int8)
        block.mod_epoch = np.asarray(residual["res_epoch"], dtype=np.int64)
        block.mod_phase = np.asarray(residual["res_mphase"], dtype=np.int64)
        # the window bits of the partition are those of network IDs 0 to SLAVES - 1
        block.windows = np.asarray(residual["res_window"], dtype=np.uint64)
        msample = np.full(n_total, MSAMPLE_LAST, dtype=np.int32)
        epoch_of = np.full(n_total, -1, dtype=np.int64)
        m = MSAMPLE_LAST
        latest = -1
        block.epochs = []
        for n in range(n_total):
            if n in cleared:
                m = MSAMPLE_LAST
                latest = -1
            if not block.valid[n]:
                continue
            if block.mod_epoch[n]:
                m = 0
                latest = n
                block.epochs.append(n)
            elif m < MSAMPLE_LAST:
                m += 1
            msample[n] = m
            epoch_of[n] = latest
        block.msample = msample
        block.epoch_of = epoch_of
        block.run_slaves()
        return block

    def measurement_port(self, p, ready_changes, latency=LOOP_LATENCY // 2):
        """The words that partition p's measurement port transfers, in order, for meas_ready levels that change at
        samples well away from the measurements (meas_ready is high at the start). A measurement moves to the
        output register at once when that is empty, and otherwise into its slave's slot, where it replaces an
        untaken one and MEAS_DROPS counts one. While meas_ready is high the output register is taken and refilled
        from the full slots, lowest slave first. rst_loop_n empties the slots and the register and clears the
        count."""
        events = [(d["sample"] + latency, 1, d) for d in self.dumps if d["partition"] == p]
        events += [(k, 0, level) for k, level in ready_changes]
        events += [(k, 2, None) for k in self.loop_resets]
        ready = 1
        held = None
        slots = {}
        drops = 0
        taken = []
        self.drop_counts = [(-1, 0)]
        for k, kind, item in sorted(events, key=lambda e: (e[0], e[1])):
            if kind == 0:
                ready = item
            elif kind == 2:
                held = None
                slots = {}
                drops = 0
            elif held is None:
                held = item
            else:
                if item["slave"] in slots:
                    drops += 1
                slots[item["slave"]] = item
            while ready and held is not None:
                taken.append(held)
                held = slots.pop(min(slots)) if slots else None
            self.drop_counts.append((k, drops))
        return taken

    def meas_drops(self, sample):
        return [count for k, count in self.drop_counts if k < sample][-1]


TIMED = 1
DROPPABLE = 2
MUST_DROP = 4
OPTIONAL = 8
FREQ_FREE = 16
HELD = 32
