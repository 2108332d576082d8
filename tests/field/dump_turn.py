#!/usr/bin/env python3
"""Worst blocks and output turn of field runs dumped with +dump_field, from benches without the loop probe."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import field_probe  # noqa: E402
import level_clip  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LOG", "NAME", "CASES"),
                        help="a field run's log, its name (such as field_fast.high) and its case folder")
    parser.add_argument("--field", type=int, default=3)
    parser.add_argument("--period-ns", type=float, default=7.742)
    args = parser.parse_args()

    failed = []
    print("field %d: run | worst block rx0, rx1 | blocks over %.2f | turn rx0, rx1 (degrees rms) | verdict"
          % (args.field, level_clip.BOUND))
    for log, name, cases in args.run:
        if not os.path.isfile(log):
            failed.append("%s: no log %s" % (name, log))
            continue
        run = field_probe.Run(log, name, cases, args.period_ns, need_probe=False)
        worst, over, turn = [], [], []
        for rx in range(2):
            blocks = field_probe.block_residuals(run, rx, args.field)
            if blocks is None:
                failed.append("%s: no dump of rx%d field %d (+dump_field=%d)" % (name, rx, args.field, args.field))
                break
            residual = np.array([b[1] for b in blocks])
            worst.append(residual.max())
            over.append(int(np.sum(residual > level_clip.BOUND)))
            jitter = level_clip.phase_jitter(*level_clip.symbol_errors(run, rx, args.field))
            turn.append(np.degrees(jitter["turn"]))
        if len(turn) < 2:
            continue
        if run.verdict is None:
            failed.append("%s: no verdict in %s" % (name, log))
        print("%-20s | %.3f, %.3f | %d, %d | %.1f, %.1f | %s" % (
            name, worst[0], worst[1], over[0], over[1], turn[0], turn[1], run.verdict or "no verdict"))
    for line in failed:
        print("failed: " + line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
