#!/usr/bin/env python3
"""Outlines of the branch partition and the top from the cell area that placement starts from."""

import argparse
import math
import os
import re
import sys

# grids of the kit and the floorplan
SITE = 0.48
ROW = 3.78
PATTERN = 1.68
EPSILON = 1e-6

# branch: SRAM strip along the inner edge, logic above it
SRAMS = [("RM_IHPSG13_1P_256x32_c2_bm_bist", 416.64), ("RM_IHPSG13_1P_256x32_c2_bm_bist", 416.64),
         ("RM_IHPSG13_1P_512x64_c2_bm_bist", 784.48)]
SRAM_GAP = 10.0
SIDE_MARGIN = 4.8
BOTTOM_MARGIN = 7.56
TOP_MARGIN = 6.0

# top: two rows of two partitions, edge strips north and south, the top's logic in an east strip
EDGE_STRIP = 80.64
ROW_CHANNEL = 10.08
COLUMN_CHANNEL = 9.6
MARGIN_X = 10.08
MARGIN_Y = 11.34
LEAST_EAST_STRIP = 200.0


def scan_twins():
    """Flop and scan twin pairs, as the floorplan's scan swap reads them."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts", "scan_twins.tcl")
    return dict(re.findall(r"^\s*(sg13g2_\w+)\s+(sg13g2_\w+)\s*$", open(path).read(), re.M))


def lef_cells(lefs):
    """Area of each LEF macro, and the macros with a signal output and no signal input (tie cells)."""
    sizes = {}
    ties = set()
    for lef in lefs:
        macro = pin = None
        directions = set()
        with open(lef) as text:
            for line in text:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    directions = set()
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:1] == ["PIN"]:
                    pin, direction, supply = words[1], None, False
                elif pin and words[:1] == ["DIRECTION"]:
                    direction = words[1]
                elif pin and words[:1] == ["USE"]:
                    supply = words[1] in ("POWER", "GROUND")
                elif pin and words == ["END", pin]:
                    if not supply:
                        directions.add(direction)
                    pin = None
                elif macro and words == ["END", macro]:
                    if directions == {"OUTPUT"}:
                        ties.add(macro)
                    macro = None
    return sizes, ties


def up(value, step):
    return math.ceil(value / step - EPSILON) * step


def report_area(path, lefs, partition=None):
    """Cell area of a synthesis report, less the partitions it places, with each flop grown by
    the LEF difference to its scan twin."""
    twins = scan_twins()
    sizes, _ = lef_cells(lefs)
    total = None
    partitions = 0.0
    scan = 0.0
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 3 and words[2] == "cells" and total is None:
                total = float(words[1])
            elif len(words) == 2 and words[0] == "area":
                total = float(words[1])
            elif partition and len(words) == 3 and words[2] == partition:
                partitions += float(words[1])
            elif len(words) == 3 and words[2] in twins:
                flop, twin = words[2], twins[words[2]]
                if flop not in sizes or twin not in sizes:
                    sys.exit("no LEF size for %s or %s (give --lef)" % (flop, twin))
                scan += int(words[0]) * (sizes[twin] - sizes[flop])
    if total is None:
        sys.exit("no cell area in " + path)
    return total - partitions + scan


def netlist_area(path, lefs, partition=None):
    """Cell area of a netlist counted from the LEF sizes as placement starts from it, as the flow's
    outline step counts it: each flop at its scan twin, and one tie cell for each load of a tie."""
    twins = scan_twins()
    sizes, ties = lef_cells(lefs)
    instances = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\((.*?)\);", open(path).read(), re.M | re.S)
    connections = "\n".join(body for _, body in instances)
    area = 0.0
    missing = set()
    for master, body in instances:
        if master in ("module", "input", "output", "wire", "assign", "inout") or master == partition:
            continue
        copies = 1
        if master in ties:
            copies = 0
            for net in re.findall(r"\.\w+\(\s*(\S+?)\s*\)", body):
                copies += len(re.findall(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])", connections)) - 1
        master = twins.get(master, master)
        if master in sizes:
            area += copies * sizes[master]
        else:
            missing.add(master)
    if missing:
        sys.exit("no LEF size for " + ", ".join(sorted(missing)[:5]))
    return area


def branch_outline(area, utilization):
    widths = [width for _, width in SRAMS]
    core_width = up(sum(widths) + 2 * SRAM_GAP, SITE)
    rows = int(round(area / utilization / core_width / ROW))
    core_height = rows * ROW
    die_width = core_width + 2 * SIDE_MARGIN
    die_height = up(BOTTOM_MARGIN + core_height + TOP_MARGIN, PATTERN)
    core = (SIDE_MARGIN, BOTTOM_MARGIN, SIDE_MARGIN + core_width, BOTTOM_MARGIN + core_height)

    # SRAMs mirrored (MX) on the core's lower edge, the gaps shared out on the site grid
    gap = math.floor((core_width - sum(widths)) / (len(widths) - 1) / SITE) * SITE
    places = []
    x = core[0]
    for name, width in SRAMS:
        places.append((name, x, core[1], "MX"))
        x += width + gap
    return {"die": (0.0, 0.0, die_width, die_height), "core": core, "rows": rows,
            "utilization": area / (core_width * core_height), "macros": places}


def top_outline(area, partition, strip_density):
    width, height = partition
    south_row = up(MARGIN_Y + EDGE_STRIP, PATTERN)
    north_row = south_row + height + ROW_CHANNEL
    core_top = up(north_row + height + EDGE_STRIP - MARGIN_Y, ROW) + MARGIN_Y
    die_height = up(core_top + MARGIN_Y, PATTERN)

    columns = 2 * width + COLUMN_CHANNEL
    edge_area = 2 * EDGE_STRIP * columns
    east_width = max(LEAST_EAST_STRIP, (area / strip_density - edge_area) / (core_top - MARGIN_Y))
    east_width = up(east_width, SITE)
    die_width = up(2 * MARGIN_X + columns + east_width, SITE)

    west = MARGIN_X
    east = MARGIN_X + width + COLUMN_CHANNEL
    places = [("u_branch0", west, north_row, "R0"), ("u_branch1", east, north_row, "R0"),
              ("u_branch2", west, south_row, "MX"), ("u_branch3", east, south_row, "MX")]
    return {"die": (0.0, 0.0, die_width, die_height), "core": (MARGIN_X, MARGIN_Y, die_width - MARGIN_X, core_top),
            "east_strip": east_width, "macros": places}


def show(level, area, outline):
    die = outline["die"]
    core = outline["core"]
    print("%s: cells %.0f um2" % (level, area))
    print("  DIE_AREA = %.3f %.3f %.3f %.3f  (%.2f x %.2f um, %.0f um2)" %
          (die + (die[2], die[3], die[2] * die[3])))
    print("  CORE_AREA = %.3f %.3f %.3f %.3f" % core)
    if "rows" in outline:
        print("  rows %d, starting utilization %.1f%%" % (outline["rows"], 100 * outline["utilization"]))
    if "east_strip" in outline:
        print("  east strip %.2f um wide" % outline["east_strip"])
    for name, x, y, orientation in outline["macros"]:
        print("  %-34s at %.2f %.2f %s" % (name, x, y, orientation))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--branch-report", help="synthesis cell report of vfe_branch")
    parser.add_argument("--branch-netlist", help="synthesized netlist of vfe_branch, counted with --lef")
    parser.add_argument("--branch-area", type=float, help="cell and SRAM area of vfe_branch with scan flops, um2")
    parser.add_argument("--top-report", help="synthesis cell report of vfe_top")
    parser.add_argument("--top-netlist", help="synthesized netlist of vfe_top, counted with --lef")
    parser.add_argument("--top-area", type=float, help="the top's own cell area with scan flops, partitions aside, um2")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and SRAM LEFs for the netlists")
    parser.add_argument("--utilization", type=float, default=0.62, help="starting utilization of the partition")
    parser.add_argument("--strip-density", type=float, default=0.38, help="the top's cells over its three strips")
    args = parser.parse_args()

    if args.branch_area:
        branch_area = args.branch_area
    elif args.branch_netlist:
        branch_area = netlist_area(args.branch_netlist, args.lef)
    elif args.branch_report:
        branch_area = report_area(args.branch_report, args.lef)
    else:
        sys.exit("give the branch's area, netlist or report")
    branch = branch_outline(branch_area, args.utilization)
    show("vfe_branch", branch_area, branch)

    top_area = args.top_area
    if top_area is None and args.top_netlist:
        top_area = netlist_area(args.top_netlist, args.lef, "vfe_branch")
    elif top_area is None and args.top_report:
        top_area = report_area(args.top_report, args.lef, "vfe_branch")
    if top_area is not None:
        partition = (branch["die"][2], branch["die"][3])
        show("vfe_top", top_area, top_outline(top_area, partition, args.strip_density))


if __name__ == "__main__":
    main()
