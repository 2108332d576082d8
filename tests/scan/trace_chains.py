#!/usr/bin/env python3
"""Follow each scan chain of a routed DEF from its scan output back to its scan input."""
import argparse
import json
import os
import re
import sys

MAX_LENGTH = 800
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")
STORAGE = re.compile(r"sg13g2_(s?df|dl[hl])\w*$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv\w*$")


class CannotRun(Exception):
    pass


def read_lef_directions(paths, directions):
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"missing LEF {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components, top ports and the pins of every net, without the routing."""
    if not os.path.isfile(path):
        raise CannotRun(f"missing DEF {path}")
    design = None
    masters = {}
    ports = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                if words[0] == "-":
                    masters[unescape(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    current = unescape(words[1])
                    ports[current] = None
                if "DIRECTION" in words:
                    ports[current] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    current = {"name": unescape(words[1]), "pins": [], "open": True}
                    nets[current["name"]] = current
                    words = words[2:]
                if not current["open"]:
                    continue

                # pins stand before the first property or the end of the statement
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        current["open"] = False
                        break
                    if word == "(":
                        current["pins"].append((unescape(words[index + 1]), unescape(words[index + 2])))
    if design is None:
        raise CannotRun(f"{path} names no design")
    return design, masters, ports, nets


class Level:
    def __init__(self, def_path, directions):
        self.design, self.masters, self.ports, nets = read_def(def_path)
        self.directions = directions
        self.net_of = {}
        self.driver = {}
        for net in nets.values():
            for inst, pin in net["pins"]:
                self.net_of[(inst, pin)] = net["name"]
                if self.is_driver(inst, pin):
                    self.driver.setdefault(net["name"], []).append((inst, pin))

    def is_driver(self, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin) == "INPUT"
        return self.directions.get(self.masters.get(inst), {}).get(pin) == "OUTPUT"

    def scan_ports(self):
        indexes = []
        for name in self.ports:
            match = re.fullmatch(r"scan_in\[(\d+)\]", name)
            if match:
                indexes.append(int(match.group(1)))
        return sorted(indexes)


def trace(level, partitions):
    """Every chain as the list of its elements from scan input to scan output."""
    faults = []
    chains = []
    seen = {}
    used_partition_chains = set()
    indexes = level.scan_ports()
    if indexes != list(range(len(indexes))):
        faults.append(f"scan inputs are not numbered from 0: {indexes}")
    for index in indexes:
        out_port = f"scan_out[{index}]"
        if out_port not in level.ports:
            faults.append(f"scan_in[{index}] has no scan_out[{index}]")
            continue
        net = level.net_of.get(("PIN", out_port))
        elements = []
        length = 0
        inverted = False
        start = None
        for _ in range(100000):
            drivers = level.driver.get(net, []) if net else []
            if len(drivers) != 1:
                faults.append(f"chain {index}: net {net} has {len(drivers)} drivers after {length} flops")
                break
            inst, pin = drivers[0]
            if inst == "PIN":
                start = pin
                break
            master = level.masters.get(inst)
            if master is None:
                faults.append(f"chain {index}: {inst} is not among the components")
                break
            if SCAN_FLOP.match(master):
                if inst in seen:
                    faults.append(f"chain {index}: {inst} is already on chain {seen[inst]}")
                    break
                seen[inst] = index
                elements.append(inst)
                length += 1
                inverted ^= pin == "Q_N"
                net = level.net_of.get((inst, "SCD"))
            elif BUFFER.match(master):
                net = level.net_of.get((inst, "A"))
            elif INVERTER.match(master):
                inverted ^= True
                net = level.net_of.get((inst, "A"))
            elif master in partitions:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match or int(match.group(1)) not in partitions[master]:
                    faults.append(f"chain {index}: {inst} drives it from {pin}, which ends no chain of {master}")
                    break
                inner = partitions[master][int(match.group(1))]
                key = (inst, inner["index"])
                if key in used_partition_chains:
                    faults.append(f"chain {index}: {inst} chain {inner['index']} is used twice")
                    break
                used_partition_chains.add(key)
                elements.append(f"{inst}/chain{inner['index']}:{inner['length']}")
                length += inner["length"]
                inverted ^= inner["inverted"]
                net = level.net_of.get((inst, f"scan_in[{inner['index']}]"))
            else:
                faults.append(f"chain {index}: {inst} ({master}) pin {pin} is neither flop nor buffer")
                break
        else:
            faults.append(f"chain {index}: no scan input reached after {length} flops")
        if start is None:
            continue
        if start != f"scan_in[{index}]":
            faults.append(f"chain {index}: scan_out[{index}] is fed from {start}")
        elements.reverse()
        chains.append({"index": index, "length": length, "inverted": inverted, "elements": elements})

    # every scan flop on exactly one chain, and no other storage cell
    off_chain = [inst for inst, master in level.masters.items() if SCAN_FLOP.match(master) and inst not in seen]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    plain = [inst for inst, master in level.masters.items() if STORAGE.match(master) and not SCAN_FLOP.match(master)]
    if plain:
        faults.append(f"{len(plain)} flops or latches without scan, such as {plain[0]}")
    for inst, master in level.masters.items():
        if master in partitions:
            for inner in partitions[master].values():
                if (inst, inner["index"]) not in used_partition_chains:
                    faults.append(f"{inst} chain {inner['index']} reaches no port")
    return chains, faults, len(seen)


def write_package(path, level, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"// generated by tests/scan/trace_chains.py from the routed DEF of {level}\n")
        handle.write("package scan_plan;\n")
        handle.write(f"  localparam string LEVEL = \"{level}\";\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int MAX_LENGTH = {MAX_LENGTH};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        handle.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files for pin directions")
    parser.add_argument("--partition", action="append", default=[], help="MASTER=CHAINS.json of a placed partition")
    parser.add_argument("--json", required=True)
    parser.add_argument("--package", required=True)
    args = parser.parse_args()

    try:
        directions = {}
        read_lef_directions(args.lef, directions)
        partitions = {}
        for item in args.partition:
            master, _, path = item.partition("=")
            if not os.path.isfile(path):
                raise CannotRun(f"missing chains of {master}: {path}")
            with open(path) as handle:
                inner = json.load(handle)
            partitions[master] = {chain["index"]: chain for chain in inner["chains"]}
            directions[master] = inner["ports"]
        level = Level(args.def_path, directions)
    except CannotRun as error:
        print(f"trace_chains: cannot run: {error}")
        return 2

    chains, faults, flops = trace(level, partitions)
    for chain in chains:
        mark = "  over the limit" if chain["length"] > MAX_LENGTH else ""
        print(f"CHAIN {level.design} {chain['index']} length {chain['length']}"
              f"{' inverted' if chain['inverted'] else ''}{mark}")
        if chain["length"] > MAX_LENGTH:
            faults.append(f"chain {chain['index']} holds {chain['length']} flops, over {MAX_LENGTH}")
    if not chains:
        faults.append("no scan chain found")
    print(f"CHAIN {level.design} chains {len(chains)} own flops {flops}")

    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump({"design": level.design, "def": args.def_path, "ports": level.ports, "chains": chains}, handle, indent=1)
    write_package(args.package, level.design, chains)

    for fault in faults:
        print(f"CHAIN {level.design} FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
