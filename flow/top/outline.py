#!/usr/bin/env python3
# ============================================================================
# outline.py : top-level die and core from the tile outline
# ============================================================================

import math
import re
import sys

ROW_HEIGHT   = 0.270
COLUMN_GRID  = 0.432
TILE_MASTER  = "selenge_tile"


def tile_size(lef_path):
    inside = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", TILE_MASTER]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"outline.py: no SIZE of {TILE_MASTER} in {lef_path}")


def floor_to(value, step):
    return math.floor(value / step + 1e-6) * step


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: outline.py TILE_LEF CHANNEL SPINE CORE_SPACE")

    width, height = tile_size(sys.argv[1])
    spine         = floor_to(float(sys.argv[3]), ROW_HEIGHT)
    core_space    = float(sys.argv[4])

    # The column pitch is a multiple of both the site width and the M5 track
    # pitch, so that every tile's pins stay on the top's tracks; the channel
    # takes what is left up to its maximum width.
    column_pitch = floor_to(width + float(sys.argv[2]), COLUMN_GRID)
    channel      = column_pitch - width

    # Tiles sit flush with the core edges; only the spine and the channels
    # lie between them.
    core_width  = 4 * width + 3 * channel
    core_height = 2 * height + spine

    core = (core_space, core_space, core_space + core_width, core_space + core_height)
    die  = (0.0, 0.0, core[2] + core_space, core[3] + core_space)

    print(" ".join(f"{value:.3f}" for value in die + core))


if __name__ == "__main__":
    main()
