#!/usr/bin/env python3
"""Scan shift check of a level's stitched netlist: chain tracing and an Icarus shift simulation."""

import argparse
import os
import re
import subprocess
import sys
import time

import netlist_names

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
UDP_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

LEVELS = {
    "corr_tile": {"chains": 2, "equal": True, "clocks": ["clk"] * 2, "blocks": [], "models": []},
    "melaka_acq": {"chains": 9, "equal": False, "clocks": ["clk"] * 8 + ["pclk"],
                   "blocks": ["corr_tile"], "models": ["tb/models/fe_adc_model.v"]},
}

# stages from scan stitching onward, in flow order
STAGES = ["3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "3_place", "4_1_cts", "4_cts",
          "5_1_grt", "5_2_route", "5_3_fillcell", "5_route", "6_1_fill", "6_final"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[().{},;\[\]:=#]")


class CheckError(Exception):
    pass


def results_dir(level):
    return f"build/{level}/results/ihp-sg13g2/{level}/base"


def reports_dir(level):
    return f"build/{level}/reports/ihp-sg13g2/{level}/base"


def stitched_database(level):
    """The furthest stage of the level's current run, from scan stitching on."""
    chosen = None
    for stage in STAGES:
        path = os.path.join(results_dir(level), stage + ".odb")
        if not os.path.exists(path):
            continue
        if chosen and os.path.getmtime(path) < os.path.getmtime(chosen):
            break
        chosen = path
    if chosen is None:
        raise CheckError(f"no stitched netlist for {level} (no database from {STAGES[0]} on in {results_dir(level)})")
    synthesis = os.path.join(results_dir(level), "1_synth.odb")
    if os.path.exists(synthesis) and os.path.getmtime(chosen) < os.path.getmtime(synthesis):
        raise CheckError(f"no stitched netlist for {level} from its last synthesis ({chosen} is older)")
    return chosen


def write_netlist(database, netlist, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    log = os.path.join(work, "write_netlist.log")
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                stdout=stream, stderr=subprocess.STDOUT, timeout=600).returncode
    if status != 0 or not os.path.exists(netlist):
        raise CheckError(f"openroad could not write a netlist from {database} ({log})")

    netlist_names.rename(netlist, netlist)


def cell_directions():
    """Output pins of every kit cell, from its Verilog model."""
    outputs = {}
    module = None
    with open(CELL_MODELS) as stream:
        for line in stream:
            words = line.replace(",", " ").replace(";", " ").split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                outputs[module] = set()
            elif words[0] == "output" and module:
                outputs[module].update(word for word in words[1:] if not word.startswith("["))
            elif words[0] == "endmodule":
                module = None
    outputs.update({name: {"A_DOUT"} for name in SRAMS})
    return outputs


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0].lower() in "bhdo" else value[1].lower()
    digits = value[value.lower().index(base) + 1:].replace("_", "")
    width = int(width) if width else 32
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * size if digit in "xXzZ?" else bin(int(digit, 16))[2:].zfill(size) for digit in digits)
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + bit.lower() for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else None

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                token = take()
                if token == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token == ")":
            raise CheckError(f"{path}: unexpected ')'")
        name = name_of(token)
        if peek() == "[":
            take()
            msb = int(take())
            if peek() == ":":
                take()
                lsb = int(take())
                take()
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            take()
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def skip_statement():
        while take() != ";":
            pass

    while position < len(tokens):
        token = take()
        if token != "module":
            continue
        module = Module(name_of(take()))
        modules[module.name] = module
        skip_statement()
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                    width = (msb, lsb)
                while True:
                    name = name_of(take())
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression(module)
                take()
                right = expression(module)
                take()
                module.aliases += list(zip(left, right))
            elif token in ("supply0", "supply1", "tri", "reg", "parameter", "localparam", "defparam"):
                skip_statement()
            else:
                cell = name_of(token)
                if peek() == "#":
                    raise CheckError(f"{path}: parameterized instance of {cell}")
                instance = name_of(take())
                take()
                pins = {}
                while peek() != ")":
                    if take() != ".":
                        continue
                    pin = take()
                    take()
                    bits = [] if peek() == ")" else expression(module)
                    take()
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if peek() == ",":
                        take()
                take()
                take()
                module.instances[instance] = (cell, pins)
    return modules


class Netlist:
    """One module with its nets joined through assign statements."""

    def __init__(self, module, outputs):
        self.module = module
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module.aliases:
            if not left.startswith("'") and not right.startswith("'"):
                parent[find(left)] = find(right)
        self.find = find
        self.loads = {}
        self.driver = {}
        for instance, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                if net.startswith("'"):
                    continue
                net = find(net)
                if pin.split("[")[0] in outputs.get(cell, ()):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_of = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                self.port_of.setdefault(find(bit), []).append((bit, direction))

    def cell(self, instance):
        return self.module.instances[instance][0]

    def pin(self, instance, pin):
        net = self.module.instances[instance][1].get(pin)
        return None if net is None or net.startswith("'") else self.find(net)


def kind(cell):
    if re.match(r"sg13g2_sdf", cell):
        return "scan_flop"
    if re.match(r"sg13g2_df", cell):
        return "flop"
    if re.match(r"sg13g2_dl[lh]", cell):
        return "latch"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffer"
    if re.match(r"sg13g2_inv", cell):
        return "inverter"
    if re.match(r"sg13g2_(s?lgcp)", cell):
        return "clock_gate"
    return "other"


def clock_root(netlist, net):
    """Follows a clock net back through buffers, inverters and clock gates to a port."""
    for _ in range(200):
        ports = [bit for bit, direction in netlist.port_of.get(net, []) if direction == "input"]
        if ports:
            return ports[0]
        if net not in netlist.driver:
            return f"undriven net {net}"
        instance, pin = netlist.driver[net]
        cell = netlist.cell(instance)
        source = {"buffer": "A", "inverter": "A", "clock_gate": "CLK"}.get(kind(cell))
        if source is None:
            return f"{cell} {instance}"
        net = netlist.pin(instance, source)
    return f"loop at {net}"


def trace_chain(netlist, scan_in, blocks):
    """Members of the chain from one scan input, and the port where it ends."""
    members = []
    seen = set()
    length = 0
    inverted = False
    latches = 0
    net = netlist.find(scan_in)
    while True:
        ends = []
        frontier = [(net, inverted)]
        visited = set()
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for bit, direction in netlist.port_of.get(current, []):
                if direction == "output" and bit.startswith("scan_out["):
                    ends.append(("port", bit, parity))
            for instance, pin in netlist.loads.get(current, []):
                cell = netlist.cell(instance)
                role = kind(cell)
                if role == "scan_flop" and pin == "SCD":
                    ends.append(("flop", instance, parity))
                elif role == "latch" and pin == "D":
                    ends.append(("latch", instance, parity))
                elif role in ("buffer", "inverter") and pin == "A":
                    output = netlist.pin(instance, "X" if role == "buffer" else "Y")
                    if output:
                        frontier.append((output, parity ^ (role == "inverter")))
                elif cell in blocks and pin.startswith("scan_in["):
                    ends.append(("block", instance, pin, parity))
        if len(ends) == 0:
            raise CheckError(f"chain from {scan_in} breaks at net {net} after {length} flops")
        if len(ends) > 1:
            names = ", ".join(str(end[1]) for end in ends[:4])
            raise CheckError(f"chain from {scan_in} forks at net {net} after {length} flops ({names})")
        end = ends[0]
        inverted = end[-1]
        if end[0] == "port":
            return end[1], members, length, inverted, latches
        instance = end[1]
        if instance in seen:
            raise CheckError(f"chain from {scan_in} loops at {instance}")
        seen.add(instance)
        members.append(instance)
        if end[0] == "flop":
            length += 1
            net = netlist.pin(instance, "Q")
        elif end[0] == "latch":
            latches += 1
            net = netlist.pin(instance, "Q")
        else:
            index = end[2][len("scan_in["):-1]
            length += blocks[netlist.cell(instance)][int(index)]
            net = netlist.pin(instance, f"scan_out[{index}]")
        if net is None:
            raise CheckError(f"chain from {scan_in} ends at {instance}, whose output is open")


def read_report(path):
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("chain "):
                _, scan_in, scan_out, length = line.split()
                current = chains[scan_in] = (scan_out, int(length), [])
            elif line.startswith("  ") and current:
                current[2].append(line.strip().replace("\\", ""))
    return chains


def check_level(level, netlist_path, report_path, blocks, outputs):
    """Traces and checks every chain of one level; returns its lengths by chain index."""
    config = LEVELS[level]
    modules = parse_netlist(netlist_path)
    if level not in modules:
        raise CheckError(f"{netlist_path} has no module {level}")
    netlist = Netlist(modules[level], outputs)
    scan_ins = [f"scan_in[{index}]" for index in range(config["chains"])]
    if sorted(netlist.module.bits("scan_in")) != sorted(scan_ins):
        raise CheckError(f"{level} has scan inputs {' '.join(netlist.module.bits('scan_in'))}, "
                         f"expected {config['chains']}")

    scan_flops = [name for name, (cell, _) in netlist.module.instances.items() if kind(cell) == "scan_flop"]
    if not any(netlist.pin(name, "SCD") for name in scan_flops):
        raise CheckError(f"no stitched netlist: none of the {len(scan_flops)} scan flops in {netlist_path} "
                         f"has its scan input connected")

    if report_path and not os.path.exists(report_path):
        raise CheckError(f"missing chain report {report_path}")
    report = read_report(report_path) if report_path else {}
    lengths = []
    on_chain = set()
    problems = []
    for index, scan_in in enumerate(scan_ins):
        scan_out, members, length, inverted, latches = trace_chain(netlist, scan_in, blocks)
        on_chain.update(members)
        clocks = set()
        for member in members:
            cell = netlist.cell(member)
            if cell in blocks:
                clocks.add(clock_root(netlist, netlist.pin(member, "clk")))
            elif kind(cell) == "scan_flop":
                clocks.add(clock_root(netlist, netlist.pin(member, "CLK")))
        print(f"{level} chain {index}: {scan_in} -> {scan_out}, {length} flops, {latches} lockup latches, "
              f"clock {' '.join(sorted(clocks))}")
        if scan_out != f"scan_out[{index}]":
            problems.append(f"chain from {scan_in} ends on {scan_out}")
        if inverted:
            problems.append(f"chain from {scan_in} inverts")
        if clocks != {config["clocks"][index]}:
            problems.append(f"chain from {scan_in} is clocked by {' '.join(sorted(clocks))}, "
                            f"expected {config['clocks'][index]}")
        # the report lists this level's own flops
        if report:
            flops = [member for member in members if kind(netlist.cell(member)) == "scan_flop"]
            if scan_in not in report:
                problems.append(f"the chain report has no chain from {scan_in}")
            else:
                reported_out, reported_length, reported_members = report[scan_in]
                if (reported_out, reported_length) != (scan_out, len(flops)):
                    problems.append(f"the chain report gives {scan_in} -> {reported_out} with {reported_length} "
                                    f"flops, the netlist {scan_out} with {len(flops)}")
                elif reported_members != flops:
                    problems.append(f"the chain report lists other flops for {scan_in} than the netlist")
        lengths.append(length)

    flops = [name for name, (cell, _) in netlist.module.instances.items() if kind(cell) in ("flop", "scan_flop")]
    off_chain = [name for name in flops if name not in on_chain]
    if off_chain:
        problems.append(f"{len(off_chain)} of {len(flops)} flops on no chain, e.g. {', '.join(off_chain[:3])}")
    if config["equal"] and len(set(lengths)) > 1:
        problems.append(f"chains of unequal length: {lengths}")
    if problems:
        raise CheckError("; ".join(problems))
    return lengths, netlist.module


def patched_models(work):
    # The kit's flops switch in zero time, so in Icarus a flop behind a clock
    # buffer or gate takes its neighbour's new value. A 0.1 ns delay on Q and
    # Q_N puts every capture ahead of every launch.
    with open(CELL_MODELS) as stream:
        text = stream.read()
    text, count = re.subn(r"buf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", text)
    if count < 20:
        raise CheckError(f"only {count} flop outputs were given a delay in the cell models")
    path = os.path.join(work, "sg13g2_stdcell_qdelay.v")
    with open(path, "w") as stream:
        stream.write(text)
    return path


def simulate(level, netlist, extra, lengths, work, seconds):
    sources = [f"tb/scan/{level}_scan_tb.v", "tb/scan/scan_shifter.v", netlist] + extra
    sources += [UDP_MODELS, patched_models(work), os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sources += [os.path.join(SRAM_DIR, name + ".v") for name in SRAMS]
    for source in sources:
        if not os.path.exists(source):
            raise CheckError(f"missing {source}")
    binary = os.path.join(work, "sim.vvp")
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as stream:
        status = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", f"{level}_scan_tb", "-o", binary] + sources,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"compile error ({compile_log})")
    arguments = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    sim_log = os.path.join(work, "sim.log")
    try:
        with open(sim_log, "w") as stream:
            status = subprocess.run(["vvp", "-n", binary] + arguments, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"shift simulation timed out after {seconds} s ({sim_log})")
    with open(sim_log) as stream:
        lines = [line.rstrip() for line in stream if "SCAN" in line or line.startswith("chain ")]
    for line in lines[:16]:
        print(line)
    if status != 0:
        raise CheckError(f"simulator exit status {status} ({sim_log})")
    if any("SCAN FAIL" in line for line in lines) or not any(line.startswith("SCAN PASS") for line in lines):
        raise CheckError(f"shift simulation failed ({sim_log})")


def inject_fault(level, netlist_path, fault, work, outputs):
    """Copies the netlist with one flop of chain 0 cut from its scan input or held out of shift."""
    netlist = Netlist(parse_netlist(netlist_path)[level], outputs)
    members = trace_chain(netlist, "scan_in[0]", {})[1]
    victim = members[len(members) // 2]
    pin = {"cut": "SCD", "enable": "SCE"}[fault]
    with open(netlist_path) as stream:
        text = stream.read()
    header = re.search(r"\s(?:\\" + re.escape(victim) + r"\s+|" + re.escape(victim) + r"\s*)\(", text)
    if not header:
        raise CheckError(f"cannot find {victim} in {netlist_path}")
    end = text.index(";", header.end())
    statement = re.sub(r"\." + pin + r"\s*\([^)]*\)", f".{pin}(1'b0)", text[header.end():end], count=1)
    path = os.path.join(work, f"{level}_{fault}.v")
    with open(path, "w") as stream:
        stream.write(text[:header.end()] + statement + text[end:])
    print(f"fault: {pin} of {victim} (flop {len(members) // 2 + 1} of chain 0) tied low in {path}")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--db", help="stitched database (default: the furthest stage of the current run)")
    parser.add_argument("--netlist", help="stitched Verilog netlist, in place of a database")
    parser.add_argument("--chains", help="the flow's chain report (default: the level's scan_chains.txt)")
    parser.add_argument("--partition-db", help="the partition's database, for a top level")
    parser.add_argument("--partition-netlist", help="the partition's netlist, for a top level")
    parser.add_argument("--work", help="scratch folder (default: build/checks/scan/LEVEL)")
    parser.add_argument("--seconds", type=int, default=900, help="time limit of the shift simulation")
    parser.add_argument("--fault", choices=["cut", "enable"],
                        help="tie one flop's scan input (cut) or scan enable (enable) low, to see the check fail")
    args = parser.parse_args()

    level = args.level
    work = args.work or f"build/checks/scan/{level}"
    start = time.time()
    try:
        for tool in ("iverilog", "vvp", "openroad"):
            if subprocess.run(["which", tool], capture_output=True).returncode != 0:
                raise CheckError(f"{tool} not found")
        if not os.path.exists(CELL_MODELS):
            raise CheckError(f"missing {CELL_MODELS}")
        os.makedirs(work, exist_ok=True)
        outputs = cell_directions()

        blocks = {}
        extra = list(LEVELS[level]["models"])
        for block in LEVELS[level]["blocks"]:
            block_netlist = args.partition_netlist
            if not block_netlist:
                database = args.partition_db or stitched_database(block)
                block_netlist = os.path.join(work, f"{block}.v")
                print(f"{block}: {database}")
                write_netlist(database, block_netlist, work)
            print(f"{block}: {block_netlist}")
            block_report = os.path.join(reports_dir(block), "scan_chains.txt")
            blocks[block], module = check_level(
                block, block_netlist,
                block_report if not args.partition_netlist and os.path.exists(block_report) else None, {}, outputs)
            outputs[block] = {port for port, direction in module.ports.items() if direction == "output"}
            extra.append(block_netlist)

        netlist = args.netlist
        if netlist:
            if not os.path.exists(netlist):
                raise CheckError(f"missing {netlist}")
        else:
            database = args.db or stitched_database(level)
            if not os.path.exists(database):
                raise CheckError(f"missing {database}")
            netlist = os.path.join(work, f"{level}.v")
            print(f"{level}: {database}")
            write_netlist(database, netlist, work)
        print(f"{level}: {netlist}")
        if args.fault:
            netlist = inject_fault(level, netlist, args.fault, work, outputs)

        report = args.chains
        if report is None and not args.netlist:
            report = os.path.join(reports_dir(level), "scan_chains.txt")
        lengths, _ = check_level(level, netlist, report, blocks, outputs)
        simulate(level, netlist, extra, lengths, work, args.seconds)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN FAIL {level}: {error}")
        return 1
    print(f"SCAN PASS {level}: chains {' '.join(str(length) for length in lengths)}, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
