#!/usr/bin/env python3
"""Repair buffers and rebuilt gates of a placed or routed level, sorted by cause."""

import argparse
import collections
import math
import re
import sys

REPAIR = re.compile(r"^(rebuffer|fanout|load_slew|split|wire|max_length|max_cap|place|buffer)\d+$")
REBUILT = re.compile(r"^(remap|clone|gate_clone)\d+")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
FANOUT_LIMIT = 8
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def read_lef(paths):
    """Size, output pins and pin centres of every macro."""
    sizes = {}
    outputs = collections.defaultdict(set)
    pin_centres = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and pin and words[0] == "RECT" and pin not in pin_centres[macro]:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    pin_centres[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs, pin_centres


def read_def(path):
    """Components, pins and signal nets of a DEF file, with each net's routed length."""
    scale = 1000.0
    components = {}
    ports = {}
    nets = {}
    lengths = {}
    die = None
    section = None
    net = None
    port = None
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", text)]
                die = numbers[:4]
            elif re.match(r"^(COMPONENTS|PINS|NETS) ", text):
                section = text.split()[0]
                continue
            elif text.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                words = text.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                location = (float(place.group(1)) / scale, float(place.group(2)) / scale, place.group(3)) if place else None
                components[words[1].replace("\\", "")] = (words[2], location)
            elif section == "PINS":
                if text.startswith("- "):
                    port = text.split()[1].replace("\\", "")
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if port and place:
                    ports[port] = (float(place.group(1)) / scale, float(place.group(2)) / scale)
            elif section == "NETS":
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    nets[net] = []
                    lengths[net] = 0.0
                    text = text[2 + len(text.split()[1]):]
                if net is None:
                    continue
                head = text.split("+")[0] if not text.startswith(("+", "NEW")) else ""
                nets[net].extend((inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                segment = re.search(r"(?:ROUTED|NEW) \S+(?: \d+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)", text)
                if segment:
                    x0, y0, x1, y1 = segment.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    lengths[net] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / scale
                if text.endswith(";"):
                    net = None
    return die, components, ports, nets, lengths


def pin_place(inst, pin, components, ports, sizes, pin_centres):
    """Place of a pin: a port's own place, a block pin's centre, or the cell's centre."""
    if inst == "PIN":
        return ports.get(pin)
    master, location = components.get(inst, (None, None))
    if not location:
        return None
    x, y, orientation = location
    width, height = sizes.get(master, (0.0, 0.0))
    centre = pin_centres.get(master, {}).get(pin)
    if centre is None or width < 50:
        return (x + width / 2, y + height / 2)
    px, py = centre
    flip = ORIENT.get(orientation, "R0")
    if flip in ("MX", "R180"):
        py = height - py
    if flip in ("MY", "R180"):
        px = width - px
    return (x + px, y + py)


def span(points):
    points = [point for point in points if point]
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout to judge")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEFs")
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF of an earlier stage, in flow order")
    parser.add_argument("--reach", type=float, default=0.0, help="wire one repair buffer drives, um (default: measured)")
    parser.add_argument("--csv", help="one row a repair buffer")
    args = parser.parse_args()

    sizes, outputs, pin_centres = read_lef(args.lef)
    die, components, ports, nets, lengths = read_def(args.def_file)
    if not components or not nets:
        sys.exit("no cells or nets read from " + args.def_file)

    # step that first holds each added cell
    first_stage = {}
    for item in args.stage:
        name, path = item.split("=", 1)
        for inst in read_def(path)[1]:
            if (REPAIR.match(inst) or REBUILT.match(inst)) and inst not in first_stage:
                first_stage[inst] = name
    final_name = "final"

    # driver and loads of every net
    def is_output(inst, pin):
        if inst == "PIN":
            return False
        master = components.get(inst, ("", None))[0]
        return pin in OUTPUT_PINS or pin in outputs.get(master, ())

    driver = {}
    loads = collections.defaultdict(list)
    input_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin in ports and net not in driver:
                    driver.setdefault(net, ("PIN", pin))
                continue
            if is_output(inst, pin):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
                if REPAIR.match(inst):
                    input_net[inst] = net
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN" and driver.get(net, (None,))[0] != "PIN":
                loads[net].append((inst, pin))
    input_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "A" and re.match(r"^(input\d+|output\d+|port_buffer_|hold\d+$)", inst):
                input_of[inst] = net
    output_net = {}
    for net, (inst, pin) in driver.items():
        if REPAIR.match(inst):
            output_net[inst] = net

    # partitions and strips
    blocks = {name: (master, location) for name, (master, location) in components.items()
              if location and sizes.get(master, (0, 0))[0] > 200}
    block_boxes = []
    for name, (master, (x, y, _)) in blocks.items():
        width, height = sizes[master]
        block_boxes.append((x, y, x + width, y + height))
    rows_x1 = max(box[2] for box in block_boxes) if block_boxes else 0
    rows_y0 = min(box[1] for box in block_boxes) if block_boxes else 0
    rows_y1 = max(box[3] for box in block_boxes) if block_boxes else 0

    def region(point):
        if not point or not block_boxes:
            return "core"
        x, y = point
        if x > rows_x1:
            return "east strip"
        if y > rows_y1:
            return "north strip"
        if y < rows_y0:
            return "south strip"
        return "channels"

    def place_of(inst, pin):
        return pin_place(inst, pin, components, ports, sizes, pin_centres)

    # trees: from a net whose driver is no repair buffer, down through repair buffers
    trees = []
    for net, (root, root_pin) in driver.items():
        if REPAIR.match(root):
            continue
        buffers = []
        sinks = []
        stack = [net]
        while stack:
            current = stack.pop()
            for inst, pin in loads.get(current, []):
                if REPAIR.match(inst) and inst in output_net:
                    buffers.append(inst)
                    stack.append(output_net[inst])
                else:
                    sinks.append((inst, pin))
        if not buffers:
            continue
        trees.append((net, root, root_pin, buffers, sinks))

    # reach of one buffered stage, from the chains on nets with a single sink
    reach = args.reach
    if not reach:
        ratios = []
        for net, root, root_pin, buffers, sinks in trees:
            if len(sinks) == 1:
                length = span([place_of(root, root_pin), place_of(*sinks[0])])
                if length > 200:
                    ratios.append(length / len(buffers))
        ratios.sort()
        reach = ratios[len(ratios) // 2] if ratios else 500.0

    # A port buffer or a hold cell ahead of a tree stands for the net that drives it.
    PASS = re.compile(r"^(input\d+|output\d+|port_buffer_|hold\d+$)")

    def origin(root, root_pin):
        seen = 0
        while root != "PIN" and PASS.match(root) and seen < 20:
            net = next((net for net, pins in nets.items() if (root, "A") in pins), None) if root not in input_of else input_of[root]
            if not net or net not in driver:
                break
            root, root_pin = driver[net]
            seen += 1
        return root, root_pin

    def root_kind(root, root_pin, sinks):
        root, root_pin = origin(root, root_pin)
        if root == "PIN":
            return "port " + root_pin
        master = components.get(root, ("", None))[0]
        if root in blocks:
            return "partition pin"
        if "reset_sync" in root:
            return "reset synchronizer"
        if re.match(r"^sg13g2_s?dfr", master):
            return "register"
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            return "tie cell"
        return "gate"

    rows = []
    for net, root, root_pin, buffers, sinks in trees:
        places = [place_of(root, root_pin)] + [place_of(inst, pin) for inst, pin in sinks]
        length = span(places)
        count = len(sinks)
        to_partitions = sum(1 for inst, _ in sinks if inst in blocks) + (root in blocks)
        kind = root_kind(root, root_pin, sinks)
        fanout_need = max(0, math.ceil((count - FANOUT_LIMIT) / (FANOUT_LIMIT - 1)))
        wire_need = max(0, math.ceil(length / reach) - 1)
        if fanout_need and wire_need:
            wire_need = max(0, wire_need - fanout_need)
        # the floor of each tree first, then what setup repair or the slew and load limits added
        order = sorted(buffers, key=lambda name: (first_stage.get(name, final_name) != "resized", name))
        for index, name in enumerate(order):
            stage = first_stage.get(name, final_name)
            if index < fanout_need:
                cause = "fanout"
            elif index < fanout_need + wire_need:
                cause = "strip wires" if to_partitions or kind.startswith("port") or length > 1000 else "local wires"
            elif re.match(r"^(rebuffer|split)", name) or stage in ("floorplan", "clock tree", "global route timing"):
                cause = "setup"
            else:
                cause = "slew and load"
            master, location = components[name]
            point = (location[0], location[1]) if location else None
            rows.append((name, master, stage, cause, kind, net, count, round(length), to_partitions,
                         region(point), round(lengths.get(output_net.get(name, ""), 0.0))))

    rebuilt = [(name, first_stage.get(name, final_name), region(components[name][1][:2] if components[name][1] else None))
               for name in components if REBUILT.match(name)]

    print("repair buffers %d in %d trees, rebuilt gates %d; reach of a buffered stage %.0f um" %
          (len(rows), len(trees), len(rebuilt), reach))

    def table(title, key):
        counter = collections.Counter(key(row) for row in rows)
        print("\n" + title)
        for value, number in counter.most_common():
            print("  %6d  %s" % (number, value))

    table("by cause", lambda row: row[3])
    table("by cause and driver", lambda row: "%s, %s" % (row[3], row[4]))
    table("by step", lambda row: row[2])
    table("by step and name", lambda row: "%s, %s" % (row[2], re.sub(r"\d+$", "", row[0])))
    table("by cause and place", lambda row: "%s, %s" % (row[3], row[9]))
    table("trees into or out of partitions, by cause", lambda row: row[3] if row[8] else "(none)")

    print("\nlargest trees")
    per_tree = collections.Counter(row[5] for row in rows)
    for root, number in per_tree.most_common(12):
        sample = next(row for row in rows if row[5] == root)
        floor = max(0, math.ceil((sample[6] - FANOUT_LIMIT) / (FANOUT_LIMIT - 1)))
        print("  %5d buffers  net %-40s %-20s sinks %5d  span %6d um  fanout floor %4d" %
              (number, root, sample[4], sample[6], sample[7], floor))

    print("\nrebuilt gates by step")
    for value, number in collections.Counter(item[1] for item in rebuilt).most_common():
        print("  %6d  %s" % (number, value))
    print("rebuilt gates by place")
    for value, number in collections.Counter(item[2] for item in rebuilt).most_common():
        print("  %6d  %s" % (number, value))

    if args.csv:
        with open(args.csv, "w") as out:
            out.write("buffer,cell,step,cause,driver_kind,driver,sinks,span_um,partition_pins,place,net_um\n")
            for row in rows:
                out.write(",".join(str(value) for value in row) + "\n")


if __name__ == "__main__":
    main()
