#!/usr/bin/env python3
"""Run each unit bench on a copy of its RTL with a broken schedule; every bench must fail."""

import os
import subprocess
import sys

# bench, RTL file, text, its broken form, what the break does
BREAKS = [
    ("sincos", "rtl/common/sincos_gen.sv",
     "second <= {6{age[2 + 2 * s]}};", "second <= {6{age[1 + 2 * s]}};",
     "each stage's step bit one cycle early, so its first cycle reads its own register"),
]


def main():
    only = sys.argv[1:]
    failures = 0
    for number, (bench, path, text, broken, what) in enumerate(BREAKS):
        name = f"{bench}-{number}"
        if only and bench not in only and name not in only:
            continue
        with open(path) as handle:
            source = handle.read()
        if source.count(text) != 1:
            print(f"negative {name}: cannot run, the text to break is not in {path} exactly once")
            failures += 1
            continue
        folder = os.path.join("build", "unit", "broken", name)
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(source.replace(text, broken))
        run = subprocess.run(["make", "--no-print-directory", f"unit-{bench}", f"UNIT_DIR={folder}",
                              f"UNIT_SWAP={path}={copy}"], capture_output=True, text=True)
        verdict = [line for line in run.stdout.splitlines() if line.startswith(f"unit {bench}:")]
        caught = run.returncode != 0 and verdict and "FAIL" in verdict[-1]
        first = next((line for line in run.stdout.splitlines() if line.startswith(f"{bench}: cycle")
                      or "ERROR" in line), "")
        print(f"negative {name}: {'caught' if caught else 'NOT CAUGHT'} ({what}) {first.strip()}")
        if not caught:
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
