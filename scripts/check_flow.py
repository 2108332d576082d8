#!/usr/bin/env python3
"""Flow checks of one level's latest layout, held against the open items of signoff/pending.

Exit 0 when every non-zero item is listed, 1 when one is not, 2 when the check cannot run.
"""

import argparse
import json
import os
import re
import subprocess
import sys

# stages in the flow's order
STAGES = ["2_floorplan", "3_place", "3_6_place_repair", "4_cts", "5_route", "6_final"]
ROUTED = {"5_route", "6_final"}
CLOCK_TREE = {"4_cts", "5_route", "6_final"}


def cannot_run(message):
    print(f"check_flow: cannot run: {message}")
    sys.exit(2)


def latest_stage(results):
    """The last stage in the flow's order whose DEF is no older than the one before it, so that a
    stage left from an earlier run is passed over while the flow runs again."""
    latest = None
    for stage in STAGES:
        path = os.path.join(results, f"{stage}.def")
        if os.path.exists(path) and (latest is None or os.path.getmtime(path) >= latest[1]):
            latest = (stage, os.path.getmtime(path))
    if latest is None:
        cannot_run(f"no stage DEF in {results}")
    return latest[0]


def read_pending(path):
    """Keys of signoff/pending, one row each, '#' starts a comment."""
    keys = []
    if path and os.path.exists(path):
        for line in open(path):
            line = line.split("#", 1)[0].strip()
            if line:
                keys.append(line.split()[0])
    return keys


def listed(key, pending):
    return any(re.fullmatch(re.escape(row).replace(r"\*", ".*"), key) for row in pending)


def sdc_misses(lines):
    """Warnings while the constraints are read: objects that match nothing."""
    misses = []
    inside = False
    for line in lines:
        if line.startswith("FLOWCHECK-SDC begin"):
            inside = True
        elif line.startswith("FLOWCHECK-SDC end"):
            inside = False
        elif inside and re.search(r"\[WARNING STA-\d+\]|^Warning:", line):
            misses.append(line.strip())
    return misses


def setup_gaps(lines):
    """check_setup findings: unconstrained endpoints, unclocked registers, loops and the like."""
    gaps = []
    inside = False
    for line in lines:
        if line.startswith("FLOWCHECK-SETUP begin"):
            inside = True
        elif line.startswith("FLOWCHECK-SETUP end"):
            inside = False
        elif inside:
            found = re.search(r"There (?:is|are) (\d+) (.*?)\.?$", line.strip())
            if found:
                gaps.append((int(found.group(1)), found.group(2)))
    return gaps


def router_drc(logs, reports):
    """Violations that the detailed router left, from its metrics and its DRC report."""
    count = None
    metrics = os.path.join(logs, "5_2_route.json")
    if os.path.exists(metrics):
        figures = json.load(open(metrics))
        if "detailedroute__route__drc_errors" in figures:
            count = int(figures["detailedroute__route__drc_errors"])
    report = os.path.join(reports, "5_route_drc.rpt")
    if os.path.exists(report):
        markers = sum(1 for line in open(report) if line.lower().startswith("violation type"))
        count = max(count or 0, markers)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow-dir", required=True, help="the level's folder: results, logs, reports")
    parser.add_argument("--stage", help="a stage name; the latest with a DEF by default")
    parser.add_argument("--def", dest="def_file", help="a DEF to check in place of the stage's")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--rc", required=True, help="a Tcl file of set_layer_rc and set_wire_rc")
    parser.add_argument("--rcx-rules", default="", help="extraction rules for a routed stage")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    results = os.path.join(args.flow_dir, "results")
    stage = args.stage or latest_stage(results)
    def_file = args.def_file or os.path.join(results, f"{stage}.def")
    for path in [def_file, args.sdc, args.rc] + args.lefs.split() + args.slow_libs.split() + args.fast_libs.split():
        if not os.path.exists(path):
            cannot_run(f"{path} is missing")
    routed = stage in ROUTED

    environment = dict(os.environ,
                       CHECK_LEFS=args.lefs, CHECK_DEF=def_file, CHECK_SDC=args.sdc,
                       CHECK_SLOW_LIBS=args.slow_libs, CHECK_FAST_LIBS=args.fast_libs, CHECK_RC=args.rc,
                       CHECK_RCX_RULES=args.rcx_rules if routed else "",
                       CHECK_PROPAGATED="1" if stage in CLOCK_TREE else "0",
                       CHECK_ROUTED="1" if routed else "0",
                       CHECK_WORK=os.path.dirname(os.path.abspath(args.log)),
                       PROJECT_ROOT=os.getcwd())
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flow_checks.tcl")
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    with open(args.log, "w") as log:
        run = subprocess.run([args.openroad, "-exit", "-no_init", script], env=environment,
                             stdout=log, stderr=subprocess.STDOUT)
    lines = open(args.log, errors="replace").read().splitlines()
    if run.returncode != 0 or "FLOWCHECK-DONE" not in lines:
        tail = "\n".join(lines[-8:])
        cannot_run(f"the layout tool stopped (exit {run.returncode}), see {args.log}\n{tail}")

    # figures of each item
    items = {}
    details = {}
    gaps = setup_gaps(lines)
    items["unconstrained"] = sum(count for count, _ in gaps)
    details["unconstrained"] = [f"{count} {what}" for count, what in gaps]
    misses = sdc_misses(lines)
    items["sdc"] = len(misses)
    details["sdc"] = misses
    for line in lines:
        found = re.match(r"FLOWCHECK (\w+) (\d+)$", line)
        if found:
            items[found.group(1)] = int(found.group(2))
        found = re.match(r"FLOWCHECK-ITEM (\w+) (.*)$", line)
        if found:
            details.setdefault(found.group(1), []).append(found.group(2))
    slack = {}
    for line in lines:
        found = re.match(r"FLOWCHECK-SLACK (setup|hold) (\S+)$", line)
        if found:
            slack[found.group(1)] = float(found.group(2))
    if set(slack) != {"setup", "hold"}:
        cannot_run(f"no slack figures in {args.log}")
    if routed:
        drc = router_drc(os.path.join(args.flow_dir, "logs"), os.path.join(args.flow_dir, "reports"))
        if drc is None:
            cannot_run(f"no router DRC figure for {stage} in {args.flow_dir}")
        items["router_drc"] = drc

    # judge each item against the open items
    pending = read_pending(args.pending)
    failures = 0
    print(f"check_flow: {args.level} stage {stage} ({def_file})")
    rows = [(name, count, count > 0) for name, count in items.items()]
    rows += [(name, f"{value:+.3f} ns", value < 0) for name, value in slack.items()]
    if not routed:
        print("check_flow: unrouted nets and router DRC not judged before the detailed route")
    for name, figure, bad in rows:
        key = f"{args.level}_flow_{name}"
        if not bad:
            verdict = "ok"
        elif listed(key, pending):
            verdict = "PENDING"
        else:
            verdict = "FAIL"
            failures += 1
        print(f"FLOW {name} {figure} {verdict}")
        if bad:
            for detail in details.get(name, [])[:10]:
                print(f"  {detail}")
        if not bad and listed(key, pending):
            print(f"  note: {key} is listed in {args.pending} but nothing fails under it")

    print(f"check_flow: {'FAIL' if failures else 'PASS'} {args.level}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
