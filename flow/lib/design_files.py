#!/usr/bin/env python3
"""Print the RTL files that a design file (designs/NAME.json) lists."""

import json
import sys

with open(sys.argv[1]) as stream:
    print(" ".join(json.load(stream)["files"]))
