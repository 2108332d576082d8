#!/usr/bin/env python3
"""Write the source list of a unit bench: cell models, SRAM models, the design's RTL and the bench."""
import json
import os
import sys

arguments = sys.argv[1:]
swaps = {}
while arguments and arguments[0] == "--swap":
    old, _, new = arguments[1].partition("=")
    swaps[old] = new
    arguments = arguments[2:]
if len(arguments) != 3:
    sys.exit("usage: files.py [--swap RTL=COPY]... DESIGN.json BENCH.sv OUT.f")

design_path, bench_path, out_path = arguments
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    sys.exit("files.py: PDK_ROOT is not set")
cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")

with open(design_path) as handle:
    design = json.load(handle)

# a patched copy stands in for one RTL file (the benches' negative runs)
rtl = [swaps.pop(path, path) for path in design["files"]]
if swaps:
    sys.exit("files.py: not among the RTL files: " + " ".join(swaps))

# the clock gate's cell and the SRAMs' model as the locked testbench has it
sources = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"), "tb/sram_macros.sv"]
sources += rtl + [bench_path]
missing = [path for path in sources if not os.path.isfile(path)]
if missing:
    sys.exit("files.py: missing " + " ".join(missing))
with open(out_path, "w") as handle:
    handle.write("\n".join(sources) + "\n")
