#!/usr/bin/env python3
# =============================================================================
# power_units.py
# Sign-off power per instance, summed by unit
# =============================================================================
"""Sum the power/instances.tsv of a sign-off run by unit of the cluster.

usage: power_units.py INSTANCES.tsv [INSTANCES.tsv ...]

Each file gives one column, in mW. An instance is counted in the first unit
whose pattern matches its name, and the rest stand under 'other logic'.
"""

import re
import sys

UNITS = [
    ("bank SRAMs",               r"u_bank_ram\.u_ram$"),
    ("bank SRAM clock gates",    r"g_gate\.u_bank_gate"),
    ("result buffers",           r"u_buffer\.u_ram\.u_ram$"),
    ("clock tree",               r"^(clkbuf|clkload|clkmacro|clkpartition)"),
    ("hold buffers",             r"^hold"),
    ("spares",                   r"^spare"),
    ("bank queues",              r"g_bank_queue"),
    ("write-back buffers",       r"g_writeback"),
    ("lanes",                    r"g_lane\[\d\]\.u_lane"),
    ("result queues",            r"g_result_queue"),
    ("descriptors",              r"u_descriptor_table|u_apb"),
    ("meter refresh",            r"u_meter_refresh"),
    ("input registers",          r"^(g_half|g_input|input_|u_input_gate)"),
    ("request ports",            r"g_port"),
    ("sequencer",                r"u_sequencer"),
    ("merge queues",             r"u_allocator"),
    ("return crossbar",          r"u_return"),
    ("result buffer logic",      r"g_result\[\d\]\.u_buffer"),
    ("reset control",            r"u_reset_ctrl"),
    ("port and repair buffers",  r"^(input\d+|output\d+|rebuffer|split|wire\d+|max_cap|max_length|load_slew)"),
    ("gates numbered by synthesis", r"^_\d+_$"),
    ("gates added by timing repair", r"^remap\d+"),
]


def fail(message):
    sys.exit(f"power_units.py: {message}")


def read(path):
    totals = {name: 0.0 for name, _ in UNITS}
    totals["other logic"] = 0.0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            fail(f"{path} is not a power/instances.tsv")
        column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number} has {len(fields)} fields")
            name = fields[0].replace("\\", "")
            watts = float(fields[column])
            for unit, pattern in UNITS:
                if re.search(pattern, name):
                    totals[unit] += watts
                    break
            else:
                totals["other logic"] += watts
    return totals


def main():
    if len(sys.argv) < 2:
        fail("usage: power_units.py INSTANCES.tsv [INSTANCES.tsv ...]")
    columns = [read(path) for path in sys.argv[1:]]
    names = [name for name, _ in UNITS] + ["other logic"]
    for name in names:
        if any(column[name] > 0 for column in columns):
            values = "".join(f"{column[name] * 1e3:10.2f}" for column in columns)
            print(f"{name:30s}{values}")
    totals = "".join(f"{sum(column.values()) * 1e3:10.2f}" for column in columns)
    print(f"{'total (Liberty)':30s}{totals}")


if __name__ == "__main__":
    main()
