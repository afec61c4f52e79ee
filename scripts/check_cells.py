#!/usr/bin/env python3
# =============================================================================
# check_cells.py
# Approved cell list and SLVT share of a netlist
# =============================================================================

import argparse
import collections
import fnmatch
import re
import sys

KIT_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Physical cells, which carry no logic and are not counted
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")

# Kept out of the layout on top of the approved list, as in synthesis and the flow
LAYOUT_BARRED = ("*x1p*_ASAP7_75t_*",)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\(")


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def strip_block_comments(line, in_comment):
    text = ""
    while line:
        if in_comment:
            end = line.find("*/")
            if end < 0:
                return text, True
            line, in_comment = line[end + 2:], False
        else:
            start = line.find("/*")
            if start < 0:
                return text + line, False
            text, line, in_comment = text + line[:start], line[start + 2:], True
    return text, in_comment


def read_masters(path, blocks):
    counts = collections.Counter()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read netlist {path}: {error.strerror}")
    statement = ""
    in_comment = False
    for line in handle:
        if in_comment or "/*" in line:
            line, in_comment = strip_block_comments(line, in_comment)
        statement += line
        if ";" not in line:
            continue
        first = statement.split(None, 1)[0] if statement.strip() else ""
        if first.startswith("//") or first in KEYWORDS:
            statement = ""
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement.strip()[:80]}")
        master = match.group("master")
        if not KIT_CELL.match(master) and master not in blocks:
            fail(f"instance {match.group('name')} of unknown master {master}")
        counts[master] += 1
        statement = ""
    handle.close()
    if not counts:
        fail(f"no instance found in {path}")
    return counts


def read_dont_use(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read the excluded cell list {path}: {error.strerror}")
    if not names:
        fail(f"the excluded cell list {path} is empty")
    return names + list(LAYOUT_BARRED)


def is_physical(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL)


def flavour(master):
    match = KIT_CELL.match(master)
    return FLAVOURS[match.group("vt")] if match else "block"


# -----------------------------------------------------------------------------
# Cell list
# -----------------------------------------------------------------------------
def cell_list(args, counts):
    patterns = read_dont_use(args.dont_use)
    excluded = {master: count for master, count in counts.items()
                if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)}

    lines = [
        f"Cells of {args.level}",
        "=" * (9 + len(args.level)),
        "",
        f"Netlist        {args.netlist}",
        f"Excluded list  {args.dont_use}, plus {' '.join(LAYOUT_BARRED)}",
        "",
        f"{'Cell':<34} {'Vt':<6} {'Count':>7}  Status",
        f"{'-' * 34} {'-' * 6} {'-' * 7}  {'-' * 8}",
    ]
    for master in sorted(counts):
        if is_physical(master):
            status = "physical"
        elif master in excluded:
            status = "EXCLUDED"
        else:
            status = "approved"
        lines.append(f"{master:<34} {flavour(master):<6} {counts[master]:>7}  {status}")

    totals = collections.Counter()
    for master, count in counts.items():
        kind = "physical" if is_physical(master) else flavour(master)
        totals[kind] += count
    lines += ["", f"{'Total by kind':<34} {'':<6} {'Count':>7}"]
    for kind in ("RVT", "LVT", "SLVT", "physical", "block"):
        lines.append(f"{kind:<34} {'':<6} {totals[kind]:>7}")
    lines += ["", f"Instances of excluded cells: {sum(excluded.values())}"]

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    found = sum(excluded.values())
    verdict = "PASS" if found == 0 else "FAIL"
    names = ",".join(sorted(excluded))
    figure = f"{found} excluded instances" + (f" ({names})" if names else "") + f", {len(counts)} masters"
    print(f"CHECK cells {args.level} {verdict} {figure}")
    return found == 0


# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
def slvt_share(args, counts):
    logic = collections.Counter()
    for master, count in counts.items():
        if is_physical(master) or not KIT_CELL.match(master):
            continue
        logic[flavour(master)] += count
    total = sum(logic.values())
    if total == 0:
        fail("no standard-cell instance to count")
    share = 100.0 * logic["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"CHECK slvt {args.level} {verdict} {share:.2f}% "
          f"({logic['SLVT']} SLVT of {total} standard cells, RVT {logic['RVT']}, LVT {logic['LVT']}; "
          f"taps, fill, decaps and macros not counted; limit {args.limit:g}%)")
    return share <= args.limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["cells", "slvt"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dont-use")
    parser.add_argument("--report")
    parser.add_argument("--block", action="append", default=[],
                        help="macro or partition master allowed in the netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="SLVT share limit in percent")
    args = parser.parse_args()

    counts = read_masters(args.netlist, set(args.block))
    if args.check == "cells":
        if not args.dont_use or not args.report:
            fail("the cell list check needs --dont-use and --report")
        ok = cell_list(args, counts)
    else:
        ok = slvt_share(args, counts)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
