#!/usr/bin/env python3
# =============================================================================
# check_fourstate.py
# Unknown control outputs in a four-state simulation
# =============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

MODELS = ["rtl/models/fakeram_256x64.v", "rtl/models/fakeregfile_64x64.v"]


def fail(message):
    print(f"ERROR {message}", flush=True)
    sys.exit(2)


def read_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except OSError as error:
        fail(f"cannot read the design file {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"the design file {path} is not JSON: {error}")
    files = design.get("files")
    defines = design.get("defines", [])
    if not isinstance(files, list) or not files:
        fail(f"the design file {path} lists no files")
    if not isinstance(defines, list) or not all(isinstance(name, str) and name for name in defines):
        fail(f"the design file {path} has defines that are not a list of names")
    return files, defines


def simulate(args, name, sources, defines):
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.out, exist_ok=True)
    listing = os.path.join(args.out, f"{name}.f")
    with open(listing, "w") as handle:
        handle.write("".join(f"+define+{define}\n" for define in defines))
        handle.write("\n".join(sources + ["tb/fourstate/fourstate_tb.sv"]) + "\n")
    command = shlex.split(args.simulator.format(files=listing, top="fourstate_tb",
                                                work=os.path.join(args.out, f"cache_{name}")))
    print(" ".join(command), flush=True)
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
        handle.write(done.stdout)
    print(done.stdout)
    if done.returncode != 0:
        fail(f"the {name} simulation ended with exit {done.returncode}")
    match = re.search(rf"^FOURSTATE {args.level} samples (\d+) unknown (\d+)$", done.stdout, re.M)
    traffic = re.search(r"^FOURSTATE traffic accepted (\d+) results (\d+)$", done.stdout, re.M)
    if not match or not traffic:
        fail(f"no result line for {args.level} in the {name} simulation")
    samples, unknown = int(match.group(1)), int(match.group(2))
    if samples == 0 or int(traffic.group(2)) == 0:
        fail(f"the {name} simulation sampled nothing or returned no result")
    return samples, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["src_slice", "src_top"])
    parser.add_argument("--design", required=True, help="design description with the RTL files and defines")
    parser.add_argument("--grade-defines", nargs="*",
                        help="defines that synthesis read for the grade under check; the design must name the same")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files in place of the design's list")
    parser.add_argument("--netlists", nargs="*", default=[], help="routed slice and top netlists")
    parser.add_argument("--cell-models", help="cell models for the netlists")
    parser.add_argument("--simulator", required=True, help="simulator call with {files}, {top} and {work}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files, defines = read_design(args.design)
    named = " ".join(defines) or "none"
    print(f"DESIGN {args.design} defines {named}", flush=True)

    # The netlists were synthesized with the grade's defines, so an RTL built
    # without them would be another design than the one under check.
    if args.grade_defines is not None and sorted(defines) != sorted(args.grade_defines):
        fail(f"the design file {args.design} gives the defines {named}, "
             f"where synthesis read {' '.join(args.grade_defines) or 'none'}")

    rtl = args.rtl or files
    runs = [("rtl", ["rtl/models/ICGx1_ASAP7_75t_R.v"] + MODELS + rtl)]
    if args.netlists:
        if not args.cell_models:
            fail("netlists need --cell-models")
        runs.append(("netlist", [args.cell_models] + MODELS + args.netlists))

    figures = []
    ok = True
    for name, sources in runs:
        samples, unknown = simulate(args, name, sources, defines)
        ok = ok and unknown == 0
        figures.append(f"{name} {unknown} unknown of {samples} samples")
    print(f"CHECK fourstate {args.level} {'PASS' if ok else 'FAIL'} {', '.join(figures)} "
          f"({args.design}, defines {named})")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
