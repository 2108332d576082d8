#!/usr/bin/env python3
"""Abstract of a hard block for the chip: the writer's LEF with its obstructions redrawn, so that
the reserved Metal5 tracks stay open over the whole outline."""
import argparse
import re
import sys

BLANKET_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
TRACK_LAYER = "Metal5"
UPPER_LAYERS = ["TopMetal1"]
SUPPLY_LAYER = "TopMetal2"


class CannotRun(Exception):
    pass


def layer_rules(tech_path, name):
    """Minimum width and spacing of one routing layer of the technology LEF."""
    try:
        text = open(tech_path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {tech_path}: {error}")
    match = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{tech_path} has no layer {name}")
    body = match.group(1)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    # the first entry of a spacing table is the spacing of minimum-width wires
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M) or \
        re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S)
    if not width or not spacing:
        raise CannotRun(f"no width or spacing for {name} in {tech_path}")
    return float(width.group(1)), float(spacing.group(1))


def metal5_strips(width, height, pattern, phase, clearance):
    """Obstructions between the bands that a wire on a reserved track needs, across the outline."""
    tracks = []
    while phase + len(tracks) * pattern <= height + 1e-6:
        tracks.append(round(phase + len(tracks) * pattern, 4))
    edges = [-clearance - pattern] + tracks + [height + clearance + pattern]
    strips = []
    for low, high in zip(edges, edges[1:]):
        bottom = max(low + clearance, 0.0)
        top = min(high - clearance, height)
        if top - bottom > 1e-6:
            strips.append((0.0, bottom, width, top))
    return tracks, strips


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="abstract as the writer made it")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", type=float, default=1.68, help="pitch of the reserved tracks, um")
    parser.add_argument("--phase", type=float, default=0.0, help="first reserved track above the origin, um")
    parser.add_argument("--header", default="", help="comment line for the head of the file")
    args = parser.parse_args()

    try:
        try:
            lines = open(args.raw).read().splitlines()
        except OSError as error:
            raise CannotRun(f"cannot read {args.raw}: {error}")
        wire_width, spacing = layer_rules(args.tech, TRACK_LAYER)

        size = next((re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in lines
                     if re.match(r"\s*SIZE\s", line)), None)
        if not size:
            raise CannotRun(f"{args.raw} has no SIZE")
        width, height = float(size.group(1)), float(size.group(2))

        # the writer's own obstructions, by layer
        start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
        if start is None:
            raise CannotRun(f"{args.raw} has no OBS section")
        end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
        used = [line.split()[1] for line in lines[start:end] if line.split()[:1] == ["LAYER"]]
        allowed = BLANKET_LAYERS + [TRACK_LAYER] + UPPER_LAYERS + [SUPPLY_LAYER]
        stray = [layer for layer in used if layer not in allowed]
        if stray:
            raise CannotRun(f"the layout uses {', '.join(stray)}, which the abstract does not cover")

        # supply pins on the top layer
        text = "\n".join(lines)
        for supply in ("VDD", "VSS"):
            pin = re.search(rf"^\s*PIN {supply}\s*$(.*?)^\s*END {supply}\s*$", text, re.M | re.S)
            if not pin or f"LAYER {SUPPLY_LAYER} ;" not in pin.group(1):
                raise CannotRun(f"no {supply} pin on {SUPPLY_LAYER} in {args.raw}")
    except CannotRun as error:
        print(f"handoff_abstract: cannot run: {error}")
        return 2

    clearance = wire_width / 2 + spacing
    tracks, strips = metal5_strips(width, height, args.pattern, args.phase, clearance)

    # The Metal5 strips keep the spacing of a minimum-width wire: a wire on a reserved track may
    # pass at the layer's minimum spacing, as the layout's own shapes do.
    obstructions = ["  OBS"]
    for layer in BLANKET_LAYERS:
        obstructions += [f"    LAYER {layer} ;", f"     RECT  0 0 {width:g} {height:g} ;"]
    obstructions.append(f"    LAYER {TRACK_LAYER} DESIGNRULEWIDTH {wire_width:g} ;")
    obstructions += [f"     RECT  {xl:g} {yl:.3f} {xh:g} {yh:.3f} ;" for xl, yl, xh, yh in strips]
    for layer in UPPER_LAYERS:
        obstructions += [f"    LAYER {layer} ;", f"     RECT  0 0 {width:g} {height:g} ;"]
    obstructions.append("  END")

    head = []
    kept = [line for line in lines[:start] if not line.startswith("# generated-by:")] + obstructions + lines[end + 1:]
    if args.header:
        head = [f"# {args.header}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(head + kept) + "\n")
    print(f"handoff_abstract: {width:g} x {height:g} um, {len(tracks)} reserved Metal5 tracks open, "
          f"{len(strips)} Metal5 obstructions, band {2 * clearance:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
