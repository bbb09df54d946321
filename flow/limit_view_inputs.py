#!/usr/bin/env python3
"""Give every input pin of a block's Liberty timing view a max_transition.

    limit_view_inputs.py LIMIT_PS IN.lib OUT.lib

write_timing_model writes a block's view with no limit on its inputs, so nothing that times the top with it sees
the edge that a top net brings to a block pin (the fifth ECO round's broadcast nets reached the bank's pins with
up to 1.22 ns at SS). With the limit, the top's repairs hold those nets to it and sign-off's electrical check
judges them. The line is put right after each 'direction : input;', with its indent. The view must be in ps, and
the script fails if it finds no input pin or a pin that already has a limit. OUT is written beside its target
and renamed, and left alone when its content would not change.
"""
import os
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    limit, source, target = sys.argv[1:]
    try:
        value = float(limit)
    except ValueError:
        sys.exit(f"limit_view_inputs: the limit '{limit}' is not a number of ps")
    if value <= 0:
        sys.exit(f"limit_view_inputs: the limit must be positive, not {limit}")
    with open(source) as file:
        text = file.read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"limit_view_inputs: {source} is not in ps")
    if "max_transition" in text:
        sys.exit(f"limit_view_inputs: {source} already has a max_transition")
    text, count = re.subn(r"\n([ \t]*)direction : input;",
                          lambda m: f"{m.group(0)}\n{m.group(1)}max_transition : {limit};", text)
    if count == 0:
        sys.exit(f"limit_view_inputs: {source} has no input pin")
    if os.path.exists(target):
        with open(target) as file:
            if file.read() == text:
                print(f"limit_view_inputs: {target} unchanged, {count} input pins at {limit} ps")
                return
    with open(target + ".new", "w") as file:
        file.write(text)
    os.replace(target + ".new", target)
    print(f"limit_view_inputs: wrote {target}, {count} input pins at {limit} ps")


if __name__ == "__main__":
    main()
