#!/usr/bin/env python3
# =============================================================================
# check_views_lef.py
# Abstract LEF against the routed DEF and GDS
# =============================================================================

import argparse
import os
import re
import sys

import pya

METALS = [f"M{index}" for index in range(1, 10)]

# GDS numbers of the platform's layer map
GDS_DRAWING = {f"M{index}": (10 * index, 0) for index in range(2, 10)}
GDS_DRAWING["M1"] = (19, 0)
GDS_PIN = {name: (number, 251) for name, (number, _) in GDS_DRAWING.items()}
GDS_LABEL = {name: (number, 2) for name, (number, _) in GDS_DRAWING.items()}

# Rounding of the abstract to its 1 nm grid leaves slivers of the routing
# uncovered. A sliver is narrower than this, a wire of the kit never is.
SLIVER_UM = 0.002
EXTENSION_GAP_UM = 0.1


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# -----------------------------------------------------------------------------
# Abstract LEF
# -----------------------------------------------------------------------------
def read_abstract(path, level):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} holds no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: MACRO {level} has no SIZE")
    pins = {}
    uses = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        uses[name] = use.group(1) if use else "SIGNAL"
        pins[name] = read_shapes(pin_body, f"{path} pin {name}")
        if not pins[name]:
            fail(f"{path}: pin {name} has no shape")
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        for layer, box in read_shapes(obs.group(1), f"{path} OBS"):
            obstructions.setdefault(layer, []).append(box)
    return (float(size.group(1)), float(size.group(2))), pins, uses, obstructions


def read_shapes(body, where):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:5]]
            if layer is None or len(numbers) != 4:
                fail(f"unparsed line in {where}: {line.strip()}")
            shapes.append((layer, tuple(numbers)))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            fail(f"{where}: {words[0]} shapes are not read by this check")
    return shapes


# -----------------------------------------------------------------------------
# DEF pins
# -----------------------------------------------------------------------------
def transform(box, x, y, orient):
    x1, y1, x2, y2 = box
    points = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
        "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
        "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u),
    }[orient]
    moved = [turned(u, v) for u, v in points]
    xs = [u + x for u, _ in moved]
    ys = [v + y for _, v in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def_pins(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    die_size = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)
    pins = {}
    uses = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        uses[name] = use.group(1) if use else "SIGNAL"
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            boxes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if boxes and not place:
                fail(f"{path}: pin {name} has a shape but no place")
            for layer, *numbers in boxes:
                box = transform(tuple(int(n) for n in numbers), int(place.group(1)), int(place.group(2)), place.group(3))
                shapes.append((layer, tuple(value / scale for value in box)))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = shapes
    return die_size, pins, uses


# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------
def read_def_layout(path, tech, lefs):
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader takes a relative LEF path from the DEF's folder, and a macro
    # that it cannot find becomes an empty box with a warning only.
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"cannot read {lef}")
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    # Every cell as its LEF, obstructions included, on layers named by the
    # LEF's own layer and purpose (M4.PIN, M4.OBS).
    config.layer_map = pya.LayerMap()
    config.create_other_layers = True
    config.macro_resolution_mode = 1
    config.produce_obstructions = True
    config.produce_lef_pins = True
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def read_gds(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def flat_region(layout, cell, indexes, skip=()):
    region = pya.Region()
    for index in indexes:
        shapes = cell.begin_shapes_rec(index)
        for name in skip:
            shapes.unselect_cells(name)
        region.insert(pya.Region(shapes))
    region.merge()
    return region


def named_layers(layout, layer):
    found = []
    for index in layout.layer_indexes():
        names = layout.get_info(index).name.split(";")
        if any(name == layer or (name.startswith(layer + ".") and not name.endswith("LABEL")) for name in names):
            found.append(index)
    return found


def numbered_layers(layout, layer):
    indexes = [layout.find_layer(*GDS_DRAWING[layer]), layout.find_layer(*GDS_PIN[layer])]
    return [index for index in indexes if index is not None]


def touches(first, second):
    return (first[0] <= second[2] + 1e-6 and second[0] <= first[2] + 1e-6
            and first[1] <= second[3] + 1e-6 and second[1] <= first[3] + 1e-6)


def box_region(boxes, dbu):
    region = pya.Region()
    for x1, y1, x2, y2 in boxes:
        region.insert(pya.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    region.merge()
    return region


def same_place(a, b):
    return all(abs(p - q) < 0.0006 for p, q in zip(a, b))


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True, help="abstract LEF of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--gds", required=True, help="GDS of the level")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of the cells that the DEF places")
    parser.add_argument("--top-layer", required=True, help="highest layer whose routing the abstract must cover")
    parser.add_argument("--gds-block", action="append", default=[],
                        help="NAME:COUNT, a block whose layout the GDS must hold and place COUNT times")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.top_layer not in METALS:
        fail(f"unknown layer {args.top_layer}")
    layers = METALS[:METALS.index(args.top_layer) + 1]
    faults = []
    lines = [f"Abstract of {args.level}", "", f"LEF  {args.lef}", f"DEF  {args.def_file}", f"GDS  {args.gds}", ""]

    size, lef_pins, lef_uses, obstructions = read_abstract(args.lef, args.level)
    die, def_pins, def_uses = read_def_pins(args.def_file)

    # Size
    if not same_place(size, die):
        faults.append(f"size {size[0]} x {size[1]} against the DEF's die {die[0]} x {die[1]}")
    lines.append(f"Size {size[0]:.3f} x {size[1]:.3f} um, DEF die {die[0]:.3f} x {die[1]:.3f} um")

    # Pins of the DEF in the LEF, with layer and place
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    faults += [f"pin {name} of the DEF is not in the LEF" for name in missing]
    faults += [f"pin {name} of the LEF is not in the DEF" for name in extra]
    # A LEF pin may also carry its own net's wire where it leaves the pin
    # (the slice's pin edge). Such an extension must touch a pin shape of the
    # DEF on the same layer, and lie on routed metal in the DEF and the GDS,
    # which is judged with the routing below.
    moved = 0
    extensions = []
    drawn_pins = dict(lef_pins)
    for name in sorted(set(def_pins) & set(lef_pins)):
        if def_uses[name] != lef_uses[name]:
            faults.append(f"pin {name} is {lef_uses[name]} in the LEF and {def_uses[name]} in the DEF")
        lef_set = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in lef_pins[name])
        def_set = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in def_pins[name])
        matched = [b for b in def_set if any(a[0] == b[0] and same_place(a[1], b[1]) for a in lef_set)]
        extra_shapes = [a for a in lef_set if not any(a[0] == b[0] and same_place(a[1], b[1]) for b in def_set)]
        attached = all(any(a[0] == b[0] and touches(a[1], b[1]) for b in def_set) for a in extra_shapes)
        if len(matched) != len(def_set) or not attached:
            moved += 1
            first = def_set[0]
            faults.append(f"pin {name}: LEF {lef_set[0][0]} {lef_set[0][1]} against DEF {first[0]} {first[1]}"
                          f" ({len(lef_set)} and {len(def_set)} shapes)")
            # A pin off its place keeps all its shapes for the GDS, and none of them counts as an extension
            continue
        extensions += [(name, layer, box) for layer, box in extra_shapes]
        drawn_pins[name] = [shape for shape in lef_pins[name]
                            if (shape[0], tuple(round(v, 3) for v in shape[1])) not in extra_shapes]
    supplies = sorted(name for name, use in lef_uses.items() if use in ("POWER", "GROUND"))
    if not supplies:
        faults.append("the LEF has no supply pin")
    signal_pins = len(lef_pins) - len(supplies)
    lines.append(f"Pins: {len(def_pins)} in the DEF, {len(lef_pins)} in the LEF "
                 f"({signal_pins} signal, supply {' '.join(supplies)}); {len(missing)} missing, "
                 f"{len(extra)} extra, {moved} on another layer or place, {len(extensions)} extended by their wire")

    # Pins in the GDS: a shape on the pin layer and a label inside it
    gds = read_gds(args.gds)
    top = gds.cell(args.level)
    if top is None:
        fail(f"{args.gds} has no cell {args.level}")
    dbu = gds.dbu
    unlabelled = 0
    for name, shapes in sorted(drawn_pins.items()):
        for layer, box in shapes:
            if layer not in GDS_PIN:
                faults.append(f"pin {name} on {layer}, which has no GDS pin layer")
                continue
            index = gds.find_layer(*GDS_PIN[layer])
            target = pya.Box(round(box[0] / dbu), round(box[1] / dbu), round(box[2] / dbu), round(box[3] / dbu))
            found = index is not None and any(
                shape.is_box() and shape.box == target for shape in top.shapes(index).each_overlapping(target))
            if not found:
                faults.append(f"pin {name}: no {layer} pin shape at {box} in the GDS")
        label_index = gds.find_layer(*GDS_LABEL[shapes[0][0]]) if shapes[0][0] in GDS_LABEL else None
        labelled = False
        if label_index is not None:
            for layer, box in shapes:
                area = pya.Box(round(box[0] / dbu), round(box[1] / dbu), round(box[2] / dbu), round(box[3] / dbu))
                for shape in top.shapes(label_index).each_touching(area):
                    if shape.is_text() and shape.text_string == name:
                        labelled = True
        if not labelled:
            unlabelled += 1
            faults.append(f"pin {name}: no label in the GDS")
    lines.append(f"GDS pins: {unlabelled} without a label")

    # Blocks drawn into the GDS
    for item in args.gds_block:
        name, _, count = item.partition(":")
        block = gds.cell(name)
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == name) if block else 0
        drawn = block is not None and not block.is_empty() and block.child_cells() > 0
        lines.append(f"GDS block {name}: placed {placed} times, {'drawn' if drawn else 'not drawn'}")
        if not drawn or placed != int(count):
            faults.append(f"the GDS places {name} {placed} times ({count} expected)"
                          f"{'' if drawn else ' and holds no layout of it'}")

    # Routing under the obstructions and pins, layer by layer. The metal inside
    # a block of --gds-block is judged by the block's own check, and its abstract
    # stands in the DEF here, so the GDS is read without it.
    blocks = [item.partition(":")[0] for item in args.gds_block]
    layout = read_def_layout(args.def_file, args.tech, args.cell_lef)
    design = layout.cell(args.level)
    if design is None:
        fail(f"{args.def_file} has no design {args.level}")
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != design.cell_index() and cell.is_empty())
    if empty:
        fail(f"no LEF geometry for {len(empty)} cells of the DEF, such as {empty[0]}")
    lines += ["", f"{'Layer':<6} {'OBS rects':>9} {'DEF um2':>12} {'GDS um2':>12} {'uncovered':>10}"
              + (f"   (GDS without {' '.join(blocks)})" if blocks else "")]
    for layer in layers:
        cover = box_region(obstructions.get(layer, []) +
                           [box for shapes in lef_pins.values() for pin_layer, box in shapes if pin_layer == layer],
                           layout.dbu)
        cover_gds = box_region(obstructions.get(layer, []) +
                               [box for shapes in lef_pins.values() for pin_layer, box in shapes if pin_layer == layer],
                               dbu)
        used_def = flat_region(layout, design, named_layers(layout, layer))
        used_gds = flat_region(gds, top, numbered_layers(gds, layer), blocks)
        sliver_def = round(SLIVER_UM / layout.dbu / 2)
        sliver_gds = round(SLIVER_UM / dbu / 2)
        # The slice's abstract ends a pin's wire extension 0.1 um short of the
        # obstructions, so that the top's router keeps end-of-line spacing to
        # them. That stretch of the pin's own wire is the one piece of routing
        # left out, and is allowed beyond the end of each extension.
        gap = [(box[0], box[3], box[2], box[3] + EXTENSION_GAP_UM)
               for name, pin_layer, box in extensions if pin_layer == layer]
        open_def = (used_def - cover - box_region(gap, layout.dbu)).sized(-sliver_def).sized(sliver_def)
        open_gds = (used_gds - cover_gds - box_region(gap, dbu)).sized(-sliver_gds).sized(sliver_gds)
        uncovered = open_def.area() * layout.dbu ** 2 + open_gds.area() * dbu ** 2
        for name, pin_layer, box in extensions:
            if pin_layer != layer:
                continue
            for source, used, unit in (("DEF", used_def, layout.dbu), ("GDS", used_gds, dbu)):
                if not (box_region([box], unit) - used).is_empty():
                    faults.append(f"pin {name}: extension {layer} {box} is not routed metal in the {source}")
        lines.append(f"{layer:<6} {len(obstructions.get(layer, [])):>9} {used_def.area() * layout.dbu ** 2:>12.2f} "
                     f"{used_gds.area() * dbu ** 2:>12.2f} {uncovered:>10.3f}")
        for source, region, unit in (("DEF", open_def, layout.dbu), ("GDS", open_gds, dbu)):
            if not region.is_empty():
                box = region.bbox()
                faults.append(f"{layer}: {region.count()} pieces of the {source}'s routing outside the obstructions, "
                              f"{region.area() * unit ** 2:.3f} um2, within ({box.left * unit:.3f} "
                              f"{box.bottom * unit:.3f}) ({box.right * unit:.3f} {box.top * unit:.3f})")

    lines += ["", f"Faults: {len(faults)}"] + [f"  {fault}" for fault in faults]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    verdict = "PASS" if not faults else "FAIL"
    detail = (f"{signal_pins} signal pins and supply {' '.join(supplies)} match the DEF and GDS, "
              f"obstructions cover {layers[0]} to {layers[-1]}") if not faults else \
        f"{len(faults)} faults, first: {faults[0]}"
    print(f"CHECK lef {args.level} {verdict} {detail}")
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
