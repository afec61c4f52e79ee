#!/usr/bin/env python3
# =============================================================================
# trim_abstract.py
# Exact M5 shapes along the slice's pin edge
# =============================================================================
# The grown M5 obstructions of the abstract cover the pin row and leave narrow
# slivers beside some pins, which the top's wires to those pins then break the
# end-of-line rules against. Within DEPTH of the pin edge (y = 0 in the R0
# frame) the grown shapes are replaced by the exact ones: a pin takes the M5 of
# its own net there as part of its shape, up to GAP short of DEPTH, and every
# other exact shape stays an obstruction. The exact abstract merges shapes
# closer than one spacing, so where another net's wire runs up a pin's track
# above the pin, the column is split by the routed shapes of the slice's nets
# (EDGE, one 'net x0 y0 x1 y1' line each): the pin keeps its own shape and the
# other net's metal stays an obstruction from where that net's metal starts.
#
# usage: trim_abstract.py GROWN.lef EXACT.lef EDGE.txt OUT.lef

import re
import sys

DEPTH = 0.3
GAP = 0.1
PIN_WIDTH = 0.024


def read_m5(path):
    pins, obstructions = {}, []
    pin, in_obstruction, layer = None, False, None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"PIN (\S+)", text)
            if match:
                pin = match.group(1)
            if text == "OBS":
                in_obstruction = True
            if text.startswith("LAYER"):
                layer = text.split()[1]
            if text.startswith("RECT") and layer == "M5":
                box = tuple(float(value) for value in text.split()[1:5])
                if in_obstruction:
                    obstructions.append(box)
                elif pin not in ("VDD", "VSS"):
                    pins[pin] = box
    return pins, obstructions


def read_edge(path):
    shapes = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"trim_abstract: {path}:{number} is not 'net x0 y0 x1 y1'")
            shapes.append((fields[0], *(float(value) for value in fields[1:])))
    if not shapes:
        sys.exit(f"trim_abstract: no routed M5 shapes in {path}")
    return shapes


def other_start(edge, name, x0, x1):
    """Lowest y of another net's routed M5 on the track from x0 to x1."""
    starts = [y0 for net, a, y0, b, _ in edge if net != name and a < x1 and b > x0]
    return min(starts) if starts else None


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: trim_abstract.py GROWN.lef EXACT.lef EDGE.txt OUT.lef")
    grown_lef, exact_lef, edge_txt, out_lef = sys.argv[1:5]
    pins, _ = read_m5(grown_lef)
    _, exact = read_m5(exact_lef)
    edge = read_edge(edge_txt)

    # Exact shapes at the edge: a pin's own continuation, or another net's metal
    by_x = {round(box[0], 3): name for name, box in pins.items()}
    extend, kept, split = {}, [], 0
    for x0, y0, x1, y1 in exact:
        if y0 >= DEPTH:
            continue
        name = by_x.get(round(x0, 3))
        if name and y0 == 0.0 and abs(x1 - x0 - PIN_WIDTH) < 1e-6:
            start = other_start(edge, name, x0, x1)
            if start is not None and start < y1:
                # Another net's wire merged with the pin's column
                split += 1
                kept.append((x0, start, x1, y1))
            elif y1 > pins[name][3]:
                extend[name] = min(y1, DEPTH - GAP)
        else:
            kept.append((x0, y0, x1, y1))

    # Rewritten abstract
    lines, pin, in_obstruction, layer = [], None, False, None
    with open(grown_lef) as handle:
        source = handle.read().split("\n")
    for line in source:
        text = line.strip()
        match = re.match(r"PIN (\S+)", text)
        if match:
            pin = match.group(1)
        if text == "OBS":
            in_obstruction = True
        if text.startswith("LAYER"):
            layer = text.split()[1]
            lines.append(line)
            if in_obstruction and layer == "M5":
                lines += [f"        RECT  {a:g} {b:g} {c:g} {d:g} ;" for a, b, c, d in kept]
            continue
        if text.startswith("RECT") and layer == "M5":
            x0, y0, x1, y1 = (float(value) for value in text.split()[1:5])
            if in_obstruction:
                if y1 > DEPTH:
                    lines.append(f"        RECT  {x0:g} {max(y0, DEPTH):g} {x1:g} {y1:g} ;")
                continue
            if pin in extend:
                lines.append(line)
                lines.append(f"        RECT  {x0:g} {y1:g} {x1:g} {extend[pin]:g} ;")
                continue
        lines.append(line)

    if not pins or not exact:
        sys.exit(f"trim_abstract: no M5 {'pins' if not pins else 'shapes'} found")
    with open(out_lef, "w") as handle:
        handle.write("\n".join(lines))
    print(f"trim_abstract: {len(extend)} pins extended, {len(kept)} other shapes kept at the pin edge, "
          f"{split} of them another net's wire on a pin's track")


if __name__ == "__main__":
    main()
