#!/usr/bin/env python3
"""Cells, flops and area of a level by unit, as synthesized and as placed, in reStructuredText."""

import argparse
import collections
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfr")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

# Cells that the layout adds, by the name that each step gives them
ADDED = [
    ("hold cells", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clknet|clkinv|cts|delaybuf|clock_balance)")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|port_buffer_)")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|load_slew|split|wire|max_length|max_cap|place|buffer)\d+$")),
    ("logic rebuilt by repair", re.compile(r"^(remap|clone|gate_clone)\d+")),
]


def read_lef(paths):
    """Size and output pins of every macro in the LEF files."""
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs


def read_netlist(path):
    """Instances of a flat structural netlist: name -> (master, {pin: net})."""
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            pins[pin] = net.strip()
        cells[name.strip().lstrip("\\")] = (master, pins)
    return cells


def read_components(path):
    """Placed instances of a DEF file: name -> master."""
    components = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    return components


def read_nets(path):
    """Connections of a DEF file's signal nets: net -> [(instance, pin)]."""
    nets = {}
    inside = False
    net = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                nets[net] = []
                text = text[2 + len(net):]
            if net is None:
                continue
            head = text.split("+")[0]
            nets[net].extend((inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            if "+" in text or text.endswith(";"):
                net = None
    return nets


def hold_endpoints(def_path, placed, outputs):
    """Hold cells counted at the pin that their chain delays, shared out where a chain forks."""
    nets = read_nets(def_path)
    driven = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            master = placed.get(inst)
            if master and (pin in OUTPUT_PINS or re.sub(r"\[\d+\]$", "", pin) in outputs.get(master, ())):
                driven[inst] = pins
    counts = collections.Counter()
    for name in placed:
        if not ADDED[0][1].match(name):
            continue
        ends = set()
        stack = [name]
        seen = set()
        while stack:
            inst = stack.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for load, pin in driven.get(inst, []):
                if load == inst:
                    continue
                master = placed.get(load)
                if load == "PIN":
                    ends.add("output ports")
                elif ADDED[0][1].match(load) or ADDED[3][1].match(load):
                    stack.append(load)
                elif master.startswith("RM_"):
                    ends.add("SRAM inputs")
                elif FLOP.match(master):
                    ends.add("flop scan inputs" if pin == "SCD" else "flop data inputs")
                else:
                    ends.add("logic inputs")
        for end in ends:
            counts[end] += 1.0 / len(ends)
    return counts


def print_row(values):
    print("\n".join(("   * - " if index == 0 else "     - ") + value for index, value in enumerate(values)).replace(" \n", "\n").rstrip())


def count(value):
    return "{:,}".format(value) if value else ""


def area(value):
    return "{:,.0f}".format(value) if value else ""


def unit_of(name, units):
    best = None
    for prefix in units:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
            if best is None or len(prefix) > len(best):
                best = prefix
    if best:
        return best
    return name.split(".")[0] if "." in name else "ports"


def attribute(cells, units, outputs):
    """Unit of every cell: named cells by prefix, the others by the registers they feed."""
    def is_output(master, pin):
        return pin in OUTPUT_PINS or re.sub(r"\[\d+\]$", "", pin) in outputs.get(master, ())

    driver = {}
    readers = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                driver[net] = name
            else:
                readers[name].append(net)

    label = {}
    for name in cells:
        if not re.match(r"^_\d+_$", name):
            label[name] = unit_of(name, units)

    # nearest registers first, the majority where several are equally near
    frontier = list(label)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for net in readers[name]:
                source = driver.get(net)
                if source and source not in label:
                    votes[source][label[name]] += 1
        frontier = []
        for source, counter in votes.items():
            label[source] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier.append(source)
    for name in cells:
        label.setdefault(name, "ports")
    return label


def category(name, master):
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return "fill"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    for label, pattern in ADDED:
        if pattern.match(name):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="netlist as synthesized")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--unit", action="append", default=[], help="PREFIX=description")
    parser.add_argument("--run", default="", help="run name for the caption")
    parser.add_argument("--plan", type=int, default=0, help="planned cells of the level")
    parser.add_argument("--holds", action="store_true", help="also count hold cells by the pin they delay")
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    units = collections.OrderedDict(item.split("=", 1) for item in args.unit)
    cells = read_netlist(args.synth)
    label = attribute(cells, units, outputs)
    placed = read_components(args.def_file)
    if not cells or not placed:
        sys.exit("no cells read from %s" % (args.def_file if cells else args.synth))
    missing = sorted({master for master in list(placed.values()) + [m for m, _ in cells.values()] if master not in sizes})
    if missing:
        sys.exit("no LEF size for " + ", ".join(missing[:5]))

    rows = collections.OrderedDict()

    def row(key):
        return rows.setdefault(key, collections.Counter())

    for name, (master, _) in cells.items():
        key = label[name] if master.startswith("sg13g2") else "macros"
        entry = row(key)
        entry["synth_cells"] += 1
        entry["synth_flops"] += bool(FLOP.match(master))
        entry["synth_area"] += sizes[master]

    for name, master in placed.items():
        kind = category(name, master)
        if not master.startswith("sg13g2"):
            key = "macros"
        elif kind:
            key = kind
        elif name in label:
            key = label[name]
        else:
            key = "other added cells"
        entry = row(key)
        entry["placed_cells"] += 1
        entry["placed_flops"] += bool(FLOP.match(master))
        entry["placed_area"] += sizes[master]

    order = [key for key in units] + sorted(k for k in rows if k not in units and k not in
                                            [label for label, _ in ADDED] + ["tie cells", "macros", "fill", "antenna diodes", "other added cells", "ports"])
    order += ["ports", "tie cells"] + [label for label, _ in ADDED] + ["other added cells", "macros", "fill", "antenna diodes"]
    names = dict(units)
    names.update({"ports": "port registers and glue at the level's top", "macros": "SRAMs or partitions"})

    print(".. list-table:: %s" % (args.run and "Cells by unit (%s)" % args.run))
    print("   :header-rows: 1\n")
    header = ["unit", "flops", "cells as synthesized", "area (um2)", "cells as placed", "area (um2)"]
    print_row(header)
    total = collections.Counter()
    for key in order:
        if key not in rows:
            continue
        entry = rows[key]
        title = "``%s`` %s" % (key, names[key]) if key in units else names.get(key, key)
        if key not in ("macros", "fill", "antenna diodes"):
            total.update(entry)
        values = [title, count(entry["placed_flops"] or entry["synth_flops"]), count(entry["synth_cells"]),
                  area(entry["synth_area"]), count(entry["placed_cells"]), area(entry["placed_area"])]
        print_row(values)
    values = ["standard cells in all", count(total["placed_flops"]), count(total["synth_cells"]),
              area(total["synth_area"]), count(total["placed_cells"]), area(total["placed_area"])]
    print_row(values)
    if args.plan:
        print_row(["planned, as placed", "", "", "", "{:,}".format(args.plan), ""])

    if args.holds:
        counts = hold_endpoints(args.def_file, placed, outputs)
        print("\n.. list-table:: Hold cells by the pin they delay%s" % (args.run and " (%s)" % args.run))
        print("   :header-rows: 1\n")
        print_row(["pin", "hold cells"])
        for end, share in sorted(counts.items(), key=lambda item: -item[1]):
            print_row([end, "{:,}".format(round(share))])


if __name__ == "__main__":
    main()
