#!/usr/bin/env python3
"""Writes a copy of a macro's Liberty view with its internal and leakage power taken out.

usage: macro_power_view.py KIT.lib OUT.lib
"""
import re
import sys


def strip_groups(text, name):
    # Each group is removed with its braces balanced, so nested tables go with it.
    out = []
    position = 0
    pattern = re.compile(r"\b" + name + r"\s*\(\s*\)\s*\{")
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        out.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        position = index + 1
        removed += 1
    out.append(text[position:])
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    text, removed = strip_groups(text, "internal_power")
    if not removed:
        sys.exit(f"FAIL: {sys.argv[1]} has no internal_power group")
    text, leakages = re.subn(r"\bcell_leakage_power\s*:\s*[0-9.eE+-]+", "cell_leakage_power : 0", text)
    if not leakages:
        sys.exit(f"FAIL: {sys.argv[1]} has no cell_leakage_power")
    with open(sys.argv[2], "w") as out:
        out.write(text)
    print(f"macro view: {removed} internal power groups and the leakage removed from {sys.argv[1]}")


if __name__ == "__main__":
    main()
