#!/usr/bin/env python3
"""Copies a netlist with every instance that shares its name with a net renamed NAME_cell."""

import re
import sys

DECLARATION = re.compile(r"\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;")
INSTANCE = re.compile(r"^(\s*[A-Za-z_]\w*\s+)([A-Za-z_]\w*)(\s*\()")


def rename(source, target):
    # OpenROAD names tie cells after their nets, which Verilog does not allow in one scope
    with open(source) as stream:
        lines = stream.readlines()
    nets = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            nets.add(match.group(1))
    with open(target, "w") as stream:
        for line in lines:
            match = INSTANCE.match(line)
            if match and match.group(2) in nets:
                line = INSTANCE.sub(r"\1\2_cell\3", line)
            stream.write(line)


if __name__ == "__main__":
    rename(sys.argv[1], sys.argv[2])
