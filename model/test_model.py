import math
import os
import random
import sys
import tempfile

import numpy as np

import psync_model as model

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


def recurrence_sequence(start, taps, length):
    # a(k+14) is the sum of the listed a(k+tap), started from the register's own bits
    bits = [(start >> (13 - j)) & 1 for j in range(14)]
    while len(bits) < length:
        k = len(bits) - 14
        value = 0
        for tap in taps:
            value ^= bits[k + tap]
        bits.append(value)
    return bits[:length]


# sizing from the package
def parse_package(text):
    with tempfile.NamedTemporaryFile("w", suffix=".sv", delete=False) as f:
        f.write(text)
    try:
        return model.package_correlators(f.name)
    except ValueError:
        return None
    finally:
        os.unlink(f.name)


check(parse_package("package p;\n  localparam int CORRELATORS = 5;\nendpackage\n") == 5, "package value 5 not read")
check(parse_package("  localparam int CORRELATORS = 6;\n") is None, "CORRELATORS 6 accepted")
check(parse_package("  // localparam int CORRELATORS = 4;\n") is None, "a commented CORRELATORS line accepted")
check(parse_package("  localparam int SLAVES = 8;\n") is None, "a package without CORRELATORS accepted")
check(model.SLAVES == 2 * model.CORRELATORS and model.NETWORK_SLAVES == 4 * model.SLAVES, "derived sizes")
check(model.ID_VALUE == 0x50530400 | model.CORRELATORS, f"ID value {model.ID_VALUE:#x}")

# sizes at every accepted value, typed in from the interface's table
for correlators, block, status, partition_last, top_last, ident in (
        (3, 8, 0x20, 511, 1023, 0x50530403), (4, 8, 0x20, 511, 1023, 0x50530404),
        (5, 16, 0x30, 1023, 2047, 0x50530405)):
    model.set_size(correlators)
    check(model.NETWORK_SLAVES == 8 * correlators, f"{correlators}: {model.NETWORK_SLAVES} network slaves")
    check(model.SLAVE_BLOCK == block and model.SLAVE_STATUS == status,
          f"{correlators}: slave block {model.SLAVE_BLOCK}")
    check(model.PARTITION_MASK[model.P_HISTORY_INDEX] == partition_last, f"{correlators}: partition index")
    check(model.TOP_MASK[model.HISTORY_INDEX] == top_last, f"{correlators}: top index")
    check(model.ID_VALUE == ident, f"{correlators}: ID value {model.ID_VALUE:#x}")
try:
    model.set_size(6)
    check(False, "CORRELATORS 6 accepted by set_size")
except ValueError:
    pass
model.set_size(model.package_correlators())

# register periods
check(model.register_period(model.g1_step, 0x3FFF) == 16383, "G1 period is not 16,383")
for seed in (1, 2, 0x1234, 0x3FFF):
    check(model.register_period(model.g2_step, seed) == 16383, f"G2 period from {seed:#x} is not 16,383")

# gold code against the output recurrences
for seed in (1, 5, 0x2A5B):
    g1 = recurrence_sequence(0x3FFF, (0, 1, 2, 12), model.CODE_LENGTH)
    g2 = recurrence_sequence(seed, (0, 9, 11, 13), model.CODE_LENGTH)
    expected = [a ^ b for a, b in zip(g1, g2)]
    chips = model.gold_code(seed).tolist()
    check(len(chips) == 10230, "code length is not 10,230")
    check(chips == expected, f"code of seed {seed:#x} differs from the recurrences")
full_g1 = recurrence_sequence(0x3FFF, (0, 1, 2, 12), 16383)
check(sum(full_g1) == 8192, "G1 sequence is not balanced")

# cordic against atan2
table = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536) for i in range(16)]
check(model.CORDIC_ANGLES == table, "angle table is not atan(2^-i) in 2^-16 cycle")
rng = random.Random(7)
worst = 0
for _ in range(4000):
    i = rng.randint(-512, 511)
    q = rng.randint(-512, 511)
    if math.hypot(i, q) < 400:
        continue
    reference = math.atan2(q, i) / (2 * math.pi) * 65536
    theta = model.cordic(i, q)
    difference = (theta - reference + 32768) % 65536 - 32768
    worst = max(worst, abs(difference))
# the floor shifts bias the angle by about 3,000 / magnitude LSB, so only near full-scale vectors are held to 8 LSB
check(worst <= 8, f"cordic differs from atan2 by {worst:.1f} LSB")
for angle, i, q in ((0, 511, 0), (16384, 0, 511), (32768, -511, 0), (49152, 0, -511)):
    difference = (model.cordic(i, q) - angle + 32768) % 65536 - 32768
    check(abs(difference) <= 4, f"cordic of ({i}, {q}) is {model.cordic(i, q)}")
check(model.cordic(0, 0) == sum(model.CORDIC_ANGLES), "cordic of a zero vector")

# record packing
cases = [
    ([0] * 6, 0),
    ([511, -512, 0, 0, 0, 0], 0),
    ([512, 0, 0, 0, 0, 0], 1),
    ([0, 0, 0, 0, 0, -513], 1),
    ([8388607, -8388608, 1, -1, 3, 0], 14),
    ([100000, -3, 7, 0, 0, 0], 8),
]
for values, exponent in cases:
    word = model.pack_record(values)
    got_exponent, fields = model.unpack_record(word)
    check(got_exponent == exponent, f"exponent of {values} is {got_exponent}, not {exponent}")
    check(fields == [v >> exponent for v in values], f"mantissas of {values} are {fields}")
    check(word >> 64 == 0, "record wider than 64 bits")
check(model.pack_record([1, 2, 3, 4, 5, 6]) == (1 << 50) | (2 << 40) | (3 << 30) | (4 << 20) | (5 << 10) | 6,
      "field order of the record")

# wipe-off angles
for q in range(8):
    angle = round(math.atan2(model.WIPE_SIN[q], model.WIPE_COS[q]) / (2 * math.pi) * 65536) % 65536
    check(model.WIPE_ANGLE[q] == angle, f"wipe-off angle of entry {q} is {model.WIPE_ANGLE[q]}, atan2 gives {angle}")

# entry and residue, worked by hand: NCO phase and residue before the sample, entry and residue after it
for phase, residue, entry, after in ((0, 0, 0, 302), (0, 302, 7, 0), (1000, 0, 1, -278), (1000, -278, 2, 48),
                                     (1000, 48, 1, -230), (4095, 0, 7, -301), (4095, -301, 0, 2), (2048, 0, 4, 302),
                                     (2048, 302, 3, 0), (511, -301, 1, -90)):
    got = tuple(int(v) for v in model.wipe_step(phase, residue))
    check(got == (entry, after), f"phase {phase} from residue {residue} gives {got}, not {(entry, after)}")

# a run from residue 0
entries = model.wipe_entries(np.array([0, 0, 3000, 0, 0, 1000, 1000]))
check(entries.tolist() == [0, 7, 5, 0, 7, 2, 1], f"entries of a run {entries.tolist()}")

# every residue within -301 to 302 steps to one within it, both ends are reached, and the entry's angle is the
# phase with the residue taken off before and put back after
residues = np.repeat(np.arange(-301, 303), 4096)
entries, reached = model.wipe_step(np.tile(np.arange(4096), 604), residues)
angles = 512 * entries + np.where(entries & 1, model.RESIDUE_ODD, model.RESIDUE_EVEN)
unbalanced = np.count_nonzero((angles - np.tile(np.arange(4096), 604) + residues - reached) % 4096)
check(reached.min() == -301 and reached.max() == 302, f"residues reach {reached.min()} to {reached.max()}")
check(unbalanced == 0, f"{unbalanced} steps whose entry angle is not the phase with the residues")

# angle of the wipe-off phasors summed against every NCO phase of 12 bits that stands still, from residue 0 over
# every number of samples from 260 to a code period at the reset code rate
phases = np.arange(4096)
cos_table = np.array(model.WIPE_COS)
sin_table = np.array(model.WIPE_SIN)
residue = np.zeros(4096, dtype=np.int64)
total = np.zeros(4096, dtype=complex)
worst = (0.0, 0, 0)
for k in range(1, 66496):
    entry, residue = model.wipe_step(phases, residue)
    total += cos_table[entry] + 1j * sin_table[entry]
    if k >= 260:
        offsets = ((np.angle(total) / (2 * math.pi) * 4096 - phases + 2048) % 4096 - 2048) * 360 / 4096
        phase = int(np.abs(offsets).argmax())
        if abs(offsets[phase]) > abs(worst[0]):
            worst = (float(offsets[phase]), k, phase)
check(abs(worst[0]) <= 0.88, f"wipe-off angle over {worst[1]} samples at phase {worst[2]} is {worst[0]:+.3f} degrees "
      "off")

# the residue steps only on samples with the window open, which are the ones accumulated: a still residual of one
# chip stream against a turning NCO, with the window open on some samples only
length = 10600
n = np.arange(length)
seed = 0x155
rate = int(round(0.37 * 2**32 / 10240))
chips = model.gold_code(seed)
bpsk = np.where(n >= 150, 1 - 2 * chips[(((n - 150) * 0xFFC00000) >> 32) % model.CODE_LENGTH].astype(np.int64), 0)
open_samples = (n // 37) % 3 == 1
residual = {"res_i": 5 * bpsk, "res_q": -4 * bpsk, "res_epoch": (n == 100).astype(np.int64),
            "res_mphase": np.zeros(length, dtype=np.int64), "res_window": open_samples.astype(np.uint64)}
writes = [(10, model.partition_address(0, model.CODE_BASE), 0xFFC00000),
          (12, model.partition_address(0, model.CARRIER_BASE), rate),
          (14, model.partition_address(0, model.SLAVE_SEED), seed),
          (16, model.partition_address(0, model.SLAVE_CTRL), 1 | (50 << 2))]
block = model.Block.partition_alone(residual, writes)
first = block.active[(0, 0)][0][0]
dump = block.dumps[0]
prompt_i = prompt_q = 0
residue = 0
for k in range(dump["sample"] - first):
    entry, stepped = (int(v) for v in model.wipe_step(((rate * k) >> 20) & 0xFFF, residue))
    if open_samples[first + k]:
        residue = stepped
        prompt_i += 5 * model.WIPE_COS[entry] - 4 * model.WIPE_SIN[entry]
        prompt_q += -4 * model.WIPE_COS[entry] - 5 * model.WIPE_SIN[entry]
check(first == 150 and dump["values"][2:4] == [prompt_i, prompt_q],
      f"prompt of a run with a part-open window {dump['values'][2:4]} from sample {first}, "
      f"open samples stepped give {[prompt_i, prompt_q]} from 150")

# a still NCO phase in windows of odd length that open in every other slot, so that each window starts on the
# same entry: the accumulated wipe-off angles still average to the phase
for length in (5, 9, 13, 25):
    slots = np.arange(10240) // length
    opened = slots % 2 == 0
    for phase in (0, 100, 256, 1000, 2048, 3900):
        entries = model.wipe_entries(np.full(10240, phase), opened)[opened]
        total = np.sum(cos_table[entries] + 1j * sin_table[entries])
        offset = ((np.angle(total) / (2 * math.pi) * 4096 - phase + 2048) % 4096 - 2048) * 360 / 4096
        check(abs(offset) <= 0.88, f"wipe-off angle of windows of {length} samples in every other slot at phase "
              f"{phase} is {offset:+.3f} degrees off")

def carrier_measurement(vector, cycles=0, turned=None, start=50, epoch=100):
    """corr_carrier of a slave of a partition alone, against the phase at its dump sample of a noiseless residual
    of one chip stream, which starts at the given vector (res_i, res_q of chip 0) and turns the given cycles per
    code period with the slave's NCO. With turned, the residual stands still while the NCO turns that many cycles
    in a first code period and stands at the phase reached in the second, which is measured. Returns the
    difference in degrees."""
    periods = 1 if turned is None else 2
    length = epoch + start + periods * 10240 + 200
    seed = 0x155
    rate = int(round(cycles * 2**32 / 10240)) & model.MASK32
    n = np.arange(length)
    chips = model.gold_code(seed)
    index = ((n - epoch - start) * 0xFFC00000) >> 32
    bpsk = np.where(n >= epoch + start, 1 - 2 * chips[index % model.CODE_LENGTH].astype(np.int64), 0)
    turn = np.exp(2j * math.pi * (rate * (n - epoch - start) / 2**32)) * complex(*vector)
    residual = {"res_i": np.clip(np.round(bpsk * turn.real), -8, 7).astype(np.int64),
                "res_q": np.clip(np.round(bpsk * turn.imag), -8, 7).astype(np.int64),
                "res_epoch": (n == epoch).astype(np.int64), "res_mphase": np.zeros(length, dtype=np.int64),
                "res_window": np.ones(length, dtype=np.uint64)}
    first_rate = rate if turned is None else int(round(turned * 2**32 / 10240)) & model.MASK32
    writes = [(10, model.partition_address(0, model.CODE_BASE), 0xFFC00000),
              (12, model.partition_address(0, model.CARRIER_BASE), first_rate),
              (14, model.partition_address(0, model.SLAVE_SEED), seed),
              (16, model.partition_address(0, model.SLAVE_CTRL), 1 | (start << 2))]
    if turned is not None:
        writes.append((epoch + start + 5000, model.partition_address(0, model.CARRIER_BASE), rate))
    block = model.Block.partition_alone(residual, writes)
    block.run_combiner()
    check(len(block.entry_writes) == periods, f"{len(block.entry_writes)} combiner entries of the measurement run")
    if turned is not None:
        standing = block.dumps[0]["carrier_phase"] / 2**32
        check(abs((standing - turned + 0.5) % 1 - 0.5) < 1e-6, f"NCO stands at {standing:.4f} cycle, not {turned}")
    sample, _, _, written = block.entry_writes[-1]
    corr_carrier = (written["entry"] >> 4) & model.MASK16
    signal = math.atan2(vector[1], vector[0]) / (2 * math.pi) + rate * (sample - epoch - start) / 2**32
    return ((corr_carrier - signal * 65536 + 32768) % 65536 - 32768) * 360 / 65536


# still carriers with the NCO at phase 0, carriers that turn with the NCO, slowly, by whole cycles or at a
# sixteenth of the sample rate (0x10000000), and still carriers with the NCO standing at other phases
for vector, cycles, turned in (((5, -4), 0, None), ((-3, 6), 0, None), ((6, 2), 0, None), ((0, 7), 0, None),
                               ((7, 0), 3, None), ((-5, -5), -2, None), ((4, 5), 0.25, None), ((6, -3), -0.1, None),
                               ((6, 4), 640, None), ((5, -5), -640, None), ((5, -4), 0, 0.1), ((-3, 6), 0, 0.37),
                               ((6, 2), 0, 0.5), ((0, 7), 0, 0.69), ((-6, -3), 0, 0.93), ((7, 1), 0, 3.2)):
    difference = carrier_measurement(vector, cycles, turned)
    check(abs(difference) <= 1.0, f"carrier of {vector} turning {cycles} cycles with the NCO turned {turned} "
          f"measured {difference:+.2f} degrees off")

# rst_smp_n alone returns every slave to idle, and the next master epoch arms it again
length = 9000
n = np.arange(length)
residual = {"res_i": np.zeros(length, dtype=np.int64), "res_q": np.zeros(length, dtype=np.int64),
            "res_epoch": ((n >= 100) & ((n - 100) % 2048 == 0)).astype(np.int64),
            "res_mphase": np.zeros(length, dtype=np.int64), "res_window": np.ones(length, dtype=np.uint64)}
writes = [(10, model.partition_address(0, model.SLAVE_CTRL), 1 | (50 << 2)),
          (2300, model.partition_address(0, model.SLAVE_CTRL + 1), 1 | (model.MSAMPLE_LAST << 2))]
for reset in (3000, 4296):
    block = model.Block.partition_alone(residual, writes, smp_resets=[reset])
    begun = [begin for begin, _ in block.active[(0, 0)]]
    check(begun == [150, 4246 if reset < 4196 else 6294],
          f"slave 0 with rst_smp_n at sample {reset} starts at {begun}")
    check(block.active[(0, 1)] == [], f"slave 1 armed before rst_smp_n at {reset} runs {block.active[(0, 1)]}")

# discriminator
check(model.code_error(-512, -512, 0, 0) == 32767, "code error clamp high")
check(model.code_error(0, 0, -512, -512) == -32768, "code error clamp low")
check(model.code_error(3, 4, 0, 0) == 1, "code error shift")

# combiner history entry layout
entry = model.history_entry(0xABCDEF, 0x1234, 0x56789A, 0xBCDEF, 0x13579B, 0x2468)
check(entry >> 104 == 0xABCDEF, "meas_code field")
check((entry >> 88) & 0xFFFF == 0x1234, "meas_carrier field")
check((entry >> 64) & 0xFFFFFF == 0x56789A, "meas_freq field")
check((entry >> 44) & 0xFFFFF == 0xBCDEF, "meas_mref field")
check((entry >> 20) & 0xFFFFFF == 0x13579B, "corr_code field")
check((entry >> 4) & 0xFFFF == 0x2468, "corr_carrier field")
check(entry & 15 == 0, "low bits of the entry")

# first sample after rst_core_n of a partition alone, against a count of clk_core edges from the capture of
# sample k-1: slave 2c is served sample m on edge 2(m-k+1)+1 and slave 2c+1 on the next edge
k = 1000
for delay in range(4):
    release = delay + model.RESET_CYCLES
    for slave in range(model.SLAVES):
        m = k - 1
        while 2 * (m - k + 1) + 1 + slave % 2 <= release:
            m += 1
        got = model.partition_core_first(k, delay, slave)
        check(got == m, f"rst_core_n delayed {delay}: slave {slave} takes sample {got} first, the edges give {m}")

if failures:
    print(f"model self-test: {len(failures)} failures")
    sys.exit(1)
print("model self-test: all checks passed")
