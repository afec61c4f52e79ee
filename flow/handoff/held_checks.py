#!/usr/bin/env python3
# =============================================================================
# held_checks.py
# Input checks of a view written with resets held
# =============================================================================

import argparse
import re
import sys

CHECKS = ("setup_rising", "hold_rising", "setup_falling", "hold_falling",
          "recovery_rising", "removal_rising", "recovery_falling", "removal_falling")


class Group:
    def __init__(self, opening, head):
        self.opening = opening
        self.head = head
        self.items = []
        self.closing = None

    def groups(self):
        return [item for item in self.items if isinstance(item, Group)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(rf'\s*{name}\s*:\s*"?([^";]*)"?\s*;', item)
                if match:
                    return match.group(1).strip()
        return None

    def text(self):
        return "".join(item.text() if isinstance(item, Group) else item
                       for item in [self.opening or ""] + self.items + [self.closing or ""])


def fail(message):
    print(f"ERROR held_checks: {message}")
    sys.exit(2)


def read_liberty(path):
    root = Group(None, "")
    stack = [root]
    try:
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text.endswith("{"):
                    group = Group(line, text[:-1].strip())
                    stack[-1].items.append(group)
                    stack.append(group)
                elif text == "}":
                    if len(stack) == 1:
                        fail(f"unbalanced braces in {path}")
                    stack.pop().closing = line
                else:
                    stack[-1].items.append(line)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if len(stack) != 1:
        fail(f"unbalanced braces in {path}")
    libraries = [group for group in root.groups() if group.head.startswith("library")]
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries")
    cells = [group for group in libraries[0].groups() if group.head.startswith("cell")]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells")
    return root, libraries[0], cells[0]


def pins(cell):
    found = {}
    for group in cell.groups():
        members = group.groups() if group.head.startswith("bus") else [group]
        for member in members:
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)$', member.head)
            if match:
                found[match.group(1)] = (group if member is not group else cell, member)
    return found


def templates(library):
    found = {}
    for group in library.groups():
        match = re.match(r"lu_table_template\((\S+)\)", group.head)
        if match:
            found[match.group(1)] = group
    return found


def checks(pin):
    found = {}
    for timing in pin.groups():
        if timing.head.startswith("timing") and timing.attribute("timing_type") in CHECKS:
            key = (timing.attribute("related_pin"), timing.attribute("timing_type"), timing.attribute("sdf_cond"))
            if key in found:
                fail(f"{pin.head} has two {key[1]} checks against {key[0]}")
            found[key] = timing
    return found


def values(group):
    match = re.search(r'values\s*\((.*?)\)\s*;', "".join(item for item in group.items if isinstance(item, str)), re.S)
    if not match:
        fail(f"{group.head} has no values")
    return re.findall(r"[-+0-9.eE]+", match.group(1).replace("\\", " "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--free", required=True, help="view written with every port free")
    parser.add_argument("--held", required=True, help="the same view with the resets held at 1")
    parser.add_argument("--reset", action="append", required=True)
    parser.add_argument("--rule", required=True, choices=["envelope", "held"],
                        help="envelope keeps the larger of each free and held check, held the held one")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    free_root, free_library, free_cell = read_liberty(args.free)
    _, held_library, held_cell = read_liberty(args.held)
    free_pins, held_pins = pins(free_cell), pins(held_cell)
    if set(free_pins) != set(held_pins):
        fail(f"{args.free} and {args.held} differ in their pins")
    for reset in args.reset:
        if reset not in free_pins:
            fail(f"{args.free} has no pin {reset}")
    free_templates, held_templates = templates(free_library), templates(held_library)

    # Held templates that the output takes get names of their own
    used = set()

    def from_held(group):
        names = set(re.findall(r"\((template_\d+)\)", group.text()))
        missing = names - set(held_templates)
        if missing:
            fail(f"{args.held} uses {sorted(missing)[0]} without defining it")
        used.update(names)
        return re.sub(r"\((template_\d+)\)", r"(held_\1)", group.text())

    def axes(name, known):
        return [item.strip() for item in known[name].items if isinstance(item, str) and "index" in item]

    # Data inputs only: clocks, resets and outputs keep their free arcs
    inputs = [name for name, (_, group) in free_pins.items()
              if group.attribute("direction") == "input" and group.attribute("clock") != "true"
              and name not in args.reset]
    changed = 0
    for name in inputs:
        parent, free = free_pins[name]
        held = held_pins[name][1]
        if args.rule == "held":
            changed += re.sub(r"\(template_\d+\)", "()", held.text()) != re.sub(r"\(template_\d+\)", "()", free.text())
            parent.items[parent.items.index(free)] = from_held(held)
            continue

        free_checks, held_checks = checks(free), checks(held)
        tightened = False
        for key, held_timing in held_checks.items():
            if key not in free_checks:
                free.items.append(from_held(held_timing))
                tightened = True
                continue
            free_tables = {table.head.split("(")[0]: table for table in free_checks[key].groups()}
            for held_table in held_timing.groups():
                kind, name_held = re.match(r"(\w+)\((\S+)\)", held_table.head).groups()
                if kind not in free_tables:
                    fail(f"{name}: the free {key[1]} check has no {kind}")
                free_table = free_tables[kind]
                name_free = re.match(r"\w+\((\S+)\)", free_table.head).group(1)
                if axes(name_free, free_templates) != axes(name_held, held_templates):
                    fail(f"{name}: the {key[1]} {kind} tables have other axes when held")
                ours, theirs = values(free_table), values(held_table)
                if len(ours) != len(theirs):
                    fail(f"{name}: the {key[1]} {kind} tables differ in size")
                larger = [mine if float(mine) >= float(other) else other for mine, other in zip(ours, theirs)]
                if larger != ours:
                    tightened = True
                    text = "".join(item for item in free_table.items if isinstance(item, str))
                    count = iter(larger)
                    body = re.sub(r"[-+0-9.eE]+", lambda _: next(count),
                                  re.search(r"values\s*\((.*?)\)\s*;", text, re.S).group(1))
                    free_table.items = [re.sub(r"values\s*\((.*?)\)\s*;", lambda _: f"values({body});", text,
                                               count=1, flags=re.S)]
        changed += tightened

    last = max(index for index, item in enumerate(free_library.items)
               if isinstance(item, Group) and item.head.startswith("lu_table_template"))
    free_library.items[last + 1:last + 1] = [
        re.sub(r"\((template_\d+)\)", r"(held_\1)", held_templates[name].text())
        for name in sorted(used, key=lambda text: int(text.split("_")[1]))]

    with open(args.out, "w") as handle:
        handle.write(free_root.text())
    print(f"held_checks: {len(inputs)} inputs with {' '.join(args.reset)} held, {args.rule} rule, "
          f"{changed} of them changed")


if __name__ == "__main__":
    main()
