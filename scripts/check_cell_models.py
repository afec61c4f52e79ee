#!/usr/bin/env python3
# =============================================================================
# check_cell_models.py
# Zero-delay Verilog cell models from Liberty
# =============================================================================

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """Yield (argument, body) of every group of this kind at any depth."""
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    braces = re.compile(r"[{}]")
    for match in pattern.finditer(text):
        depth = 1
        position = match.end()
        while depth:
            brace = braces.search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    # Liberty also writes AND as a space between two operands
    text = re.sub(r"([\w)])\s+(?=[~\w(])", r"\1 & ", text)
    return text


def cell_model(name, body):
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins[pin] = (direction, attribute(pin_body, "function"), attribute(pin_body, "state_function"))
    if not pins:
        return None
    inputs = [pin for pin, value in pins.items() if value[0] == "input"]
    outputs = [pin for pin, value in pins.items() if value[0] == "output"]
    ports = ", ".join(outputs + inputs)
    lines = [f"module {name} ({ports});"]
    lines += [f"  input  {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    flops = list(groups(body, "ff"))
    latches = list(groups(body, "latch"))
    gating = attribute(body, "clock_gating_integrated_cell")

    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate style {gating}")
        enables = [pin for pin in inputs if pin != "CLK"]
        lines += ["  reg IQ;",
                  "  always @(*)",
                  f"    if (!CLK) IQ = {' | '.join(enables)};"]
    for argument, group_body in flops:
        state, inverse = [part.strip() for part in argument.split(",")]
        clock = attribute(group_body, "clocked_on")
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!")
        clear = attribute(group_body, "clear")
        preset = attribute(group_body, "preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        triggers = [f"{edge} {clock}"]
        body_lines = []
        if clear or preset:
            both = attribute(group_body, "clear_preset_var1") or "L"
            value = "1'b0" if both == "L" else "1'b1"
            controls = []
            for text in (clear, preset):
                pin = text.lstrip("!")
                triggers.append(("negedge " if text.startswith("!") else "posedge ") + pin)
                controls.append(expression(text))
            body_lines += [f"    if (({controls[0]}) && ({controls[1]})) {state} <= {value};",
                           f"    else if ({controls[0]}) {state} <= 1'b0;",
                           f"    else if ({controls[1]}) {state} <= 1'b1;",
                           f"    else {state} <= {expression(attribute(group_body, 'next_state'))};"]
        else:
            body_lines.append(f"    {state} <= {expression(attribute(group_body, 'next_state'))};")
        lines.append(f"  always @({' or '.join(triggers)})")
        lines += body_lines
    for argument, group_body in latches:
        state, inverse = [part.strip() for part in argument.split(",")]
        enable = expression(attribute(group_body, "enable"))
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};",
                  "  always @(*)",
                  f"    if ({enable}) {state} = {expression(attribute(group_body, 'data_in'))};"]

    for pin in outputs:
        _, function, state_function = pins[pin]
        function = function or state_function
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF whose taps, fill and decaps get empty models")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    models = {}
    for path in args.lef:
        for name, kind in re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+CORE\s+(WELLTAP|SPACER)\b", read_text(path), re.M):
            models[name] = f"module {name} ();\nendmodule"
    for path in args.liberty:
        for name, body in groups(read_text(path), "cell"):
            if name in models:
                continue
            if attribute(body, "is_macro_cell") == "true" or "bus (" in body:
                continue
            try:
                model = cell_model(name, body)
            except (ValueError, AttributeError, TypeError) as error:
                print(f"ERROR {error}", file=sys.stderr)
                sys.exit(2)
            if model:
                models[name] = model
    if not models:
        print("ERROR no cell read", file=sys.stderr)
        sys.exit(2)
    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(models[name] for name in sorted(models)) + "\n")
    print(f"{len(models)} cell models written to {args.output}")


if __name__ == "__main__":
    main()
