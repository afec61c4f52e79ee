#!/usr/bin/env python3
# =============================================================================
# patch_wires.py
# Held wiring for the routing of a metal-only patch
# =============================================================================
"""Usage:
  patch_wires.py hold OPEN.def NETS.txt TECH.lef SCRATCH.def

hold writes a copy of OPEN.def in which every net that NETS.txt does not
name is a special net, its wiring drawn as fixed rectangles and vias, so
that the router can route the listed nets and move nothing else.

Exits 1 on a file that cannot be read or a net that is missing."""

import re
import sys

NET_START = re.compile(r"^    - (\S+)")
SECTION = re.compile(r"^(NETS|SPECIALNETS) (\d+) ;$")


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def net_entries(lines, section):
    """Returns (first line, last line + 1) of the section and its entries as
    {name: [lines]} in order."""
    start = next((i for i, line in enumerate(lines) if re.match(r"^%s \d+ ;$" % section, line)), None)
    if start is None:
        raise ValueError("no %s section" % section)
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == "END %s" % section)
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if match:
            name = match.group(1)
            entries[name] = []
        if name is None:
            raise ValueError("%s: line outside an entry: %s" % (section, line))
        entries[name].append(line)
    return start, end, entries


def layer_widths(tech_lef):
    widths = {}
    layer = None
    units = 1000
    for line in read_lines(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"]:
            layer = None
    return {name: round(width * units) for name, width in widths.items()}


def special_shapes(entry, widths):
    """Rectangles and vias of a regular net's wiring, in DEF units."""
    text = " ".join(entry)
    routed = re.split(r"\+ ROUTED |\+ FIXED |\+ COVER ", text, maxsplit=1)
    rects, vias = [], []
    if len(routed) < 2:
        return rects, vias
    wiring = re.split(r"\s\+ (?!ROUTED|FIXED|COVER)", routed[1])[0].rstrip(" ;")
    for element in re.split(r"\bNEW\b", wiring):
        words = element.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words.pop(0)
        if layer not in widths:
            raise ValueError("unknown layer %s in %s" % (layer, entry[0].strip()))
        while words and words[0] in ("TAPER",):
            words.pop(0)
        width = widths[layer]
        half = width // 2
        points = []
        position = 0
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                if len(values) != 2:
                    raise ValueError("point with extension in %s" % entry[0].strip())
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                position = close + 1
            elif word == "RECT":
                close = words.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:close])
                x, y = points[-1]
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                position = close + 1
            else:
                vias.append((layer, points[-1], word))
                position += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            rects.append((layer, min(x1, x2) - half, min(y1, y2) - half,
                          max(x1, x2) + half, max(y1, y2) + half))
    return rects, vias


def special_entry(entry, widths):
    header = entry[0].split(" + ")[0].rstrip()
    pins = [line for line in entry[1:] if line.strip().startswith("(")]
    use = re.search(r"\+ USE (\w+)", " ".join(entry))
    rects, vias = special_shapes(entry, widths)
    lines = [header] + pins
    if use:
        lines.append("      + USE %s" % use.group(1))
    for index, (layer, (x, y), via) in enumerate(vias):
        lead = "+ ROUTED" if index == 0 else "NEW"
        lines.append("      %s %s 0 ( %d %d ) %s" % (lead, layer, x, y, via))
    for layer, x1, y1, x2, y2 in rects:
        lines.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
    lines[-1] += " ;"
    return lines


def hold(open_def, nets_file, tech_lef, scratch_def):
    lines = read_lines(open_def)
    routed = set(read_lines(nets_file)) - {""}
    widths = layer_widths(tech_lef)
    start, end, entries = net_entries(lines, "NETS")
    missing = routed - {name.replace("\\", "") for name in entries}
    if missing:
        raise ValueError("nets not in %s: %s" % (open_def, " ".join(sorted(missing))))
    kept, held = [], []
    for name, entry in entries.items():
        if name.replace("\\", "") in routed:
            kept.extend(entry)
        else:
            held.extend(special_entry(entry, widths))
    held_count = len(entries) - len(routed)
    body = lines[:start] + ["NETS %d ;" % len(routed)] + kept + lines[end:]
    special_start, _, special = net_entries(body, "SPECIALNETS")
    body[special_start] = "SPECIALNETS %d ;" % (len(special) + held_count)
    body[special_start + 1:special_start + 1] = held
    with open(scratch_def, "w") as handle:
        handle.write("\n".join(body))
    print("patch_wires: %d nets to route, %d held" % (len(routed), held_count))


def main():
    try:
        if sys.argv[1:2] == ["hold"] and len(sys.argv) == 6:
            hold(*sys.argv[2:])
        else:
            print(__doc__)
            return 1
    except (OSError, ValueError, StopIteration) as error:
        print("patch_wires: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
