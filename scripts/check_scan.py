#!/usr/bin/env python3
# =============================================================================
# check_scan.py
# Scan shift simulation through every chain
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\w+_ASAP7_75t_\w+)\s", re.M)


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def count_scan_flops(path):
    try:
        with open(path) as handle:
            return len(SCAN_FLOP.findall(handle.read()))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["src_slice", "src_top"])
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--slice-netlist", help="routed slice netlist, at the top")
    parser.add_argument("--models", required=True, nargs="+", help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="simulator call with {files}, {top} and {work}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = 4 if args.level == "src_slice" else 20
    bench = "scan_slice_tb" if args.level == "src_slice" else "scan_top_tb"
    netlists = [args.netlist] if args.level == "src_slice" else [args.slice_netlist, args.netlist]
    for path in args.models + netlists:
        if not path or not os.path.isfile(path):
            fail(f"missing input {path}")

    # Every scan flop must lie on exactly one chain, so the chain lengths add up
    # to the scan flops of the level, the slices' included at the top.
    expected = count_scan_flops(args.netlist)
    if args.level == "src_top":
        expected += 4 * count_scan_flops(args.slice_netlist)

    os.makedirs(args.out, exist_ok=True)
    sources = os.path.join(args.out, "files.f")
    with open(sources, "w") as handle:
        handle.write("\n".join(args.models + netlists + ["tb/scan/scan_shift_check.sv", f"tb/scan/{bench}.sv"]) + "\n")
    command = shlex.split(args.simulator.format(files=sources, top=bench, work=os.path.join(args.out, "cache")))
    print(" ".join(command), flush=True)
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.out, "sim.log"), "w") as handle:
        handle.write(run.stdout)
    print(run.stdout)
    if run.returncode != 0:
        fail(f"the simulator ended with exit {run.returncode}")

    lengths = {}
    broken = []
    for line in run.stdout.splitlines():
        match = re.match(r"CHAIN (\d+) length (\d+|none)", line)
        if match:
            chain = int(match.group(1))
            if match.group(2) == "none":
                broken.append(chain)
            else:
                lengths[chain] = int(match.group(2))
    if len(lengths) + len(broken) != chains:
        fail(f"{len(lengths) + len(broken)} chain results read, {chains} expected")

    total = sum(lengths.values())
    ok = not broken and total == expected
    listing = " ".join(f"{chain}:{lengths[chain]}" for chain in sorted(lengths))
    detail = f"chains {len(lengths)} of {chains} shift, {total} flops on them of {expected} scan flops"
    if broken:
        detail += f", broken {','.join(map(str, broken))}"
    print(f"CHECK scan {args.level} {'PASS' if ok else 'FAIL'} {detail}; lengths {listing}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
