#!/usr/bin/env python3
"""Copy of the RTL and model with other tracking offsets for the pilot loop's gear."""

import argparse
import os
import re
import shutil
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")

# file, pattern of the offset's line, and its text with the new value
EDITS = [
    ("rtl/branch/pilot_loop.sv", r"localparam logic \[4:0\] TRACK_OFFSET_{} = 5'd\d+;",
     "localparam logic [4:0] TRACK_OFFSET_{} = 5'd{};"),
    ("model/pilot.py", r"^TRACK_OFFSET_{} = \d+$", "TRACK_OFFSET_{} = {}"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", default=".", help="the folder whose rtl/ and model/ are copied")
    parser.add_argument("--out", required=True, help="folder of the new copy")
    parser.add_argument("--offsets", default="1,2", help="tracking offsets P,I")
    args = parser.parse_args()
    offsets = dict(zip("PI", (int(v) for v in args.offsets.split(","))))
    source = os.path.join(ROOT, args.src)
    target = os.path.join(ROOT, args.out)
    if not os.path.isfile(os.path.join(source, "rtl", "branch", "pilot_loop.sv")):
        print("track_offsets: cannot run: no rtl/branch/pilot_loop.sv in %s" % source)
        return 2

    if os.path.isdir(target):
        shutil.rmtree(target)
    for folder in ("rtl", "model"):
        shutil.copytree(os.path.join(source, folder), os.path.join(target, folder),
                        ignore=shutil.ignore_patterns("__pycache__"))

    for name, pattern, line in EDITS:
        path = os.path.join(target, name)
        with open(path) as f:
            text = f.read()
        for term, value in offsets.items():
            expression = re.compile(pattern.format(term), re.M)
            if len(expression.findall(text)) != 1:
                print("track_offsets: %s: the offset %s is not where expected" % (name, term))
                return 2
            text = expression.sub(line.format(term, value), text)
        with open(path, "w") as f:
            f.write(text)
        print("track_offsets: %s with offsets P +%d, I +%d" % (os.path.join(args.out, name), offsets["P"],
                                                                offsets["I"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
