"""Bit-exact reference model of Melaka-ACQ, with a command line for the testbenches."""

import os

for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import sys
from functools import lru_cache

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from coefficients import glonass_code, prototype, twiddles

SAMPLE_RATE = 9_000_000
CYCLES_PER_SAMPLE = 13
RESET_EDGES = 3
SAMPLES_PER_BLOCK = 8
BLOCKS_PER_MS = 1125
SLOTS = 14
BRANCHES = 16
HALF_CHIPS = 1022
WORDS_PER_MS = 71
BUFFERS = 7
BUFFER_WORDS = 512
SUM_WORDS = 256
MAX_BIN = 20
FREQ_STEP = 7457
PHASE_BITS = 24

GAIN_RESET = 32
GAIN_MAX = 63
AGC_WINDOW = 1024
AGC_LOW = 300
AGC_HIGH = 500

REQ_RESET = 1024
REQ_MIN = 16
REQ_MAX = (1 << 20) - 1
REQ_THRESH = 64

DET_THRESH = 40
NUM_CORR = 48

GROUP_DELAY_SAMPLES = 63.5
GROUP_DELAY_HALF_CHIPS = GROUP_DELAY_SAMPLES * HALF_CHIPS / SAMPLE_RATE * 1000

MIX_C = np.array([2, 1, 0, -1, -2, -1, 0, 1], dtype=np.int64)
MIX_D = np.array([0, 1, 2, 1, 0, -1, -2, -1], dtype=np.int64)

H = np.array(prototype(), dtype=np.int64)
TW_COS, TW_SIN = (np.array(t, dtype=np.int64) for t in twiddles())
CHIPS = np.array(glonass_code(), dtype=np.int64)
HALF_CHIP_CODE = CHIPS[np.arange(HALF_CHIPS) >> 1]


# scene files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            words.append(int(text, 16))
    return words


def write_hex(path, words, digits, comment=None):
    with open(path, "w") as handle:
        if comment:
            for line in comment.splitlines():
                handle.write(f"// {line}\n")
        for word in words:
            handle.write(f"{int(word):0{digits}x}\n")


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def read_scene(path):
    if os.path.isdir(path):
        path = os.path.join(path, "adc.hex")
    words = np.array(read_hex(path), dtype=np.int64)
    return signed(words >> 12, 12), signed(words, 12)


# adc and agc

def first_counted(edge_release):
    """Index k0 of the first ADC sample that the core counts after reset."""
    return max(0, -(-(edge_release + RESET_EDGES - CYCLES_PER_SAMPLE) // CYCLES_PER_SAMPLE))


def adc_code(analog, gain):
    return np.clip((np.asarray(analog, dtype=np.int64) * (gain + 16)) >> 8, -8, 7)


def outer_count(i, q):
    return int(np.count_nonzero((i >= 4) | (i <= -5)) + np.count_nonzero((q >= 4) | (q <= -5)))


def agc_update(gain, count, low=AGC_LOW, high=AGC_HIGH):
    if count > high:
        gain -= 1
    elif count < low:
        gain += 1
    return min(max(gain, 0), GAIN_MAX)


def adc_samples(scene, edge_release, count, manual_gain=None, low=AGC_LOW, high=AGC_HIGH):
    """Counted samples I[n], Q[n] for n = 0 .. count-1, with the AGC closed around the macro.

    This mirrors the simulation model of fe_adc. The scene file holds one line per ADC sample k,
    six hex digits {a_i[11:0], a_q[11:0]} in two's complement, and it loops (sample k uses line
    k mod L). Clock edges are numbered from 0. Sample k is launched at edge 13k + 12, with
    SMP_VALID high for the following cycle, and uses the gain code g held on GAIN just before
    that edge: SMP_I = clamp(floor(a_i (g + 16) / 256), -8, 7), the same for Q. The capture
    register takes it at edge 13k + 13. With E the first edge at which rst_n is high, the first
    counted sample is the first one captured at or after edge E + 3, so n = k - k0 with
    k0 = min k such that 13k + 13 >= E + 3.

    The gain code is 32 out of reset. After the last sample of each 1,024-sample window the AGC
    compares the window's outer-code count with low and high, and the new gain applies from the
    next sample on. With manual_gain set the gain is that code for every counted sample.

    Returns (i, q, trace) where trace lists (window, count, gain used, next gain).
    """
    analog_i, analog_q = scene
    length = len(analog_i)
    k0 = first_counted(edge_release)
    lines = (k0 + np.arange(count)) % length
    i = np.empty(count, dtype=np.int64)
    q = np.empty(count, dtype=np.int64)
    trace = []
    gain = GAIN_RESET if manual_gain is None else manual_gain
    for window, start in enumerate(range(0, count, AGC_WINDOW)):
        stop = min(start + AGC_WINDOW, count)
        i[start:stop] = adc_code(analog_i[lines[start:stop]], gain)
        q[start:stop] = adc_code(analog_q[lines[start:stop]], gain)
        if stop - start < AGC_WINDOW:
            break
        outer = outer_count(i[start:stop], q[start:stop])
        following = gain if manual_gain is not None else agc_update(gain, outer, low, high)
        trace.append((window, outer, gain, following))
        gain = following
    return i, q, trace


# channelizer

def channelize(i, q, blocks, rotate=True):
    """Bin outputs (re, im), each (blocks, 16) int64, for blocks 0 .. blocks-1."""
    need = blocks * SAMPLES_PER_BLOCK
    x_i = np.zeros(need + 127, dtype=np.int64)
    x_q = np.zeros(need + 127, dtype=np.int64)
    x_i[127:127 + min(need, len(i))] = i[:need]
    x_q[127:127 + min(need, len(q))] = q[:need]

    starts = np.arange(blocks) * SAMPLES_PER_BLOCK + 7
    taps = np.arange(128)
    index = starts[:, None] + 127 - taps[None, :]
    branch_i = (x_i[index] * H).reshape(blocks, 8, BRANCHES).sum(axis=1)
    branch_q = (x_q[index] * H).reshape(blocks, 8, BRANCHES).sum(axis=1)
    assert np.abs(branch_i).max(initial=0) <= 6560 and np.abs(branch_q).max(initial=0) <= 6560
    v_i = branch_i >> 3
    v_q = branch_q >> 3

    if rotate:
        odd = (np.arange(blocks) & 1) == 1
        v_i[odd] = np.roll(v_i[odd], -8, axis=1)
        v_q[odd] = np.roll(v_q[odd], -8, axis=1)

    p = np.arange(BRANCHES)
    m = (p[:, None] * p[None, :]) % BRANCHES
    cos = TW_COS[m]
    sin = TW_SIN[m]
    sum_re = v_i @ cos - v_q @ sin
    sum_im = v_i @ sin + v_q @ cos
    limit = 1 << 22
    assert np.abs(sum_re).max(initial=0) < limit and np.abs(sum_im).max(initial=0) < limit
    return sum_re >> 8, sum_im >> 8


def slot_bin(slot):
    return (slot - 7) % BRANCHES


def slot_samples(bin_re, bin_im):
    bins = [slot_bin(slot) for slot in range(SLOTS)]
    return bin_re[:, bins], bin_im[:, bins]


# requantizer

def requantize(slot_re, slot_im, adapt=True, threshold=REQ_THRESH, state=None):
    """Nibbles (blocks, 14) and the final accumulators, from the slot samples of blocks 0 on."""
    blocks = slot_re.shape[0]
    acc = np.full(slot_re.shape[1], REQ_RESET, dtype=np.int64) if state is None else np.array(state, dtype=np.int64)
    nibbles = np.empty(slot_re.shape, dtype=np.int64)
    for b in range(blocks):
        re = slot_re[b]
        im = slot_im[b]
        level = acc >> 4 if adapt else np.full_like(acc, threshold)
        mag_i = (re >= level) | (re < -level)
        mag_q = (im >= level) | (im < -level)
        nibbles[b] = 8 * (re < 0) + 4 * mag_i + 2 * (im < 0) + mag_q
        if adapt:
            acc = acc + np.where(mag_i, 2, -1) + np.where(mag_q, 2, -1)
            acc = np.clip(acc, REQ_MIN, REQ_MAX)
    return nibbles, acc


def nibble_levels(nibbles):
    nibbles = np.asarray(nibbles, dtype=np.int64)
    level_i = (1 + 2 * ((nibbles >> 2) & 1)) * (1 - 2 * ((nibbles >> 3) & 1))
    level_q = (1 + 2 * (nibbles & 1)) * (1 - 2 * ((nibbles >> 1) & 1))
    return level_i, level_q


# capture

def capture_start(arm_block):
    return -(-arm_block // BLOCKS_PER_MS) * BLOCKS_PER_MS


def buffer_address(slot, ms, sample):
    return slot // 2, 256 * (slot % 2) + WORDS_PER_MS * ms + sample // 16, sample % 16


def capture_buffers(nibbles, b0, ms, buffers=None):
    """Sample buffers (7, 512) as Python ints after capturing blocks b0 .. b0 + 1125 ms - 1."""
    if buffers is None:
        buffers = [[0] * BUFFER_WORDS for _ in range(BUFFERS)]
    for slot in range(SLOTS):
        for m in range(ms):
            for word in range(WORDS_PER_MS):
                first = b0 + BLOCKS_PER_MS * m + 16 * word
                count = min(16, BLOCKS_PER_MS - 16 * word)
                buffer, address, _ = buffer_address(slot, m, 16 * word)
                value = buffers[buffer][address]
                for lane in range(count):
                    mask = 0xF << (4 * lane)
                    value = (value & ~mask) | (int(nibbles[first + lane, slot]) << (4 * lane))
                buffers[buffer][address] = value
    return buffers


def read_buffers(path):
    words = read_hex(path)
    assert len(words) == BUFFERS * BUFFER_WORDS, f"{path}: {len(words)} words"
    return [words[BUFFER_WORDS * b:BUFFER_WORDS * (b + 1)] for b in range(BUFFERS)]


def write_buffers(path, buffers, comment=None):
    """7 x 512 lines of 16 hex digits, buffer 0 word 0 first, after optional // comment lines."""
    write_hex(path, [w for buffer in buffers for w in buffer], 16, comment)


def slot_word(buffers, slot, word):
    """Word 0 .. 212 of a slot, as the top returns it for smp_addr = {slot, word}."""
    return buffers[slot // 2][256 * (slot % 2) + word]


def buffer_nibbles(buffers, slot, nms):
    nibbles = np.empty((nms, BLOCKS_PER_MS), dtype=np.int64)
    for m in range(nms):
        for s in range(BLOCKS_PER_MS):
            buffer, address, lane = buffer_address(slot, m, s)
            nibbles[m, s] = (buffers[buffer][address] >> (4 * lane)) & 0xF
    return nibbles


# partition

def bin_freq(bin_index):
    return ((bin_index - 10) * FREQ_STEP) % (1 << PHASE_BITS)


def half_chip_positions():
    """n(s) for s = 0 .. 1124, from the remainder counter."""
    positions = []
    n = 0
    remainder = 0
    for _ in range(BLOCKS_PER_MS):
        positions.append(n)
        remainder += HALF_CHIPS
        while remainder >= BLOCKS_PER_MS:
            remainder -= BLOCKS_PER_MS
            n += 1
    return np.array(positions, dtype=np.int64)


@lru_cache(maxsize=1)
def replica():
    """r[p, s] = +1 or -1 for phases 0 .. 1021 and samples 0 .. 1124 (int64)."""
    n = half_chip_positions()
    phases = np.arange(HALF_CHIPS)
    return 1 - 2 * HALF_CHIP_CODE[(n[None, :] - phases[:, None]) % HALF_CHIPS]


@lru_cache(maxsize=1)
def replica_float():
    return replica().astype(np.float32)


def mix(level_i, level_q, freq):
    phase = (np.arange(BLOCKS_PER_MS, dtype=np.int64) * freq) % (1 << PHASE_BITS)
    octant = phase >> (PHASE_BITS - 3)
    c = MIX_C[octant]
    d = MIX_D[octant]
    return level_i * c + level_q * d, level_q * c - level_i * d


def search_peak(sums):
    """Largest sum over phases 0 .. 1021 (lowest phase on ties) and the 26-bit total."""
    sums = np.asarray(sums[:HALF_CHIPS], dtype=np.int64)
    phase = int(np.argmax(sums))
    total = int(sums.sum())
    assert total < 1 << 26
    return int(sums[phase]), phase, total


def correlate_passes(level_i, level_q, freq, nms, num_corr, sram=None):
    """One job pass by pass, as a partition with num_corr correlators runs it.

    Integer arithmetic throughout, so it also checks the floating-point sweep path. sram is the
    sum SRAM's 256 x 4 lanes before the job (garbage is fine, since the first millisecond
    writes without reading). Returns the SRAM lanes after the job.
    """
    assert 32 <= num_corr <= 64 and num_corr % 4 == 0
    if sram is None:
        sram = np.random.default_rng(num_corr).integers(0, 1 << 16, size=(SUM_WORDS, 4))
    sram = np.array(sram, dtype=np.int64).copy()
    passes = -(-HALF_CHIPS // num_corr)
    codes = replica()
    for m in range(nms):
        mixed_i, mixed_q = mix(level_i[m], level_q[m], freq)
        for k in range(passes):
            phases = k * num_corr + np.arange(num_corr)
            live = phases < HALF_CHIPS
            acc_i = np.zeros(num_corr, dtype=np.int64)
            acc_q = np.zeros(num_corr, dtype=np.int64)
            acc_i[live] = codes[phases[live]] @ mixed_i
            acc_q[live] = codes[phases[live]] @ mixed_q
            assert np.abs(acc_i).max() < 1 << 13 and np.abs(acc_q).max() < 1 << 13
            magnitude = np.abs(acc_i) + np.abs(acc_q)
            for word in range(phases[0] >> 2, min((phases[-1] >> 2) + 1, SUM_WORDS)):
                lanes = magnitude[4 * word - phases[0]:4 * word - phases[0] + 4]
                sram[word] = lanes if m == 0 else sram[word] + lanes
                assert sram[word].max() < 1 << 16
    return sram


def sram_words(sram):
    lanes = np.asarray(sram, dtype=np.int64)
    return [int(a) | int(b) << 16 | int(c) << 32 | int(d) << 48 for a, b, c, d in lanes]


def correlate_job(buffers, slot, bin_index, nms, num_corr=NUM_CORR, sram=None):
    """One job from the sample buffers: dict(value, phase, sum, sums, words)."""
    level_i, level_q = nibble_levels(buffer_nibbles(buffers, slot, nms))
    lanes = correlate_passes(level_i, level_q, bin_freq(bin_index), nms, num_corr, sram)
    sums = lanes.reshape(-1)
    assert sums[HALF_CHIPS] == 0 and sums[HALF_CHIPS + 1] == 0
    value, phase, total = search_peak(sums)
    return dict(value=value, phase=phase, sum=total, sums=sums[:HALF_CHIPS].copy(), words=sram_words(lanes))


def slot_sums(level_i, level_q, bins, nms):
    """Sums (1022, len(bins)) of one slot for every bin, all phases at once."""
    columns = []
    for bin_index in bins:
        for m in range(nms):
            mixed_i, mixed_q = mix(level_i[m], level_q[m], bin_freq(bin_index))
            columns.append(mixed_i)
            columns.append(mixed_q)
    acc = replica_float() @ np.array(columns, dtype=np.float32).T
    acc = np.rint(acc).astype(np.int64).reshape(HALF_CHIPS, len(bins), nms, 2)
    assert np.abs(acc).max() < 1 << 13
    sums = np.abs(acc).sum(axis=(2, 3))
    assert sums.max() < 1 << 16
    return sums


# scheduler, peak selection and results

def pack_result(slot, detected, bin_index, phase, peak, mean, sweep_count):
    assert 0 <= slot < SLOTS and 0 <= bin_index <= MAX_BIN and 0 <= phase < HALF_CHIPS
    assert 0 <= peak < 1 << 16 and 0 <= mean < 1 << 16
    return (slot << 60 | int(bool(detected)) << 59 | bin_index << 54 | phase << 44
            | peak << 28 | mean << 12 | (sweep_count & 0xFFF))


def unpack_result(word):
    return dict(slot=word >> 60 & 0xF, detected=word >> 59 & 1, bin=word >> 54 & 0x1F,
                phase=word >> 44 & 0x3FF, peak=word >> 28 & 0xFFFF, mean=word >> 12 & 0xFFFF,
                sweep_count=word & 0xFFF)


def detected(peak, mean, det_thresh=DET_THRESH):
    return 16 * peak >= mean * det_thresh


def select_peak(results):
    """Best (bin, value, phase, sum) over a slot's bins, in any arrival order."""
    best = None
    for bin_index, value, phase, total in results:
        if best is None or value > best[1] or (value == best[1] and bin_index < best[0]):
            best = (bin_index, value, phase, total)
    return best


def job_list(slots, first, last):
    return [(slot, d) for slot in range(SLOTS) if slots >> slot & 1 for d in range(first, last + 1)]


def sweep(buffers, slots=0x3FFF, first=0, last=MAX_BIN, nms=3, det_thresh=DET_THRESH,
          sweep_count=0, num_corr=None):
    """Result words in push order and per-slot details.

    num_corr=None computes every phase at once; a correlator count runs each job pass by pass.
    """
    assert 0 <= first <= last <= MAX_BIN and 1 <= nms <= 3
    words = []
    details = []
    bins = list(range(first, last + 1))
    for slot in range(SLOTS):
        if not slots >> slot & 1:
            continue
        level_i, level_q = nibble_levels(buffer_nibbles(buffers, slot, nms))
        if num_corr is None:
            sums = slot_sums(level_i, level_q, bins, nms)
            results = [(d, *search_peak(sums[:, j])) for j, d in enumerate(bins)]
        else:
            results = []
            for d in bins:
                lanes = correlate_passes(level_i, level_q, bin_freq(d), nms, num_corr)
                results.append((d, *search_peak(lanes.reshape(-1))))
        bin_index, peak, phase, total = select_peak(results)
        mean = total >> 10
        hit = detected(peak, mean, det_thresh)
        words.append(pack_result(slot, hit, bin_index, phase, peak, mean, sweep_count))
        details.append(dict(slot=slot, bin=bin_index, phase=phase, peak=peak, sum=total, mean=mean,
                            detected=hit, jobs=results))
    return words, details


# front end to buffers

def front_end(scene, edge_release, arm_block, capture_ms, manual_gain=None, low=AGC_LOW,
              high=AGC_HIGH, adapt=True, threshold=REQ_THRESH):
    """Run ADC, AGC, channelizer, requantizer and capture; returns buffers and run facts."""
    assert 1 <= capture_ms <= 3
    b0 = capture_start(arm_block)
    blocks = b0 + BLOCKS_PER_MS * capture_ms
    i, q, trace = adc_samples(scene, edge_release, blocks * SAMPLES_PER_BLOCK, manual_gain, low, high)
    bin_re, bin_im = channelize(i, q, blocks)
    slot_re, slot_im = slot_samples(bin_re, bin_im)
    nibbles, _ = requantize(slot_re, slot_im, adapt, threshold)
    buffers = capture_buffers(nibbles, b0, capture_ms)
    k0 = first_counted(edge_release)
    facts = dict(first_counted=k0, b0=b0, time_ref=b0 // BLOCKS_PER_MS,
                 reference_sample=k0 + SAMPLES_PER_BLOCK * b0 + 7, agc=trace)
    return buffers, facts


# command line

def command_expected(args):
    if args.buffers:
        buffers = read_buffers(args.buffers)
        facts = None
    else:
        scene = read_scene(args.scene)
        buffers, facts = front_end(scene, args.edge_release, args.arm_block, args.capture_ms,
                                   args.agc_manual, args.agc_low, args.agc_high,
                                   args.req_fixed is None,
                                   REQ_THRESH if args.req_fixed is None else args.req_fixed)
    if args.dump_buffers:
        write_buffers(args.dump_buffers, buffers, args.comment)
    if args.nms > args.capture_ms:
        sys.exit("nms exceeds capture-ms")
    words, details = sweep(buffers, args.slots, args.first, args.last, args.nms, args.det_thresh,
                           args.sweep_count, args.num_corr)
    if args.output:
        write_hex(args.output, words, 16, args.comment)
    else:
        for word in words:
            print(f"{word:016x}")
    if args.verbose:
        if facts:
            print(f"k0 {facts['first_counted']} b0 {facts['b0']} time_ref {facts['time_ref']} "
                  f"reference sample {facts['reference_sample']}", file=sys.stderr)
            gains = sorted({entry[3] for entry in facts["agc"]})
            print(f"agc windows {len(facts['agc'])} gains {gains}", file=sys.stderr)
        for item in details:
            ratio = item["peak"] / item["mean"] if item["mean"] else float("inf")
            print(f"slot {item['slot']:2d} bin {item['bin']:2d} phase {item['phase']:4d} "
                  f"peak {item['peak']:5d} mean {item['mean']:5d} ratio {ratio:5.2f} "
                  f"detected {int(item['detected'])}", file=sys.stderr)


def command_job(args):
    buffers = read_buffers(args.buffers)
    result = correlate_job(buffers, args.slot, args.bin, args.nms, args.num_corr)
    print(f"value={result['value']} phase={result['phase']} sum={result['sum']}")
    if args.dump_sums:
        write_hex(args.dump_sums, result["words"], 16, args.comment)


def command_agc(args):
    _, _, trace = adc_samples(read_scene(args.scene), args.edge_release, args.samples,
                              args.agc_manual, args.agc_low, args.agc_high)
    for window, count, gain, following in trace:
        print(f"window {window} count {count} gain {gain} next {following}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def number(text):
        return int(text, 0)

    expected = commands.add_parser("expected", help="result words of one capture and sweep, one per line in slot order")
    source = expected.add_mutually_exclusive_group(required=True)
    source.add_argument("--scene", help="scene folder or adc.hex")
    source.add_argument("--buffers", help="sample buffer file instead of a scene")
    expected.add_argument("--edge-release", type=number, default=20)
    expected.add_argument("--arm-block", type=number, default=1)
    expected.add_argument("--capture-ms", type=number, default=3)
    expected.add_argument("--agc-manual", type=number, default=None, help="manual gain code")
    expected.add_argument("--agc-low", type=number, default=AGC_LOW)
    expected.add_argument("--agc-high", type=number, default=AGC_HIGH)
    expected.add_argument("--req-fixed", type=number, default=None, help="fixed threshold (req_adapt clear)")
    expected.add_argument("--slots", type=number, default=0x3FFF)
    expected.add_argument("--first", type=number, default=0)
    expected.add_argument("--last", type=number, default=MAX_BIN)
    expected.add_argument("--nms", type=number, default=3)
    expected.add_argument("--det-thresh", type=number, default=DET_THRESH)
    expected.add_argument("--sweep-count", type=number, default=0)
    expected.add_argument("--num-corr", type=number, default=None)
    expected.add_argument("--dump-buffers", help="write the 7 x 512 buffer words")
    expected.add_argument("--output", help="write the result words here instead of stdout")
    expected.add_argument("--comment", help="comment lines at the top of written files")
    expected.add_argument("--verbose", action="store_true", help="per-slot details on stderr")
    expected.set_defaults(handler=command_expected)

    job = commands.add_parser("job", help="one job from a buffer file; prints value, phase and sum")
    job.add_argument("--buffers", required=True)
    job.add_argument("--slot", type=number, required=True)
    job.add_argument("--bin", type=number, required=True)
    job.add_argument("--nms", type=number, default=3)
    job.add_argument("--num-corr", type=number, default=NUM_CORR)
    job.add_argument("--dump-sums", help="write the 256 sum SRAM words after the job")
    job.add_argument("--comment")
    job.set_defaults(handler=command_job)

    agc = commands.add_parser("agc", help="AGC window counts and gains")
    agc.add_argument("--scene", required=True)
    agc.add_argument("--edge-release", type=number, default=20)
    agc.add_argument("--samples", type=number, default=36864)
    agc.add_argument("--agc-manual", type=number, default=None)
    agc.add_argument("--agc-low", type=number, default=AGC_LOW)
    agc.add_argument("--agc-high", type=number, default=AGC_HIGH)
    agc.set_defaults(handler=command_agc)

    args = parser.parse_args(argv)
    args.handler(args)


if __name__ == "__main__":
    main()
