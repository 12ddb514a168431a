#!/usr/bin/env python3
"""Hold the fe_adc LEF, Liberty views and Verilog stub to the macro's data sheet.

usage: check_adc_views.py [--lef F] [--lib-dir D] [--stub F]
Exits 1 and names each fault when a view departs from the sheet.
"""

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

WIDTH_UM = 360.0
HEIGHT_UM = 240.0
AREA_UM2 = 86400.0
CLOCK_TO_OUT_NS = 5.55
GAIN_SETUP_NS = 5.55
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLIES = {"AVDD": "POWER", "AVSS": "GROUND", "VDD": "POWER", "VSS": "GROUND"}
SIGNALS = {"CLK": ("input", 1), "SMP_I": ("output", 4), "SMP_Q": ("output", 4),
           "SMP_VALID": ("output", 1), "GAIN": ("input", 6)}
CORNERS = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
GRID_UM = 0.005

faults = []


def fault(text):
    faults.append(text)


def bits():
    names = {}
    for name, (direction, width) in SIGNALS.items():
        if width == 1:
            names[name] = direction
        else:
            for i in range(width):
                names[f"{name}[{i}]"] = direction
    return names


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= x0 and r[2] >= x1)
        covered, top = 0.0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (x1 - x0)
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_lef(path):
    text = path.read_text()
    macro = re.search(r"MACRO\s+fe_adc\b(.*?)END\s+fe_adc", text, re.S)
    if not macro:
        fault(f"{path}: no MACRO fe_adc")
        return {}, {}
    body = macro.group(1)
    if not re.search(r"CLASS\s+BLOCK\s*;", body):
        fault("lef: CLASS is not BLOCK")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size or (float(size.group(1)), float(size.group(2))) != (WIDTH_UM, HEIGHT_UM):
        fault(f"lef: size is not {WIDTH_UM:g} x {HEIGHT_UM:g} um")

    pins = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1(?=\s)", body, re.S):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, tuple(float(v) for v in found.groups())))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes}

    obstructions = {}
    obs = re.search(r"\bOBS\b(.*?)\bEND\b", body, re.S)
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if found:
            obstructions.setdefault(layer, []).append(tuple(float(v) for v in found.groups()))

    for values in re.findall(r"RECT\s+([-\d.\s]+);", body):
        for value in values.split():
            if abs(float(value) / GRID_UM - round(float(value) / GRID_UM)) > 1e-6:
                fault(f"lef: {value} is off the {GRID_UM} um grid")
    return pins, obstructions


def check_lef(path):
    pins, obstructions = read_lef(path)
    if not pins:
        return set()
    signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}

    for name, pin in signal_pins.items():
        if not pin["shapes"]:
            fault(f"lef: pin {name} has no shape")
        for layer, rect in pin["shapes"]:
            if abs(rect[3] - HEIGHT_UM) > 1e-6:
                fault(f"lef: pin {name} is not on the north edge ({layer} {rect})")
            if rect[0] < 0 or rect[2] > WIDTH_UM or rect[1] < 0 or rect[3] > HEIGHT_UM:
                fault(f"lef: pin {name} lies outside the macro")
            if layer not in ("Metal2", "Metal3"):
                fault(f"lef: pin {name} is on {layer}, not Metal2 or Metal3")
            for blocked in obstructions.get(layer, []):
                if overlaps(rect, blocked):
                    fault(f"lef: the {layer} obstruction covers pin {name}")

    for name, use in SUPPLIES.items():
        if name not in pins:
            fault(f"lef: supply pin {name} is missing")
        elif pins[name]["use"] != use:
            fault(f"lef: supply pin {name} has USE {pins[name]['use']}, not {use}")
    analog = [r for n in ("AVDD", "AVSS") for layer, r in pins.get(n, {}).get("shapes", []) if layer == "TopMetal2"]
    if len(analog) < 2:
        fault("lef: AVDD and AVSS need shapes on TopMetal2, where the analog feed arrives")
    for a in analog:
        for n in ("VDD", "VSS"):
            for layer, r in pins.get(n, {}).get("shapes", []):
                if layer == "TopMetal2" and overlaps(a, r):
                    fault(f"lef: {n} touches an analog supply shape")

    for layer in BLOCKED_LAYERS:
        rects = obstructions.get(layer, [])
        if not rects:
            fault(f"lef: no obstruction on {layer}")
            continue
        pin_rects = [r for p in pins.values() for lay, r in p["shapes"] if lay == layer]
        covered = union_area(rects + pin_rects) / (WIDTH_UM * HEIGHT_UM)
        if covered < 0.97:
            fault(f"lef: obstruction on {layer} covers only {100 * covered:.1f}% of the macro")
    return set(signal_pins)


def lib_groups(text, kind):
    """Yield (name, body) of each group of this kind, with nested braces matched."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*{{", text):
        depth, start = 1, match.end()
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip(), text[start:index - 1]


def attribute(body, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", body)
    return found.group(1).strip() if found else None


def table_values(body, table):
    values = []
    for _, group in lib_groups(body, table):
        found = re.search(r"values\s*\(([^)]*)\)", group, re.S)
        if found:
            values += [float(v) for v in re.findall(r"[-\d.eE+]+", found.group(1))]
    return values


def own_timings(body):
    """Timing groups of a pin or bus body."""
    return [b for _, b in lib_groups(body, "timing")]


def check_lib(path, role):
    if not path.exists():
        fault(f"{path}: missing")
        return set()
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    cells = dict(lib_groups(text, "cell"))
    if "fe_adc" not in cells:
        fault(f"{path.name}: no cell fe_adc")
        return set()
    cell = cells["fe_adc"]
    volts = attribute(text, "nom_voltage")
    if volts is None or abs(float(volts) - CORNERS[role]) > 1e-6:
        fault(f"{path.name}: nominal voltage {volts}, not {CORNERS[role]}")
    area = attribute(cell, "area")
    if area is None or abs(float(area) - AREA_UM2) > 1e-6:
        fault(f"{path.name}: area {area}, not {AREA_UM2:g}")
    supplies = {name: attribute(body, "pg_type") for name, body in lib_groups(cell, "pg_pin")}
    for name, use in SUPPLIES.items():
        want = "primary_power" if use == "POWER" else "primary_ground"
        if supplies.get(name) != want:
            fault(f"{path.name}: pg_pin {name} is missing or not {want}")
    voltage_maps = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", text))
    for name in SUPPLIES:
        if name not in voltage_maps:
            fault(f"{path.name}: no voltage_map for {name}")
    leakage = {attribute(b, "related_pg_pin") for _, b in lib_groups(cell, "leakage_power")}
    if not {"VDD", "AVDD"} <= leakage:
        fault(f"{path.name}: static power of VDD and AVDD is not stated")

    groups = {}
    for kind in ("pin", "bus"):
        for name, body in lib_groups(cell, kind):
            groups.setdefault(name, (kind, body))
    found = set()
    for name, (direction, width) in SIGNALS.items():
        if name not in groups:
            fault(f"{path.name}: pin {name} is missing")
            continue
        kind, body = groups[name]
        if attribute(body, "direction") != direction:
            fault(f"{path.name}: {name} is not an {direction}")
        found |= {name} if width == 1 else {f"{name}[{i}]" for i in range(width)}
        timings = own_timings(body)
        if name == "CLK":
            if attribute(body, "clock") != "true":
                fault(f"{path.name}: CLK is not a clock pin")
        elif direction == "output":
            maximum = [t for t in timings if attribute(t, "timing_type") == "rising_edge"
                       and attribute(t, "related_pin") == "CLK" and attribute(t, "min_delay_flag") != "true"]
            minimum = [t for t in timings if attribute(t, "timing_type") == "rising_edge"
                       and attribute(t, "related_pin") == "CLK" and attribute(t, "min_delay_flag") == "true"]
            delays = [v for t in maximum for table in ("cell_rise", "cell_fall") for v in table_values(t, table)]
            if not delays or any(abs(v - CLOCK_TO_OUT_NS) > 1e-6 for v in delays):
                fault(f"{path.name}: {name} clock-to-out is not {CLOCK_TO_OUT_NS} ns")
            low = [v for t in minimum for table in ("cell_rise", "cell_fall") for v in table_values(t, table)]
            if not low:
                fault(f"{path.name}: {name} has no minimum clock-to-out arc")
            elif max(low) > CLOCK_TO_OUT_NS:
                fault(f"{path.name}: {name} minimum clock-to-out exceeds the maximum")
        else:
            setup = [v for t in timings if attribute(t, "timing_type") == "setup_rising"
                     and attribute(t, "related_pin") == "CLK"
                     for table in ("rise_constraint", "fall_constraint") for v in table_values(t, table)]
            hold = [v for t in timings if attribute(t, "timing_type") == "hold_rising"
                    and attribute(t, "related_pin") == "CLK"
                    for table in ("rise_constraint", "fall_constraint") for v in table_values(t, table)]
            if not setup or any(abs(v - GAIN_SETUP_NS) > 1e-6 for v in setup):
                fault(f"{path.name}: {name} setup is not {GAIN_SETUP_NS} ns")
            if not hold:
                fault(f"{path.name}: {name} has no hold check")
    extra = set(groups) - set(SIGNALS)
    if extra:
        fault(f"{path.name}: pins not on the sheet: {sorted(extra)}")
    return found


def check_stub(path):
    text = re.sub(r"//.*", "", path.read_text())
    module = re.search(r"module\s+fe_adc\s*\((.*?)\)\s*;(.*?)endmodule", text, re.S)
    if not module:
        fault(f"{path}: no module fe_adc")
        return set()
    if module.group(2).strip():
        fault(f"{path}: the stub has a body")
    found = set()
    for direction, high, low, name in re.findall(
            r"(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", module.group(1)):
        if SIGNALS.get(name, (None,))[0] != direction:
            fault(f"{path}: port {name} is not an {SIGNALS.get(name, ('unknown',))[0]}")
        if high:
            found |= {f"{name}[{i}]" for i in range(int(low), int(high) + 1)}
        else:
            found.add(name)
    return found


def check_tools(lib_dir):
    for role in CORNERS:
        lib = lib_dir / f"fe_adc_{role}.lib"
        if not lib.exists():
            continue
        for command in (["yosys", "-q", "-p", f"read_liberty -lib {lib}"],
                        ["sta", "-no_init", "-no_splash", "-exit"]):
            if shutil.which(command[0]) is None:
                fault(f"{command[0]} is not installed")
                continue
            if command[0] == "sta":
                with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
                    script.write(f"read_liberty {lib}\n")
                command = command + [script.name]
            result = subprocess.run(command, capture_output=True, text=True, timeout=120)
            log = result.stdout + result.stderr
            if result.returncode or re.search(r"\b(Error|ERROR|Warning)\b", log):
                fault(f"{command[0]} does not read {lib.name} cleanly: {log.strip()[:300]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, default=Path("views/fe_adc.lef"))
    parser.add_argument("--lib-dir", type=Path, default=Path("views"))
    parser.add_argument("--stub", type=Path, default=Path("rtl/adc/fe_adc.v"))
    args = parser.parse_args()

    expected = set(bits())
    lef_pins = check_lef(args.lef)
    stub_pins = check_stub(args.stub)
    if lef_pins != expected:
        fault(f"lef: signal pins differ from the sheet: {sorted(lef_pins ^ expected)}")
    if stub_pins != expected:
        fault(f"stub: ports differ from the sheet: {sorted(stub_pins ^ expected)}")
    for role in CORNERS:
        lib_pins = check_lib(args.lib_dir / f"fe_adc_{role}.lib", role)
        if lib_pins and lib_pins != expected:
            fault(f"fe_adc_{role}.lib: pins differ from the sheet: {sorted(lib_pins ^ expected)}")
    check_tools(args.lib_dir)

    for text in faults:
        print(f"FAIL {text}")
    print("ADC VIEWS FAIL" if faults else "ADC VIEWS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
