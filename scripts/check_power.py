#!/usr/bin/env python3
# =============================================================================
# check_power.py
# Idle against full-load standard-cell power
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

# Window figures that the bench prints for each run
WINDOWS = {"idle": "idle", "workload": "uniform"}

# The dump holds the nets of the top module and of one slice, at one level each.
DUMP_BENCH = """\
module power_dump_tb;
  timeunit 1ns;
  timeprecision 1ps;
  src_top_tb bench ();
  initial begin
    $dumpfile("{vcd}");
    $dumpvars(1, bench.dut, bench.dut.u_slice0);
  end
endmodule
"""

SCOPES = {"src_top": "power_dump_tb/bench/dut", "src_slice": "power_dump_tb/bench/dut/u_slice0"}


def fail(message):
    print(f"ERROR {message}", flush=True)
    sys.exit(2)


def run(command, log, environment=None):
    print(" ".join(command), flush=True)
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          env=dict(os.environ, **(environment or {})))
    with open(log, "w") as handle:
        handle.write(done.stdout)
    return done


# -----------------------------------------------------------------------------
# Activity of one bench run on the routed netlists
# -----------------------------------------------------------------------------
def simulate(args):
    os.makedirs(args.out, exist_ok=True)
    vcd = os.path.join(args.out, f"{args.run}.vcd")
    window = os.path.join(args.out, f"{args.run}.window")
    for path in args.files:
        if not os.path.isfile(path):
            for old in (vcd, window):
                if os.path.exists(old):
                    os.remove(old)
            fail(f"missing input {path}")

    # A dump newer than every input, from the same plusargs, is kept.
    if os.path.isfile(vcd) and os.path.isfile(window):
        newest = max(os.path.getmtime(path) for path in args.files + [__file__])
        with open(window) as handle:
            kept = handle.read().strip().split(None, 2)
        if min(os.path.getmtime(vcd), os.path.getmtime(window)) > newest and kept[2:] == [args.plusargs]:
            print(f"{args.run}: dump {vcd} is newer than its inputs and is kept")
            return
    for path in (vcd, window):
        if os.path.exists(path):
            os.remove(path)

    bench = os.path.join(args.out, "power_dump_tb.sv")
    with open(bench, "w") as handle:
        handle.write(DUMP_BENCH.format(vcd=vcd))
    sources = os.path.join(args.out, f"{args.run}.f")
    with open(sources, "w") as handle:
        handle.write("\n".join(args.files + [bench]) + "\n")

    log = os.path.join(args.out, f"{args.run}.log")
    command = shlex.split(args.simulator.format(files=sources, top="power_dump_tb",
                                                work=os.path.join(args.out, f"cache_{args.run}")))
    command += shlex.split(args.plusargs)
    done = run(command, log)
    if done.returncode != 0:
        fail(f"the simulator ended with exit {done.returncode}, see {log}")
    lines = done.stdout.splitlines()
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        fail(f"the bench did not pass on the routed netlists, see {log}")

    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", done.stdout, re.M))
    prefix = WINDOWS[args.run]
    try:
        start, end = float(figures[f"{prefix}_start_ns"]), float(figures[f"{prefix}_end_ns"])
    except KeyError:
        fail(f"the bench printed no {prefix}_start_ns and {prefix}_end_ns")
    with open(window, "w") as handle:
        handle.write(f"{start} {end} {args.plusargs}\n")
    print(f"{args.run}: window {start} to {end} ns, dump {vcd}")


# -----------------------------------------------------------------------------
# Power of one level in both windows
# -----------------------------------------------------------------------------
def level_power(args, run_name):
    vcd = os.path.join(args.activity, f"{run_name}.vcd")
    window = os.path.join(args.activity, f"{run_name}.window")
    if not os.path.isfile(vcd) or not os.path.isfile(window):
        fail(f"no activity of the {run_name} run in {args.activity}")
    with open(window) as handle:
        start, end = (float(value) for value in handle.read().split()[:2])

    environment = {
        "LEVEL": args.level, "DEF": args.def_file, "SPEF": args.spef or "", "VCD": vcd,
        "SCOPE": SCOPES[args.level], "BEGIN_PS": str(round(start * 1000)), "END_PS": str(round(end * 1000)),
        "SLICE_LEF": args.slice_lef or "", "SLICE_LIB": args.slice_lib or "", "ACTIVITY_HOOK": args.activity_hook,
    }
    log = os.path.join(args.out, f"power_{run_name}.log")
    done = run(shlex.split(args.pnr) + ["scripts/check_power.tcl"], log, environment)
    match = re.search(r"^RESULT \S+ cells_mw (\S+) macro_mw (\S+) total_mw (\S+) annotated (\d+) "
                      r"unannotated (\d+) parasitics (\S+)", done.stdout, re.M)
    if done.returncode != 0 or not match:
        fail(f"no power result for the {run_name} run, see {log}")
    cells, macros, total = (float(match.group(k)) for k in (1, 2, 3))
    annotated, unannotated = int(match.group(4)), int(match.group(5))
    share = 100.0 * annotated / max(1, annotated + unannotated)
    print(f"{run_name}: standard cells {cells:.4f} mW, macros {macros:.4f} mW, total {total:.4f} mW, "
          f"{share:.1f}% of pins annotated, window {start} to {end} ns, parasitics {match.group(6)}")
    return cells, share, (start, end), match.group(6)


def report(args):
    os.makedirs(args.out, exist_ok=True)
    idle, idle_share, idle_window, parasitics = level_power(args, "idle")
    load, load_share, load_window, _ = level_power(args, "workload")
    if load <= 0:
        fail("full-load power is zero")
    ratio = 100.0 * idle / load

    # A dump of another netlist than the DEF leaves pins without activity.
    ok = ratio <= args.limit and min(idle_share, load_share) >= args.annotated
    print(f"CHECK power {args.level} {'PASS' if ok else 'FAIL'} idle {ratio:.1f}% of full load "
          f"(standard cells {idle:.3f} mW over idle window {idle_window[0]:.0f}-{idle_window[1]:.0f} ns, "
          f"{load:.3f} mW over uniform window {load_window[0]:.0f}-{load_window[1]:.0f} ns; "
          f"pins annotated {idle_share:.1f}% and {load_share:.1f}%, at least {args.annotated:g}%; "
          f"parasitics {parasitics}; limit {args.limit:g}%)")
    sys.exit(0 if ok else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    simulation = commands.add_parser("simulate")
    simulation.add_argument("--run", required=True, choices=sorted(WINDOWS))
    simulation.add_argument("--plusargs", required=True)
    simulation.add_argument("--simulator", required=True, help="simulator call with {files}, {top} and {work}")
    simulation.add_argument("--out", required=True)
    simulation.add_argument("files", nargs="+")

    power = commands.add_parser("report")
    power.add_argument("--level", required=True, choices=sorted(SCOPES))
    power.add_argument("--activity", required=True)
    power.add_argument("--pnr", required=True)
    power.add_argument("--activity-hook", required=True, help="Tcl file with read_window_activity")
    power.add_argument("--def", dest="def_file", required=True)
    power.add_argument("--spef")
    power.add_argument("--slice-lef")
    power.add_argument("--slice-lib")
    power.add_argument("--limit", type=float, default=15.0)
    power.add_argument("--annotated", type=float, default=95.0, help="least share of pins with activity, percent")
    power.add_argument("--out", required=True)

    args = parser.parse_args()
    simulate(args) if args.command == "simulate" else report(args)


if __name__ == "__main__":
    main()
