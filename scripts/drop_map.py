#!/usr/bin/env python3
# =============================================================================
# drop_map.py
# Static drop map of the top's spine from sign-off
# =============================================================================
"""Usage: drop_map.py RUN_FOLDER OUT.png"""

import csv
import subprocess
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
SUPPLY_V   = 0.7
FULL_SCALE = 5.0                 # percent of the supply shown as red
SPINE_Y    = (162.0, 205.2)      # um, spine with a row of slice on each side
DIE_W      = 311.472             # um
SCALE      = 4                   # pixels per um
BUFFER_WH  = (8.36, 28.0)        # um
GAP        = 12                  # pixels between the two maps


def colour(percent):
    """Blue, cyan, green, yellow, red from 0 to FULL_SCALE."""
    stops = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (220, 0, 0)]
    t = max(0.0, min(1.0, percent / FULL_SCALE)) * (len(stops) - 1)
    i = min(int(t), len(stops) - 2)
    f = t - i
    return tuple(round(a + (b - a) * f) for a, b in zip(stops[i], stops[i + 1]))


def read_drops(path, net):
    cells = {}
    buffers = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = (SUPPLY_V - volts) if net == "VDD" else volts
            percent = 100.0 * drop / SUPPLY_V
            name = row["Instance"].replace("\\", "")
            if name.endswith("u_buffer.u_ram.u_ram"):
                buffers.append((x, y, percent))
                continue
            if not SPINE_Y[0] <= y <= SPINE_Y[1]:
                continue
            key = (int(x), int(y - SPINE_Y[0]))
            cells[key] = max(cells.get(key, 0.0), percent)
    return cells, buffers


def draw(cells, buffers, width, height):
    pixels = [[(40, 40, 40)] * width for _ in range(height)]
    for (x, y), percent in cells.items():
        rgb = colour(percent)
        for dy in range(SCALE):
            row = height - 1 - (y * SCALE + dy)
            if 0 <= row < height:
                for dx in range(SCALE):
                    col = x * SCALE + dx
                    if 0 <= col < width:
                        pixels[row][col] = rgb
    for x, y, percent in buffers:
        rgb = colour(percent)
        x0 = int((x - BUFFER_WH[0] / 2) * SCALE)
        x1 = int((x + BUFFER_WH[0] / 2) * SCALE)
        y0 = int((y - BUFFER_WH[1] / 2 - SPINE_Y[0]) * SCALE)
        y1 = int((y + BUFFER_WH[1] / 2 - SPINE_Y[0]) * SCALE)
        for yy in range(max(y0, 0), min(y1, height)):
            for xx in range(max(x0, 0), min(x1, width)):
                edge = yy in (y0, y1 - 1) or xx in (x0, x1 - 1)
                pixels[height - 1 - yy][xx] = (255, 255, 255) if edge else rgb
    return pixels


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    run = Path(sys.argv[1])
    out = Path(sys.argv[2])
    width = int(DIE_W * SCALE)
    height = int((SPINE_Y[1] - SPINE_Y[0]) * SCALE)

    rows = []
    worst = {}
    for net in ("VDD", "VSS"):
        path = run / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            sys.exit(f"drop_map: {path} not found")
        cells, buffers = read_drops(path, net)
        if not cells:
            sys.exit(f"drop_map: no spine pins in {path}")
        worst[net] = max(list(cells.values()) + [p for _, _, p in buffers])
        rows += draw(cells, buffers, width, height)
        if net == "VDD":
            rows += [[(0, 0, 0)] * width for _ in range(GAP)]

    legend = [[colour(FULL_SCALE * x / width) for x in range(width)] for _ in range(16)]
    rows += [[(0, 0, 0)] * width for _ in range(GAP)] + legend

    ppm = out.with_suffix(".ppm")
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {width} {len(rows)} 255\n".encode())
        for row in rows:
            handle.write(bytes(value for rgb in row for value in rgb))

    subprocess.run(["magick", str(ppm), str(out)], check=True)
    ppm.unlink()
    print(f"drop_map: wrote {out}, VDD {worst['VDD']:.2f} %, VSS {worst['VSS']:.2f} %")


if __name__ == "__main__":
    main()
