#!/usr/bin/env python3
"""Short excerpts of the worst paths in a timing report written by flow/scripts/record_paths.tcl."""

import re
import sys

ROW = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>-?[\d.]+)\s+)?(?:(?P<slew>-?[\d.]+)\s+)?(?P<delay>-?[\d.]+)\s+"
    r"(?P<time>-?[\d.]+)\s+(?P<edge>[v^])?\s*(?P<what>.*?)\s*$")
SECTIONS = {"setup": "== setup, slow corner", "hold": "== hold, fast corner"}
CORNERS = {"setup": "slow", "hold": "fast"}
CHECKS = {"setup": {"setup", "recovery"}, "hold": {"hold", "removal"}}


class ReportError(Exception):
    pass


def rows(lines):
    parsed = []
    for line in lines:
        match = ROW.match(line)
        if match:
            parsed.append(match.groupdict())
    return parsed


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def pin_and_cell(what):
    match = re.match(r"(\S+)(?: \((\S+)\))?", what)
    return match.group(1), match.group(2)


def parse_path(lines):
    text = "\n".join(lines)
    fields = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        match = re.search(rf"^{key}: (.*)$", text, re.M)
        if not match:
            raise ReportError(f"path without a {key} line:\n{text[:400]}")
        fields[key] = match.group(1).strip()
    check = re.search(r"library (setup|hold|recovery|removal) time", text)
    if check:
        fields["check"] = check.group(1)
    elif "output external delay" in text:
        fields["check"] = "output"
    else:
        raise ReportError(f"path of unknown check:\n{text[:400]}")
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not slack:
        raise ReportError(f"path without a slack line:\n{text[:400]}")
    fields["slack"] = float(slack.group(1))

    arrival_at = next((i for i, line in enumerate(lines) if "data arrival time" in line), None)
    if arrival_at is None:
        raise ReportError(f"path without a data arrival time:\n{text[:400]}")
    launch = rows(lines[:arrival_at])
    capture = rows(lines[arrival_at + 1:])
    start = fields["Startpoint"].split()[0]
    end = fields["Endpoint"].split()[0]

    # launch clock up to the startpoint's clock pin, or the reference of an input delay
    clocked = launch[0]["what"].startswith("clock ")
    edge = float(launch[0]["time"]) if clocked else 0.0
    fields["launch"] = None
    data_from = None
    for index, row in enumerate(launch):
        if row["what"].startswith("input external delay"):
            if index > 0:
                fields["launch"] = float(launch[index - 1]["time"]) - edge
            fields["input_delay"] = float(row["delay"])
            data_from = index + 1
            break
        if instance_of(pin_and_cell(row["what"])[0]) == start:
            fields["launch"] = float(row["time"]) - edge
            data_from = index + 1
            break
    if data_from is None:
        raise ReportError(f"no launch point for {start}")
    fields["arrival"] = float(launch[-1]["time"])

    stages = []
    for row in launch[data_from:]:
        pin, cell = pin_and_cell(row["what"])
        kind = "cell" if row["fanout"] is not None else "wire"
        stages.append({"pin": pin, "cell": cell, "delay": float(row["delay"]), "kind": kind})
    if stages and stages[0]["pin"] == start:
        stages[0]["kind"] = "port"
    fields["stages"] = stages

    # capture clock up to the endpoint's clock pin, or the reference of an output delay; a path
    # under set_max_delay or set_min_delay has a bound in place of a capture clock
    fields["capture"] = None
    bound = next((row for row in capture if row["what"] in ("max_delay", "min_delay")), None)
    if bound:
        fields["bound"] = (bound["what"], float(bound["time"]))
    else:
        capture_edge = float(capture[0]["time"])
        for index, row in enumerate(capture):
            what = row["what"]
            if what.startswith("output external delay"):
                fields["capture"] = float(capture[index - 1]["time"]) - capture_edge
                fields["output_delay"] = abs(float(row["delay"]))
                break
            if what.split()[0].startswith(end + "/"):
                fields["capture"] = float(row["time"]) - capture_edge
                break
        if fields["capture"] is None:
            raise ReportError(f"no capture clock pin for {end}")
    pessimism = next((row for row in capture if row["what"] == "clock reconvergence pessimism"), None)
    fields["pessimism"] = float(pessimism["delay"]) if pessimism else 0.0
    library = next((row for row in capture if row["what"].startswith("library ")), None)
    fields["library"] = (library["what"], float(library["delay"])) if library else None
    return fields


def paths_in(report, section):
    marker = SECTIONS[section]
    if marker not in report:
        raise ReportError(f"report has no '{marker}' section")
    body = report.split(marker, 1)[1]
    body = re.split(r"^== ", body, maxsplit=1, flags=re.M)[0]
    blocks = re.split(r"^(?=Startpoint: )", body, flags=re.M)
    paths = [parse_path(block.splitlines()) for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        raise ReportError(f"no paths under '{marker}'")
    for path in paths:
        if path["check"] not in CHECKS[section] and path["check"] != "output":
            raise ReportError(f"{path['check']} check under '{marker}'")
    return sorted(paths, key=lambda path: path["slack"])


def excerpt(number, section, path):
    cells = [stage for stage in path["stages"] if stage["kind"] == "cell"]
    wires = sum(stage["delay"] for stage in path["stages"] if stage["kind"] == "wire")
    check = path["check"] if path["check"] != "output" else section
    lines = [f"{number:2d}. {check} slack {path['slack']:+.3f} ns, group {path['Path Group']}, "
             f"{CORNERS[section]} corner"]
    start = path["Startpoint"]
    if "input_delay" in path:
        start += f", input delay {path['input_delay']:.3f}"
    lines.append(f"    from   {start}")
    last = path["stages"][-1]
    end = f"{last['pin']} ({last['cell']})" if last["cell"] else path["Endpoint"]
    if "output_delay" in path:
        end += f", output delay {path['output_delay']:.3f}"
    lines.append(f"    to     {end}")
    if "bound" in path:
        lines.append(f"    clock  none, {path['bound'][0]} {path['bound'][1]:.3f}")
    else:
        launch = "none" if path["launch"] is None else f"{path['launch']:.3f}"
        launch += " (reference)" if "input_delay" in path and path["launch"] is not None else ""
        capture = f"{path['capture']:.3f}" + (" (reference)" if "output_delay" in path else "")
        skew = "" if path["launch"] is None else f", skew {path['capture'] - path['launch']:+.3f} ns"
        pessimism = f", pessimism removed {path['pessimism']:.3f}" if path["pessimism"] else ""
        lines.append(f"    clock  launch {launch}, capture {capture}{skew}{pessimism}")
    library = ""
    if path["library"]:
        library = f", {path['library'][0]} {path['library'][1]:.3f}"
    lines.append(f"    data   arrival {path['arrival']:.3f} ns, {len(cells)} cells, "
                 f"{wires:.3f} ns in wires{library}")
    largest = sorted(path["stages"], key=lambda stage: -stage["delay"])[:4]
    largest = [stage for stage in path["stages"] if stage in largest]
    described = []
    for stage in largest:
        if stage["kind"] == "wire":
            described.append(f"wire to {stage['pin']} {stage['delay']:.3f}")
        else:
            described.append(f"{stage['pin']} ({stage['cell']}) {stage['delay']:.3f}")
    lines.append("    main   " + "; ".join(described))
    return "\n".join(lines)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: path_excerpt.py REPORT LEVEL COUNT OUTPUT")
    report_file, level, count, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    try:
        with open(report_file) as source:
            report = source.read()
        parts = [f"Worst paths of {level} on extracted parasitics, functional mode.",
                 "Generated by make records (scripts/path_excerpt.py from flow/scripts/record_paths.tcl);",
                 "times in ns, main stages are the largest delays of the data path in path order.", ""]
        for section, title in (("setup", "Setup, slow corner"), ("hold", "Hold, fast corner")):
            paths = paths_in(report, section)
            if len(paths) < count:
                raise ReportError(f"{len(paths)} {section} paths where {count} were asked for")
            parts += [title, "-" * len(title)]
            parts += [excerpt(number + 1, section, path) for number, path in enumerate(paths[:count])]
            parts.append("")
    except (OSError, ReportError) as error:
        sys.exit(f"path_excerpt: {error}")
    with open(output, "w") as target:
        target.write("\n".join(parts))


if __name__ == "__main__":
    main()
