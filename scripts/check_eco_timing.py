#!/usr/bin/env python3
"""The ECO stage's final timing summary of one level, held against the open items of signoff/pending.

Exit 0 when every miss is listed, 1 when one is not or a figure is missing.
"""

import argparse
import os
import sys

from check_flow import listed, read_pending

PAIRS = [("slow", "func"), ("fast", "func"), ("slow", "shift"), ("fast", "shift")]
CHECKS = ["setup", "hold", "design"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("summary", help="TIMING CORNER MODE CHECK FIGURE FIGURE lines")
    args = parser.parse_args()
    for path in (args.pending, args.summary):
        if not os.path.exists(path):
            print(f"ECO cannot judge: {path} is missing")
            sys.exit(1)

    pending = read_pending(args.pending)
    figures = set()
    failed = False
    for line in open(args.summary):
        fields = line.split()
        if not fields or fields[0] != "TIMING":
            continue
        corner, mode, check, first, second = fields[1:6]
        figures.add((corner, mode, check))
        if check in ("setup", "hold"):
            miss = float(first) < 0
        else:
            miss = check == "design" and float(first) + float(second) > 0
        if not miss:
            continue

        # a miss is named LEVEL_eco_CORNER_MODE_CHECK, as vfe_top_eco_fast_shift_hold
        name = f"{args.level}_eco_{corner}_{mode}_{check}"
        known = listed(name, pending)
        print(f"ECO MISS {name} {first} {second} {'PENDING' if known else 'FAIL'}")
        failed = failed or not known

    for corner, mode in PAIRS:
        for check in CHECKS:
            if (corner, mode, check) not in figures:
                print(f"ECO no figure for {corner} {mode} {check}")
                failed = True
    print(f"ECO final timing of {args.level}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
