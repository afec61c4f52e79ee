#!/usr/bin/env python3
# =============================================================================
# check_outline.py
# Slice outline, starting utilization and partition sizes
# =============================================================================

import argparse
import re
import sys

from check_cells import KIT_CELL, is_physical, read_masters

ASPECT           = (1.0, 1.4)
START_UTILIZATION = 54.0
UTILIZATION_SLACK = 1.0
SLICES            = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def lef_sizes(paths, kind="MACRO"):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(rf"^{kind}\s+(\S+)\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                                               read(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sites):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"no units or die area in {path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())

    # The core is the box around the rows, as the floorplan drew it.
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        fail(f"no rows in {path}")
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"no LEF size for site {site}")
        x, y = int(x) / scale, int(y) / scale
        core[0] = min(core[0], x)
        core[1] = min(core[1], y)
        core[2] = max(core[2], x + int(count_x) * sites[site][0])
        core[3] = max(core[3], y + sites[site][1])

    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    return (x0, y0, x1, y1), core, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["src_slice", "src_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-report", required=True, help="output of check_floorplan.tcl")
    parser.add_argument("--slice-netlist", help="synthesized slice netlist")
    parser.add_argument("--slice-lef")
    parser.add_argument("--slice-def")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF")
    parser.add_argument("--fixed-outline", action="store_true",
                        help="the outline is an earlier release's, so the starting utilization is only given")
    args = parser.parse_args()

    # Placement rules of the flow's own floorplan check
    report = read(args.floorplan_report)
    verdict = re.search(rf"^check_floorplan {args.level}: (\d+) checks, (\d+) failed", report, re.M)
    if not verdict:
        fail(f"no verdict in {args.floorplan_report}")
    checked, failed = int(verdict.group(1)), int(verdict.group(2))
    failures = re.findall(r"^FAIL\s+(\S+)", report, re.M)
    if len(failures) != failed:
        fail(f"{failed} failures counted but {len(failures)} listed in {args.floorplan_report}")
    figures = []

    sizes = lef_sizes(args.lef + ([args.slice_lef] if args.slice_lef else []))
    sites = lef_sizes(args.lef, "SITE")
    die, core, components = read_def(args.def_file, sites)
    die_w, die_h = die[2] - die[0], die[3] - die[1]

    problems = [f"check_floorplan {name}" for name in failures]

    if args.level == "src_slice":
        # Outline
        aspect = max(die_w, die_h) / min(die_w, die_h)
        if not ASPECT[0] <= aspect <= ASPECT[1]:
            problems.append(f"aspect 1:{aspect:.3f}")
        figures.append(f"die {die_w:.2f} x {die_h:.2f} um, aspect 1:{aspect:.3f}")

        # Starting utilization: synthesized cells and SRAMs over the core
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        masters = read_masters(args.slice_netlist, {"fakeram_256x64"})
        missing = sorted(master for master in masters if master not in sizes)
        if missing:
            fail(f"no LEF size for {', '.join(missing[:5])}")
        cell_area = sum(count * sizes[master][0] * sizes[master][1] for master, count in masters.items()
                        if KIT_CELL.match(master) and not is_physical(master))
        macros = [entry for entry in components.values() if entry[0] == "fakeram_256x64"]
        macro_area = len(macros) * sizes["fakeram_256x64"][0] * sizes["fakeram_256x64"][1]
        utilization = 100.0 * (cell_area + macro_area) / core_area
        # Both grades keep the outline of release 1.1, which their die area goals
        # lock, so the outline is not derived from the netlist again. The placed
        # utilization is held to the limit above.
        if abs(utilization - START_UTILIZATION) > UTILIZATION_SLACK and not args.fixed_outline:
            problems.append(f"starting utilization {utilization:.1f}%")
        figures.append(f"starting utilization {utilization:.1f}% ({cell_area:.0f} um2 of synthesized cells "
                       f"and {len(macros)} SRAMs of {macro_area:.0f} um2 over {core_area:.0f} um2 of core"
                       f"{', outline of release 1.1, not judged' if args.fixed_outline else ''})")
    else:
        # Each slice instance has the slice's own outline.
        slice_die, _, _ = read_def(args.slice_def, sites)
        slice_w, slice_h = slice_die[2] - slice_die[0], slice_die[3] - slice_die[1]
        abstract = lef_sizes([args.slice_lef]).get("src_slice")
        if not abstract:
            fail(f"no src_slice macro in {args.slice_lef}")
        if abs(abstract[0] - slice_w) > 0.001 or abs(abstract[1] - slice_h) > 0.001:
            problems.append(f"slice abstract {abstract[0]:.3f} x {abstract[1]:.3f} um against die "
                            f"{slice_w:.3f} x {slice_h:.3f} um")
        placed = [name for name in SLICES if name in components and components[name][0] == "src_slice"]
        if len(placed) != 4:
            problems.append(f"{len(placed)} of 4 slices placed")
        figures.append(f"die {die_w:.2f} x {die_h:.2f} um, slices {slice_w:.2f} x {slice_h:.2f} um as placed")
        channels = re.search(r"^(?:PASS|FAIL)\s+outline\.channels\s+(.*)$", report, re.M)
        if not channels:
            fail("no channel line in the floorplan report")
        figures.append(f"channels {channels.group(1).strip()}")

    figures.append(f"check_floorplan {checked} checks, {failed} failed")
    ok = not problems
    detail = "; ".join(figures)
    if problems:
        detail += "; failing: " + ", ".join(problems)
    print(f"CHECK floorplan {args.level} {'PASS' if ok else 'FAIL'} {detail}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
