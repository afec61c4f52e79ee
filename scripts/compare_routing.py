#!/usr/bin/env python3
# =============================================================================
# compare_routing.py
# Routing changes between two DEF files of one layout
# =============================================================================
"""Usage: compare_routing.py BASE.def PATCHED.def

Prints the nets whose routing differs, with the layers of the shapes that
were removed or added, and the cells whose master, place or orientation
differs. Exits 1 when a file cannot be read."""

import re
import sys
from collections import defaultdict

ROUTE_POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_def(path):
    """Returns {net: set of routing segments} and {cell: (master, place)}."""
    nets, cells = {}, {}
    section = None
    with open(path) as handle:
        text = handle.read()
    # END lines carry no semicolon
    text = re.sub(r"^(\s*END\s+\w+)\s*$", r"\1 ;", text, flags=re.M)
    for name in ("COMPONENTS", "NETS"):
        if not re.search(r"^%s \d+ ;" % name, text, re.M):
            raise ValueError("%s: no %s section" % (path, name))
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            placed = " ".join(words[words.index("+") + 1:]) if "+" in words else ""
            cells[words[1]] = (words[2], placed)
        elif section == "NETS" and words[0] == "-":
            nets[words[1]] = routing_of(" ".join(words))
    return nets, cells


def routing_of(net_text):
    """Splits a net's routing into segments tagged with their layer."""
    segments = set()
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", net_text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        # a via is named by itself, not by the metal under it
        if len(words) >= 5 and words[1] == "(" and words[4] == ")" and len(words) == 6:
            layer = words[5]
        segments.add((layer, " ".join(words[1:])))
    return segments


def layers_of(segments):
    layers = set()
    for layer, rest in segments:
        layers.add(layer)
        for word in rest.split():
            if re.match(r"^(VIA|via|V)\w*", word) and not word.startswith("("):
                layers.add(word)
    return layers


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    try:
        base_nets, base_cells = read_def(sys.argv[1])
        new_nets, new_cells = read_def(sys.argv[2])
    except (OSError, ValueError) as error:
        print("compare_routing: %s" % error)
        return 1

    changed = []
    by_layer = defaultdict(int)
    for name in sorted(set(base_nets) | set(new_nets)):
        before = base_nets.get(name, set())
        after = new_nets.get(name, set())
        if before != after:
            removed, added = before - after, after - before
            changed.append((name, len(removed), len(added)))
            for layer, _ in removed | added:
                by_layer[layer] += 1

    cells = [name for name in sorted(set(base_cells) | set(new_cells))
             if base_cells.get(name) != new_cells.get(name)]

    print("nets with changed routing   %d" % len(changed))
    print("cells changed               %d" % len(cells))
    print("")
    print("%-10s %s" % ("layer", "segments removed or added"))
    for layer in sorted(by_layer):
        print("%-10s %d" % (layer, by_layer[layer]))
    print("")
    print("%-48s %8s %8s" % ("net", "removed", "added"))
    for name, removed, added in changed:
        print("%-48s %8d %8d" % (name, removed, added))
    for name in cells:
        print("cell %s: %s -> %s" % (name, base_cells.get(name), new_cells.get(name)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
