#!/usr/bin/env python3
"""Writes the cases of the top-level testbench (tests/cases/top_*/) from the reference model.

Each run of tb/melaka_acq_tb.sv reads tests/cases/top_<test>/plan.hex (its sweeps, their schedule
and the truth of the scene) and expected.hex (the result words in push order). The words come
from the model's command line for exactly the configuration and reset edge of each sweep.

Usage: tests/gen_top_cases.py [--only TEST]
"""

import argparse
import os
import random
import re
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MODEL = os.path.join("model", "acq_model.py")
SCENE_TOOL = os.path.join("model", "scene.py")
SCENE = os.path.join("tests", "cases", "scene_a")
CASES = os.path.join("tests", "cases")

BLOCKS_PER_MS = 1125
NUM_CORR = 40
PASSES = -(-1022 // NUM_CORR)
RECORD = 32
FIRST_EDGE = 12

# bench timing that the schedule relies on: a start is late within 40 blocks of its boundary
LATE_BLOCK = 40
SWEEP_OVERHEAD = 3000
RESET_GAP = 8000


def first_counted(edge_release):
    return max(0, -(-(edge_release + 3 - 13) // 13))


def block_edge(edge_release, block):
    """Edge that captures the last sample of a block."""
    return 13 * (first_counted(edge_release) + 8 * block + 7) + 13


def sweep_config(slots, first, last, nms):
    return slots | first << 16 | last << 24 | (nms & 3) << 30


def popcount(value):
    return bin(value).count("1")


def sweep_end(edge_release, sweep):
    """Nominal edge at which the sweep's last result is pushed."""
    capture_end = block_edge(edge_release, sweep["b0"] + BLOCKS_PER_MS * sweep["ms"] - 1)
    jobs = popcount(sweep["slots"]) * (sweep["last"] - sweep["first"] + 1)
    rounds = -(-jobs // 4)
    return capture_end + rounds * PASSES * BLOCKS_PER_MS * sweep["nms"] + SWEEP_OVERHEAD


def next_boundary(edge_release, edge, margin_blocks):
    """First millisecond boundary whose latest start point leaves the edge behind."""
    b0 = BLOCKS_PER_MS
    while block_edge(edge_release, b0 - margin_blocks) < edge:
        b0 += BLOCKS_PER_MS
    return b0


def run_model(scene, edge_release, sweep, count, modes):
    command = [sys.executable, MODEL, "expected", "--scene", scene,
               "--edge-release", str(edge_release), "--arm-block", str(sweep["b0"]),
               "--capture-ms", str(sweep["ms"]), "--slots", hex(sweep["slots"]),
               "--first", str(sweep["first"]), "--last", str(sweep["last"]),
               "--nms", str(sweep["nms"]), "--det-thresh", str(sweep["det"]),
               "--sweep-count", str(count)]
    if modes["ctrl"] & 2:
        command += ["--agc-manual", str(modes["gain"])]
    if not modes["ctrl"] & 4:
        command += ["--req-fixed", str(modes["threshold"])]
    output = subprocess.run(command, cwd=ROOT, check=True, capture_output=True, text=True).stdout
    words = [int(line, 16) for line in output.split()]
    return words, " ".join(["python3"] + command[1:])


def predict(edge_release, b0):
    reference = first_counted(edge_release) + 8 * b0 + 7
    command = [sys.executable, SCENE_TOOL, "predict", "--scene", SCENE, "--reference", str(reference)]
    output = subprocess.run(command, cwd=ROOT, check=True, capture_output=True, text=True).stdout
    found = {}
    for line in output.splitlines():
        match = re.match(r"slot (\d+) bin (\d+) phase (\d+)", line)
        if match:
            slot, bin_index, phase = (int(x) for x in match.groups())
            found[slot] = (bin_index, phase)
    return found


def truth_entries(satellites, sweep):
    """Per slot: bit 31 check a satellite (bin [20:16], phase [9:0]), bit 30 check an empty slot."""
    entries = [0] * 14
    for slot in range(14):
        if not sweep["slots"] >> slot & 1:
            continue
        if slot in satellites:
            bin_index, phase = satellites[slot]
            if sweep["first"] <= bin_index <= sweep["last"]:
                entries[slot] = 1 << 31 | bin_index << 16 | phase
        else:
            entries[slot] = 1 << 30
    return entries


def check_truth(name, words, entries):
    for word in words:
        slot = word >> 60
        detected = word >> 59 & 1
        bin_index = word >> 54 & 0x1F
        phase = word >> 44 & 0x3FF
        entry = entries[slot]
        if entry >> 31 & 1:
            distance = abs(phase - (entry & 0x3FF))
            distance = min(distance, 1022 - distance)
            if not detected or bin_index != entry >> 16 & 0x1F or distance > 2:
                sys.exit(f"{name}: the model misses the satellite of slot {slot} ({word:016x})")
        if entry >> 30 & 1 and detected:
            sys.exit(f"{name}: the model detects empty slot {slot} ({word:016x})")


def sweep(slots, first, last, nms, ms, det=52, start="command", b0=None):
    return dict(slots=slots, first=first, last=last, nms=nms, ms=ms, det=det, start=start, b0=b0)


def loud_scene(folder, scale):
    """scene_a times the bench's +adc_scale, clipped to 12 bits: every clipped sample saturates the
    ADC code at any gain, so the model sees exactly what the scaled macro model delivers."""
    path = os.path.join(folder, "loud_scene_a.hex")
    lines = []
    with open(os.path.join(ROOT, SCENE, "adc.hex")) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            word = int(text, 16)
            values = []
            for raw in (word >> 12, word & 0xFFF):
                value = raw - 4096 if raw >= 2048 else raw
                values.append(max(-2048, min(2047, value * scale)))
            lines.append(f"{(values[0] & 0xFFF) << 12 | (values[1] & 0xFFF):06x}")
    write_lines(path, [f"scene_a scaled by {scale}"], lines)
    return path


def slot_mask(*slots):
    return sum(1 << s for s in slots)


# Each epoch starts at a core reset released at its edge, and its first capture starts at block 0
# unless b0 is given; later sweeps of an epoch take the next boundary after the one before ends.
# A detection threshold of 4.5 (72) keeps noise-only slots undetected at 1 ms, 4.0 (64) at 2 ms.
RUNS = {
    "workload": dict(scene=SCENE, epochs=[
        (FIRST_EDGE, [sweep(slot_mask(*range(12)), 13, 13, 3, 3)]),
    ]),
    "slots": dict(scene=SCENE, epochs=[
        (FIRST_EDGE, [sweep(slot_mask(8, 11, 12), 5, 8, 2, 2, det=64)]),
    ]),
    "link": dict(scene="loud", scale=64, epochs=[
        (FIRST_EDGE, [sweep(0x3FFF, 8, 8, 1, 1, det=72),
                      sweep(slot_mask(4, 5, 6), 14, 14, 1, 1, det=72)]),
    ]),
    "resets": dict(scene=SCENE, epochs=[
        (FIRST_EDGE, [sweep(slot_mask(0, 1, 8, 10), 5, 5, 1, 1, det=72)]),
        (None, [sweep(slot_mask(2, 3, 11, 13), 8, 8, 1, 1, det=72)]),
    ]),
    "modes": dict(scene="loud", scale=64, ctrl=0x2, threshold=48, gain=32, epochs=[
        (FIRST_EDGE, [sweep(slot_mask(0, 13), 2, 4, 1, 1, det=72, b0=BLOCKS_PER_MS)]),
    ]),
    "regs": dict(scene="quiet", epochs=[
        (FIRST_EDGE, [sweep(slot_mask(4, 5), 14, 14, 1, 1, det=72, b0=BLOCKS_PER_MS),
                      sweep(slot_mask(4, 5), 14, 14, 1, 1, det=72, start="continuous")]),
    ]),
}


def plan_run(name, scene):
    rng = random.Random(name)
    run = RUNS[name]
    modes = dict(ctrl=run.get("ctrl", 0x4), threshold=run.get("threshold", 64), gain=run.get("gain", 32))
    records = []
    words = []
    commands = []
    last_end = 0
    for epoch, (edge, sweeps) in enumerate(RUNS[name]["epochs"]):
        if edge is None:
            # a random release edge moves the first counted sample, and with it every code phase
            edge = last_end + RESET_GAP + rng.randrange(13 * 500)
        end = edge
        for count, item in enumerate(sweeps):
            if item["start"] == "continuous":
                b0 = BLOCKS_PER_MS
                while block_edge(edge, b0) < end:
                    b0 += BLOCKS_PER_MS
                if block_edge(edge, b0) - end < 20000 or end - block_edge(edge, b0 - BLOCKS_PER_MS) < 20000:
                    sys.exit(f"{name}: continuous sweep ends too close to a boundary")
            elif count == 0:
                b0 = item["b0"] or 0
            else:
                b0 = next_boundary(edge, end, LATE_BLOCK)
            item = dict(item, b0=b0)
            result, command = run_model(scene, edge, item, count, modes)
            satellites = {} if run["scene"] == "quiet" else predict(edge, b0)
            entries = truth_entries(satellites, item)
            check_truth(name, result, entries)
            end = sweep_end(edge, item)
            records.append([edge, epoch, b0, item["ms"],
                            sweep_config(item["slots"], item["first"], item["last"], item["nms"]),
                            count, len(words), len(result), end,
                            1 if item["start"] == "continuous" else 0, item["det"],
                            modes["ctrl"], modes["threshold"], modes["gain"]]
                           + [0] * 2 + entries + [0] * 2)
            words.extend(result)
            commands.append(command)
        last_end = end
    return records, words, commands


def write_lines(path, header, lines):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}\n")
        for line in lines:
            handle.write(line + "\n")


def write_run(name, scratch):
    folder = os.path.join(ROOT, CASES, f"top_{name}")
    os.makedirs(folder, exist_ok=True)
    run = RUNS[name]
    scene = run["scene"]
    if scene == "quiet":
        scene = os.path.join(CASES, f"top_{name}", "adc.hex")
        assert name == "regs"
        write_quiet_scene(os.path.join(ROOT, scene))
    elif scene == "loud":
        scene = loud_scene(scratch, run["scale"])
    records, words, commands = plan_run(name, scene)
    plan = [len(records), RECORD, len(words), NUM_CORR, 0, 0, 0, 0]
    for record in records:
        assert len(record) == RECORD
        plan.extend(record)
    header = ["generated by tests/gen_top_cases.py; do not edit",
              f"plan of bench run test={name}: sweep count, record size, words, correlators, then per sweep",
              "reset edge, epoch, b0, capture ms, SWEEP_CFG, sweep count, first word, words,",
              "nominal end edge, continuous, DET_THRESH, CTRL, REQ_THRESH, manual gain, 2 spare,",
              "truth of slots 0 to 13 (bit 31 satellite with bin and phase, bit 30 empty), 2 spare"]
    write_lines(os.path.join(folder, "plan.hex"), header, [f"{value:08x}" for value in plan])
    header = ["generated by tests/gen_top_cases.py; do not edit",
              f"result words of bench run test={name} in push order, from:"]
    if run["scene"] == "loud":
        header.append(f"with the scene scene_a scaled by {run['scale']}, as +adc_scale={run['scale']} plays it:")
        commands = [command.replace(scene, "LOUD") for command in commands]
    header += commands
    write_lines(os.path.join(folder, "expected.hex"), header, [f"{word:016x}" for word in words])
    print(f"top_{name}: {len(records)} sweeps, {len(words)} words")


def write_quiet_scene(path):
    # gaussian noise of 2 LSB stays inside the inner codes even at gain 63
    rng = random.Random(1763)
    lines = []
    for _ in range(4096):
        value_i = max(-2048, min(2047, round(rng.gauss(0.0, 2.0))))
        value_q = max(-2048, min(2047, round(rng.gauss(0.0, 2.0))))
        lines.append(f"{(value_i & 0xFFF) << 12 | (value_q & 0xFFF):06x}")
    write_lines(path, ["generated by tests/gen_top_cases.py; quiet scene, one ADC sample per line"], lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--only", choices=sorted(RUNS))
    args = parser.parse_args()
    with tempfile.TemporaryDirectory() as scratch:
        for name in [args.only] if args.only else sorted(RUNS):
            write_run(name, scratch)


if __name__ == "__main__":
    main()
