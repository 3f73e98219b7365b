import argparse
import cmath
import itertools
import math
import os
import sys

import numpy as np

import psync_model as model
from psync_model import (CANCEL_CFG, CARRIER_BASE, CODE_BASE, CONTROL, CORR_DROPS, HISTORY_DATA, HISTORY_INDEX,
                         ID, LOOP_GAINS, MEAS_DROPS, P_HISTORY_DATA, P_HISTORY_INDEX, SLAVE_CTRL, SLOT_COUNT,
                         SLOT_LENGTH, SLOTS_SERVED, VALID_EPOCHS, W0_IM, W0_RE, W1_IM, W1_RE, partition_address)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "model/gen_cases.py"

FAST_CODE_BASE = 0xFFC00000
FRAME = 10240
# five master epochs per code period, so that a slave restarts soon after a reset
SHORT = 2048

# the derivative's sign-off runs every case of the released bench at this size, and its own cases, which add the
# checks of the sizes that differ
DERIVATIVE = 5


def derivative():
    return model.CORRELATORS == DERIVATIVE


def set_size(correlators):
    global SLAVES, NETWORK, EXTRA_SLOT, SHORT_SLOTS, SHORT_SLOT
    model.set_size(correlators)
    SLAVES = model.SLAVES
    NETWORK = model.NETWORK_SLAVES
    # slots 1 to NETWORK hold one slave each, the next SLAVES slots one slave of every partition
    EXTRA_SLOT = 1 + NETWORK
    SHORT_SLOTS = EXTRA_SLOT + SLAVES
    SHORT_SLOT = SHORT // SHORT_SLOTS


set_size(model.CORRELATORS)

# event operations, shared with tb/psync_tb.sv
OP_WRITE = 1
OP_READ = 2
OP_RESET = 3
OP_CORR_READY = 4
OP_DIV_SYNC = 5
OP_SLOTS = 6
OP_FIGURE = 7
OP_CHAOS = 8
OP_CALM = 9
OP_COLLIDE_PARTITION = 10
OP_COLLIDE_COMBINER = 11
OP_END = 12
OP_READ_DROPS = 14
OP_SWEEP_DUMP = 15
OP_WAITS = 16
OP_MEAS_READY = 17
OP_WRITTEN = 18
OP_IDS = 19

FLAG_RESET_DURING = 1
FLAG_SPLIT = 2

# register access latency classes, checked by the bench
LATENCY_NONE = 0
LATENCY_TOP = 1
LATENCY_PARTITION = 2
LATENCY_PARTITION_HISTORY = 3
LATENCY_SLOT = 4
LATENCY_COMBINER_HISTORY = 5
LATENCY_PARTITION_HELD = 7
LATENCY_PARTITION_MEETING = 8

# planning estimates of one access, in samples
DURATION = {LATENCY_TOP: 14, LATENCY_PARTITION: 18, LATENCY_PARTITION_HISTORY: 22,
            LATENCY_SLOT: 20, LATENCY_COMBINER_HISTORY: 16, LATENCY_NONE: 24, LATENCY_PARTITION_HELD: 18,
            LATENCY_PARTITION_MEETING: 22}

# a planned reset waits this many samples after the previous action, which must be over by then
RESET_GAP = 40


def latency_class(addr):
    region = addr >> 8
    if region == 0:
        return LATENCY_COMBINER_HISTORY if addr == HISTORY_DATA else LATENCY_TOP
    if region == 1:
        return LATENCY_SLOT
    if 4 <= region <= 7:
        return LATENCY_PARTITION_HISTORY if addr & 0xFF == P_HISTORY_DATA else LATENCY_PARTITION
    return LATENCY_TOP


class Event:
    def __init__(self, op, start, **fields):
        self.op = op
        self.start = start
        self.deadline = fields.pop("deadline", start + 4000)
        self.flags = fields.pop("flags", 0)
        self.addr = fields.pop("addr", 0)
        self.data = fields.pop("data", 0)
        self.expect = fields.pop("expect", [0, 0, 0, 0])
        self.timing = fields.pop("timing", 0)
        self.reset = fields.pop("reset", 0)
        self.aux = fields.pop("aux", 0)
        self.resolve = fields.pop("resolve", None)
        self.quiet = fields.pop("quiet", None)
        # (partition, slave) of the dump that a timed event is counted from
        self.anchor = fields.pop("anchor", None)
        assert not fields, fields

    def words(self):
        expect = [e & model.MASK32 for e in self.expect]
        return [self.start, self.deadline, (self.op << 24) | self.flags, self.addr, self.data & model.MASK32,
                expect[0], expect[1], expect[2], expect[3], self.timing, self.reset, self.aux]


class Plan:
    def __init__(self, name, period, spacing, preroll):
        self.name = name
        self.period = period
        self.spacing = spacing
        self.preroll = preroll
        self.events = []
        self.cursor = 0
        self.batch_end = None
        self.writes = []
        self.resets = []
        self.inexact = set()
        self.ready = []
        self.lenient = []
        self.optional = []
        self.sweeps = []
        self.notes = []
        turn = TURN.get(name, 0)
        self.gains = GAINS[turn:] + GAINS[:turn]

    def epoch(self, index):
        return self.preroll + index * self.spacing

    def batch(self, start, end):
        self.cursor = start
        self.batch_end = end

    def close(self):
        assert self.cursor <= self.batch_end, f"{self.name}: batch overruns {self.cursor} > {self.batch_end}"

    def _place(self, duration):
        start = self.cursor
        self.cursor += duration
        assert self.cursor <= self.batch_end, f"{self.name}: batch overruns at {start}"
        return start

    def _deadline(self, start, duration):
        return min(self.batch_end, start + 3 * duration + 200)

    def near_epoch(self, low, high):
        index = -(-(low - self.preroll) // self.spacing)
        return self.preroll + index * self.spacing <= high

    def write(self, addr, data, model_write=True):
        cls = latency_class(addr)
        # a register write that the model applies at one sample must not meet an epoch
        while model_write and addr >> 8 != 1 and self.near_epoch(
                self.cursor - 2, self._deadline(self.cursor, DURATION[cls]) + 8):
            self.cursor += 20
        start = self._place(DURATION[cls])
        self.events.append(Event(OP_WRITE, start, deadline=self._deadline(start, DURATION[cls]), addr=addr,
                                 data=data, aux=cls))
        if model_write:
            self.writes.append((start, addr, data))

    def read(self, addr, expect=None, mask=model.MASK32, resolve=None, cls=None, quiet=None, duration=None):
        cls = latency_class(addr) if cls is None else cls
        duration = DURATION[cls] if duration is None else duration
        start = self._place(duration)
        event = Event(OP_READ, start, deadline=self._deadline(start, duration), addr=addr, aux=cls,
                      resolve=resolve, quiet=quiet)
        if expect is not None:
            event.expect = [expect, mask, 0, 0]
        self.events.append(event)
        return event

    def read_held(self, addr, reset_mask, offset, expect=None, mask=model.MASK32, resolve=None, write=None):
        """An access whose request is held through a reset asserted offset clk_core cycles after it is raised."""
        start = self._place(60)
        op = OP_WRITE if write is not None else OP_READ
        event = Event(op, start, deadline=self._deadline(start, 60), addr=addr, flags=FLAG_RESET_DURING,
                      reset=reset_mask | (offset << 8) | (model.RESET_CYCLES << 16), aux=LATENCY_NONE,
                      resolve=resolve)
        if write is not None:
            event.data = write
            self.writes.append((start, addr, write))
        elif expect is not None:
            event.expect = [expect, mask, 0, 0]
        self.events.append(event)
        # the reset follows the request by up to six samples, which the model does not follow exactly
        self.resets.append((start + 2, reset_mask))
        self.inexact.add(start + 2)
        return event

    def reset(self, mask, at=None, delay=0):
        """A reset that the bench asserts 1 ns after the clk_smp edge of its sample, as the model assumes. A
        partition alone takes a delay in clk_core edges, which moves both the assertion and the release."""
        self.cursor = max(self.cursor + RESET_GAP, at if at is not None else 0)
        start = self._place(24)
        for event in self.events:
            if event.start < start and event.deadline > start - 2:
                event.deadline = start - 2
                assert event.deadline > event.start + 8, f"{self.name}: no room before the reset at {start}"
        self.events.append(Event(OP_RESET, start, deadline=self._deadline(start, 24),
                                 reset=mask | (delay << 8) | (model.RESET_CYCLES << 16)))
        self.resets.append((start, mask))
        return start

    def op(self, op, duration=4, **fields):
        start = self._place(duration)
        fields.setdefault("deadline", self._deadline(start, duration))
        event = Event(op, start, **fields)
        self.events.append(event)
        return event


# signal

def slot_windows(words, slot_length, slot_count, spacing):
    """Window mask of every network slave at each position of the master period."""
    positions = np.arange(spacing)
    slot = positions // slot_length
    masks = np.zeros(spacing, dtype=np.uint64)
    for index in range(min(slot_count, 256)):
        mask = model.window_mask(words.get(index, 0))
        masks[slot == index] = mask
    return masks


def make_stream(plan, slaves, words, slot_length, slot_count, chip_rate, seed, noise=10.0,
                master_gain=(44.0, 0.7), echo_gain=(13.0, -1.9), master_cycles=3):
    period = plan.period
    spacing = plan.spacing
    rng = np.random.default_rng(seed)
    n = np.arange(period)
    position = n % spacing

    # master replica
    master_chips = model.gold_code(0x1A5)
    chip_of_position = np.minimum((position * chip_rate).astype(np.int64), model.CODE_LENGTH - 1)
    mod_chip = master_chips[chip_of_position].astype(np.int64)
    mod_epoch = (position == 0).astype(np.int64)
    phase = (0.13 + master_cycles * n / period) % 1.0
    mod_phase = np.floor(phase * 8).astype(np.int64) % 8
    table = np.array([complex(*t) for t in model.REPLICA])
    replica = np.where(mod_chip == 1, -1, 1) * table[mod_phase]
    h0 = cmath.rect(*master_gain)
    h1 = cmath.rect(*echo_gain)
    signal = h0 * replica + h1 * np.roll(replica, 1)

    # slaves in their windows
    windows = slot_windows(words, slot_length, slot_count, spacing)
    for slave in slaves:
        chips = model.gold_code(slave["seed"])
        delay = slave["start"] + slave.get("delay", 0.0)
        chip_position = np.floor((n - delay) * chip_rate).astype(np.int64) % model.CODE_LENGTH
        bpsk = 1 - 2 * chips[chip_position].astype(np.float64)
        carrier = np.exp(2j * math.pi * (slave.get("phase", 0.0) + slave.get("cycles", 0) * n / period))
        gate = ((windows[position] >> np.uint64(slave["id"])) & np.uint64(1)).astype(bool)
        signal = signal + np.where(gate, slave["amplitude"] * bpsk * carrier, 0)

    signal = signal + noise * (rng.standard_normal(period) + 1j * rng.standard_normal(period))
    fe_i = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    fe_q = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return {"fe_i": fe_i, "fe_q": fe_q, "mod_chip": mod_chip, "mod_epoch": mod_epoch, "mod_phase": mod_phase}


def tile_stream(plan, base, length):
    offset = (plan.period - plan.preroll % plan.period) % plan.period
    index = (np.arange(length) + offset) % plan.period
    return {key: value[index] for key, value in base.items()}, offset


# frame

def garbage_word(index):
    # valid entries that name slave IDs above the network, and slaves that are not in this slot
    return 0x80808080 | ((index % 64) << 16) | (((index + 7) % 64) << 8) | ((index + 13) % 64)


def standard_slot_words(slot_count=EXTRA_SLOT + SLAVES, extra=True):
    words = {0: 0}
    for i in range(NETWORK):
        # the second entry repeats a neighbour's ID without the valid bit
        words[1 + i] = 0x80 | i | (((i + 1) % 32) << 8)
    if extra:
        for j in range(SLAVES):
            ids = [j + SLAVES * p for p in range(model.PARTITIONS)]
            words[EXTRA_SLOT + j] = sum((0x80 | ident) << (8 * k) for k, ident in enumerate(ids))
    for index in range(slot_count, 64):
        words[index] = garbage_word(index)
    return words


def cluster_windows(words, starts, slot_length, first_slot, last_slot):
    # slots over the dump cluster, so that each slave's window is open around its code epoch
    for index in range(first_slot, last_slot):
        ids = [ident for ident in sorted(starts, key=starts.get)
               if slot_length * index <= starts[ident] < slot_length * (index + 1)]
        assert len(ids) <= 4, ids
        words[index] = sum((0x80 | ident) << (8 * k) for k, ident in enumerate(ids))


def standard_starts(spacing=64, first=None):
    # partitions interleaved in the dump cluster, which starts earlier when the network does not fit after 8,100
    if first is None:
        first = min(8100, FRAME - 140 - spacing * NETWORK)
    return {ident: first + spacing * ((ident % SLAVES) * 4 + ident // SLAVES) for ident in range(NETWORK)}


def standard_slaves(starts, rng, amplitude=None):
    slaves = []
    for ident in range(NETWORK):
        slaves.append({
            "id": ident,
            "seed": 1 + ((ident * 389 + 77) % 16382),
            "start": starts[ident],
            "delay": float(rng.uniform(-0.45, 0.45)),
            "phase": float(rng.uniform(0, 1)),
            "cycles": int(rng.integers(-1, 2)),
            "amplitude": amplitude[ident] if amplitude else float(rng.uniform(25, 70)),
        })
    return slaves


def configure(plan, slaves, words, slot_length, slot_count, control, cancel_cfg, gains, code_base,
              carrier_base, loop_en=True, enabled=None, slot_words=True, check=True, arm_after=None):
    plan.write(SLOT_LENGTH, slot_length)
    plan.write(SLOT_COUNT, slot_count)
    plan.write(CANCEL_CFG, cancel_cfg)
    if slot_words:
        # the slot table has no reset value, so every word the scheduler can read is written, unused ones as 0
        for index in range(min(slot_count, 256)):
            words.setdefault(index, 0)
        for index in sorted(words):
            plan.write(0x100 + index, words[index])
    for p in range(model.PARTITIONS):
        plan.write(partition_address(p, LOOP_GAINS), gains[p])
        if code_base is not None:
            plan.write(partition_address(p, CODE_BASE), code_base)
        plan.write(partition_address(p, CARRIER_BASE), carrier_base[p])
    chosen = [slave for slave in slaves if enabled is None or slave["id"] in enabled]
    for slave in chosen:
        p, s = divmod(slave["id"], SLAVES)
        plan.write(partition_address(p, model.SLAVE_SEED + s), slave["seed"])
    # slaves are armed at the first epoch after their ENABLE write
    if arm_after is not None:
        plan.cursor = max(plan.cursor, arm_after)
    for slave in chosen:
        p, s = divmod(slave["id"], SLAVES)
        ctrl = 1 | (2 if slave.get("loop_en", loop_en) else 0) | (slave["start"] << 2)
        plan.write(partition_address(p, SLAVE_CTRL + s), ctrl)
    plan.write(CONTROL, control)
    if check:
        plan.read(SLOT_LENGTH, slot_length)
        plan.read(CONTROL, control)
        plan.read(partition_address(1, LOOP_GAINS), gains[1])


def write_loop_enable(plan, slaves, loop_en, starts):
    """SLAVE_CTRL of every enabled slave, of which a running slave takes only LOOP_EN, at its next loop update."""
    for slave in slaves:
        p, s = divmod(slave["id"], SLAVES)
        plan.write(partition_address(p, SLAVE_CTRL + s), 1 | (2 if loop_en else 0) | (starts[slave["id"]] << 2))


def short_frame(plan, seed, first=200, turns=None):
    """Slaves of a short master frame: one TDMA slot each, code epochs interleaved by partition. turns gives the
    carrier cycles per code period of every slave of a partition, whose code then starts exactly on its START."""
    rng = np.random.default_rng(seed)
    starts = standard_starts(min(64, (SHORT - 2 * first) // NETWORK), first)
    assert max(starts.values()) + 200 < SHORT
    slaves = standard_slaves(starts, rng)
    for slave in slaves:
        if turns and slave["id"] // SLAVES in turns:
            slave.update(cycles=turns[slave["id"] // SLAVES], delay=0.0)
    words = standard_slot_words(SHORT_SLOTS)
    base = make_stream(plan, slaves, words, SHORT_SLOT, SHORT_SLOTS, FAST_CODE_BASE / 2**32, seed)
    return starts, slaves, words, base


def configure_short(plan, slaves, words, control, **options):
    """Configuration for short master frames, which in the preroll arms the slaves at epoch 0."""
    if plan.cursor < plan.preroll:
        options.setdefault("arm_after", plan.epoch(-1) + 20)
    configure(plan, slaves, words, SHORT_SLOT, SHORT_SLOTS, control, 0x306, plan.gains, FAST_CODE_BASE, CARRIER_BASES,
              **options)


# reads resolved against the model

def read_register(plan, addr, getter, mask=model.MASK32, quiet="dumps"):
    return plan.read(addr, resolve=lambda m, e: (getter(m, e.start), mask), quiet=quiet)


def read_partition_record(plan, p, s, position, quiet="dumps"):
    plan.write(partition_address(p, P_HISTORY_INDEX), (s << 6) | (position << 1), model_write=False)

    def word(w):
        def resolve(m, e):
            record = m.partition_record(p, s, position, e.start)
            if record is None:
                return 0, 0
            return (record >> (32 * w)) & model.MASK32, model.MASK32
        return resolve
    plan.read(partition_address(p, P_HISTORY_DATA), resolve=word(0), quiet=quiet)
    plan.read(partition_address(p, P_HISTORY_DATA), resolve=word(1), quiet=quiet)


def entry_word(written, w):
    return (written["entry"] >> (32 * w)) & model.MASK32, model.MASK32, LATENCY_COMBINER_HISTORY


def read_combiner_entry(plan, ident, epoch, quiet="dumps", valid=True):
    plan.write(HISTORY_INDEX, (ident << 5) | (epoch << 2), model_write=False)
    if valid:
        read_register(plan, VALID_EPOCHS, lambda m, t: (lambda c: c[0] | (c[1] << 8))(m.valid_epochs(ident, t)),
                      quiet=quiet)
    for w in range(4):
        def resolve(m, e, w=w):
            written = m.combiner_entry(ident, epoch, e.start)
            if written is None:
                return 0, 0
            value, mask, aux = entry_word(written, w)
            e.aux = aux
            return value, mask
        plan.read(HISTORY_DATA, resolve=resolve, quiet=quiet)


def read_slave_state(plan, ident, quiet="dumps", status_mask=0x11F):
    p, s = divmod(ident, SLAVES)
    read_register(plan, partition_address(p, model.SLAVE_STATUS + s),
                  lambda m, t: m.write_pointer(p, s, t) | (int(m.slave_active(p, s, t)) << 8),
                  mask=status_mask, quiet=quiet)


def read_offsets(plan, ident, quiet="dumps"):
    p, s = divmod(ident, SLAVES)
    read_register(plan, partition_address(p, model.CODE_OFFSET + s), lambda m, t: m.loop_offsets(p, s, t)[0],
                  quiet=quiet)
    read_register(plan, partition_address(p, model.CARRIER_OFFSET + s), lambda m, t: m.loop_offsets(p, s, t)[1],
                  quiet=quiet)


def read_weights(plan):
    for index, addr in enumerate((W0_RE, W0_IM, W1_RE, W1_IM)):
        read_register(plan, addr, lambda m, t, index=index: int(m.weights[index, t]) & model.MASK32,
                      quiet="weights")


def read_slots_served(plan, second=False):
    """SLOTS_SERVED of every partition; the second read checks the rise against the valid samples between."""
    events = []
    for p in range(model.PARTITIONS):
        events.append(plan.op(OP_SLOTS, duration=DURATION[LATENCY_PARTITION], addr=p, data=int(second),
                              aux=LATENCY_PARTITION))
    if second:
        firsts = [e for e in plan.events if e.op == OP_SLOTS and e.data == 0][-model.PARTITIONS:]
        for first, event in zip(firsts, events):
            def resolve(m, e, first=first):
                e.reset = int(np.count_nonzero(~m.valid[first.start:e.start]))
                return [0, 0, 0, 0], None
            event.resolve = resolve
    return events


def read_slots_exact(plan):
    """SLOTS_SERVED of every partition, which the testbench counts from the rst_core_n before it. Samples must be
    valid since well before that reset and until the read."""
    return [plan.op(OP_SLOTS, duration=DURATION[LATENCY_PARTITION], addr=p, data=2, aux=LATENCY_PARTITION)
            for p in range(model.PARTITIONS)]


def read_reset_values(plan):
    plan.read(ID, model.ID_VALUE)
    plan.read(CONTROL, 0)
    plan.read(SLOT_LENGTH, 260)
    plan.read(SLOT_COUNT, 256)
    plan.read(CANCEL_CFG, 0x408)
    plan.read(CORR_DROPS, 0)
    plan.read(HISTORY_INDEX, 0)
    plan.read(VALID_EPOCHS, 0)
    plan.write(HISTORY_INDEX, 1, model_write=False)
    plan.read(HISTORY_DATA, 0, cls=LATENCY_NONE)
    for p in range(model.PARTITIONS):
        base = partition_address(p, 0)
        plan.read(base + LOOP_GAINS, 0)
        plan.read(base + CODE_BASE, model.CODE_BASE_RESET)
        plan.read(base + CARRIER_BASE, 0)
        plan.read(base + MEAS_DROPS, 0)
        plan.read(base + P_HISTORY_INDEX, 0)
        plan.read(base + SLAVE_CTRL + p % SLAVES, 0)
        plan.read(base + model.SLAVE_SEED + SLAVES - 1 - p, SLAVES - p)
        plan.read(base + model.CODE_OFFSET + (2 * p) % SLAVES, 0)
        plan.read(base + model.CARRIER_OFFSET + (2 * p + 1) % SLAVES, 0)
    plan.write(partition_address(2, P_HISTORY_INDEX), 0x55, model_write=False)
    plan.read(partition_address(2, P_HISTORY_DATA), 0, cls=LATENCY_NONE)


def register_map_checks(plan):
    plan.read(ID, model.ID_VALUE)
    plan.write(ID, 0x12345678)
    plan.read(ID, model.ID_VALUE)
    for addr in (0x00D, 0x0FF, 0x200, 0x3A5, 0x800, 0xF00):
        plan.write(addr, 0xFFFFFFFF)
        plan.read(addr, 0)
    after_blocks = SLAVE_CTRL + 5 * model.SLAVE_BLOCK
    for addr in (partition_address(0, 0x07), partition_address(3, after_blocks), partition_address(1, 0xFF)):
        plan.write(addr, 0xFFFFFFFF)
        plan.read(addr, 0)
    # slave registers above the partition's slaves are unused addresses
    for s in range(SLAVES, model.SLAVE_BLOCK):
        for offset in (SLAVE_CTRL, model.SLAVE_SEED):
            plan.write(partition_address(s % model.PARTITIONS, offset + s), 0xFFFFFFFF)
        for offset in (SLAVE_CTRL, model.SLAVE_SEED, model.SLAVE_STATUS, model.CODE_OFFSET, model.CARRIER_OFFSET):
            plan.read(partition_address(s % model.PARTITIONS, offset + s), 0)
    plan.write(CANCEL_CFG, 0xFFFFFFFF)
    plan.read(CANCEL_CFG, 0xF0F)
    plan.write(SLOT_COUNT, 0xFFFFFFFF)
    plan.read(SLOT_COUNT, 0x1FF)
    plan.write(partition_address(2, model.SLAVE_SEED + 3), 0xFFFFFFFF)
    plan.read(partition_address(2, model.SLAVE_SEED + 3), 0x3FFF)
    plan.write(partition_address(2, SLAVE_CTRL + 3), 0xFFFFFFFF)
    plan.read(partition_address(2, SLAVE_CTRL + 3), 0x7FFFF)
    plan.write(partition_address(2, SLAVE_CTRL + 3), 0)
    plan.write(W0_RE, 0x1234)
    plan.write(CORR_DROPS, 0x55)
    plan.read(CORR_DROPS, 0)


# model run and output

def run_model(plan, base, length):
    stream, offset = tile_stream(plan, base, length)
    block = model.Block(stream, plan.writes, plan.resets, plan.ready).run()
    return block, offset


def quiet_check(plan, block):
    dump_samples = np.array(sorted(d["sample"] for d in block.dumps))
    epochs = np.flatnonzero(block.mod_epoch)

    def near(samples, low, high):
        i = np.searchsorted(samples, low)
        return i < len(samples) and samples[i] <= high

    problems = []
    own_dumps = {}
    resets_after = sorted(e.start for e in plan.events
                          if e.op in (OP_RESET, OP_SWEEP_DUMP, OP_DIV_SYNC) or e.flags & FLAG_RESET_DURING)
    for index, event in enumerate(plan.events):
        index_write = event.addr == HISTORY_INDEX or (event.addr >> 8 >= 4 and event.addr & 0xFF == P_HISTORY_INDEX)
        if event.op == OP_WRITE and event.addr >> 8 in (0, 4, 5, 6, 7) and not index_write and event.quiet != "strobe":
            if near(epochs, event.start - 2, event.deadline + 8):
                problems.append(f"write {event.addr:#x} at {event.start} meets an epoch")
            if near(dump_samples, event.start - 8, event.deadline + model.LOOP_LATENCY + 8):
                problems.append(f"write {event.addr:#x} at {event.start} meets a dump")
        if event.quiet == "dumps" and near(dump_samples, event.start - model.LOOP_LATENCY - 24, event.deadline + 8):
            problems.append(f"read {event.addr:#x} at {event.start} meets a dump")
        if isinstance(event.quiet, tuple):
            own = own_dumps.setdefault(event.quiet, np.array(sorted(
                d["sample"] for d in block.dumps if (d["partition"], d["slave"]) == event.quiet)))
            if near(own, event.start - model.LOOP_LATENCY - 24, event.deadline + 8):
                problems.append(f"read {event.addr:#x} at {event.start} meets a dump of {event.quiet}")
        if event.quiet == "weights":
            # the engine is sequential, so a reset that follows the read cannot act before it
            later = [k for k in resets_after if k > event.start]
            until = min([event.deadline + 8] + later[:1])
            w = block.weights[:, event.start:until]
            if not (w == w[:, :1]).all():
                problems.append(f"weight read at {event.start} while the weights move")
    for k, mask in plan.resets:
        if near(dump_samples, k - 60, k + 30) and not any(low <= k <= high for low, high in plan.lenient) \
                and k not in plan.sweeps:
            problems.append(f"reset {mask} at {k} meets a dump")
        # the model places these resets within a few samples only, so no epoch may be near
        if k in plan.inexact and mask & model.RESET_SMP and near(epochs, k - 24, k + 30):
            problems.append(f"reset {mask} at {k}, timed by the bench, meets an epoch")
    # meas_code and meas_mref carry stamps, which the model places only roughly after such a reset, and the
    # combiner entries are compared in full. Era 0 starts at power-up and the others at the clk_smp resets, in
    # time order.
    exact_eras = [True] + [k not in plan.inexact for k in block.smp_resets]
    for d in block.dumps:
        if not exact_eras[d["era"]]:
            problems.append(f"slave {d['id']} dumps at {d['sample']} after an rst_smp_n timed by the bench")
    return problems


def anchor_events(plan, block):
    """Move each event timed from a dump to the dump sample of the model, which the code loop shifts."""
    samples = {}
    for d in block.dumps:
        samples.setdefault((d["partition"], d["slave"]), []).append(d["sample"])
    for event in plan.events:
        if event.anchor is None:
            continue
        nearest = min(samples.get(event.anchor, []), key=lambda k: abs(k - event.start), default=None)
        assert nearest is not None and abs(nearest - event.start) <= 8, \
            f"{plan.name}: no dump of {event.anchor} near sample {event.start}"
        event.deadline += nearest - event.start
        event.start = nearest


def resolve_reads(plan, block):
    for event in plan.events:
        if event.resolve is not None:
            value, mask = event.resolve(block, event)
            if isinstance(value, list):
                event.expect = [v & model.MASK32 for v in value]
            else:
                event.expect = [value & model.MASK32, mask & model.MASK32, 0, 0]


def write_hex(path, words, width, comment):
    with open(path, "w") as f:
        f.write(f"// generated by {GENERATOR}: {comment}\n")
        for w in words:
            f.write(f"{w:0{width}x}\n")


def emit(plan, base, block, offset, length, out):
    folder = os.path.join(out, plan.name)
    os.makedirs(folder, exist_ok=True)
    period = plan.period
    packed = ((base["mod_epoch"] << 28) | (base["mod_phase"] << 25) | (base["mod_chip"] << 24)
              | ((base["fe_i"] & 0xFFF) << 12) | (base["fe_q"] & 0xFFF))
    write_hex(os.path.join(folder, "stimulus.hex"), packed.tolist(), 8,
              f"{plan.name} samples, {{mod_epoch, mod_phase, mod_chip, fe_i, fe_q}}, repeated every {period}")

    events = sorted(plan.events, key=lambda e: e.start)
    words = []
    for e in events:
        words += e.words()
    write_hex(os.path.join(folder, "events.hex"), words, 8, f"{plan.name} timed actions, 12 words each")

    corrections = []
    for c in block.corrections:
        if any(low <= c["sample"] <= high for low, high in plan.lenient):
            continue
        if c["sample"] > length - 400:
            continue
        corrections.append(c)
    corrections += plan.optional
    corrections.sort(key=lambda c: c["sample"])
    words = []
    for c in corrections:
        words += [(c["flags"] << 16) | c["id"], c["code"], c["carrier"], c["freq"], c["sample"], 0]
    write_hex(os.path.join(folder, "corrections.hex"), words, 8,
              f"{plan.name} corrections in dump order, 6 words each")

    params = [period, offset, length, len(events), len(corrections), plan.spacing, plan.preroll, model.CORRELATORS]
    write_hex(os.path.join(folder, "params.hex"), params, 8,
              f"{plan.name}: period, stream offset, length, events, corrections, spacing, preroll, correlators")
    return corrections


FREQUENCY_BITS = {}


def report(plan, block, corrections):
    exponents = sorted({d["record"] >> 60 for d in block.dumps})
    flags = {}
    for c in corrections:
        for name, bit in (("timed", model.TIMED), ("droppable", model.DROPPABLE), ("must_drop", model.MUST_DROP),
                          ("held", model.HELD), ("optional", model.OPTIONAL)):
            if c["flags"] & bit:
                flags[name] = flags.get(name, 0) + 1
    lost = int(np.count_nonzero(~block.valid[plan.preroll:]))
    print(f"{plan.name}: {block.length} samples, {len(block.dumps)} dumps, {len(corrections)} corrections {flags}, "
          f"{len(plan.events)} events, exponents {exponents}, {lost} samples lost to rst_smp_n")
    for note in plan.notes:
        print(f"  {note}")
    for key, bits in block.frequency_bits.items():
        seen = FREQUENCY_BITS.setdefault(key, [0, 0, 0, 0])
        for index, value in enumerate(bits):
            seen[index] |= value


def finish(plan, base, length, out, extra=None):
    block, offset = run_model(plan, base, length)
    anchor_events(plan, block)
    if extra:
        extra(plan, block)
    resolve_reads(plan, block)
    problems = quiet_check(plan, block)
    if problems:
        for p in problems[:20]:
            print(f"{plan.name}: {p}")
        raise SystemExit(f"{plan.name}: {len(problems)} timing conflicts in the plan")
    corrections = emit(plan, base, block, offset, length, out)
    report(plan, block, corrections)
    return block


# cases

# KI_C of 0 to 3, turned by one partition from case to case, so that every loop sees small integrator steps
GAINS = [0x0102, 0x0211, 0x1122, 0x0031]
TURN = {"workload": 0, "resets": 1, "reset_min": 2, "handshake": 3, "div_sync": 1, "backpressure": 0,
        "collisions": 2, "nominal": 3, "track_drops": 1, "history_wait": 2, "track_armed": 2,
        "track_core_release": 3, "carrier_windows": 0}
CARRIER_BASES = [0, 419430, 0xFFF99999, 123456]


def period_window(plan, index, begin=120, end=7880):
    return plan.epoch(index) + begin, plan.epoch(index) + end


def case_workload(out, seed):
    # the register checks and the configuration grow with the network and must end before epoch 0
    plan = Plan("workload", FRAME, FRAME, 4200 + 120 * (NETWORK - 24))
    rng = np.random.default_rng(seed)
    starts = standard_starts()
    slaves = standard_slaves(starts, rng)
    words = standard_slot_words(slot_count=52)
    cluster_windows(words, starts, 200, min(starts.values()) // 200, 52)
    base = make_stream(plan, slaves, words, 200, 52, FAST_CODE_BASE / 2**32, seed)
    end = min(7880, min(starts.values()) - 220)
    # one slave of each partition is stopped and started again with new fields
    restarted = [SLAVES * p + (2 * p + 1) % SLAVES for p in range(model.PARTITIONS)]

    plan.batch(40, plan.preroll - 80)
    register_map_checks(plan)
    configure(plan, slaves, words, 200, 52, 7, 0x306, plan.gains, FAST_CODE_BASE, CARRIER_BASES)
    plan.close()

    # slaves start in frame 0 and dump from the end of frame 1
    plan.batch(*period_window(plan, 1, end=end))
    read_slots_served(plan)
    for ident in range(NETWORK):
        read_slave_state(plan, ident)
    plan.close()

    # the loops hold their frequencies at the dumps of frames 2, 4 and 6
    plan.batch(*period_window(plan, 2, end=end))
    for ident in range(NETWORK):
        p, s = divmod(ident, SLAVES)
        read_partition_record(plan, p, s, 0)
        read_slave_state(plan, ident)
    for ident in range(0, NETWORK, 3):
        read_combiner_entry(plan, ident, 0)
    write_loop_enable(plan, slaves, False, starts)
    plan.close()

    # SEED and START of a running slave wait for its next start, CARRIER_BASE for its next dump. A slave whose
    # ENABLE is cleared stops at once and is armed again at the next epoch.
    plan.batch(*period_window(plan, 3, end=end))
    for ident in range(NETWORK):
        read_offsets(plan, ident)
    for ident in range(1, NETWORK, 3):
        read_combiner_entry(plan, ident, 1)
    plan.read(CORR_DROPS, 0)
    for p in range(model.PARTITIONS):
        plan.read(partition_address(p, MEAS_DROPS), 0)
    for ident in restarted:
        p, s = divmod(ident, SLAVES)
        plan.write(partition_address(p, SLAVE_CTRL + s), 2 | (starts[ident] << 2))
        read_slave_state(plan, ident)
    for slave in slaves:
        p, s = divmod(slave["id"], SLAVES)
        plan.write(partition_address(p, model.SLAVE_SEED + s), slave["seed"] ^ 0x1555)
        plan.write(partition_address(p, SLAVE_CTRL + s), 3 | ((slave["start"] - 500) << 2))
    plan.write(partition_address(3, CARRIER_BASE), 0x00A00000)
    for ident in restarted:
        read_slave_state(plan, ident)
    plan.close()

    # adaptation stops at epoch 5 and resumes at epoch 6
    plan.batch(*period_window(plan, 4, end=end))
    for ident in range(NETWORK):
        p, s = divmod(ident, SLAVES)
        read_partition_record(plan, p, s, 1 if ident in restarted else 2)
    for ident in range(2, NETWORK, 3):
        read_combiner_entry(plan, ident, 2)
    plan.write(CONTROL, 3)
    for ident in restarted:
        read_slave_state(plan, ident)
    moved = {ident: start - 500 for ident, start in starts.items()}
    write_loop_enable(plan, slaves, False, moved)
    plan.close()

    plan.batch(*period_window(plan, 5, end=end))
    read_weights(plan)
    for ident in range(NETWORK):
        read_slave_state(plan, ident)
    write_loop_enable(plan, slaves, True, moved)
    plan.write(CONTROL, 7)
    for ident in (0, 13, 22, NETWORK - 1):
        for epoch in range(8):
            read_combiner_entry(plan, ident, epoch, valid=epoch == 0)
        read_offsets(plan, ident)
    plan.close()

    # the first records after the restart hold the sums from the start sample on
    plan.batch(*period_window(plan, 6, end=end))
    write_loop_enable(plan, slaves, False, moved)
    for ident in sorted(set(range(0, NETWORK, 5)) | set(restarted)):
        p, s = divmod(ident, SLAVES)
        read_partition_record(plan, p, s, 2 if ident in restarted else 4)
    for ident in restarted:
        read_combiner_entry(plan, ident, 2)
    plan.read(CORR_DROPS, 0)
    plan.cursor = max(plan.cursor, plan.epoch(6) + 6000)
    read_slots_served(plan, second=True)
    plan.op(OP_FIGURE)
    plan.close()

    length = plan.epoch(7) + 400
    plan.batch(length - 100, length)
    plan.op(OP_END)
    plan.close()
    plan.notes.append(f"slaves {restarted} stopped in frame 3 and started again in frame 4")
    finish(plan, base, length, out)


def case_resets(out, seed):
    """rst_smp_n around the master epochs, each returning every slave to idle until the next epoch that it keeps,
    then rst_smp_n alone in mid-traffic between two rounds of dumps, then each other reset alone."""
    plan = Plan("resets", FRAME, SHORT, 4200)
    # the carriers of partitions 1 and 2 turn at their CARRIER_BASE, and those slaves hold their loops, so that
    # their measurements after the reset in mid-traffic can be set against the signal itself. The short windows
    # that four slaves share leave several degrees of crosstalk in a carrier, hence 15 degrees. Their codes start
    # exactly on START, so a code epoch must come within a sample, where a slave that only paused over the reset
    # would be 15 samples late.
    turns = {1: 1, 2: -1}
    starts, slaves, words, base = short_frame(plan, seed, turns=turns)
    for slave in slaves:
        if slave["id"] // SLAVES in turns:
            slave["loop_en"] = False

    plan.batch(40, plan.preroll - 80)
    configure_short(plan, slaves, words, 7)
    plan.close()
    plan.batch(plan.epoch(0) + 300, plan.epoch(1) - 100)
    read_slots_served(plan)
    plan.close()

    # each reset comes this many samples after an epoch, which is lost for -10 to 4 and kept otherwise. The slaves
    # start again after every one and first dump in frame 18.
    positions = {1: 5, 2: 4, 3: 3, 4: 2, 5: -11, 6: 1, 7: 0, 8: -1, 9: -5, 11: -10}
    for frame in range(1, 14):
        if frame in positions:
            plan.batch(plan.epoch(frame) - 200, plan.epoch(frame) + 1900)
            plan.reset(model.RESET_SMP, at=plan.epoch(frame) + positions[frame])
        elif frame == 12:
            # the canceller has adapted for 1,000 samples since the epoch
            plan.batch(plan.epoch(frame) + 900, plan.epoch(frame) + 1900)
            plan.reset(model.RESET_SMP, at=plan.epoch(frame) + 1000)
        else:
            continue
        # the applied fields stay at their reset values until the next epoch, so the weights hold at 0
        plan.cursor += 100
        # an epoch just after the reset applies the fields again
        if positions.get(frame, 0) >= -10:
            read_weights(plan)
        if frame == 9:
            read_slots_served(plan, second=True)
        for ident in (1, SLAVES + 2):
            read_slave_state(plan, ident, quiet=None)
        plan.close()
    plan.notes.append("rst_smp_n at epoch offsets " + ", ".join(f"{-d:+d}" for d in positions.values())
                      + " and 1,000 samples after an epoch")

    # adaptation stops at epoch 14, and the weights are then those adapted over frame 13
    plan.batch(plan.epoch(13) + 1900, plan.epoch(14) - 20)
    plan.write(CONTROL, 3)
    plan.close()
    plan.batch(plan.epoch(14) + 100, plan.epoch(14) + 1900)
    read_weights(plan)
    plan.write(CONTROL, 7)
    plan.close()

    # rst_smp_n alone in mid-traffic, a frame after the first dumps: the slaves start again after epoch 20 and
    # dump in frame 25, which gives each its first correction after the reset
    middle = plan.epoch(19) + 1000
    plan.batch(plan.epoch(19) + 100, plan.epoch(20) - 100)
    plan.reset(model.RESET_SMP, at=middle)
    plan.cursor += 100
    for ident in (4, SLAVES + 1, 2 * SLAVES + 3):
        read_slave_state(plan, ident, quiet=None)
    plan.close()

    # rst_core_n alone: slaves go idle, loops and combiner keep their state. The first SLOTS_SERVED reads after it
    # are exact.
    plan.batch(plan.epoch(26) + 100, plan.epoch(27) - 100)
    for ident in (4, SLAVES + 5, 3 * SLAVES, 3, 3 * SLAVES + 2):
        read_offsets(plan, ident)
    plan.reset(model.RESET_CORE)
    read_slots_exact(plan)
    for ident in (9, 3, 2 * SLAVES, NETWORK - 2):
        read_slave_state(plan, ident)
    for ident in (3, 3 * SLAVES + 2):
        read_offsets(plan, ident)
    read_combiner_entry(plan, 2 * SLAVES, 1)
    plan.read(CONTROL, 7)
    plan.close()

    # rst_loop_n alone, with a register read held through it
    plan.batch(plan.epoch(27) + 100, plan.epoch(28) - 100)
    plan.read_held(CONTROL, model.RESET_LOOP, 5, expect=0)
    plan.read(ID, model.ID_VALUE)
    read_reset_values(plan)
    for ident in (0, 9, 18):
        read_slave_state(plan, ident)
    plan.close()

    length = plan.epoch(28) + 400
    plan.batch(length - 100, length)
    plan.op(OP_END)
    plan.close()

    def against_signal(plan, block):
        # every measurement after the reset in mid-traffic, of a slave whose NCO follows its signal
        checked = 0
        code_worst = carrier_worst = 0.0
        signal = {slave["id"]: slave for slave in slaves}
        for d in block.dumps:
            if d["sample"] < middle or d["id"] // SLAVES not in turns:
                continue
            slave = signal[d["id"]]
            code_phase = d["meas_code"] & 0x7F
            epoch = (d["sample"] - d["reference"]) - code_phase / 128 * 2**32 / FAST_CODE_BASE
            code_error = epoch - (slave["start"] + slave["delay"])
            position = (d["sample"] - plan.preroll) % plan.period
            truth = (slave["phase"] + slave["cycles"] * position / plan.period) * 65536 - 8192 * d["mphase"]
            carrier = (d["meas_carrier"] - (d["mphase"] << 13)) & 0xFFFF
            carrier_error = ((carrier - truth + 32768) % 65536 - 32768) * 360 / 65536
            if abs(code_error) > 1.0 or abs(carrier_error) > 15.0:
                raise SystemExit(f"{plan.name}: slave {d['id']} dumps at sample {d['sample']} with its code epoch "
                                 f"{code_error:+.2f} samples and its carrier {carrier_error:+.2f} degrees from the "
                                 "signal")
            code_worst = max(code_worst, abs(code_error))
            carrier_worst = max(carrier_worst, abs(carrier_error))
            checked += 1
        assert checked == len(turns) * SLAVES, f"{plan.name}: {checked} measurements after the reset checked"
        plan.notes.append(f"{checked} measurements after rst_smp_n at sample {middle} within {code_worst:.2f} "
                          f"samples and {carrier_worst:.2f} degrees of their signals")
    finish(plan, base, length, out, extra=against_signal)


def case_reset_min(out, seed):
    plan = Plan("reset_min", FRAME, SHORT, 4200)
    starts, slaves, words, base = short_frame(plan, seed)

    plan.batch(40, plan.preroll - 80)
    configure_short(plan, slaves, words, 7)
    plan.close()

    # random resets at their minimum length over the first dumps, then all three together
    chaos_start = plan.epoch(5) + 100
    plan.batch(chaos_start, chaos_start + 1800)
    plan.op(OP_CHAOS, duration=1700, data=1600)
    plan.close()
    plan.lenient.append((chaos_start - 100, plan.epoch(6) + 600))
    plan.batch(plan.epoch(6) + 200, plan.epoch(8) - 100)
    plan.reset(model.RESET_CORE | model.RESET_SMP | model.RESET_LOOP)
    plan.op(OP_CALM)
    plan.read(ID, model.ID_VALUE)
    read_reset_values(plan)
    read_weights(plan)
    configure_short(plan, slaves, words, 3, slot_words=False)
    plan.close()

    # slot table transfers with a reset in each clk_core cycle of the handshake, away from the epochs
    plan.batch(plan.cursor + 40, plan.epoch(11) - 60)
    for offset in range(14):
        for step in range(3):
            while not 40 <= (plan.cursor - plan.preroll) % SHORT <= SHORT - 120:
                plan.cursor += 20
            if step == 0:
                value = 0xC0DE0000 | (offset << 8) | offset
                plan.read_held(0x100 + 100 + offset, model.RESET_SMP, offset, write=value)
                plan.read(0x100 + 100 + offset, value)
            elif step == 1:
                plan.read_held(0x100 + 1 + offset, model.RESET_SMP, offset, expect=words[1 + offset])
            else:
                value = 0xFACE0000 | (offset << 8) | offset
                plan.read_held(0x100 + 120 + offset, model.RESET_LOOP, offset, write=value)
                plan.read(0x100 + 120 + offset, value)
    plan.read_held(0x100 + 40, model.RESET_LOOP, 3, expect=words[40])
    # the held resets leave stamps that the model knows only roughly, and the combiner entries read below carry
    # them, so an rst_smp_n on its sample restarts them first
    plan.reset(model.RESET_SMP)
    configure_short(plan, slaves, words, 7, slot_words=False, check=False)
    plan.reset(model.RESET_CORE)
    plan.close()

    # slaves start after epoch 11 and dump in frame 16, a first measurement that gives no correction
    plan.batch(plan.epoch(16) + max(starts.values()) + 100, plan.epoch(17) + 1900)
    for ident in (2, 11, 20, 23):
        p, s = divmod(ident, SLAVES)
        read_partition_record(plan, p, s, 0)
        read_combiner_entry(plan, ident, 0)
        read_offsets(plan, ident)
    plan.close()

    length = plan.epoch(18) + 100
    plan.batch(length - 80, length)
    plan.op(OP_END)
    plan.close()
    finish(plan, base, length, out)


def case_handshake(out, seed):
    """Resets in each clk_core cycle of the dump transfers: sixteen slaves dump over eight samples, so that one
    reset meets each slave's transfer at another cycle."""
    plan = Plan("handshake", FRAME, SHORT, 4200)
    rng = np.random.default_rng(seed)
    last_dump = 1500
    starts = {}
    cycle_of = {}
    for p in range(model.PARTITIONS):
        for s in range(4):
            lag = p + 4 * (s // 2)
            starts[SLAVES * p + s] = last_dump - lag
            cycle_of[SLAVES * p + s] = 2 * lag + 1 - s % 2
    enabled = set(starts)
    slaves = [slave for slave in standard_slaves(standard_starts(), rng) if slave["id"] in enabled]
    for slave in slaves:
        slave["start"] = starts[slave["id"]]
    words = standard_slot_words(SHORT_SLOTS)
    base = make_stream(plan, slaves, words, SHORT_SLOT, SHORT_SLOTS, FAST_CODE_BASE / 2**32, seed)

    plan.batch(40, plan.preroll - 80)
    configure_short(plan, slaves, words, 7, loop_en=False, enabled=enabled)
    plan.close()
    plan.batch(plan.epoch(1) + 100, plan.epoch(2) - 100)
    plan.write(CONTROL, 3)
    plan.close()

    # the first dumps come in frame 5, and a slave stopped by a reset starts again after the next epoch
    sweeps = []
    frame = 5
    for kind, mask in (("core", model.RESET_CORE), ("loop", model.RESET_LOOP)):
        for delay in (1, 17):
            dump = plan.epoch(frame) + last_dump
            plan.batch(plan.epoch(frame) + 100, plan.epoch(frame) + 1000)
            plan.op(OP_READ_DROPS, duration=16, addr=CORR_DROPS, aux=LATENCY_TOP)
            plan.close()
            plan.batch(dump - 30, dump + 60)
            event = plan.op(OP_SWEEP_DUMP, duration=30, timing=1 << 17,
                            reset=mask | (delay << 8) | (model.RESET_CYCLES << 16), deadline=dump + 60)
            event.start = dump
            plan.resets.append((dump + 1, mask))
            plan.sweeps.append(dump + 1)
            sweeps.append((kind, dump))
            plan.close()
            if kind == "loop":
                plan.batch(dump + 200, plan.epoch(frame + 2) - 100)
                configure_short(plan, slaves, words, 3, loop_en=False, enabled=enabled, slot_words=False,
                                check=False, arm_after=plan.epoch(frame + 1) + 20)
                plan.close()
                frame += 1
            plan.notes.append(f"rst_{kind}_n {delay} clk_core edges after the last strobe meets transfers "
                              f"{sorted(cycle_of[i] + delay - 1 for i in enabled)} cycles after their strobes")
            frame += 6

    length = plan.epoch(frame) + last_dump + 1400
    plan.batch(length - 1200, length)
    plan.op(OP_READ_DROPS, duration=16, addr=CORR_DROPS, aux=LATENCY_TOP)
    plan.cursor = length - 100
    plan.op(OP_END)
    plan.close()

    def adjust(plan, block):
        # a transfer that a reset meets may or may not complete
        for kind, dump in sweeps:
            for ident in enabled:
                series = [c for c in block.corrections if c["id"] == ident]
                for c in series:
                    if dump - 10 <= c["sample"] <= dump:
                        c["flags"] |= model.OPTIONAL
                later = [c for c in series if c["sample"] > dump]
                entry = next(d for d in block.dumps if d["id"] == ident and dump - 10 <= d["sample"] <= dump)
                if kind == "core":
                    if later:
                        later[0]["flags"] |= model.FREQ_FREE
                        # without an earlier entry, the cut measurement decides whether there is a correction
                        if not any(dump - 10 <= c["sample"] <= dump for c in series):
                            later[0]["flags"] |= model.OPTIONAL
                    continue
                # a record served after rst_loop_n leaves an entry, so the next measurement gives a correction
                after = [d for d in block.dumps if d["id"] == ident and d["sample"] > dump]
                if after:
                    first = after[0]
                    previous = (entry["meas_carrier"] - ((entry["meas_mref"] >> 17) << 13)) & 0xFFFF
                    carrier = (first["meas_carrier"] - ((first["meas_mref"] >> 17) << 13)) & 0xFFFF
                    code = ((((first["meas_code"] >> 7) - (first["meas_mref"] & 0x1FFFF)) & 0x1FFFF) << 7) \
                        | (first["meas_code"] & 0x7F)
                    plan.optional.append({
                        "id": ident, "code": code, "carrier": carrier,
                        "freq": model.sext((carrier - previous) & 0xFFFF, 16) & 0xFFFFFF,
                        "sample": first["sample"], "formed": first["sample"] + 20,
                        "flags": model.OPTIONAL | model.DROPPABLE,
                    })
    finish(plan, base, length, out, extra=adjust)


def case_div_sync(out, seed):
    plan = Plan("div_sync", FRAME, SHORT, 4200)
    starts, slaves, words, base = short_frame(plan, seed)

    plan.batch(40, plan.preroll - 80)
    configure_short(plan, slaves, words, 7)
    plan.close()

    # in phase: nothing moves, for a pulse and for a long level, and the slaves run on. Meanwhile the weights
    # take their largest steps (STEP 0), and slots of 4 samples run the slot count to its end.
    plan.batch(plan.epoch(1) + 100, plan.epoch(2) - 100)
    plan.write(CANCEL_CFG, 0x300)
    plan.write(SLOT_LENGTH, 4)
    plan.write(SLOT_COUNT, 64)
    plan.op(OP_DIV_SYNC, duration=40, data=3, addr=1)
    plan.read(CANCEL_CFG, 0x300)
    plan.op(OP_DIV_SYNC, duration=60, data=3, addr=40)
    plan.read(SLOT_LENGTH, 4)
    read_offsets(plan, 5)
    plan.close()
    plan.batch(plan.epoch(3) + 100, plan.epoch(4) - 100)
    plan.write(CONTROL, 3)
    plan.write(CANCEL_CFG, 0x306)
    plan.write(SLOT_LENGTH, SHORT_SLOT)
    plan.write(SLOT_COUNT, SHORT_SLOTS)
    plan.close()
    plan.batch(plan.epoch(4) + 100, plan.epoch(5) - 100)
    read_weights(plan)
    plan.close()
    plan.batch(plan.epoch(6) + 100, plan.epoch(7) - 100)
    plan.op(OP_DIV_SYNC, duration=40, data=3, addr=2)
    for ident in (5, 14):
        read_offsets(plan, ident)
    plan.close()

    # out of phase: each move resets the clk_smp and clk_loop domains, away from the epochs
    plan.batch(plan.epoch(11) + 100, plan.epoch(13) - 100)
    for phase in (0, 1, 2):
        while not 40 <= (plan.cursor - plan.preroll) % SHORT <= SHORT - 400:
            plan.cursor += 20
        event = plan.op(OP_DIV_SYNC, duration=60, data=phase, addr=1 + phase)
        plan.resets.append((event.start + 2, model.RESET_SMP | model.RESET_LOOP))
        plan.inexact.add(event.start + 2)
        plan.read(ID, model.ID_VALUE)
        plan.read(CONTROL, 0)
        read_weights(plan)
        read_slave_state(plan, 6 + phase)
        plan.write(CONTROL, 3)
        plan.write(partition_address(phase, LOOP_GAINS), 0x1234)
    plan.close()

    # moves while rst_core_n is held, lead cycles before div_sync rises for hold cycles, from a configuration
    # applied at the epoch before with a slave of every partition running: the move still resets both divided
    # domains, so the register map reads its reset values 40 cycles after rst_core_n rises
    for number, (phase, lead, hold) in enumerate(((0, 0, 1), (1, 3, 2), (2, 6, 3))):
        frame = 13 + number
        plan.batch(max(plan.cursor + 40, plan.epoch(frame - 1) + 100), plan.epoch(frame) - 40)
        running = configure_running(plan, number)
        plan.close()
        plan.batch(plan.epoch(frame) + 150, plan.epoch(frame + 1) - 100)
        event = plan.op(OP_DIV_SYNC, duration=8, data=phase, addr=hold, flags=FLAG_RESET_DURING,
                        reset=model.RESET_CORE | (lead << 8) | (24 << 16))
        everything = model.RESET_CORE | model.RESET_SMP | model.RESET_LOOP
        plan.resets.append((event.start + 2, everything))
        plan.inexact.add(event.start + 2)
        read_register_map(plan, running)
        plan.close()

    # the moves leave stamps that the model knows only roughly, and every later measurement carries them, so an
    # rst_smp_n on its sample restarts them first
    plan.batch(plan.epoch(16) + 100, plan.epoch(18) - 100)
    plan.reset(model.RESET_SMP)
    configure_short(plan, slaves, words, 7, slot_words=False, arm_after=plan.epoch(17) + 20)
    plan.reset(model.RESET_CORE)
    read_slots_exact(plan)
    plan.close()

    # slaves armed at epoch 18 dump in frame 23, the first measurement after the moves
    plan.batch(plan.epoch(23) + max(starts.values()) + 100, plan.epoch(24) + 1900)
    for ident in (2, 13, 21):
        p, s = divmod(ident, SLAVES)
        read_partition_record(plan, p, s, 0)
        read_combiner_entry(plan, ident, 0)
    plan.close()

    length = plan.epoch(25) + 100
    plan.batch(length - 80, length)
    plan.op(OP_END)
    plan.close()
    finish(plan, base, length, out)


def configure_running(plan, number):
    """Every writable register away from its reset value, CONTROL 5, and one slave of each partition enabled to
    start 100 samples after the next epoch. Returns the (partition, slave) pairs enabled."""
    plan.write(SLOT_LENGTH, SHORT_SLOT)
    plan.write(SLOT_COUNT, SHORT_SLOTS)
    plan.write(CANCEL_CFG, 0x306)
    plan.write(HISTORY_INDEX, 0x55 + number, model_write=False)
    running = []
    for p in range(model.PARTITIONS):
        s = (p + number) % SLAVES
        plan.write(partition_address(p, LOOP_GAINS), GAINS[(p + number) % len(GAINS)])
        plan.write(partition_address(p, CODE_BASE), FAST_CODE_BASE)
        plan.write(partition_address(p, CARRIER_BASE), CARRIER_BASES[(p + 1) % len(CARRIER_BASES)] | 1)
        plan.write(partition_address(p, P_HISTORY_INDEX), 0x21 + number, model_write=False)
        plan.write(partition_address(p, model.SLAVE_SEED + s), 0x2A5 + 16 * p + number)
        plan.write(partition_address(p, SLAVE_CTRL + s), 3 | (100 << 2))
        running.append((p, s))
    plan.write(CONTROL, 5)
    return running


def read_register_map(plan, running):
    """The register map at its reset values, with the slave blocks of the slaves that were running."""
    read_reset_values(plan)
    read_weights(plan)
    for p, s in running:
        for offset, value in ((SLAVE_CTRL, 0), (model.SLAVE_SEED, s + 1), (model.SLAVE_STATUS, 0),
                              (model.CODE_OFFSET, 0), (model.CARRIER_OFFSET, 0)):
            plan.read(partition_address(p, offset + s), value)


def read_combiner_word(plan, index):
    ident, epoch, w = index >> 5, (index >> 2) & 7, index & 3

    def resolve(m, e):
        written = m.combiner_entry(ident, epoch, e.start)
        if written is None:
            return 0, 0
        value, mask, aux = entry_word(written, w)
        e.aux = (aux & ~0xFF) | LATENCY_NONE
        return value, mask
    return plan.read(HISTORY_DATA, resolve=resolve, quiet=divmod(ident, SLAVES), cls=LATENCY_NONE,
                     duration=DURATION[LATENCY_COMBINER_HISTORY])


def read_partition_word(plan, p, index):
    s, position, w = index >> 6, (index >> 1) & 31, index & 1

    def resolve(m, e):
        record = m.partition_record(p, s, position, e.start)
        if record is None:
            return 0, 0
        return (record >> (32 * w)) & model.MASK32, model.MASK32
    plan.read(partition_address(p, P_HISTORY_DATA), resolve=resolve, quiet=(p, s), cls=LATENCY_NONE,
              duration=DURATION[LATENCY_PARTITION_HISTORY])


def case_backpressure(out, seed):
    plan = Plan("backpressure", FRAME, FRAME, 4200)
    rng = np.random.default_rng(seed)
    starts = standard_starts()
    slaves = standard_slaves(starts, rng)
    words = standard_slot_words(40)
    base = make_stream(plan, slaves, words, 200, 40, FAST_CODE_BASE / 2**32, seed)

    plan.batch(40, plan.preroll - 80)
    configure(plan, slaves, words, 200, 40, 7, 0x306, plan.gains, FAST_CODE_BASE, CARRIER_BASES)
    plan.close()

    hold_start = plan.epoch(1) + 3000
    plan.batch(hold_start, hold_start + 100)
    plan.op(OP_CORR_READY, data=0)
    plan.ready.append((hold_start, 0))
    plan.close()

    # KI_C of 15 and of 0 in turn walks every carrier_frequency bit of every slave, and LOOP_EN is cleared for
    # every other update from frame 5 on, so that the holds read random frequencies too
    high_gains = [(g & ~0xF0) | 0xF0 for g in plan.gains]
    low_gains = [g & ~0xF0 for g in plan.gains]
    settings = [(1, high_gains, True), (2, low_gains, True), (3, high_gains, True), (4, low_gains, True),
                (5, None, False), (6, high_gains, True), (7, None, False), (8, low_gains, True), (9, None, False),
                (10, plan.gains, True)]
    switches = [(plan.epoch(frame) + 3000, gains, loop_en) for frame, gains, loop_en in settings]
    applied = {"loop_en": True}

    def switch():
        _, gains, loop_en = switches.pop(0)
        if gains is not None:
            for p in range(model.PARTITIONS):
                plan.write(partition_address(p, LOOP_GAINS), gains[p])
        if loop_en != applied["loop_en"]:
            for slave in slaves:
                p, s = divmod(slave["id"], SLAVES)
                plan.write(partition_address(p, SLAVE_CTRL + s), 1 | (2 if loop_en else 0) | (slave["start"] << 2))
            applied["loop_en"] = loop_en

    def clear_of_dump(ident):
        # wait while the slave's own dump is near, so that each word is read between its updates
        while True:
            if switches and plan.cursor >= switches[0][0]:
                switch()
            position = (plan.cursor - plan.preroll) % plan.spacing
            distance = (starts[ident] - position) % plan.spacing
            if 400 < distance < plan.spacing - 200:
                return
            plan.cursor += 50

    # every written history word through the index and data registers, while the loops keep running
    plan.batch(hold_start + 100, plan.epoch(12))
    plan.write(HISTORY_INDEX, 0, model_write=False)
    # word 0 loads the holding register for the rest of the entry, so a wait only comes before it
    for index in range(32 * NETWORK):
        if index % 4 == 0:
            clear_of_dump(index >> 5)
        read_combiner_word(plan, index)
    plan.read(HISTORY_INDEX, (32 * NETWORK) & model.TOP_MASK[HISTORY_INDEX], cls=LATENCY_NONE)
    for p in range(model.PARTITIONS):
        plan.write(partition_address(p, P_HISTORY_INDEX), 0, model_write=False)
        for index in range(64 * SLAVES):
            if index % 2 == 0:
                clear_of_dump(SLAVES * p + (index >> 6))
            read_partition_word(plan, p, index)
        plan.read(partition_address(p, P_HISTORY_INDEX), (64 * SLAVES) & model.PARTITION_MASK[P_HISTORY_INDEX],
                  cls=LATENCY_NONE)
        plan.read(partition_address(p, MEAS_DROPS), 0, cls=LATENCY_NONE)
    plan.close()

    # corr_ready rises in the first frame that leaves room after the reads, and the loop settings go on
    last = 6
    while plan.epoch(last) + 2900 < plan.cursor:
        last += 1
    hold_end = plan.epoch(last) + 3600
    for frame in range(last, 11):
        plan.batch(max(plan.cursor, plan.epoch(frame) + 120), plan.epoch(frame) + 7880)
        while switches and switches[0][0] < plan.epoch(frame + 1):
            plan.cursor = max(plan.cursor, switches[0][0])
            switch()
        if frame == last:
            plan.cursor = max(plan.cursor, hold_end)
            plan.op(OP_CORR_READY, data=1)
            plan.ready.append((plan.cursor - 4, 1))
            hold_end = plan.cursor - 4
            plan.read(CORR_DROPS, resolve=lambda m, e: (m.corr_drops(e.start), model.MASK32), quiet="dumps")
        plan.close()

    # the ninth measurement of a slave overwrites its first entry, and the count of valid epochs stays at 8
    plan.batch(plan.epoch(10) + max(starts.values()) + 100, plan.epoch(11) + 7880)
    for ident in range(NETWORK):
        read_offsets(plan, ident)
    for ident in range(0, NETWORK, 5):
        read_combiner_entry(plan, ident, 0)
        read_combiner_entry(plan, ident, 1, valid=False)
    plan.close()

    # every slave has had eight measurements or more, so that every entry of the network is written
    sweep = []
    if derivative():
        plan.batch(plan.cursor + 100, plan.epoch(15))
        plan.write(HISTORY_INDEX, 0, model_write=False)
        for index in range(32 * NETWORK):
            ident = index >> 5
            if index % 32 == 0:
                clear_of_dump(ident)
                read_register(plan, VALID_EPOCHS,
                              lambda m, t, ident=ident: (lambda c: c[0] | (c[1] << 8))(m.valid_epochs(ident, t)),
                              quiet=divmod(ident, SLAVES))
            if index % 4 == 0:
                clear_of_dump(ident)
            sweep.append(read_combiner_word(plan, index))
        plan.op(OP_WRITTEN, addr=HISTORY_DATA)
        plan.close()

    length = plan.cursor + 200
    plan.batch(length - 100, length)
    plan.op(OP_END)
    plan.close()
    plan.notes.append(f"corr_ready low for {hold_end - hold_start} samples, "
                      f"{(hold_end - hold_start) * 2 * 7.5193e-6:.3f} ms")
    finish(plan, base, length, out, extra=closed_windows)
    unknown = [e.start for e in sweep if e.expect[1] != model.MASK32]
    if unknown:
        raise SystemExit(f"{plan.name}: {len(unknown)} combiner words read before their entry is written")


def closed_windows(plan, block):
    """Every code epoch falls outside its slave's window, so the accumulators restart while the window is closed."""
    series = {}
    for d in block.dumps:
        ident = d["id"]
        window = (block.windows >> np.uint64(ident)) & np.uint64(1)
        assert not window[d["sample"]], f"{plan.name}: slave {ident} dumps at sample {d['sample']} in its window"
        series.setdefault(ident, []).append(d["sample"])
    summed = 0
    for ident, samples in series.items():
        window = ((block.windows >> np.uint64(ident)) & np.uint64(1)).astype(bool) & block.valid
        summed += sum(1 for a, b in zip(samples, samples[1:]) if window[a + 1:b].any())
    assert summed >= NETWORK, f"{plan.name}: {summed} records follow a dump outside the window"
    plan.notes.append(f"{len(block.dumps)} code epochs outside their windows, {summed} records summed over an open "
                      "window after one")


def case_collisions(out, seed):
    plan = Plan("collisions", FRAME, FRAME, 8000)
    rng = np.random.default_rng(seed)
    # every slave of partition 1 dumps in one sample, the others one at a time around it and far enough apart
    # for one timed read each
    crowd = 9000
    others = [ident for ident in range(NETWORK) if ident // SLAVES != 1]
    # the others end 110 samples before the last 140 of the frame, and two places near the crowd stay empty
    first = FRAME - 140 - 110 * (len(others) + 2)
    clear = [first + 110 * k for k in range(2 * NETWORK) if not crowd - 100 <= first + 110 * k <= crowd + 150]
    clear = clear[:len(others)]
    # register work of a frame ends before its first dump
    quiet_end = min(7800, first - 100)
    assert clear[-1] < FRAME - 140, f"collisions: {len(others)} dumps do not fit 110 samples apart"
    order = sorted(others, key=lambda ident: ((ident % SLAVES) * 4 + ident // SLAVES))
    starts = {ident: clear[k] for k, ident in enumerate(order)}
    for s in range(SLAVES):
        starts[SLAVES + s] = crowd
    # weak and strong slaves in partition 2
    amplitude = {ident: float(rng.uniform(25, 70)) for ident in range(NETWORK)}
    levels = np.geomspace(2.0, 220.0, SLAVES)
    for s in range(SLAVES):
        amplitude[2 * SLAVES + s] = float(levels[s])
    strong = (3 * SLAVES - 2, 3 * SLAVES - 1)
    slaves = standard_slaves(starts, rng, amplitude)
    # seed bit 13 opposite to the other cases, which sets the early chip of the last chip the other way
    for slave in slaves:
        slave["seed"] ^= 0x2000
        assert slave["seed"]
    words = standard_slot_words(slot_count=52, extra=True)
    # two strong slaves share every extra slot, so their records reach larger exponents
    for j in range(SLAVES):
        words[EXTRA_SLOT + j] = sum((0x80 | ident) << (8 * k) for k, ident in enumerate((j, j + SLAVES) + strong))
    # late slots over the dump cluster, so that some dumps fall inside an open window
    for index in range(40, 52):
        ids = [ident for ident in range(NETWORK) if 200 * index <= starts[ident] < 200 * (index + 1)]
        words[index] = sum((0x80 | ident) << (8 * k) for k, ident in enumerate(ids[:4]))
    base = make_stream(plan, slaves, words, 200, 52, FAST_CODE_BASE / 2**32, seed)
    garbage = {index: 0x80808080 | ((index * 5) % 64) | (((index * 3) % 64) << 8) | (((index * 7) % 64) << 16)
               | (((index + 11) % 64) << 24) for index in range(256)}

    # windows stay closed until the scheduler enable, over a table full of valid entries
    plan.batch(40, plan.preroll - 80)
    for index in range(256):
        plan.write(0x100 + index, garbage[index])
    configure(plan, slaves, words, 200, 52, 6, 0x306, plan.gains, FAST_CODE_BASE, CARRIER_BASES, slot_words=False,
              check=False)
    plan.close()
    plan.batch(*period_window(plan, 0, 200, quiet_end))
    for index in sorted(words):
        plan.write(0x100 + index, words[index])
    plan.close()
    plan.batch(*period_window(plan, 1, 200, quiet_end))
    plan.write(CONTROL, 7)
    plan.op(OP_CORR_READY, data=2)
    plan.close()

    # the first records hold nothing; slot table reads and rewrites meet the scheduler at slot boundaries
    plan.batch(*period_window(plan, 2, 100, quiet_end))
    for ident in (0, SLAVES + 3, 2 * SLAVES + 4, 3 * SLAVES + 5):
        p, s = divmod(ident, SLAVES)
        read_partition_record(plan, p, s, 0)
    for k in range(12):
        boundary = plan.epoch(2) + 200 * (12 + 2 * k)
        if boundary + 260 + DURATION[LATENCY_PARTITION] * NETWORK > plan.epoch(2) + quiet_end:
            break
        plan.cursor = max(plan.cursor, boundary - 20)
        event = plan.read(0x100 + 12 + 2 * k, words.get(12 + 2 * k, garbage[12 + 2 * k]), cls=LATENCY_NONE)
        event.timing = (1 << 16) | (k % 8)
        event.start = boundary - 8
        plan.cursor = max(plan.cursor, boundary + 100)
        event = plan.op(OP_WRITE, duration=24, addr=0x100 + 13 + 2 * k, data=words.get(13 + 2 * k, 0),
                        aux=LATENCY_NONE)
        event.timing = (1 << 16) | ((k + 3) % 8)
        event.start = boundary + 200 - 8
        plan.writes.append((event.start, event.addr, event.data))
        plan.cursor = max(plan.cursor, boundary + 260)
    # the loops hold their frequencies at the dumps of frames 2 and 4
    write_loop_enable(plan, slaves, False, starts)
    plan.close()

    # history reads against port A and track_loop around the dumps of frame 3
    ordered = sorted((starts[ident], ident) for ident in others)
    collide = [(ident, number % 10 - 4) for number, (_, ident) in enumerate(ordered[::2])]
    plan.batch(*period_window(plan, 3, 100, quiet_end))
    for ident, _ in collide:
        p, s = divmod(ident, SLAVES)
        read_partition_record(plan, p, s, 2)
    write_loop_enable(plan, slaves, True, starts)
    plan.close()
    # close steps around the meeting, then wider ones while track_loop works on the record
    sweep = {p: itertools.cycle([-12, -10, -8, -6, -4, 0, 4, 8, 12, 16, 20, 24, 28]) for p in range(model.PARTITIONS)}
    sweep[1] = iter(range(-11, -5))
    for number, (ident, offset) in enumerate(collide):
        p, s = divmod(ident, SLAVES)
        dump = plan.epoch(3) + starts[ident]
        if dump > plan.epoch(3) + crowd > plan.cursor:
            plan.batch(plan.epoch(3) + crowd - 40, plan.epoch(3) + crowd + 70)
            meeting_read(plan, 1, 0, plan.epoch(3) + crowd, next(sweep[1]))
            plan.close()
        plan.batch(dump - 40, dump + 100)
        split = FLAG_SPLIT if number % 4 == 3 else 0
        plan.cursor = dump - 30
        event = plan.op(OP_COLLIDE_PARTITION, duration=64, addr=p, data=(s << 5) | 2, flags=split,
                        timing=(1 << 17) | ((s % 2) << 8) | (offset & 0xFF), deadline=dump + 100, anchor=(p, s))
        event.resolve = partition_collide(p, s, 2)
        event.start = dump
        plan.close()

    # combiner history reads against the combiner around the dumps of frame 4
    plan.batch(*period_window(plan, 4, 100, quiet_end))
    for s in range(SLAVES):
        read_partition_record(plan, 1, s, 2)
    for ident, _ in collide:
        p, s = divmod(ident, SLAVES)
        read_partition_record(plan, p, s, 2)
        read_combiner_entry(plan, ident, 3, valid=False)
        read_combiner_entry(plan, ident, 2, valid=False)
    write_loop_enable(plan, slaves, False, starts)
    plan.close()
    for number, (ident, offset) in enumerate(collide):
        p, s = divmod(ident, SLAVES)
        dump = plan.epoch(4) + starts[ident]
        if dump > plan.epoch(4) + crowd > plan.cursor:
            plan.batch(plan.epoch(4) + crowd - 40, plan.epoch(4) + crowd + 70)
            meeting_read(plan, 1, 0, plan.epoch(4) + crowd, next(sweep[1]))
            plan.close()
        plan.batch(dump - 40, dump + 100)
        split = FLAG_SPLIT if number % 3 == 2 else 0
        epoch = 3 if number % 2 == 0 else 2
        plan.cursor = dump - 30
        event = plan.op(OP_COLLIDE_COMBINER, duration=64, data=(ident << 5) | (epoch << 2), flags=split,
                        timing=(1 << 17) | ((s % 2) << 8) | (8 + offset), deadline=dump + 100, anchor=(p, s))
        event.resolve = combiner_collide(ident, epoch)
        event.start = dump
        # one combiner take meets the read, since the dumps near it come one at a time
        event.reset = 1
        plan.close()

    # every slave of partition 1 dumping in one sample: every record and entry kept
    plan.batch(*period_window(plan, 5, 100, quiet_end))
    for ident, _ in collide:
        read_combiner_entry(plan, ident, 3, valid=False)
        read_combiner_entry(plan, ident, 2, valid=False)
    for s in range(SLAVES):
        read_partition_record(plan, 1, s, 3)
        read_combiner_entry(plan, SLAVES + s, 3)
    for s in range(SLAVES):
        read_partition_record(plan, 2, s, 3)
    plan.op(OP_READ_DROPS, duration=16, addr=CORR_DROPS, aux=LATENCY_TOP)
    write_loop_enable(plan, slaves, True, starts)
    # from epoch 6 on, slots of 4 samples run through the whole table, which holds a word in every slot
    plan.write(SLOT_LENGTH, 4)
    plan.write(SLOT_COUNT, 256)
    plan.close()

    # reads of other records across each dump of frames 5 and 6, each later after its strobe than the one
    # before, so that some meet the track_loop read. The last dumps of frame 5 meet combiner entry reads instead.
    for frame in (5, 6):
        dumps = sorted((starts[ident], ident) for ident in range(NETWORK) if ident // SLAVES != 1 or
                       ident % SLAVES == 0)
        for number, (_, ident) in enumerate(dumps):
            p, s = divmod(ident, SLAVES)
            dump = plan.epoch(frame) + starts[ident]
            combiner_read = frame == 5 and number >= len(dumps) - 2
            offset = 8 + number % 10 - 4
            # a word 0 read timed later than 12 edges leaves less of the window for the three reads after it
            plan.batch(dump - 40, dump + 70 + (2 * max(0, offset - 12) if combiner_read else 0))
            if not combiner_read:
                meeting_read(plan, p, s, dump, next(sweep[p]))
            else:
                other = (ident + 9) % NETWORK
                plan.write(HISTORY_INDEX, (other << 5) | (1 << 2), model_write=False)
                for w in range(4):
                    def resolve(m, e, other=other, w=w):
                        value, mask, aux = entry_word(m.combiner_entry(other, 1, e.start), w)
                        e.aux = (aux & ~0xFF) | LATENCY_NONE
                        return value, mask
                    event = plan.read(HISTORY_DATA, cls=LATENCY_NONE, resolve=resolve)
                    event.start = dump
                    event.anchor = (p, s)
                    if w == 0:
                        event.timing = (1 << 17) | ((s % 2) << 8) | offset
                        event.reset = 1
            plan.close()
    plan.batch(plan.epoch(6) + max(starts.values()) + 100, plan.epoch(7) - 20)
    plan.op(OP_WAITS, data=0xF)
    plan.close()

    length = plan.epoch(7) + 400
    plan.batch(length - 100, length)
    plan.op(OP_END)
    plan.close()
    plan.notes.append(f"{len(collide)} partition and combiner history collisions")
    finish(plan, base, length, out)


def meeting_read(plan, p, s, dump, offset):
    """A read of another slave's record, timed in clk_core edges from the dump strobe of slave s."""
    other = (s + 3) % SLAVES
    plan.write(partition_address(p, P_HISTORY_INDEX), (other << 6) | (1 << 1), model_write=False)
    for w in range(2):
        event = plan.read(partition_address(p, P_HISTORY_DATA), cls=LATENCY_PARTITION_MEETING,
                          resolve=(lambda m, e, w=w: ((m.partition_record(p, other, 1, e.start) >> (32 * w))
                                                      & model.MASK32, model.MASK32)))
        event.start = dump
        event.anchor = (p, s)
        if w == 0:
            event.timing = (1 << 18) | ((s % 2) << 8) | (offset & 0xFF)


def partition_collide(p, s, position):
    def resolve(m, e):
        record = m.partition_record(p, s, position, e.deadline + 100)
        return [record & model.MASK32, record >> 32, 0, 0], None
    return resolve


def combiner_collide(ident, epoch):
    def resolve(m, e):
        written = m.combiner_entry(ident, epoch, e.deadline + 100)
        expect = []
        aux = 0
        for w in range(4):
            value, _, word_aux = entry_word(written, w)
            expect.append(value)
            if w == 3:
                aux = word_aux
        e.aux = (aux & ~0xFF) | LATENCY_NONE
        return expect, None
    return resolve


def balance_code(slave, words, slot_length, slot_count, period, chip_rate):
    """Moves the low seed bits of a slave until its code sums to within one chip over its window. The requantizer
    floors, so the residual holds -0.5 LSB in each part, and over a short window an unbalanced code turns that
    into a phase error of degrees."""
    windows = slot_windows(words, slot_length, slot_count, period)
    positions = np.flatnonzero((windows >> np.uint64(slave["id"])) & np.uint64(1))
    chip = np.floor((positions - slave["start"] - slave["delay"]) * chip_rate).astype(np.int64) % model.CODE_LENGTH
    for change in range(256):
        seed = slave["seed"] ^ change
        if seed and abs(int(np.sum(1 - 2 * model.gold_code(seed)[chip].astype(np.int64)))) <= 1 / chip_rate:
            slave["seed"] = seed
            return
    raise SystemExit(f"no seed balances the code of slave {slave['id']} over its window")


def case_nominal(out, seed):
    """The reset code rate, one master epoch per code period. The second round of dumps gives every slave its first
    correction."""
    period = 66495
    # the configuration grows with the network and must end before epoch 0
    plan = Plan("nominal", period, period, 6400 + 50 * (NETWORK - 24))
    rng = np.random.default_rng(seed)
    slot_length = 260
    slot_count = 240

    # carriers held to their signals, all with LOOP_EN cleared. Slaves 2 and 5 of partition 0 (CARRIER_BASE 0)
    # stand still, so their NCO stays at phase 0. Partitions 1 and 2 turn their NCOs in the first code period and
    # run at CARRIER_BASE 0 from then on, so that still carriers of theirs are measured in the second with the NCO
    # standing near half a cycle, one of them (single) over its own slot alone. A carrier of partition 3 turns
    # with its NCO at a sixteenth of the sample rate.
    still = {2: 0.3125, 5: 0.8}
    away = {SLAVES + 1: 0.55, 2 * SLAVES + 2: 0.15}
    single = SLAVES + 3
    fast = 3 * SLAVES + 4
    fast_base = 0x10000000
    carrier_bases = CARRIER_BASES[:3] + [fast_base]

    # the dumps held to the signal, by round. The NCOs of away and single stand still only in the second code
    # period. The canceller settles over the first, and until then the master's residual moves the carrier at
    # 0x10000000 by up to a degree, so that one too is held to its signal in the second.
    checked = {ident: (0, 1) for ident in still}
    checked.update({ident: (1,) for ident in list(away) + [single, fast]})

    # the code epochs early in the frame, inside the first slots, and one slot for each slave after them
    enabled = list(range(NETWORK))
    starts = {ident: 400 + 100 * ((ident % SLAVES) * 4 + ident // SLAVES) for ident in enabled}
    # The checked slaves of partitions 1 to 3 stay out of the dump cluster, so that their windows hold no other
    # slave and come before the master epoch. The stimulus repeats every 66,495 samples and a carrier at
    # 0x10000000 does not, so its phase jumps at the epoch.
    apart = set(away) | {single, fast}
    words = {0: 0}
    own = max(10, max(starts.values()) // slot_length + 1)
    cluster_windows(words, {i: k for i, k in starts.items() if i not in apart}, slot_length, 1, own)
    for ident in enabled:
        words[own + ident] = 0x80 | ident | (((ident + 1) % 32) << 8)

    # A short window leaves enough of an unbalanced code, and of the master's residual, to move a carrier's
    # measurement by degrees, so the slots after the own slots go in turn to each slave of away and to fast alone
    # and to slaves 2 and 5 together, which also share every own slot but that of single.
    pair = sum((0x80 | ident) << (16 + 8 * k) for k, ident in enumerate(still))
    turns = sorted(away) + [fast, None, None]
    for index in range(own, slot_count):
        if index < own + NETWORK:
            if index != own + single:
                words[index] |= pair
            continue
        ident = turns[(index - own - NETWORK) % len(turns)]
        words[index] = pair if ident is None else 0x80 | ident
    for index in range(slot_count, slot_count + 16):
        words[index] = garbage_word(index)

    slaves = []
    for ident in enabled:
        # seed bit 13 opposite to the cases at the fast code rate, for the early chip of the last chip
        slaves.append({"id": ident, "seed": (1 + ((ident * 389 + 77) % 16382)) ^ 0x2000, "start": starts[ident],
                       "delay": float(rng.uniform(-2.5, 2.5)), "phase": float(rng.uniform(0, 1)),
                       "cycles": int(rng.integers(-2, 3)), "amplitude": float(rng.uniform(15, 40))})
    for ident, phase in list(still.items()) + list(away.items()):
        slaves[ident].update(cycles=0, phase=phase, amplitude=40.0, loop_en=False)
    slaves[single].update(cycles=0, phase=0.4, amplitude=90.0, loop_en=False)
    slaves[fast].update(cycles=period * fast_base / 2**32, phase=0.05, amplitude=80.0, loop_en=False)
    # codes aligned with the slaves' own chips, so that no prompt term changes sign at a chip edge
    for ident in checked:
        slaves[ident]["delay"] = 0.25
    balance_code(slaves[single], words, slot_length, slot_count, period, 2 / 13)
    base = make_stream(plan, slaves, words, slot_length, slot_count, 2 / 13, seed, noise=6.0)

    plan.batch(40, plan.preroll - 80)
    configure(plan, slaves, words, slot_length, slot_count, 7, 0x409, plan.gains, None, carrier_bases,
              enabled=set(enabled))
    plan.read(partition_address(2, CODE_BASE), model.CODE_BASE_RESET)
    plan.close()
    plan.batch(plan.epoch(0) + 20000, plan.epoch(0) + 22000)
    for p in (1, 2):
        plan.write(partition_address(p, CARRIER_BASE), 0)
    # a smaller step from epoch 1 on, which leaves less of the master in the residual for the checks above
    plan.write(CANCEL_CFG, 0x406)
    plan.close()
    plan.batch(plan.epoch(1) + max(starts.values()) + 100, plan.epoch(1) + 20000)
    for ident in enabled:
        p, s = divmod(ident, SLAVES)
        read_partition_record(plan, p, s, 0)
        read_offsets(plan, ident)
        read_combiner_entry(plan, ident, 0)
    plan.close()
    plan.batch(plan.epoch(2) + max(starts.values()) + 100, plan.epoch(2) + 20000)
    for ident in enabled:
        read_combiner_entry(plan, ident, 1)
        read_offsets(plan, ident)
    plan.close()

    length = plan.cursor + 400
    plan.batch(length - 100, length)
    if derivative():
        plan.op(OP_IDS)
    plan.op(OP_END)
    plan.close()

    def against_signal(plan, block):
        signal = {slave["id"]: slave for slave in slaves}
        misses = []
        worst = 0.0
        for ident, rounds in sorted(checked.items()):
            dumps = sorted(d["sample"] for d in block.dumps if d["id"] == ident)
            assert len(dumps) == 2, f"{plan.name}: slave {ident} dumps at {dumps}"
            for d in block.dumps:
                if d["id"] != ident or dumps.index(d["sample"]) not in rounds:
                    continue
                # every window of a code period comes before the master epoch that precedes its dump
                slave = signal[ident]
                position = (d["sample"] - plan.preroll) % plan.period + plan.period
                truth = (slave["phase"] + slave["cycles"] * position / plan.period) * 65536 - 8192 * d["mphase"]
                carrier = (d["meas_carrier"] - (d["mphase"] << 13)) & 0xFFFF
                error = ((carrier - truth + 32768) % 65536 - 32768) * 360 / 65536
                nco = d["carrier_phase"] >> 20
                worst = max(worst, abs(error))
                if abs(error) > 1.0:
                    misses.append(f"slave {ident} measures its carrier {error:+.2f} degrees off at sample "
                                  f"{d['sample']}, NCO phase {nco}")
        if misses:
            raise SystemExit("\n".join(f"{plan.name}: {m}" for m in misses))
        count = sum(len(rounds) for rounds in checked.values())
        plan.notes.append(f"{count} measurements of slaves {sorted(checked)} within {worst:.2f} degrees of their "
                          "signals")
    finish(plan, base, length, out, extra=against_signal)


def case_carrier_windows(out, seed):
    """Carriers measured through short windows of odd length that open in every other slot, so that every window of
    a slave starts an even number of samples after the last. Each code period accumulates only part of the samples
    between its restarts."""
    period = 66495
    plan = Plan("carrier_windows", period, period, 7000)
    rng = np.random.default_rng(seed)
    slot_length = 5
    slot_count = 256

    # two slaves, with START of either parity, inside and beyond the part of the period that has slots, both on a
    # sample with the window closed: an odd slave of partition 0 with its NCO at phase 0, and an even one of
    # partition 2 whose NCO and carrier turn together. More slaves in the same windows leave about a degree of
    # crosstalk in the prompts.
    starts = {1: 107, 2 * SLAVES + 2: 2002}
    carrier_bases = [0, 0, 0x00400000, 0]
    enabled = sorted(starts)
    ids = sum((0x80 | ident) << (8 * k) for k, ident in enumerate(enabled))
    words = {index: ids if index % 2 == 0 else 0 for index in range(slot_count)}

    slaves = []
    for ident in range(NETWORK):
        slaves.append({"id": ident, "seed": 1 + ((ident * 389 + 77) % 16382), "start": starts.get(ident, 0),
                       "delay": 0.25, "phase": float(rng.uniform(0, 1)), "cycles": 0, "amplitude": 40.0,
                       "loop_en": False})
    turning = 2 * SLAVES + 2
    slaves[turning]["cycles"] = period * carrier_bases[2] / 2**32
    chosen = [slaves[ident] for ident in enabled]
    base = make_stream(plan, chosen, words, slot_length, slot_count, 2 / 13, seed, noise=6.0,
                       master_gain=(0.0, 0.0), echo_gain=(0.0, 0.0), master_cycles=0)

    plan.batch(40, plan.preroll - 80)
    configure(plan, slaves, words, slot_length, slot_count, 1, 0x508, [0] * model.PARTITIONS, None,
              carrier_bases, enabled=set(enabled))
    plan.close()
    for index in (1, 2):
        plan.batch(plan.epoch(index) + max(starts.values()) + 100, plan.epoch(index) + 20000)
        for ident in enabled:
            read_combiner_entry(plan, ident, index - 1)
        plan.close()

    length = plan.cursor + 400
    plan.batch(length - 100, length)
    plan.op(OP_END)
    plan.close()

    def against_prompt(plan, block):
        # the angle of the accumulated samples times their prompt chips, wiped off at the NCO phase itself
        misses = []
        worst = 0.0
        checked = [d for d in block.dumps if d["id"] in starts]
        assert len(checked) == 2 * len(starts), f"{plan.name}: dumps {[(d['id'], d['sample']) for d in checked]}"
        for d in checked:
            truth = (math.atan2(d["exact_prompt"].imag, d["exact_prompt"].real) / (2 * math.pi) * 65536
                     + (d["carrier_phase"] >> 16))
            error = ((d["meas_carrier"] - truth + 32768) % 65536 - 32768) * 360 / 65536
            worst = max(worst, abs(error))
            if abs(error) > 1.0:
                misses.append(f"slave {d['id']} measures its carrier {error:+.2f} degrees off at sample "
                              f"{d['sample']}")
        if misses:
            raise SystemExit("\n".join(f"{plan.name}: {m}" for m in misses))
        plan.notes.append(f"{len(checked)} measurements of slaves {enabled} within {worst:.2f} degrees of their "
                          "accumulated prompts")
    finish(plan, base, length, out, extra=against_prompt)


def case_history_wait(out, seed):
    """Combiner history word 0 reads timed across the combiner takes: in the first round of dumps, whose first
    measurements form no correction, and in the second while corr_ready is held low, so that the correction
    register is full at every entry write. Each read meets one take, since the dumps come 64 samples apart."""
    plan = Plan("history_wait", FRAME, SHORT, 4200)
    starts, slaves, words, base = short_frame(plan, seed)

    plan.batch(40, plan.preroll - 80)
    configure_short(plan, slaves, words, 7)
    plan.close()

    order = sorted(starts, key=starts.get)

    def timed_reads(frame, first):
        for number, ident in enumerate(order[first::2]):
            p, s = divmod(ident, SLAVES)
            dump = plan.epoch(frame) + starts[ident]
            other = (ident + 9) % NETWORK
            plan.batch(dump - 40, dump + 60)
            plan.write(HISTORY_INDEX, other << 5, model_write=False)

            def resolve(m, e, other=other):
                written = m.combiner_entry(other, 0, e.start)
                if written is None:
                    return 0, 0
                value, mask, aux = entry_word(written, 0)
                e.aux = (aux & ~0xFF) | LATENCY_NONE
                return value, mask
            event = plan.read(HISTORY_DATA, cls=LATENCY_NONE, resolve=resolve)
            event.start = dump
            event.anchor = (p, s)
            event.timing = (1 << 17) | ((s % 2) << 8) | (3 + number % 12)
            # the combiner takes that can meet the read
            event.reset = 1
            plan.close()

    # first measurements: the take reads the previous entry and writes the new one, and no correction is formed
    timed_reads(5, 0)
    plan.batch(plan.epoch(6) + 100, plan.epoch(6) + 300)
    plan.op(OP_CORR_READY, data=0)
    plan.ready.append((plan.cursor - 4, 0))
    plan.close()
    # second measurements with corr_ready low: the first correction waits, and every later one is dropped
    timed_reads(10, 1)
    plan.batch(plan.epoch(11) + 100, plan.epoch(11) + 1900)
    plan.op(OP_CORR_READY, data=1)
    plan.ready.append((plan.cursor - 4, 1))
    plan.op(OP_READ_DROPS, duration=16, addr=CORR_DROPS, aux=LATENCY_TOP)
    plan.read(CORR_DROPS, resolve=lambda m, e: (m.corr_drops(e.start), model.MASK32), quiet="dumps")
    plan.close()

    length = plan.epoch(12) + 100
    if derivative():
        length = crowd_read(plan, slaves)
    plan.batch(length - 80, length)
    plan.op(OP_END)
    plan.close()
    finish(plan, base, length, out)


def crowd_read(plan, slaves, start=1000, offset=9):
    """Every slave is started again on one sample, and a word 0 read raised offset clk_loop edges after their
    strobes meets the takes of the whole network. corr_ready is low, so every take holds the read off for three
    edges, and the read must wait longer than a network of 24 slaves could hold it."""
    plan.batch(plan.epoch(12) + 60, plan.epoch(13) - 60)
    for slave in slaves:
        p, s = divmod(slave["id"], SLAVES)
        plan.write(partition_address(p, SLAVE_CTRL + s), 2 | (slave["start"] << 2))
    for slave in slaves:
        p, s = divmod(slave["id"], SLAVES)
        plan.write(partition_address(p, SLAVE_CTRL + s), 3 | (start << 2))
    plan.close()

    # armed at epoch 13, the slaves dump together one code period after their start
    crowd = plan.epoch(13) + start + FRAME
    plan.batch(crowd - 400, crowd - 100)
    plan.op(OP_CORR_READY, data=0)
    plan.ready.append((plan.cursor - 4, 0))
    plan.close()
    other = 9
    plan.batch(crowd - 60, crowd + 500)
    plan.write(HISTORY_INDEX, other << 5, model_write=False)

    def resolve(m, e):
        value, mask, aux = entry_word(m.combiner_entry(other, 0, e.start), 0)
        e.aux = (aux & ~0xFF) | LATENCY_NONE
        return [value, mask, 3 + 3 * 24, 0], None
    event = plan.read(HISTORY_DATA, cls=LATENCY_NONE, resolve=resolve)
    event.start = crowd
    event.deadline = crowd + 500
    event.anchor = (0, 0)
    event.timing = (1 << 17) | offset
    plan.close()
    plan.batch(crowd + 800, crowd + 1200)
    plan.op(OP_CORR_READY, data=1)
    plan.ready.append((plan.cursor - 4, 1))
    plan.op(OP_READ_DROPS, duration=16, addr=CORR_DROPS, aux=LATENCY_TOP)
    plan.close()
    plan.notes.append(f"every slave dumps at sample {crowd}, and a word 0 read follows the strobes by {offset} "
                      "clk_loop edges")
    return crowd + 1400


def index_widths(plan):
    """Both history index registers keep exactly their width, and a data read at the highest index wraps it to 0.
    No word 0 read has come yet, so the data reads return 0."""
    plan.write(HISTORY_INDEX, 0xFFFFFFFF, model_write=False)
    plan.read(HISTORY_INDEX, model.TOP_MASK[HISTORY_INDEX])
    plan.read(HISTORY_DATA, 0)
    plan.read(HISTORY_INDEX, 0)
    for p in range(model.PARTITIONS):
        plan.write(partition_address(p, P_HISTORY_INDEX), 0xFFFFFFFF, model_write=False)
        plan.read(partition_address(p, P_HISTORY_INDEX), model.PARTITION_MASK[P_HISTORY_INDEX])
        plan.read(partition_address(p, P_HISTORY_DATA), 0)
        plan.read(partition_address(p, P_HISTORY_INDEX), 0)


def case_registers(out, seed):
    """The register map at this size: the top registers, every slave block of every partition at reset, with its
    slave's fields and while it runs, and both histories read through their index and data registers over the whole
    index range."""
    plan = Plan("registers", FRAME, SHORT, 4200 + 3 * SHORT)
    starts, slaves, words, base = short_frame(plan, seed)
    first, last = min(starts.values()), max(starts.values())

    def clear_of_dumps():
        # the slaves dump from first to last in every code period, a little later or earlier as the loops steer
        while (plan.cursor - plan.preroll - first + 320) % FRAME <= last - first + 440:
            plan.cursor += 50

    plan.batch(40, plan.preroll - 80)
    read_reset_values(plan)
    for p in range(model.PARTITIONS):
        for s in range(SLAVES):
            for offset, value in ((SLAVE_CTRL, 0), (model.SLAVE_SEED, s + 1), (model.SLAVE_STATUS, 0),
                                  (model.CODE_OFFSET, 0), (model.CARRIER_OFFSET, 0)):
                plan.read(partition_address(p, offset + s), value)
    register_map_checks(plan)
    read_weights(plan)
    index_widths(plan)
    configure_short(plan, slaves, words, 7)
    plan.close()

    # each slave's own fields in its block, and the first count of slots served
    plan.batch(plan.epoch(0) + 100, plan.epoch(5) - 100)
    for slave in slaves:
        p, s = divmod(slave["id"], SLAVES)
        plan.read(partition_address(p, SLAVE_CTRL + s), 3 | (slave["start"] << 2))
        plan.read(partition_address(p, model.SLAVE_SEED + s), slave["seed"])
    read_slots_served(plan)
    plan.close()

    # every word of both index ranges after three rounds of dumps, while the slaves go on dumping
    plan.batch(plan.epoch(15) + last + 200, plan.epoch(200))
    for ident in range(NETWORK):
        clear_of_dumps()
        read_slave_state(plan, ident)
        read_offsets(plan, ident)
    plan.write(HISTORY_INDEX, 0, model_write=False)
    for index in range(1 << model.TOP_INDEX_BITS):
        ident = index >> 5
        if index % 4 == 0:
            clear_of_dumps()
        if index % 32 == 0 and ident < NETWORK:
            read_register(plan, VALID_EPOCHS,
                          lambda m, t, ident=ident: (lambda c: c[0] | (c[1] << 8))(m.valid_epochs(ident, t)))
        read_combiner_word(plan, index)
    plan.read(HISTORY_INDEX, 0)
    for p in range(model.PARTITIONS):
        plan.write(partition_address(p, P_HISTORY_INDEX), 0, model_write=False)
        for index in range(1 << model.PARTITION_INDEX_BITS):
            if index % 2 == 0:
                clear_of_dumps()
            read_partition_word(plan, p, index)
        plan.read(partition_address(p, P_HISTORY_INDEX), 0)
    clear_of_dumps()
    read_slots_served(plan, second=True)
    plan.read(CORR_DROPS, 0)
    length = plan.cursor + 400
    plan.close()

    plan.batch(length - 100, length)
    plan.op(OP_END)
    plan.close()
    finish(plan, base, length, out)


# psync_track alone: the bench drives the partition's own ports, cases named track_*

def partition_residual(plan, starts, seeds, rng, noise=1.6):
    """Residual bus of one partition: the slaves' codes from their start samples, a master epoch every spacing
    samples from the preroll on, and windows open except in one stretch of 128 samples in five."""
    length = plan.period
    n = np.arange(length)
    rate = FAST_CODE_BASE / 2**32
    res_epoch = ((n >= plan.preroll) & ((n - plan.preroll) % plan.spacing == 0)).astype(np.int64)
    res_mphase = np.floor(((0.37 + 5 * n / length) % 1.0) * 8).astype(np.int64) % 8
    res_window = np.zeros(length, dtype=np.uint64)
    signal = noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    for s in range(SLAVES):
        gate = ((n >> 7) + s) % 5 != 0
        res_window |= np.where(gate, np.uint64(1 << s), np.uint64(0))
        chips = model.gold_code(seeds[s])
        begin = plan.preroll + starts[s] + float(rng.uniform(-0.4, 0.4))
        bpsk = 1 - 2 * chips[np.floor((n - begin) * rate).astype(np.int64) % model.CODE_LENGTH].astype(np.float64)
        carrier = np.exp(2j * math.pi * (float(rng.uniform(0, 1)) + int(rng.integers(-1, 2)) * n / length))
        signal = signal + float(rng.uniform(1.0, 3.0)) * bpsk * carrier
    return {"res_i": np.clip(np.round(signal.real), -8, 7).astype(np.int64),
            "res_q": np.clip(np.round(signal.imag), -8, 7).astype(np.int64),
            "res_epoch": res_epoch, "res_mphase": res_mphase, "res_window": res_window}


def emit_partition(plan, residual, taken, out, length=None):
    """The stimulus holds one period of the residual, which is repeated up to the run length."""
    length = plan.period if length is None else length
    folder = os.path.join(out, plan.name)
    os.makedirs(folder, exist_ok=True)
    packed = ((residual["res_epoch"] << 28) | (residual["res_mphase"] << 25) | (1 << 24)
              | (residual["res_window"].astype(np.int64) << 8) | ((residual["res_i"] & 15) << 4)
              | (residual["res_q"] & 15))
    write_hex(os.path.join(folder, "stimulus.hex"), packed.tolist(), 8,
              f"{plan.name} samples at the partition's ports, {{res_epoch, res_mphase, res_valid, res_window, "
              "res_i, res_q}")
    events = sorted(plan.events, key=lambda e: e.start)
    words = []
    for e in events:
        words += e.words()
    write_hex(os.path.join(folder, "events.hex"), words, 8, f"{plan.name} timed actions, 12 words each")
    words = []
    for index, d in enumerate(taken):
        # records whose strobes come within two samples reach track_loop in one clk_loop cycle or in two, which the
        # model does not follow. Served together, the lower slave goes first, so a higher one that the model puts
        # first may come second.
        later = taken[index + 1] if index + 1 < len(taken) else None
        near = later is not None and later["slave"] < d["slave"] and 0 < later["sample"] - d["sample"] <= 2
        # bit 17 marks a measurement that may not come
        flags = int(near) | (int(d.get("optional", False)) << 1)
        words += [d["slave"] | (flags << 16), d["meas_code"], d["meas_carrier"], d["meas_freq"], d["sample"],
                  d["meas_mref"]]
    write_hex(os.path.join(folder, "corrections.hex"), words, 8,
              f"{plan.name} measurements in the order the port transfers them, six words each: slave, meas_code, "
              "meas_carrier, meas_freq, dump sample, meas_mref")
    params = [plan.period, 0, length, len(events), len(taken), plan.spacing, plan.preroll, model.CORRELATORS]
    write_hex(os.path.join(folder, "params.hex"), params, 8,
              f"{plan.name}: period, stream offset, length, events, measurements, spacing, preroll, correlators")


def case_track_drops(out, seed):
    """meas_ready held low across the first and second dumps of the partition's slaves: the first measurement
    waits in the output register, every later one in its slave's slot, and each one that replaces an untaken one
    counts in MEAS_DROPS. Once meas_ready rises, the port gives the held word and then each slave's newest."""
    preroll = 160 + 40 * SLAVES
    starts = {s: 200 + 160 * s for s in range(SLAVES)}
    length = preroll + 2 * FRAME + max(starts.values()) + 700
    plan = Plan("track_drops", length, FRAME, preroll)
    rng = np.random.default_rng(seed)
    seeds = {s: 1 + ((s * 389 + 77) % 16382) for s in range(SLAVES)}
    residual = partition_residual(plan, starts, seeds, rng)
    dump = {(s, k): preroll + starts[s] + k * FRAME for s in range(SLAVES) for k in (1, 2)}

    plan.batch(20, preroll - 40)
    plan.write(partition_address(0, LOOP_GAINS), GAINS[1])
    plan.write(partition_address(0, CODE_BASE), FAST_CODE_BASE)
    plan.write(partition_address(0, CARRIER_BASE), CARRIER_BASES[1])
    for s in range(SLAVES):
        plan.write(partition_address(0, model.SLAVE_SEED + s), seeds[s])
    for s in range(SLAVES):
        plan.write(partition_address(0, SLAVE_CTRL + s), 3 | (starts[s] << 2))
    plan.read(partition_address(0, LOOP_GAINS), GAINS[1])
    plan.close()

    # the first measurement of slave 0 is taken at once; meas_ready falls before the next one
    ready = []
    plan.batch(dump[(0, 1)] + 80, dump[(1, 1)] - 40)
    ready.append((plan.cursor, 0))
    plan.op(OP_MEAS_READY, data=0)
    plan.close()
    plan.batch(dump[(SLAVES - 1, 1)] + 200, dump[(0, 2)] - 200)
    plan.read(partition_address(0, MEAS_DROPS), resolve=lambda m, e: (m.meas_drops(e.start), model.MASK32))
    for s in range(SLAVES):
        read_register(plan, partition_address(0, model.SLAVE_STATUS + s),
                      lambda m, t, s=s: m.write_pointer(0, s, t) | (int(m.slave_active(0, s, t)) << 8),
                      mask=0x11F, quiet=None)
    plan.close()

    # after the second dumps: the count, then meas_ready high, then rst_loop_n clears the count
    plan.batch(dump[(SLAVES - 1, 2)] + 100, length - 20)
    plan.read(partition_address(0, MEAS_DROPS), resolve=lambda m, e: (m.meas_drops(e.start), model.MASK32))
    ready.append((plan.cursor, 1))
    plan.op(OP_MEAS_READY, data=1, duration=40)
    plan.read(partition_address(0, MEAS_DROPS), resolve=lambda m, e: (m.meas_drops(e.start), model.MASK32))
    plan.reset(model.RESET_LOOP)
    plan.read(partition_address(0, MEAS_DROPS), 0)
    plan.read(partition_address(0, LOOP_GAINS), 0)
    plan.op(OP_END)
    plan.close()

    loop_resets = [k for k, mask in plan.resets if mask & model.RESET_LOOP]
    block = model.Block.partition_alone(residual, plan.writes, loop_resets)
    samples = sorted(d["sample"] for d in block.dumps)
    for k, _ in ready:
        assert all(abs(k - d) > 60 for d in samples), f"{plan.name}: meas_ready changes near a dump at {k}"
    assert all(d["sample"] == dump[(d["slave"], 1 + i)] for s in range(SLAVES)
               for i, d in enumerate([d for d in block.dumps if d["slave"] == s])), "dumps off their plan"
    taken = block.measurement_port(0, ready)
    resolve_reads(plan, block)
    problems = quiet_check(plan, block)
    if problems:
        raise SystemExit(f"{plan.name}: " + "; ".join(problems[:10]))
    emit_partition(plan, residual, taken, out)
    drops = block.meas_drops(length)
    exponents = sorted({d["record"] >> 60 for d in block.dumps})
    print(f"{plan.name}: {length} samples, {len(block.dumps)} dumps, {len(taken)} measurements taken, "
          f"{block.drop_counts[-2][1] if len(block.drop_counts) > 1 else 0} counted in MEAS_DROPS before rst_loop_n, "
          f"{len(plan.events)} events, exponents {exponents}")
    return block


def case_track_armed(out, seed):
    """Slaves 3 to 5 start in falling order, so that with meas_ready low the first measurement waits in the
    output register while slot 4 is the lowest full slot. rst_smp_n returns every slave to idle between two master
    epochs: slaves 3 to 5 are running, and slaves 0 and 1 are armed and not yet started. Slave 1, whose START is
    131,071, never starts again, because msample leaves 131,071 only at an epoch. Slave 0 and slaves 3 to 5 are
    armed again at the next epoch and start at their START. SLOTS_SERVED is read before and after the reset."""
    preroll = 160 + 40 * SLAVES
    starts = {s: 200 + 160 * (SLAVES - 1 - s) for s in range(3, SLAVES)}
    starts[1] = model.MSAMPLE_LAST
    starts[0] = 200 + 160 * (SLAVES - 3) + 300
    late, waiting = 1, 0
    reset_at = preroll + SHORT + 300
    restart = preroll + 2 * SHORT + starts[waiting]
    length = restart + FRAME + 500
    plan = Plan("track_armed", length, SHORT, preroll)
    rng = np.random.default_rng(seed)
    seeds = {s: 1 + ((s * 389 + 77) % 16382) for s in range(SLAVES)}
    # residual codes from the samples the slaves start on after the reset, slaves 1 and 2 idle
    begins = {s: 2 * SHORT + starts[s] for s in range(3, SLAVES)}
    begins.update({late: 1500, waiting: restart - preroll, 2: 1500})
    residual = partition_residual(plan, begins, seeds, rng)
    first = {s: preroll + begins[s] + FRAME for s in list(range(3, SLAVES)) + [waiting]}

    plan.batch(20, preroll - 40)
    plan.write(partition_address(0, LOOP_GAINS), GAINS[2])
    plan.write(partition_address(0, CODE_BASE), FAST_CODE_BASE)
    plan.write(partition_address(0, CARRIER_BASE), CARRIER_BASES[2])
    for s in range(SLAVES):
        plan.write(partition_address(0, model.SLAVE_SEED + s), seeds[s])
    for s in range(3, SLAVES):
        plan.write(partition_address(0, SLAVE_CTRL + s), 3 | (starts[s] << 2))
    plan.close()

    # armed at epoch 1, after slave 0's START has passed in epoch 0
    plan.batch(plan.epoch(0) + starts[waiting] + 100, plan.epoch(1) - 150)
    plan.op(OP_SLOTS, duration=DURATION[LATENCY_PARTITION], aux=LATENCY_PARTITION)
    for s in (late, waiting):
        plan.write(partition_address(0, SLAVE_CTRL + s), 3 | (starts[s] << 2))
    plan.close()

    # rst_smp_n between epoch 1 and slave 0's START after it
    plan.batch(reset_at - 60, reset_at + 100)
    plan.reset(model.RESET_SMP, at=reset_at)
    plan.close()
    plan.batch(plan.epoch(1) + starts[waiting] + 100, plan.epoch(2) - 100)
    plan.op(OP_SLOTS, duration=DURATION[LATENCY_PARTITION], aux=LATENCY_PARTITION)
    for s in (late, waiting, 3, SLAVES - 1):
        read_slave_state(plan, s, quiet=None)
    plan.close()
    plan.batch(restart + 100, restart + 400)
    for s in (waiting, late):
        read_slave_state(plan, s, quiet=None)
    plan.close()

    # meas_ready low across the first measurements of slaves 5, 4 and 3
    ready = []
    plan.batch(first[SLAVES - 1] - 300, first[SLAVES - 1] - 100)
    ready.append((plan.cursor, 0))
    plan.op(OP_MEAS_READY, data=0)
    plan.close()
    plan.batch(first[3] + 100, first[3] + 400)
    plan.read(partition_address(0, MEAS_DROPS), resolve=lambda m, e: (m.meas_drops(e.start), model.MASK32))
    ready.append((plan.cursor, 1))
    plan.op(OP_MEAS_READY, data=1, duration=40)
    plan.op(OP_SLOTS, duration=DURATION[LATENCY_PARTITION], aux=LATENCY_PARTITION)
    plan.close()

    plan.batch(length - 100, length)
    plan.op(OP_END)
    plan.close()

    block = model.Block.partition_alone(residual, plan.writes, smp_resets=[reset_at])
    samples = sorted(d["sample"] for d in block.dumps)
    for k, _ in ready:
        assert all(abs(k - d) > 60 for d in samples), f"{plan.name}: meas_ready changes near a dump at {k}"
    dumped = {d["slave"]: d["sample"] for d in block.dumps}
    assert dumped == first and len(block.dumps) == len(first), f"{plan.name}: dumps {dumped}, planned {first}"
    assert block.active[(0, late)] == [], f"{plan.name}: slave {late} runs {block.active[(0, late)]}"
    assert [begin for begin, _ in block.active[(0, waiting)]] == [restart], \
        f"{plan.name}: slave {waiting} runs {block.active[(0, waiting)]}"
    for s in range(3, SLAVES):
        runs = [begin for begin, _ in block.active[(0, s)]]
        assert runs == [preroll + starts[s], preroll + begins[s]], f"{plan.name}: slave {s} starts at {runs}"
    taken = block.measurement_port(0, ready)
    order = [SLAVES - 1] + list(range(3, SLAVES - 1)) + [waiting]
    assert [d["slave"] for d in taken] == order, [d["slave"] for d in taken]
    resolve_reads(plan, block)
    problems = quiet_check(plan, block)
    if problems:
        raise SystemExit(f"{plan.name}: " + "; ".join(problems[:10]))
    emit_partition(plan, residual, taken, out)
    exponents = sorted({d["record"] >> 60 for d in block.dumps})
    print(f"{plan.name}: {length} samples, {len(block.dumps)} dumps, {len(taken)} measurements taken in the order "
          f"{[d['slave'] for d in taken]}, {len(plan.events)} events, exponents {exponents}")
    return block


def case_track_core_release(out, seed):
    """rst_core_n alone with slaves 0 to 3 enabled, released just after the clk_smp edge that captures a master
    epoch or in the second clk_core cycle of that sample, on epochs of both parities. The slaves that are served
    the epoch after the release start on it at their START (0 for slaves 0 and 1, 37 for slaves 2 and 3), and the
    even slaves of a release in the second cycle wait for the next epoch. Their status is read after each of the
    two epochs, and their first measurements after every release are compared with the model."""
    preroll = 400
    spacing = 1024
    starts = {0: 0, 1: 0, 2: 37, 3: 37}
    lag = model.RESET_CYCLES // 2 - 1
    # the sample's parity sets the capture toggle that marks the first clk_core cycle, so each release point is
    # taken on an odd and an even epoch
    releases = [(0, 1), (1, 0), (0, 0), (1, 1)]
    epochs = [preroll + spacing * j for j in range(3)]
    segments = []
    for delay, parity in releases:
        epoch = epochs[-1] + spacing
        epoch += (epoch - parity) % 2
        epochs.append(epoch)
        begins = {s: model.partition_core_first(epoch - lag, delay, s) for s in starts}
        armed = {s: epoch + spacing * (begins[s] > epoch) for s in starts}
        segments.append({"reset": epoch - lag, "delay": delay, "epoch": epoch,
                         "starts": {s: armed[s] + starts[s] for s in starts}})
        quiet = max(segments[-1]["starts"].values()) + FRAME + 300
        while epochs[-1] + spacing < quiet:
            epochs.append(epochs[-1] + spacing)
    length = quiet + 200
    while epochs[-1] + spacing < length:
        epochs.append(epochs[-1] + spacing)
    plan = Plan("track_core_release", length, spacing, preroll)
    rng = np.random.default_rng(seed)
    seeds = {s: 1 + ((s * 389 + 77) % 16382) for s in range(SLAVES)}

    # residual codes from the samples the slaves start on in each stretch, slaves 4 and 5 idle
    idle = {s: 900 + 800 * (s - 4) for s in range(4, SLAVES)}
    stretches = [({s: starts[s] for s in starts}, 0)]
    stretches += [({s: segment["starts"][s] - preroll for s in starts}, segment["reset"]) for segment in segments]
    residual = None
    for index, (begins, first) in enumerate(stretches):
        part = partition_residual(plan, {**begins, **idle}, seeds, rng)
        if residual is None:
            residual = part
        end = stretches[index + 1][1] if index + 1 < len(stretches) else length
        for key in residual:
            residual[key][first:end] = part[key][first:end]
    residual["res_epoch"] = np.zeros(length, dtype=np.int64)
    residual["res_epoch"][epochs] = 1

    plan.batch(20, preroll - 40)
    plan.write(partition_address(0, LOOP_GAINS), GAINS[3])
    plan.write(partition_address(0, CODE_BASE), FAST_CODE_BASE)
    plan.write(partition_address(0, CARRIER_BASE), CARRIER_BASES[3])
    for s in range(SLAVES):
        plan.write(partition_address(0, model.SLAVE_SEED + s), seeds[s])
    for s in starts:
        plan.write(partition_address(0, SLAVE_CTRL + s), 3 | (starts[s] << 2))
    plan.close()

    # each release, then the status after its epoch and after the next one
    for segment in segments:
        epoch = segment["epoch"]
        plan.batch(segment["reset"] - 60, segment["reset"] + 30)
        at = plan.reset(model.RESET_CORE, at=segment["reset"], delay=segment["delay"])
        assert at == segment["reset"], f"{plan.name}: reset placed at {at}, not {segment['reset']}"
        plan.close()
        for begin in (epoch, epoch + spacing):
            plan.batch(begin + max(starts.values()) + 40, begin + spacing - 100)
            for s in starts:
                read_slave_state(plan, s, quiet=None)
            plan.op(OP_SLOTS, duration=DURATION[LATENCY_PARTITION], aux=LATENCY_PARTITION)
            plan.close()

    plan.batch(length - 100, length)
    plan.op(OP_END)
    plan.close()

    block = model.Block.partition_alone(residual, plan.writes,
                                        core_resets=[(segment["reset"], segment["delay"]) for segment in segments])
    for s in starts:
        begun = [begin for begin, _ in block.active[(0, s)]]
        planned = [preroll + starts[s]] + [segment["starts"][s] for segment in segments]
        assert begun == planned, f"{plan.name}: slave {s} starts at {begun}, planned {planned}"
    dumped = sorted(d["slave"] for d in block.dumps)
    assert dumped == sorted(list(starts) * len(segments)), f"{plan.name}: dumps of slaves {dumped}"
    taken = block.measurement_port(0, [])
    resolve_reads(plan, block)
    problems = quiet_check(plan, block)
    if problems:
        raise SystemExit(f"{plan.name}: " + "; ".join(problems[:10]))
    emit_partition(plan, residual, taken, out)
    exponents = sorted({d["record"] >> 60 for d in block.dumps})
    print(f"{plan.name}: {length} samples, releases at epochs {[s['epoch'] for s in segments]} with delays "
          f"{[s['delay'] for s in segments]}, {len(block.dumps)} dumps, {len(taken)} measurements taken, "
          f"{len(plan.events)} events, exponents {exponents}")
    return block


def case_track_history(out, seed, rounds=2):
    """Every ring position of every slave of a partition alone is written and read back. Before the slaves start,
    every word of every slave block is read at its reset value, the unused words of each block are written and read
    as 0, and the index register is written with all ones. The slaves then dump 33 times, so that each ring wraps
    once, and are stopped, and the whole index range is read through HISTORY_INDEX and HISTORY_DATA.

    In the two rounds that follow, the slaves run with LOOP_EN cleared, and each one's ENABLE is cleared by a write
    that the testbench raises 3 samples before the dump sample, so that it lands on the clk_loop edge that captures
    the dump sample or on the one before. The start sample's parity changes from round to round, so that an odd
    slave is stopped once between its code wrap and its dump strobe. It then leaves no dump, and it must not dump on
    the sample after it starts again. The dump of a stopped slave may or may not come."""
    preroll = 2400
    dumps = model.HISTORY_DUMPS + 1
    starts = {s: 200 + 160 * s for s in range(SLAVES)}
    last_dump = preroll + max(starts.values()) + dumps * FRAME
    sweep_end = last_dump + 3000 + 8 * (1 << model.PARTITION_INDEX_BITS)
    # a round arms the slaves at one epoch, stops them at their dumps five epochs later and arms them again two
    # epochs after that
    first = -(-(sweep_end - preroll) // SHORT) + 1
    epochs = [first + 7 * r for r in range(rounds + 2)]
    length = preroll + SHORT * epochs[-1] + max(starts.values()) + 400
    plan = Plan("track_history", FRAME, SHORT, preroll)
    rng = np.random.default_rng(seed)
    seeds = {s: 1 + ((s * 389 + 77) % 16382) for s in range(SLAVES)}
    # the codes repeat exactly every FRAME samples at the fast rate, so one period of the residual serves the run
    residual = partition_residual(plan, starts, seeds, rng)
    # the epoch before the preroll keeps the repeated epochs 2,048 samples apart across the period's end
    residual["res_epoch"] = ((np.arange(FRAME) - preroll) % SHORT == 0).astype(np.int64)
    played = {key: np.resize(value, length) for key, value in residual.items()}

    plan.batch(20, preroll - 40)
    for s in range(SLAVES):
        for offset, value in ((SLAVE_CTRL, 0), (model.SLAVE_SEED, s + 1), (model.SLAVE_STATUS, 0),
                              (model.CODE_OFFSET, 0), (model.CARRIER_OFFSET, 0)):
            plan.read(partition_address(0, offset + s), value)
    for s in range(SLAVES, model.SLAVE_BLOCK):
        for offset in (SLAVE_CTRL, model.SLAVE_SEED):
            plan.write(partition_address(0, offset + s), 0xFFFFFFFF)
        for offset in (SLAVE_CTRL, model.SLAVE_SEED, model.SLAVE_STATUS, model.CODE_OFFSET, model.CARRIER_OFFSET):
            plan.read(partition_address(0, offset + s), 0)
    plan.write(partition_address(0, P_HISTORY_INDEX), 0xFFFFFFFF, model_write=False)
    plan.read(partition_address(0, P_HISTORY_INDEX), model.PARTITION_MASK[P_HISTORY_INDEX])
    plan.read(partition_address(0, P_HISTORY_DATA), 0, cls=LATENCY_PARTITION_HELD)
    plan.read(partition_address(0, P_HISTORY_INDEX), 0)
    plan.write(partition_address(0, LOOP_GAINS), GAINS[0])
    plan.write(partition_address(0, CODE_BASE), FAST_CODE_BASE)
    plan.write(partition_address(0, CARRIER_BASE), CARRIER_BASES[0])
    for s in range(SLAVES):
        plan.write(partition_address(0, model.SLAVE_SEED + s), seeds[s])
    for s in range(SLAVES):
        plan.write(partition_address(0, SLAVE_CTRL + s), 3 | (starts[s] << 2))
    plan.close()
    plan.batch(preroll + FRAME + max(starts.values()) + 300, preroll + 2 * FRAME - 300)
    plan.op(OP_SLOTS, duration=DURATION[LATENCY_PARTITION], aux=LATENCY_PARTITION)
    plan.close()

    # the slaves stopped after their last dump, so that no port A write or track_loop read meets the sweep
    plan.batch(last_dump + 300, sweep_end)
    for s in range(SLAVES):
        plan.write(partition_address(0, SLAVE_CTRL + s), 0)
    for s in range(SLAVES):
        read_slave_state(plan, s, quiet=None)
    plan.write(partition_address(0, P_HISTORY_INDEX), 0, model_write=False)
    sweep = []
    for index in range(1 << model.PARTITION_INDEX_BITS):
        slave, position, word = index >> 6, (index >> 1) & 31, index & 1

        def resolve(m, e, slave=slave, position=position, word=word):
            record = m.partition_record(0, slave, position, e.start)
            if record is None:
                return 0, 0
            return (record >> (32 * word)) & model.MASK32, model.MASK32
        sweep.append(plan.read(partition_address(0, P_HISTORY_DATA), resolve=resolve, duration=8,
                               cls=LATENCY_PARTITION_HELD if word else LATENCY_PARTITION_HISTORY))
    plan.read(partition_address(0, P_HISTORY_INDEX), 0)
    plan.op(OP_WRITTEN, addr=partition_address(0, P_HISTORY_DATA))
    plan.op(OP_SLOTS, duration=DURATION[LATENCY_PARTITION], aux=LATENCY_PARTITION)
    plan.close()

    # stops timed against the dumps; the model stops each slave 40 samples after its dump. The first round stops
    # the slaves after their dumps, so that the loop update with LOOP_EN cleared sets every offset to its frequency.
    stops = []
    for r in range(rounds + 2):
        parity = r % 2
        plan.batch(max(plan.cursor, plan.epoch(epochs[r] - 1) + 40), plan.epoch(epochs[r]) - 40)
        for s in range(SLAVES):
            plan.write(partition_address(0, SLAVE_CTRL + s), 1 | ((starts[s] + parity) << 2))
        plan.close()
        if r == rounds + 1:
            break
        for s in range(SLAVES):
            dump = plan.epoch(epochs[r] + 5) + starts[s] + parity
            lead = -40 if r == 0 else 3
            plan.batch(dump - 20, dump + 60)
            plan.cursor = dump - lead
            event = plan.op(OP_WRITE, duration=18, addr=partition_address(0, SLAVE_CTRL + s), data=0,
                            aux=LATENCY_PARTITION, anchor=(0, s), quiet="strobe")
            event.start = dump
            plan.writes.append((dump + 40, event.addr, 0))
            if r > 0:
                stops.append((event, lead, s))
            else:
                event.anchor = None
                event.start = dump + 40
            plan.close()
        plan.cursor = plan.epoch(epochs[r] + 5) + max(starts.values()) + 200
    plan.batch(length - 100, length)
    plan.op(OP_IDS)
    plan.op(OP_END)
    plan.close()

    block = model.Block.partition_alone(played, plan.writes)
    counts = [sum(1 for d in block.dumps if d["slave"] == s) for s in range(SLAVES)]
    assert counts == [dumps + rounds + 1] * SLAVES, f"{plan.name}: dumps of each slave {counts}"
    anchor_events(plan, block)
    stopped = set()
    for event, lead, s in stops:
        stopped.add((s, event.start))
        event.start -= lead
    taken = block.measurement_port(0, [])
    for d in taken:
        d["optional"] = (d["slave"], d["sample"]) in stopped
    assert sum(d["optional"] for d in taken) == rounds * SLAVES, f"{plan.name}: stopped dumps"
    resolve_reads(plan, block)
    known = sum(1 for e in sweep if e.expect[1] == model.MASK32)
    assert known == 2 * model.HISTORY_DUMPS * SLAVES, f"{plan.name}: {known} history words written"
    problems = quiet_check(plan, block)
    if problems:
        raise SystemExit(f"{plan.name}: " + "; ".join(problems[:10]))
    emit_partition(plan, residual, taken, out, length)
    exponents = sorted({d["record"] >> 60 for d in block.dumps})
    print(f"{plan.name}: {length} samples, {len(block.dumps)} dumps, {len(taken)} measurements taken, {known} "
          f"history words written, {rounds} rounds of stops at the dumps, {len(plan.events)} events, exponents "
          f"{exponents}")
    return block


CASES = {
    "workload": case_workload,
    "resets": case_resets,
    "reset_min": case_reset_min,
    "handshake": case_handshake,
    "div_sync": case_div_sync,
    "backpressure": case_backpressure,
    "collisions": case_collisions,
    "nominal": case_nominal,
    "carrier_windows": case_carrier_windows,
    "track_drops": case_track_drops,
    "history_wait": case_history_wait,
    "track_armed": case_track_armed,
    "track_core_release": case_track_core_release,
}

SIZE_CASES = {
    "nominal": case_nominal,
    "carrier_windows": case_carrier_windows,
    "registers": case_registers,
    "collisions": case_collisions,
}

DERIVATIVE_CASES = {
    "track_history": case_track_history,
}



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=11)
    # another size than the package's writes the short cases of that size into a folder of their own
    parser.add_argument("--correlators", type=int)
    args = parser.parse_args()
    if args.correlators is None:
        cases = CASES
        out = args.out or os.path.join(ROOT, "tests", "cases")
    else:
        set_size(args.correlators)
        cases = dict(CASES, **SIZE_CASES, **DERIVATIVE_CASES) if derivative() else SIZE_CASES
        out = args.out or os.path.join(ROOT, "tests", "cases", f"size{args.correlators}")
    names = args.cases or list(cases)
    for name in names:
        if name not in cases:
            raise SystemExit(f"no case {name}; the cases are {', '.join(cases)}")
        cases[name](out, args.seed)
    if cases is CASES and set(names) == set(CASES):
        for index, what in enumerate(("at 1 by an update", "at 0 by an update", "at 1 by a hold", "at 0 by a hold")):
            missing = {key: ~bits[index] & model.MASK32 for key, bits in FREQUENCY_BITS.items()
                       if ~bits[index] & model.MASK32}
            count = sum(bin(value).count("1") for value in missing.values())
            print(f"carrier_frequency bits never read {what}: {count} of {32 * len(FREQUENCY_BITS)} "
                  + " ".join(f"{key}:{value:08x}" for key, value in sorted(missing.items())))


if __name__ == "__main__":
    sys.exit(main())
