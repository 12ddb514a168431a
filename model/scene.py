"""Synthetic GLONASS L1 scenes for the ADC simulation model, and their expected code phases."""

import os

for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import json
import math
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model as model
from coefficients import glonass_code

SAMPLE_RATE = model.SAMPLE_RATE
SLOT_SPACING = 562_500
HALF_CHIPS_PER_MS = model.HALF_CHIPS
SIGMA = 16.6

STANDARD_RUN = dict(edge_release=20, arm_block=1, capture_ms=3, slots=0x3FFF, first=0, last=20,
                    nms=3, det_thresh=40, sweep_count=0)

# the loop of 45,000 samples stays phase continuous when (k x 562.5 kHz + Doppler) x 5 ms is a
# whole number of cycles, so odd k take Dopplers of 100 Hz mod 200 Hz and even k 0 Hz mod 200 Hz
SCENES = {
    "scene_a": dict(
        seed=1602,
        samples=45_000,
        satellites=[
            dict(slot=0, doppler_hz=-3500.0, code_delay_half_chips=13.70, cn0_dbhz=50.0),
            dict(slot=2, doppler_hz=1300.0, code_delay_half_chips=250.00, cn0_dbhz=48.0),
            dict(slot=5, doppler_hz=2000.0, code_delay_half_chips=1008.70, cn0_dbhz=52.0),
            dict(slot=8, doppler_hz=-2300.0, code_delay_half_chips=480.40, cn0_dbhz=49.0),
            dict(slot=11, doppler_hz=-1000.0, code_delay_half_chips=733.00, cn0_dbhz=51.0),
            dict(slot=13, doppler_hz=4200.0, code_delay_half_chips=880.60, cn0_dbhz=45.0),
        ],
    ),
    # 10,007 samples is no multiple of a millisecond, so each captured millisecond sees the
    # noise at another offset and the noncoherent sums stay independent. Its run writes
    # DET_THRESH = 52 because noise peaks of 3 ms sums reach 3.0 times the mean.
    "scene_noise": dict(seed=1246, samples=10_007, satellites=[], det_thresh=52),
}


def nearest_bin(doppler_hz):
    return int(math.floor(doppler_hz / 500 + 0.5)) + 10


def code_position(delay, samples):
    """Half-chip position of the code at ADC samples, before the wrap at 1,022."""
    return np.asarray(samples, dtype=np.float64) * HALF_CHIPS_PER_MS / 9000 - delay


def predict_phase(satellite, reference_sample):
    """Code phase in half-chips that the sweep reports, as (nearest integer, exact value)."""
    delay = satellite["code_delay_half_chips"] - reference_sample * HALF_CHIPS_PER_MS / 9000
    exact = (delay + model.GROUP_DELAY_HALF_CHIPS) % HALF_CHIPS_PER_MS
    return int(math.floor(exact + 0.5)) % HALF_CHIPS_PER_MS, exact


def reference_sample(edge_release, arm_block):
    return model.first_counted(edge_release) + 8 * model.capture_start(arm_block) + 7


def synthesize(config):
    rng = np.random.default_rng(config["seed"])
    length = config["samples"]
    k = np.arange(length)
    chips = np.array(glonass_code(), dtype=np.int64)

    total = 1.0 + sum(10 ** (s["cn0_dbhz"] / 10) / SAMPLE_RATE for s in config["satellites"])
    sigma_noise = SIGMA / math.sqrt(total)
    signal = sigma_noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))

    truth = []
    for satellite in config["satellites"]:
        offset = satellite["slot"] - 7
        frequency = offset * SLOT_SPACING + satellite["doppler_hz"]
        amplitude = sigma_noise * math.sqrt(2 * 10 ** (satellite["cn0_dbhz"] / 10) / SAMPLE_RATE)
        carrier_phase = float(rng.uniform(0, 2 * math.pi))
        position = code_position(satellite["code_delay_half_chips"], k)
        chip = chips[(np.floor(position / 2).astype(np.int64)) % 511]
        signal = signal + amplitude * (1 - 2 * chip) * np.exp(1j * (2 * math.pi * frequency * k / SAMPLE_RATE + carrier_phase))
        entry = dict(satellite)
        entry.update(bin=nearest_bin(satellite["doppler_hz"]), slot_offset_hz=offset * SLOT_SPACING,
                     carrier_phase_rad=round(carrier_phase, 6), amplitude=round(amplitude, 6))
        truth.append(entry)

    analog_i = np.clip(np.rint(signal.real), -2048, 2047).astype(np.int64)
    analog_q = np.clip(np.rint(signal.imag), -2048, 2047).astype(np.int64)
    return analog_i, analog_q, truth, sigma_noise


def standard_run(name):
    run = dict(STANDARD_RUN)
    run["det_thresh"] = SCENES[name].get("det_thresh", run["det_thresh"])
    return run


def standard_command(scene_dir, run):
    return (f"model/acq_model.py expected --scene {scene_dir} --edge-release {run['edge_release']} "
            f"--arm-block {run['arm_block']} --capture-ms {run['capture_ms']} --slots 0x{run['slots']:x} "
            f"--first {run['first']} --last {run['last']} --nms {run['nms']} "
            f"--det-thresh {run['det_thresh']} --sweep-count {run['sweep_count']}")


def generate(root, name):
    config = SCENES[name]
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    analog_i, analog_q, satellites, sigma_noise = synthesize(config)

    words = ((analog_i & 0xFFF) << 12) | (analog_q & 0xFFF)
    model.write_hex(os.path.join(folder, "adc.hex"), words, 6,
                    f"generated by model/scene.py generate; {name}, one ADC sample per line")

    run = standard_run(name)
    buffers, facts = model.front_end((analog_i, analog_q), run["edge_release"], run["arm_block"],
                                     run["capture_ms"])
    results, details = model.sweep(buffers, run["slots"], run["first"], run["last"], run["nms"],
                                   run["det_thresh"], run["sweep_count"])
    scene_dir = os.path.join("tests/cases", name)
    model.write_buffers(os.path.join(folder, "buffers.hex"), buffers,
                        f"generated by model/scene.py generate; sample buffers 0 to 6, 512 words each\n"
                        f"equals {standard_command(scene_dir, run)} --dump-buffers FILE")
    model.write_hex(os.path.join(folder, "expected.hex"), results, 16,
                    f"generated by model/scene.py generate; result words of the standard run\n"
                    f"equals {standard_command(scene_dir, run)}")

    reference = facts["reference_sample"]
    for satellite in satellites:
        phase, exact = predict_phase(satellite, reference)
        satellite["standard_run_phase"] = phase
        satellite["standard_run_phase_exact"] = round(exact, 3)

    gains = sorted({entry[3] for entry in facts["agc"]})
    counts = [entry[1] for entry in facts["agc"]]
    truth = dict(
        generated_by="model/scene.py generate",
        sample_rate_hz=SAMPLE_RATE,
        samples=config["samples"],
        seed=config["seed"],
        noise_sigma_per_component=round(sigma_noise, 4),
        code_model=("code_delay_half_chips is the code's delay at ADC sample 0: at sample k the "
                    "received half-chip is (k x 1022 / 9000 - delay) mod 1022; no code Doppler and "
                    "no navigation data"),
        group_delay_half_chips=round(model.GROUP_DELAY_HALF_CHIPS, 4),
        phase_rule=("phase = (delay - R x 1022 / 9000 + 63.5 x 1022 / 9000) mod 1022, rounded, "
                    "where R = k0 + 8 b0 + 7 is the ADC sample of the capture reference"),
        standard_run=dict(run, first_counted=facts["first_counted"], b0=facts["b0"],
                          time_ref=facts["time_ref"], reference_sample=reference,
                          agc_gains=gains, agc_count_range=[min(counts), max(counts)]),
        satellites=satellites,
    )
    with open(os.path.join(folder, "truth.json"), "w") as handle:
        json.dump(truth, handle, indent=2)
        handle.write("\n")
    return truth, details


def load_truth(scene):
    with open(os.path.join(scene, "truth.json")) as handle:
        return json.load(handle)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate", help="write every scene with its buffers and result words")
    make.add_argument("--root", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    make.add_argument("--only", choices=sorted(SCENES))
    predict = commands.add_parser("predict", help="slot, bin and code phase of each satellite")
    predict.add_argument("--scene", required=True)
    predict.add_argument("--reference", type=int, help="ADC sample of n = 8 b0 + 7")
    predict.add_argument("--edge-release", type=int, default=20)
    predict.add_argument("--arm-block", type=int, default=1)
    args = parser.parse_args(argv)

    if args.command == "generate":
        for name in [args.only] if args.only else sorted(SCENES):
            truth, details = generate(os.path.normpath(args.root), name)
            hits = [d["slot"] for d in details if d["detected"]]
            print(f"{name}: {truth['samples']} samples, gains {truth['standard_run']['agc_gains']}, "
                  f"outer counts {truth['standard_run']['agc_count_range']}, detected slots {hits}")
        return

    reference = args.reference
    if reference is None:
        reference = reference_sample(args.edge_release, args.arm_block)
    for satellite in load_truth(args.scene)["satellites"]:
        phase, exact = predict_phase(satellite, reference)
        print(f"slot {satellite['slot']} bin {satellite['bin']} phase {phase} ({exact:.2f})")


if __name__ == "__main__":
    main()
