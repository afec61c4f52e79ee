#!/usr/bin/env python3
# =============================================================================
# run_bench.py
# Second bench of a sign-off configuration, in the simulator
# =============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

MODELS = ["rtl/models/ICGx1_ASAP7_75t_R.v"]


def fail(message):
    print(f"ERROR {message}", flush=True)
    print("BENCH FAIL", flush=True)
    sys.exit(2)


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration with [[extra_bench]]")
    parser.add_argument("--simulator", required=True, help="simulator call with {files}, {top} and {work}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    benches = config.get("extra_bench", [])
    if not benches:
        fail(f"{args.config} has no [[extra_bench]]")
    with open(config["design"]) as handle:
        design = json.load(handle)
    macro_models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    period = design["clocks"][0]["period_ns"]
    os.makedirs(args.out, exist_ok=True)

    passed = 0
    failed = 0
    for bench in benches:
        defines = design.get("defines", []) + bench.get("defines", [])
        sources = MODELS + macro_models + design["files"] + bench["files"]
        for path in sources:
            if not os.path.isfile(path):
                fail(f"missing input {path}")
        listing = os.path.join(args.out, f"{bench['top']}.f")
        with open(listing, "w") as handle:
            handle.write("".join(f"+define+{name}\n" for name in defines))
            handle.write("\n".join(sources) + "\n")

        for plusargs in bench["plusargs"]:
            name = run_name(plusargs)
            command = shlex.split(args.simulator.format(files=listing, top=bench["top"],
                                                        work=os.path.join(args.out, f"cache_{bench['top']}")))
            command += shlex.split(plusargs) + [f"+period_ns={period}"]
            done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
                handle.write(" ".join(command) + "\n" + done.stdout)
            lines = done.stdout.strip().splitlines()
            verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
            verdict = "PASS" if done.returncode == 0 and verdicts == ["BENCH PASS"] else "FAIL"
            errors = [line for line in lines if line.startswith("ERROR")][:3]
            print(f"{verdict} {bench['top']} {plusargs}", flush=True)
            for line in errors:
                print(f"  {line}", flush=True)
            if verdict == "PASS":
                passed += 1
            else:
                failed += 1

    print(f"{passed} passed, {failed} failed")
    if failed:
        print("BENCH FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
