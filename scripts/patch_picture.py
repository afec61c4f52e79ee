#!/usr/bin/env python3
# =============================================================================
# patch_picture.py
# Picture of a patch's nets over the cells around them
# =============================================================================
"""Usage: patch_picture.py BASE.def PATCHED.def NETS.txt X0 Y0 X1 Y1 OUT.png LEF...

Draws the cells that lie in the window (x0 y0 x1 y1, in um) as outlines, the
spare cells filled, and the wiring of the nets that NETS.txt lists: what the
patch added coloured by layer (M2 blue, M3 red, M4 green, M5 orange), and
what it removed in grey, drawn by ImageMagick. Exits 1 when a file cannot be
read or the drawing fails."""

import re
import subprocess
import sys

COLOURS = {"M1": "#bbbbbb", "M2": "#3b82f6", "M3": "#ef4444", "M4": "#22c55e", "M5": "#f59e0b"}
SCALE = 40  # pixels per um


def macro_sizes(lefs):
    sizes, name = {}, None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def wiring(text, names):
    """The routing elements of the named nets, as (layer, points)."""
    found = set()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in nets.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        for element in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = element.replace("(", " ").replace(")", " ").split()
            numbers = [word for word in words[1:] if re.match(r"^-?\d+$|^\*$", word)]
            if "RECT" in words:
                numbers = numbers[:2]
            points, last = [], None
            for x, y in zip(numbers[0::2], numbers[1::2]):
                last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                points.append(last)
            found.add((words[0], tuple(points)))
    return found


def main():
    if len(sys.argv) < 10:
        print(__doc__)
        return 1
    base_path, def_path, nets_path = sys.argv[1:4]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[4:8])
    out, lefs = sys.argv[8], sys.argv[9:]
    try:
        sizes = macro_sizes(lefs)
        names = set(open(nets_path).read().split())
        text = open(def_path).read()
        base = open(base_path).read()
    except OSError as error:
        print("patch_picture: %s" % error)
        return 1
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def pixel(x, y):
        return (x / units - x0) * SCALE, (y1 - y / units) * SCALE

    draw = []
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        width, height = sizes[master]
        if not (x0 <= x / units <= x1 and y0 <= y / units <= y1):
            continue
        left, top = pixel(x, y + height * units)
        right, bottom = pixel(x + width * units, y)
        fill = "#f5d0fe" if name.startswith("spare_") else "none"
        draw.append("fill %s stroke #aaaaaa stroke-width 2 rectangle %.1f,%.1f %.1f,%.1f"
                    % (fill, left, top, right, bottom))

    before, after = wiring(base, names), wiring(text, names)
    for elements, colour_of in ((before - after, lambda layer: "#b0b0b0"),
                                (after - before, lambda layer: COLOURS.get(layer, "#000000"))):
        for layer, points in sorted(elements):
            colour = colour_of(layer)
            if len(points) == 1:
                px, py = pixel(*points[0])
                draw.append("fill %s stroke none rectangle %.1f,%.1f %.1f,%.1f" % (colour, px - 4, py - 4, px + 4, py + 4))
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                (pax, pay), (pbx, pby) = pixel(ax, ay), pixel(bx, by)
                draw.append("fill none stroke %s stroke-width 6 line %.1f,%.1f %.1f,%.1f" % (colour, pax, pay, pbx, pby))

    # One -draw option per group of primitives keeps each argument short
    width, height = (x1 - x0) * SCALE, (y1 - y0) * SCALE
    command = ["magick", "-size", "%dx%d" % (width, height), "xc:white"]
    for start in range(0, len(draw), 200):
        command += ["-draw", " ".join(draw[start:start + 200])]
    try:
        result = subprocess.run(command + [out])
    except OSError as error:
        print("patch_picture: %s" % error)
        return 1
    return 1 if result.returncode else 0

if __name__ == "__main__":
    sys.exit(main())
