#!/usr/bin/env python3
# =============================================================================
# check_views_timing.py
# Timing views against flat timing, pin by pin
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")

# Tolerance on view slack less flat slack, in ps. A view may be pessimistic by
# more where one path leaves a slice and enters it again in the same cycle
# (ret_valid to ret_pop): the view cannot credit the clock path inside the
# slice that launch and capture share, so it reads up to the derated part of
# the slice's clock latency low.
OPTIMISM_PS = 5.0
PESSIMISM_PS = 5.0
LOOP_PESSIMISM_PS = 40.0
LOOP_PINS = re.compile(r"/ret_(pop|valid)\[\d+\]$")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 3:
                    fail(f"unparsed line in {path}: {line.strip()}")
                slacks[words[0]] = [None if word == "none" else float(word) for word in words[1:]]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError:
        fail(f"unparsed slack in {path}")
    if not slacks:
        fail(f"{path} holds no pin")
    return slacks


def exception_ports(mode):
    # Ports that start a path exception of the top's SDC (the asynchronous
    # resets). A view leaves such exceptions out, so their arcs are plain setup
    # checks and cannot be set against the bound that flat timing applies.
    path = f"constraints/src_top{os.environ['GRADE_SUFFIX']}.{mode}.sdc"
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    ports = set()
    for statement in re.findall(r"^\s*set_(?:max_delay|min_delay|false_path|multicycle_path)\b.*$", text, re.M):
        for names in re.findall(r"-from \[get_ports \{?([^}\]]*)\}?\]", statement):
            ports.update(names.split())
    return ports


def run_session(args, kind, mode, corner):
    log = os.path.join(args.out, f"{kind}_{mode}_{corner.lower()}.log")
    environment = dict(os.environ, LEVEL=args.level, KIND=kind, MODE=mode, CORNER=corner,
                       VIEWS=args.views, OUT=args.out, VIEW_CONSTRAINTS=args.view_sdc or "")
    command = shlex.split(args.pnr) + ["scripts/check_views_timing.tcl"]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    result = re.search(rf"^RESULT {args.level} {kind} {mode} {corner} pins (\d+) unannotated (\d+)$", text, re.M)
    if status != 0 or not result:
        error = re.search(r"^(ERROR|Error).*$", text, re.M)
        fail(f"{kind} timing of {mode} at {corner} gave no result (exit {status})"
             + (f": {error.group(0)[:160]}" if error else f", see {log}"))
    return int(result.group(1)), int(result.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["src_slice", "src_top"])
    parser.add_argument("--views", required=True, help="folder with a subfolder of views per level")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--out", required=True)
    parser.add_argument("--view-sdc", help="constraints added to the view's session only, "
                        "such as an integrator's derates on the view's cell")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # The slice's view must give the combinational ret_pop input its checks.
    faults = []
    if args.level == "src_slice":
        for mode in MODES:
            for corner in ("ss", "tt", "ff"):
                path = os.path.join(args.views, "src_slice", f"src_slice_{mode}_{corner}.lib")
                try:
                    with open(path) as handle:
                        text = handle.read()
                except OSError as error:
                    fail(f"cannot read {path}: {error.strerror}")
                pin = re.search(r'pin\("?ret_pop\[0\]"?\)\s*\{(.*?)\n    \}', text, re.S)
                kinds = set(re.findall(r"timing_type : (\w+);", pin.group(1))) if pin else set()
                if mode == "func" and not {"setup_rising", "hold_rising"} <= kinds:
                    faults.append(f"{os.path.basename(path)}: ret_pop[0] has {sorted(kinds) or 'no'} checks")

    lines = [f"Timing views of {args.level} against flat timing", "",
             f"Tolerance: view slack less flat slack within +{OPTIMISM_PS:g} / -{PESSIMISM_PS:g} ps, "
             f"and down to -{LOOP_PESSIMISM_PS:g} ps on ret_valid and ret_pop", ""]
    if args.view_sdc:
        lines += [f"View timed with the added constraints of {args.view_sdc}", ""]
    lines.append(f"{'Mode':<6} {'Corner':<6} {'Check':<6} {'Pins':>6} {'Worst above':>12}  {'pin':<28} "
                 f"{'Worst below':>12}  {'pin':<28} {'Faults':>6}")
    worst = (0.0, "")
    skipped = []
    for mode in MODES:
        for corner in CORNERS:
            counts = {}
            for kind in ("view", "flat"):
                counts[kind] = run_session(args, kind, mode, corner)
            if counts["flat"][1] > 0:
                faults.append(f"{mode} {corner}: {counts['flat'][1]} drivers without parasitics in flat timing")
            view = read_slacks(os.path.join(args.out, f"slacks_view_{mode}_{corner.lower()}.txt"))
            flat = read_slacks(os.path.join(args.out, f"slacks_flat_{mode}_{corner.lower()}.txt"))
            if args.level == "src_top":
                for name in sorted(exception_ports(mode)):
                    if name not in view or name not in flat:
                        faults.append(f"{mode} {corner}: exception port {name} not found")
                        continue
                    ours, theirs = view.pop(name), flat.pop(name)
                    skipped.append(f"{mode} {corner} {name}: view setup {ours[0]} hold {ours[1]}, "
                                   f"flat setup {theirs[0]} hold {theirs[1]} ps")
            for name in sorted(set(view) ^ set(flat)):
                faults.append(f"{mode} {corner}: pin {name} in one timing only")
            for index, check in enumerate(("setup", "hold")):
                compared = 0
                above = (float("-inf"), "")
                below = (float("inf"), "")
                before = len(faults)
                for name in sorted(set(view) & set(flat)):
                    ours, theirs = view[name][index], flat[name][index]
                    if ours is None and theirs is None:
                        continue
                    if ours is None or theirs is None:
                        faults.append(f"{mode} {corner} {check}: {name} has a path only in "
                                      f"{'flat timing' if ours is None else 'the view'}")
                        continue
                    compared += 1
                    difference = ours - theirs
                    above = max(above, (difference, name))
                    below = min(below, (difference, name))
                    floor = LOOP_PESSIMISM_PS if LOOP_PINS.search(name) else PESSIMISM_PS
                    if difference > OPTIMISM_PS or difference < -floor:
                        faults.append(f"{mode} {corner} {check}: {name} view {ours:.1f} ps, flat {theirs:.1f} ps")
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, f"{name} ({mode} {corner} {check})")
                if compared == 0:
                    faults.append(f"{mode} {corner} {check}: no pin compared")
                    continue
                lines.append(f"{mode:<6} {corner:<6} {check:<6} {compared:>6} {above[0]:>9.1f} ps  {above[1]:<28} "
                             f"{below[0]:>9.1f} ps  {below[1]:<28} {len(faults) - before:>6}")

    lines += ["", f"Worst difference {worst[0]:+.1f} ps at {worst[1]}", ""]
    if skipped:
        lines += ["Not compared, as the view leaves out their path exceptions:"] + [f"  {item}" for item in skipped]
        lines.append("")
    lines.append(f"Faults: {len(faults)}")
    lines += [f"  {fault}" for fault in faults[:200]]
    if len(faults) > 200:
        lines.append(f"  and {len(faults) - 200} more")
    with open(os.path.join(args.out, "liberty.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    verdict = "PASS" if not faults else "FAIL"
    detail = f"worst difference {worst[0]:+.1f} ps at {worst[1]}, tolerance +{OPTIMISM_PS:g}/-{PESSIMISM_PS:g} ps " \
             f"(-{LOOP_PESSIMISM_PS:g} on the ret_pop loop)"
    if skipped:
        detail += f"; {len({item.split(':')[0].split()[-1] for item in skipped})} exception ports not compared"
    if args.view_sdc:
        detail += f"; view with {args.view_sdc}"
    if faults:
        detail = f"{len(faults)} faults, first: {faults[0]}; {detail}"
    print(f"CHECK liberty {args.level} {verdict} {detail}")
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
