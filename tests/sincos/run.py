#!/usr/bin/env python3
"""Build and run the sincos_gen bench in Verilator: all phases bit-exact, then a broken spacing that must fail."""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import pilot  # noqa: E402

OUT = os.path.join(ROOT, "build", "checks", "sincos")
SOURCES = ["rtl/common/vfe_pkg.sv", "rtl/common/sincos_gen.sv", "tests/sincos/sincos_tb.sv"]


def main():
    os.makedirs(OUT, exist_ok=True)

    # model table, one line per phase: cos then sin, 16 bits each
    table = os.path.join(OUT, "sincos_table.hex")
    with open(table, "w") as handle:
        for cos, sin in zip(pilot.COS_TABLE, pilot.SIN_TABLE):
            handle.write("%04x%04x\n" % (int(cos) & 0xFFFF, int(sin) & 0xFFFF))

    build = os.path.join(OUT, "obj")
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-j", "3",
                    "--top-module", "sincos_tb", "--Mdir", build] + SOURCES, cwd=ROOT, check=True,
                   stdout=subprocess.DEVNULL)
    binary = os.path.join(build, "Vsincos_tb")

    good = subprocess.run([binary, "+table=" + table], capture_output=True, text=True)
    verdict = [line for line in good.stdout.splitlines() if line.startswith("SINCOS")]
    print(verdict[0] if verdict else "no verdict")
    if good.returncode != 0 or not verdict or "SINCOS PASS" not in verdict[0]:
        print(good.stdout[-2000:] + good.stderr[-2000:])
        sys.exit("sincos bench failed")

    # one input one cycle after the last must trip the stage assertion
    bad = subprocess.run([binary, "+table=" + table, "+collide=1000", "+verilator+error+limit+20"],
                         capture_output=True, text=True)
    text = bad.stdout + bad.stderr
    messages = [line.strip() for line in text.splitlines() if "Assertion failed" in line]
    if bad.returncode == 0 or not any("two samples" in line for line in messages) \
            or not any("one cycle after the last" in line for line in messages):
        print(text[-2000:])
        sys.exit("sincos bench passed a spacing of 1 cycle")
    print("spacing of 1 cycle rejected:")
    print("\n".join(messages))


if __name__ == "__main__":
    main()
