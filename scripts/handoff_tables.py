#!/usr/bin/env python3
"""Pin table and scan description of a hard block, from its final DEF, its functional SDC as
write_sdc expands it port by port, and the chains that tests/scan/trace_chains.py follows."""
import argparse
import csv
import json
import re
import sys


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def read_pins(def_path):
    """Die outline and every port with its direction and shapes, in microns."""
    text = read_text(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise CannotRun(f"{def_path} lacks UNITS, DIEAREA or PINS")
    dbu = int(units.group(1))
    outline = [int(value) / dbu for value in die.groups()]
    pins = []
    for entry in section.group(1).split(";")[:-1]:
        name = re.search(r"^\s*- (\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shapes or not place:
            raise CannotRun(f"port {name.group(1)} has no placed shape in {def_path}")
        if place.group(3) != "N":
            raise CannotRun(f"port {name.group(1)} is placed {place.group(3)}, which this table does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        boxes = [(layer, (x + int(xl)) / dbu, (y + int(yl)) / dbu, (x + int(xh)) / dbu, (y + int(yh)) / dbu)
                 for layer, xl, yl, xh, yh in shapes]
        pins.append({"name": name.group(1), "direction": direction.group(1).lower() if direction else "",
                     "use": use.group(1).lower() if use else "signal", "boxes": boxes})
    if not pins:
        raise CannotRun(f"{def_path} has no port")
    return outline, pins


def side_of(box, outline):
    _, xl, yl, xh, yh = box
    dxl, dyl, dxh, dyh = outline
    sides = [side for side, touches in (("west", xl <= dxl), ("east", xh >= dxh),
                                        ("south", yl <= dyl), ("north", yh >= dyh)) if touches]
    if len(sides) != 1:
        raise CannotRun(f"a pin shape at ({xl}, {yl}) touches {len(sides)} edges")
    return sides[0]


def read_budgets(sdc_path):
    """Each port's clock, delays and bounds, from write_sdc's port-by-port constraints."""
    text = read_text(sdc_path).replace("\\\n", " ")
    clocks = {}
    budgets = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            period = float(re.search(r"-period (\S+)", line).group(1))
            port = re.search(r"\[get_ports \{?([^}\]]+)\}?\]", line).group(1)
            clocks[name] = (period, port)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            value = float(words[1])
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
            if not clock or not port:
                raise CannotRun(f"{sdc_path}: cannot read '{line.strip()}'")
            kind = "max" if "-max" in words else "min" if "-min" in words else "both"
            entry = budgets.setdefault(port.group(1), {})
            entry.setdefault("clocks", set()).add(clock.group(1))
            if kind in ("max", "both"):
                entry["max"] = max(entry.get("max", value), value)
            if kind in ("min", "both"):
                entry["min"] = min(entry.get("min", value), value)
        elif words[0] == "set_max_delay" and "-from" in words:
            value = float(words[-1])
            for port in re.findall(r"\[get_ports \{([^}]+)\}\]", line):
                budgets.setdefault(port, {})["max_delay"] = value
    if not clocks:
        raise CannotRun(f"{sdc_path} creates no clock")
    return clocks, budgets


def port_rows(outline, pins, clocks, budgets):
    clock_ports = {port: name for name, (_, port) in clocks.items()}
    rows = []
    misses = []
    for pin in pins:
        name = pin["name"]
        if pin["use"] in ("power", "ground"):
            layers = sorted({box[0] for box in pin["boxes"]})
            widths = sorted({round(min(box[3] - box[1], box[4] - box[2]), 3) for box in pin["boxes"]})
            rows.append([name, pin["direction"], "/".join(layers), "face", "", "",
                         "/".join(f"{width:g}" for width in widths), "", "", f"{len(pin['boxes'])} shapes"])
            continue
        if len(pin["boxes"]) != 1:
            misses.append(f"{name} has {len(pin['boxes'])} shapes")
            continue
        box = pin["boxes"][0]
        layer, xl, yl, xh, yh = box
        side = side_of(box, outline)
        width = (xh - xl) if side in ("north", "south") else (yh - yl)
        centre = ((xl + xh) / 2, (yl + yh) / 2)
        if name in clock_ports:
            period = clocks[clock_ports[name]][0]
            clock, budget, kind = clock_ports[name], f"{period:g}", "clock period"
        elif name in budgets:
            entry = budgets[name]
            clock = "/".join(sorted(entry.get("clocks", [])))
            if "max_delay" in entry:
                budget, kind = f"{entry['max_delay']:g}", "max delay"
            elif "max" in entry:
                budget = f"{entry['max']:g}"
                kind = "input delay" if pin["direction"] == "input" else "output delay"
            else:
                budget, kind = "", ""
        else:
            clock, budget, kind = "", "", "case analysis"
        rows.append([name, pin["direction"], layer, side, f"{centre[0]:.3f}", f"{centre[1]:.3f}",
                     f"{width:g}", clock, budget, kind])
    return rows, misses


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def chain_rows(top_chains, budgets, clocks):
    rows = []
    for chain in sorted(top_chains["chains"], key=lambda item: item["index"]):
        index = chain["index"]
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        owners = []
        own = 0
        for element in chain["elements"]:
            match = re.fullmatch(r"(.+)/chain(\d+):(\d+)", element)
            if match:
                owners.append(f"{match.group(1)} chain {match.group(2)}")
            else:
                own += 1
        if own:
            owners.append(f"{own} flops of the top")
        clock = "/".join(sorted(budgets.get(scan_in, {}).get("clocks", [])))
        if not clock:
            raise CannotRun(f"{scan_in} has no clock in the SDC")
        rows.append([index, scan_in, scan_out, chain["length"], clock,
                     "yes" if chain["inverted"] else "no", ", ".join(owners)])
    return rows


def write_csv(path, header, columns, rows):
    with open(path, "w", newline="") as handle:
        handle.write(f"# {header}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(columns)
        writer.writerows(rows)


def write_rst(path, header, titles, rows):
    lines = [f".. {header}", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [titles] + rows:
        cells = [str(cell) if str(cell) != "" else ".." for cell in row]
        cells = [cell if cell != ".." else "" for cell in cells]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True, help="functional SDC as write_sdc expands it")
    parser.add_argument("--chains", required=True, help="the level's chains from trace_chains.py")
    parser.add_argument("--pins", required=True, help="pin table, CSV")
    parser.add_argument("--pins-rst", required=True)
    parser.add_argument("--scan", required=True, help="scan description, CSV")
    parser.add_argument("--scan-rst", required=True)
    parser.add_argument("--header", required=True)
    args = parser.parse_args()

    try:
        outline, pins = read_pins(args.def_path)
        clocks, budgets = read_budgets(args.sdc)
        rows, misses = port_rows(outline, pins, clocks, budgets)
        try:
            chains = json.loads(read_text(args.chains))
        except json.JSONDecodeError as error:
            raise CannotRun(f"cannot parse {args.chains}: {error}")
        scan = chain_rows(chains, budgets, clocks)
    except CannotRun as error:
        print(f"handoff_tables: cannot run: {error}")
        return 2
    if misses:
        for miss in misses:
            print(f"handoff_tables: {miss}")
        return 1

    order = {"west": 0, "north": 1, "east": 2, "south": 3, "face": 4}
    rows.sort(key=lambda row: (order[row[3]], natural(row[0])))
    columns = ["port", "direction", "layer", "side", "x_um", "y_um", "width_um", "clock", "budget_ns", "budget"]
    write_csv(args.pins, args.header, columns, rows)
    titles = ["port", "dir", "layer", "side", "x (um)", "y (um)", "width (um)", "clock", "budget (ns)", "budget is"]
    write_rst(args.pins_rst, args.header, titles, rows)

    scan_columns = ["chain", "scan_in", "scan_out", "length", "clock", "inverted", "elements"]
    write_csv(args.scan, args.header, scan_columns, scan)
    write_rst(args.scan_rst, args.header, scan_columns, scan)
    sides = {}
    for row in rows:
        sides[row[3]] = sides.get(row[3], 0) + 1
    print(f"handoff_tables: {len(rows)} ports ({', '.join(f'{count} {side}' for side, count in sides.items())}), "
          f"{len(scan)} scan chains of {sum(row[3] for row in scan)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
