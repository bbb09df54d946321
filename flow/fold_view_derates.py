#!/usr/bin/env python3
"""Add the derated share of a block's own paths to the input constraints of its Liberty timing view.

    fold_view_derates.py DERATES IN.lib OUT.lib

DERATES is written by flow/view_derates.tcl in the same session as the view: one line for each data input, with
the pin name and the setup and hold slack (ps) that the SDC's derates take from the block's paths behind that pin.
write_timing_model leaves the derates out, so each pin's setup_rising constraints are raised by its setup share
and its hold_rising constraints by its hold share. The view must be in ps. The script fails on a pin that the view
does not have, on a pin with no constraint to raise, and on a line it cannot read. OUT is written beside its
target and renamed, and left alone when its content would not change.
"""
import os
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def read_shares(path):
    shares = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            try:
                name, setup, hold = fields[0], float(fields[1]), float(fields[2])
            except (IndexError, ValueError):
                sys.exit(f"fold_view_derates: {path}:{number}: cannot read '{line.strip()}'")
            if len(fields) != 3 or setup < 0 or hold < 0:
                sys.exit(f"fold_view_derates: {path}:{number}: cannot read '{line.strip()}'")
            shares[name] = (setup, hold)
    if not shares:
        sys.exit(f"fold_view_derates: {path} has no pin")
    return shares


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("fold_view_derates: unbalanced braces in the view")


def shift_values(group, delta):
    """Add delta to every number inside the values(...) lists of a timing group."""
    def shift_list(match):
        return NUMBER.sub(lambda m: f"{float(m.group(0)) + delta:.7g}", match.group(0))
    return re.subn(r'values\s*\((?:[^()]*)\)', shift_list, group)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    derates, source, target = sys.argv[1:]
    shares = read_shares(derates)
    with open(source) as file:
        text = file.read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"fold_view_derates: {source} is not in ps")

    pieces = []
    done = set()
    position = 0
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        if match.start() < position:
            continue
        name = match.group(1).replace("\\", "")
        if name not in shares:
            continue
        end = group_end(text, match.start())
        block = text[match.start():end]
        setup, hold = shares[name]
        raised = 0
        out = []
        last = 0
        for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', block):
            timing_end = group_end(block, timing.start())
            group = block[timing.start():timing_end]
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', group)
            delta = None
            if kind and kind.group(1) == "setup_rising":
                delta = setup
            elif kind and kind.group(1) == "hold_rising":
                delta = hold
            if delta is not None:
                group, count = shift_values(group, delta)
                if count == 0:
                    sys.exit(f"fold_view_derates: pin {name} has a {kind.group(1)} group without values")
                raised += 1
            out.append(block[last:timing.start()])
            out.append(group)
            last = timing_end
        out.append(block[last:])
        if raised == 0:
            sys.exit(f"fold_view_derates: pin {name} has no setup or hold constraint to raise")
        if name in done:
            sys.exit(f"fold_view_derates: pin {name} appears twice in {source}")
        done.add(name)
        pieces.append(text[position:match.start()])
        pieces.append("".join(out))
        position = end
    pieces.append(text[position:])
    missing = sorted(set(shares) - done)
    if missing:
        sys.exit(f"fold_view_derates: {source} has no pin {missing[0]} ({len(missing)} missing)")
    text = "".join(pieces)

    if os.path.exists(target):
        with open(target) as file:
            if file.read() == text:
                print(f"fold_view_derates: {target} unchanged, {len(done)} pins")
                return
    with open(target + ".new", "w") as file:
        file.write(text)
    os.replace(target + ".new", target)
    worst = max(setup for setup, _ in shares.values())
    print(f"fold_view_derates: wrote {target}, {len(done)} pins raised (worst setup share {worst:.1f} ps)")


if __name__ == "__main__":
    main()
