#!/usr/bin/env python3
"""Fit per-layer wire capacitance and resistance to an extracted SPEF of a routed DEF.

Prints the least-squares figures (capacitance in fF/um, resistance in ohm/um, ohm a via) that
flow/scripts/layer_rc.tcl carries. Nets shorter than 20 um are left out, since their pins dominate.
"""
import argparse
import re

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(Metal\d)\s+(?:TAPER\s+)?(?:\d+\s+)?(.*)")


def read_spef(path):
    names, cap, res = {}, {}, {}
    net = None
    section = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith(("*PORTS", "*D_NET")):
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                cap[net] = float(total)
                res[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net = None
            elif net and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    res[net] += float(fields[3])
    return cap, res


def read_def(path):
    lengths, vias = {}, {}
    net = None
    in_nets = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = [0.0] * len(LAYERS)
                vias[net] = 0
                continue
            match = SEGMENT.search(text)
            if not (match and net):
                continue
            layer = LAYERS.index(match.group(1))
            previous = None
            total = 0.0
            for x, y in POINT.findall(match.group(2)):
                if previous is None:
                    previous = [float(x), float(y)]
                    continue
                nx = previous[0] if x == "*" else float(x)
                ny = previous[1] if y == "*" else float(y)
                total += abs(nx - previous[0]) + abs(ny - previous[1])
                previous = [nx, ny]
            lengths[net][layer] += total / 1000.0
            if re.search(r"\)\s+\S*[Vv]ia\S*", match.group(2)):
                vias[net] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", help="typical-corner SPEF, capacitance in pF")
    parser.add_argument("def_file", help="the routed DEF that the SPEF was extracted from")
    args = parser.parse_args()
    cap, res = read_spef(args.spef)
    lengths, vias = read_def(args.def_file)
    rows, caps, resistances = [], [], []
    for net, length in lengths.items():
        if net in cap and sum(length) > 20.0:
            rows.append(length + [vias[net]])
            caps.append(cap[net])
            resistances.append(res[net])
    if len(rows) < 100:
        raise SystemExit(f"fit_layer_rc: only {len(rows)} nets matched between SPEF and DEF")
    rows = np.array(rows)
    cap_fit, *_ = np.linalg.lstsq(rows[:, :len(LAYERS)], np.array(caps), rcond=None)
    res_fit, *_ = np.linalg.lstsq(rows, np.array(resistances), rcond=None)
    print(f"nets {len(rows)}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer} capacitance {cap_fit[index] * 1000:.4f} fF/um resistance {res_fit[index]:.4f} ohm/um")
    print(f"via resistance {res_fit[-1]:.2f} ohm")


if __name__ == "__main__":
    main()
