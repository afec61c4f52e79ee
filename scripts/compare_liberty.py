#!/usr/bin/env python3
# =============================================================================
# compare_liberty.py
# Value changes between two timing views of one block
# =============================================================================
"""Usage: compare_liberty.py BASE.lib NEW.lib

Compares the timing tables of two Liberty views of one block, matched by
pin, timing group and table. Prints the number of changed values and the
largest change with its place. A table whose index points differ is counted
apart. Exits 1 when the views do not hold the same tables."""

import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?")


def tables(path):
    """{(pin, timing group, table): (template, values)} of a view, where the
    timing group is its related pin, type and count among equal groups."""
    found = {}
    pin, group, table, template, values = "", "", "", "", []
    seen = {}
    with open(path) as handle:
        text = handle.read()
    for line in text.replace("\\\n", "").split("\n"):
        words = line.strip()
        match = re.match(r'pin\("?([^")]+)', words)
        if match:
            pin, seen = match.group(1), {}
            continue
        if words.startswith("timing()"):
            group = ""
            continue
        match = re.match(r'(related_pin|timing_type|timing_sense) : "?([^";]+)', words)
        if match:
            group += "%s=%s " % match.groups()
            continue
        match = re.match(r"(\w+)\((\w*)\) \{", words)
        if match and match.group(1) not in ("lu_table_template", "cell", "pin", "bus", "type", "library"):
            table, template = match.groups()
            continue
        if words.startswith("values(") and table:
            key = (pin, group.strip(), table)
            seen[key] = seen.get(key, 0) + 1
            found[key + (seen[key],)] = (template, [float(value) for value in NUMBER.findall(words)])
            table = ""
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    try:
        base, new = tables(sys.argv[1]), tables(sys.argv[2])
    except (OSError, ValueError) as error:
        print("compare_liberty: %s" % error)
        return 1
    if not base or set(base) != set(new):
        print("compare_liberty: the views hold different tables (%d against %d, %d not in both)"
              % (len(base), len(new), len(set(base) ^ set(new))))
        return 1

    changed, resampled, largest, where = 0, 0, 0.0, "-"
    for key in sorted(base):
        (_, old_values), (_, new_values) = base[key], new[key]
        if len(old_values) != len(new_values):
            resampled += 1
            continue
        for old_value, new_value in zip(old_values, new_values):
            if old_value != new_value:
                changed += 1
                if abs(new_value - old_value) > largest:
                    largest, where = abs(new_value - old_value), "%s %s %s" % key[:3]
    print("tables %d, values changed %d, largest change %.3f at %s, tables with other index points %d"
          % (len(base), changed, largest, where, resampled))
    return 0


if __name__ == "__main__":
    sys.exit(main())
