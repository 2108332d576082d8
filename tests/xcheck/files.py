#!/usr/bin/env python3
"""Write the source list of a simulation of one level or unit: kit models, the RTL and the bench."""
import json
import os
import sys

arguments = sys.argv[1:]
swaps = {}
sram_model = None
while arguments and arguments[0] in ("--swap", "--sram-model") and len(arguments) > 1:
    if arguments[0] == "--swap":
        old, _, new = arguments[1].partition("=")
        swaps[old] = new
    else:
        sram_model = arguments[1]
    arguments = arguments[2:]
if len(arguments) != 3:
    sys.exit("usage: files.py [--swap RTL=STAND_IN]... [--sram-model FILE] DESIGN.json BENCH.sv OUT.f")

design_path, bench_path, out_path = arguments
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    sys.exit("files.py: PDK_ROOT is not set")

with open(design_path) as handle:
    design = json.load(handle)

kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
cell_dir = os.path.join(kit, "sg13g2_stdcell", "verilog")
sram_dir = os.path.join(kit, "sg13g2_sram", "verilog")

# kit models: the standard cells for the clock gate, each SRAM and the shared SRAM core
# --sram-model puts one file of SRAM models (the locked testbench's, for the unit benches) in place of the kit's
models = [os.path.join(cell_dir, "sg13g2_udp.v"), os.path.join(cell_dir, "sg13g2_stdcell.v")]
srams = [name for name in design.get("macros", []) if name.startswith("RM_IHPSG13_")]
if sram_model:
    models.append(sram_model)
elif srams:
    models.append(os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    models += [os.path.join(sram_dir, name + ".v") for name in srams]

# a swapped file stands in for one RTL file (the checks' negative cases)
rtl = [swaps.pop(path, path) for path in design["files"]]
if swaps:
    sys.exit("files.py: not among the RTL files: " + " ".join(swaps))

sources = models + rtl + [bench_path]
missing = [path for path in sources if not os.path.isfile(path)]
if missing:
    sys.exit("files.py: missing " + " ".join(missing))

with open(out_path, "w") as handle:
    for path in sources:
        handle.write(path + "\n")
