#!/usr/bin/env python3
"""Gathers the hand-off views of both levels, checks them and writes their manifest."""

import argparse
import csv
import hashlib
import os
import re
import shutil
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")

# views that each fault spoils
FAULT_VIEW = {"empty": "melaka_acq/melaka_acq_typ.lib", "missing": "corr_tile/corr_tile_lvs.v"}


def view_list(tile, top, generated):
    views = []
    for level, database in (("corr_tile", tile), ("melaka_acq", top)):
        made = os.path.join(generated, level)
        views.append((f"{level}/{level}.gds", os.path.join(database, "6_final.gds"), "gds", level))
        lef_folder = database if level == "corr_tile" else made
        views.append((f"{level}/{level}.lef", os.path.join(lef_folder, f"{level}.lef"), "lef", level))
        for corner in CORNERS:
            views.append((f"{level}/{level}_{corner}.lib", os.path.join(lef_folder, f"{level}_{corner}.lib"), "lib", level))
        views.append((f"{level}/{level}.v", os.path.join(made, f"{level}.v"), "verilog", level))
        views.append((f"{level}/{level}_lvs.v", os.path.join(made, f"{level}_lvs.v"), "verilog", level))
        for corner in CORNERS:
            views.append((f"{level}/{level}_{corner}.spef", os.path.join(lef_folder, f"{level}_{corner}.spef"), "spef", level))
        for mode in MODES:
            views.append((f"{level}/{level}_{mode}.sdc", f"constraints/{level}_{mode}.sdc", "sdc", level))
    views.append(("fe_adc/fe_adc.lef", "views/fe_adc.lef", "lef", "fe_adc"))
    for corner in CORNERS:
        views.append((f"fe_adc/fe_adc_{corner}.lib", f"views/fe_adc_{corner}.lib", "lib", "fe_adc"))
    views.append(("fe_adc/fe_adc.v", "rtl/adc/fe_adc.v", "verilog", "fe_adc"))
    return views


def lef_pins(path, cell):
    pins = {}
    direction = None
    with open(path) as stream:
        text = stream.read()
    macro = re.search(rf"^MACRO {cell}\s*$(.*?)^END {cell}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no macro {cell}")
    for block in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        name = re.sub(r"\[\d+\]$", "", block.group(1))
        direction = re.search(r"DIRECTION (\w+)", block.group(2)).group(1).lower()
        use = re.search(r"USE (\w+)", block.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        width, _ = pins.get(name, (0, direction))
        pins[name] = (width + 1, direction)
    return pins


def read_budgets(sdc, pins, mode):
    values = {}
    references = {}
    rows = {}
    period = None
    driver = load = None
    with open(sdc) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("source "):
                continue
            match = re.match(r"set (\w+) \[at_mean_arrival (\w+)\]$", line)
            if match:
                references[match.group(1)] = match.group(2)
                continue
            match = re.match(r"set (\w+) ([0-9.]+)$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = re.match(r"create_clock -name (\w+) -period ([0-9.]+) ", line)
            if match:
                period = float(match.group(2))
                continue
            match = re.match(r"set_driving_cell -lib_cell (\S+) -pin \S+ \[all_inputs\]$", line)
            if match:
                driver = match.group(1)
                continue
            match = re.match(r"set_load ([0-9.]+) \[all_outputs\]$", line)
            if match:
                load = float(match.group(1)) * 1000
                continue
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = re.match(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\$\w+|[0-9.]+) "
                             r"\[get_ports (\{[^}]*\}|\S+)\]$", line)
            if not match:
                raise ValueError(f"{sdc}:{number}: port delay not understood: {line}")
            kind, reference, side, amount, ports = match.groups()
            if reference not in references:
                raise ValueError(f"{sdc}:{number}: ${reference} is not a clock reference")
            delay = values[amount[1:]] if amount.startswith("$") else float(amount)
            for port in ports.strip("{}").split():
                if port not in pins:
                    raise ValueError(f"{sdc}:{number}: {port} is no port of the partition")
                if pins[port][1] != kind:
                    raise ValueError(f"{sdc}:{number}: {port} is an {pins[port][1]}, given an {kind} delay")
                row = rows.setdefault(port, {"clock": references[reference]})
                row[side] = delay
    if period is None or driver is None or load is None:
        raise ValueError(f"{sdc} lacks its clock, driving cell or load")
    table = []
    for port, (width, direction) in sorted(pins.items()):
        if port == "clk":
            continue
        row = rows.get(port, {})
        if "max" not in row or "min" not in row:
            raise ValueError(f"{sdc}: {port} has no complete budget in {mode}")
        table.append([mode, port, direction, width, row["clock"], period, row["max"], row["min"],
                      driver if direction == "input" else "", load if direction == "output" else ""])
    return table


def write_budgets(target, lef):
    pins = lef_pins(lef, "corr_tile")
    with open(target, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["mode", "port", "direction", "width", "clock", "period_ns", "max_ns", "min_ns",
                         "driving_cell", "load_ff"])
        for mode in MODES:
            writer.writerows(read_budgets(f"constraints/corr_tile_{mode}.sdc", pins, mode))


def gds_merge(top_gds, tile_gds, tile_lef):
    import klayout.db as db

    problems = []
    top = db.Layout()
    top.read(top_gds)
    tile = db.Layout()
    tile.read(tile_gds)
    top_cell = top.cell("melaka_acq")
    tile_in_top = top.cell("corr_tile")
    adc = top.cell("fe_adc")
    tile_cell = tile.cell("corr_tile")
    if top_cell is None or tile_cell is None:
        return ["a top cell (melaka_acq or corr_tile) is missing from its GDS"]
    if tile_in_top is None or tile_in_top.is_empty():
        problems.append("the top's GDS holds no layout of corr_tile")
    else:
        shapes = lambda layout, cell: sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if tile_in_top.child_instances() != tile_cell.child_instances() or shapes(top, tile_in_top) != shapes(tile, tile_cell):
            problems.append("corr_tile in the top's GDS differs from the partition's GDS")
        with open(tile_lef) as stream:
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", stream.read()).groups()
        box = tile_in_top.dbbox()
        if abs(box.width() - float(size[0])) > 0.01 or abs(box.height() - float(size[1])) > 0.01:
            problems.append(f"corr_tile in the top's GDS is {box.width()} x {box.height()} um, its LEF {size[0]} x {size[1]}")
    if adc is None:
        problems.append("the top's GDS has no fe_adc cell")
    elif not adc.is_empty():
        problems.append("fe_adc in the top's GDS is not empty")
    placed = {name: 0 for name in ("corr_tile", "fe_adc")}
    for instance in top_cell.each_inst():
        name = top.cell(instance.cell_index).name
        if name in placed:
            placed[name] += 1
    if placed != {"corr_tile": 4, "fe_adc": 1}:
        problems.append(f"the top's GDS places {placed}, not 4 corr_tile and 1 fe_adc")
    if not problems:
        print(f"gds: melaka_acq holds 4 corr_tile with {tile_cell.child_instances()} instances each, "
              f"as in the partition's GDS, and one empty fe_adc")
    return problems


def content(path, kind, cell):
    size = os.path.getsize(path)
    with open(path, "rb") as stream:
        head = stream.read(1 << 20)
        stream.seek(max(0, size - 4096))
        tail = stream.read()
    text = head.decode("latin-1")
    end = tail.decode("latin-1")
    if kind == "gds":
        return head[:4] == b"\x00\x06\x00\x02"
    if kind == "lef":
        return f"MACRO {cell}" in text and "END LIBRARY" in end
    if kind == "lib":
        return re.search(rf'cell \(\s*"?{cell}"?\s*\)', text) is not None and end.rstrip().endswith("}")
    if kind == "verilog":
        return re.search(rf"^module {cell}\b", text + end, re.M) is not None and "endmodule" in end
    if kind == "spef":
        return f'*DESIGN "{cell}"' in text and "*D_NET" in end + text
    if kind == "sdc":
        return "create_clock" in text
    if kind == "csv":
        return text.startswith("mode,port,")
    return False


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--generated", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--link", action="store_true", help="link the views instead of copying them")
    parser.add_argument("--fault", choices=sorted(FAULT_VIEW))
    args = parser.parse_args()

    views = view_list(args.tile, args.top, args.generated)
    failures = []

    # gather
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    for target, source, kind, cell in views:
        path = os.path.join(args.out, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        if args.fault and target == FAULT_VIEW[args.fault]:
            if args.fault == "empty":
                open(path, "w").close()
            continue
        if not os.path.isfile(source):
            continue
        if args.link:
            os.symlink(os.path.abspath(source), path)
        else:
            shutil.copyfile(source, path)

    # partition budgets
    budgets = os.path.join(args.out, "corr_tile/corr_tile_budgets.csv")
    views.append(("corr_tile/corr_tile_budgets.csv", "constraints/corr_tile_func.sdc constraints/corr_tile_shift.sdc",
                  "csv", "corr_tile"))
    try:
        write_budgets(budgets, os.path.join(args.tile, "corr_tile.lef"))
    except (OSError, ValueError, AttributeError) as error:
        failures.append(f"corr_tile/corr_tile_budgets.csv: {error}")

    # check and list
    rows = []
    for target, source, kind, cell in views:
        path = os.path.join(args.out, target)
        if not os.path.exists(path):
            failures.append(f"{target}: missing (from {source})")
            rows.append([target, "", "missing", source])
            continue
        size = os.path.getsize(path)
        if size == 0:
            failures.append(f"{target}: empty")
            rows.append([target, 0, "empty", source])
            continue
        if not content(path, kind, cell):
            failures.append(f"{target}: not a complete {kind} view of {cell}")
        rows.append([target, size, sha256(path), source])
        print(f"view {target:38s} {size:>11,d} bytes")

    try:
        failures.extend(gds_merge(os.path.join(args.top, "6_final.gds"), os.path.join(args.tile, "6_final.gds"),
                                  os.path.join(args.tile, "corr_tile.lef")))
    except Exception as error:
        failures.append(f"gds merge check did not run: {error}")

    with open(os.path.join(args.out, "MANIFEST.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["view", "bytes", "sha256", "source"])
        writer.writerows(rows)

    for failure in failures:
        print(f"HANDOFF FAIL {failure}")
    if failures:
        return 1
    print(f"HANDOFF PASS {len(rows)} views in {args.out}, manifest {args.out}/MANIFEST.csv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
