#!/usr/bin/env python3
# =============================================================================
# check_views_cells.py
# Hand-off cell report of a routed level
# =============================================================================

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_cells  # noqa: E402

# Kit cell name without its flavour: function, drive and the kit's suffix
DRIVE = re.compile(r"^(?P<type>[A-Z][A-Za-z0-9]*?)x(?P<drive>p?\d+(?:p\d+)?)(?P<suffix>[A-Za-z]*)$")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def split_name(master):
    match = check_cells.KIT_CELL.match(master)
    if not match:
        return master, "-"
    base = match.group("base")
    parts = DRIVE.match(base)
    if not parts:
        return base, "-"
    drive = parts.group("drive")
    drive = "0" + drive.replace("p", ".") if drive.startswith("p") else drive.replace("p", ".")
    return parts.group("type") + parts.group("suffix"), "x" + drive


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              re.M | re.S):
            sizes[name] = float(width) * float(height)
    if not sizes:
        fail("no cell size found in the LEF files")
    return sizes


def read_approved(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the cell list report {path}: {error.strerror}")
    start = text.find("Cells read")
    end = text.find("A cell that meets several rules")
    if start < 0 or end < 0:
        fail(f"{path} has no summary of the approved list")
    return text[start:end].rstrip().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist without supplies")
    parser.add_argument("--pg-netlist", required=True, help="routed netlist with supplies and physical cells")
    parser.add_argument("--dont-use", required=True, help="excluded cells, as derived at build time")
    parser.add_argument("--cell-list", required=True, help="report of the approved list, as derived at build time")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the kit's cells, for their areas")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--spare", default="*spare*", help="instance name pattern of spare cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    blocks = set(args.block)
    logic = check_cells.read_masters(args.netlist, blocks)
    every = check_cells.read_masters(args.pg_netlist, blocks)
    patterns = check_cells.read_dont_use(args.dont_use)
    sizes = read_sizes(args.lef)

    # The two netlists must differ by physical cells alone
    for master in set(logic) | set(every):
        if not check_cells.is_physical(master) and logic[master] != every[master]:
            fail(f"{master}: {logic[master]} in {args.netlist} and {every[master]} in {args.pg_netlist}")

    excluded = {master: count for master, count in every.items()
                if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)}
    spares = count_spares(args.pg_netlist, args.spare)

    # -------------------------------------------------------------------------
    # Counts
    # -------------------------------------------------------------------------
    kinds = collections.Counter()
    areas = collections.Counter()
    by_type = collections.defaultdict(collections.Counter)
    for master, count in every.items():
        kind = "physical" if check_cells.is_physical(master) else check_cells.flavour(master)
        kinds[kind] += count
        areas[kind] += count * sizes.get(master, 0.0)
        if kind in ("RVT", "LVT", "SLVT"):
            cell_type, drive = split_name(master)
            by_type[cell_type][drive] += count
    missing_sizes = sorted(master for master in every if master not in sizes)
    standard = kinds["RVT"] + kinds["LVT"] + kinds["SLVT"]
    if standard == 0:
        fail("no standard cell in the netlist")
    slvt_share = 100.0 * kinds["SLVT"] / standard

    lines = [f"Cells of {args.level}", "=" * (9 + len(args.level)), "",
             f"Netlist                {args.netlist}",
             f"Netlist with supplies  {args.pg_netlist}",
             f"Excluded list          {args.dont_use}", ""]

    lines += ["1. Approved list", "", "The list was derived at build time from the kit's Liberty:", ""]
    lines += ["  " + line for line in read_approved(args.cell_list)]
    lines += ["", f"Also barred in layout: {' '.join(check_cells.LAYOUT_BARRED)}", ""]

    lines += ["2. Excluded cells in the routed netlist", ""]
    if excluded:
        lines += [f"  {master:<34} {count:>7}" for master, count in sorted(excluded.items())]
    else:
        lines.append(f"  none among {sum(every.values())} instances of {len(every)} masters")
    lines.append("")

    lines += ["3. Cells by kind", "", f"  {'Kind':<10} {'Cells':>8} {'Area um2':>11}"]
    for kind in ("RVT", "LVT", "SLVT", "physical", "block"):
        lines.append(f"  {kind:<10} {kinds[kind]:>8} {areas[kind]:>11.2f}")
    lines += ["", f"  SLVT share {slvt_share:.2f}% of {standard} standard cells (taps, fill, decaps and blocks "
              f"not counted)", ""]

    lines += ["4. Physical cells", "", f"  {'Cell':<34} {'Count':>7} {'Area um2':>11}"]
    for master in sorted(every):
        if check_cells.is_physical(master):
            lines.append(f"  {master:<34} {every[master]:>7} {every[master] * sizes.get(master, 0.0):>11.2f}")
    lines += ["", f"  Spare cells (instances named {args.spare}): {spares}", ""]

    drives = sorted({drive for counts in by_type.values() for drive in counts}, key=drive_order)
    lines += ["5. Standard cells by type and drive", ""]
    lines.append(f"  {'Type':<14}" + "".join(f"{drive:>7}" for drive in drives) + f"{'all':>8}")
    for cell_type in sorted(by_type):
        counts = by_type[cell_type]
        lines.append(f"  {cell_type:<14}" + "".join(f"{counts[drive] or '':>7}" for drive in drives)
                     + f"{sum(counts.values()):>8}")
    lines += ["", "6. Blocks", ""]
    lines += [f"  {master:<34} {count:>7}" for master, count in sorted(every.items())
              if check_cells.flavour(master) == "block"] or ["  none"]
    if missing_sizes:
        lines += ["", f"No LEF size for: {' '.join(missing_sizes)}"]

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    found = sum(excluded.values())
    verdict = "PASS" if found == 0 and not missing_sizes else "FAIL"
    detail = f"{found} excluded instances" + (f" ({','.join(sorted(excluded))})" if excluded else "")
    if missing_sizes:
        detail += f", {len(missing_sizes)} masters without a size"
    print(f"CHECK cells_view {args.level} {verdict} {detail}, {standard} standard cells, SLVT {slvt_share:.2f}%, "
          f"{kinds['physical']} physical, {spares} spare")
    sys.exit(0 if verdict == "PASS" else 1)


def count_spares(path, pattern):
    regex = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    count = 0
    with open(path) as handle:
        for line in handle:
            match = regex.match(line)
            if match and fnmatch.fnmatchcase(match.group(1).lstrip("\\"), pattern):
                count += 1
    return count


def drive_order(drive):
    try:
        return float(drive[1:])
    except ValueError:
        return 1e9


if __name__ == "__main__":
    main()
