#!/usr/bin/env python3
"""Frozen table of the change's sign-off configuration, from the cells that the change removed."""

import argparse
import re
from pathlib import Path

BEGIN = "# FROZEN LAYOUT (written by scripts/eco_frozen.py; edit the script, not this table)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="cells that the change removed, one a line")
    parser.add_argument("--patch", required=True, help="the change's patch, for its added registers")
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    removed = sorted(line.strip() for line in Path(args.removed).read_text().splitlines() if line.strip())
    added = sorted(line.split()[2] for line in Path(args.patch).read_text().splitlines() if line.startswith("added "))
    if not removed or not added:
        raise SystemExit("FAIL eco frozen: no removed cell or no added register")
    names = ", ".join(f'"{name}"' for name in added + removed)
    table = f'''{BEGIN}
# The start is the top's routed layout as the build makes it. The power mesh's own layers hold no
# signal wire, so they must be unchanged. The exceptions are the {len(added)} added flops, which join
# the clock tree as new sinks, and the {len(removed)} gates of the old cones that the change left dead
# and removed.
[frozen]
start = "build/cpr/final/cpr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [{names}]
reason = "the loop hold's new flops are new clock sinks, and the gates that only fed the changed registers' old next-state logic were removed (plan, Loop hold)"
'''
    config = Path(args.config).read_text()
    start = config.find(BEGIN)
    if start < 0:
        raise SystemExit(f"FAIL eco frozen: no frozen section in {args.config}")
    end = config.find("\n[[", start)
    rest = config[end:] if end >= 0 else "\n"
    Path(args.config).write_text(config[:start] + table + rest)
    print(f"eco frozen: {len(added)} added flops and {len(removed)} removed cells listed")


if __name__ == "__main__":
    main()
