#!/usr/bin/env python3
"""A level's timing model against its own timing: the wrapper netlist that times the model, and
the comparison of the port figures that scripts/handoff_timing.tcl writes for both."""
import argparse
import re
import sys

KINDS = {
    "input_setup": "port to register, setup",
    "input_hold": "port to register, hold",
    "output_max": "register to port, latest",
    "output_min": "register to port, earliest",
}


class CannotRun(Exception):
    pass


def module_ports(netlist, top):
    """Port declarations of one module of a flat netlist, as (direction, range, name)."""
    try:
        text = open(netlist).read()
    except OSError as error:
        raise CannotRun(f"cannot read {netlist}: {error}")
    match = re.search(rf"^module {re.escape(top)}\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{netlist} has no module {top}")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+|\\\S+)\s*;", match.group(1), re.M)
    if not ports:
        raise CannotRun(f"module {top} of {netlist} declares no port")
    return [(direction, width.strip(), name) for direction, width, name in ports]


def write_wrapper(args):
    ports = module_ports(args.netlist, args.top)
    names = ", ".join(name for _, _, name in ports)
    lines = [f"// wrapper that times the model of {args.top}", f"module {args.wrapper} ({names});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {args.top} u_model (\n    {connections}\n  );", "endmodule"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_model_check: wrapper of {len(ports)} ports in {args.out}")
    return 0


def read_figures(path):
    figures = {}
    try:
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or words[1] not in KINDS:
                raise CannotRun(f"{path}:{number}: cannot parse '{line.strip()}'")
            figures[(words[0], words[1])] = (words[2], float(words[3]))
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not figures:
        raise CannotRun(f"{path} holds no figure")
    return figures


def compare(args):
    block = read_figures(args.block)
    model = read_figures(args.model)
    rows = []
    misses = []
    for key in sorted(set(block) | set(model)):
        port, kind = key
        if key not in block or key not in model:
            where = "the model" if key not in model else "the block"
            misses.append(f"{port} {kind}: no path in {where}")
            continue
        clock, value = block[key]
        model_clock, model_value = model[key]
        difference = model_value - value
        allowed = max(args.percent / 100 * abs(value), args.floor_ns)
        rows.append((port, kind, clock, value, model_value, difference))
        if model_clock != clock:
            misses.append(f"{port} {kind}: timed against {model_clock} in the model, {clock} in the block")
        elif abs(difference) > allowed:
            # a later arrival or a larger setup or hold requirement in the model is on the safe side
            safe = difference < 0 if kind == "output_min" else difference > 0
            misses.append(f"{port} {kind} ({clock}): block {value:.4f} ns, model {model_value:.4f} ns, "
                          f"differs by {difference:+.4f} ns, over {allowed:.4f}, "
                          f"{'pessimistic' if safe else 'optimistic'}")

    with open(args.out, "w") as handle:
        handle.write("port,kind,clock,block_ns,model_ns,difference_ns\n")
        for port, kind, clock, value, model_value, difference in rows:
            handle.write(f"{port},{kind},{clock},{value:.4f},{model_value:.4f},{difference:+.4f}\n")

    # the worst figure of each kind, for the hand-off notes
    print(f"handoff_model_check: {args.corner}: {len(rows)} port figures compared, tolerance "
          f"{args.percent:g}% or {args.floor_ns * 1000:g} ps")
    for kind, title in KINDS.items():
        chosen = [row for row in rows if row[1] == kind]
        if not chosen:
            continue
        pick = max if kind in ("input_setup", "input_hold", "output_max") else min
        row = pick(chosen, key=lambda item: item[3])
        largest = max(chosen, key=lambda item: abs(item[5]))
        print(f"WORST {args.corner} {kind} {row[0]} {row[2]} block {row[3]:.4f} model {row[4]:.4f} "
              f"(largest difference {largest[5]:+.4f} ns at {largest[0]})")
    for miss in misses:
        print(f"MISS {args.corner} {miss}")
    if misses:
        print(f"handoff_model_check: {args.corner}: FAIL, {len(misses)} figures differ")
        return 1
    print(f"handoff_model_check: {args.corner}: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--wrapper", default="handoff_wrapper")
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--block", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--corner", required=True, help="name of the comparison in the report")
    check.add_argument("--percent", type=float, default=1.0)
    check.add_argument("--floor-ns", type=float, default=0.0005)
    check.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return write_wrapper(args) if args.command == "wrapper" else compare(args)
    except CannotRun as error:
        print(f"handoff_model_check: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
