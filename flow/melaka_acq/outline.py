#!/usr/bin/env python3
"""Print the top's die as 'x0 y0 x1 y1' in um, from the partition's abstract (LEF),
or from the partition's own die while no abstract exists: outline.py TILE_LEF."""

import math
import re
import sys
from pathlib import Path

CENTRE_COLUMN_UM = 1089.6
SOUTH_BAND_UM = 350.0
TILE_CHANNEL_UM = 30.0
SITE_UM = 0.48
ROW_UM = 3.78


def tile_size(lef):
    if Path(lef).is_file():
        found = re.search(r"MACRO\s+corr_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(), re.S)
        if found:
            return float(found.group(1)), float(found.group(2))
    found = re.search(r"^export DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                      Path("flow/corr_tile/config.mk").read_text(), re.M)
    x0, y0, x1, y1 = (float(v) for v in found.groups())
    return x1 - x0, y1 - y0


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


width, height = tile_size(sys.argv[1] if len(sys.argv) > 1 else "")
if sys.argv[2:] == ["tile"]:
    print(f"{width:.2f} {height:.2f}")
else:
    die_width = snap_up(2 * width + CENTRE_COLUMN_UM, SITE_UM)
    die_height = snap_up(2 * height + TILE_CHANNEL_UM + SOUTH_BAND_UM, ROW_UM)
    print(f"0 0 {die_width:.2f} {die_height:.2f}")
