# Branch partition sign-off of ECO 1 on release 1.1, following the implementation
include = "signoff/vfe_branch_eco1.limits.toml"
design = "designs/vfe_branch_eco1.json"
patience = 3

[files]
synth = "build/eco1/vfe_branch/results/synth.v"
def = "build/eco1/vfe_branch/results/6_final.def"
gds = "build/eco1/vfe_branch/results/6_final.gds"

# The SRAMs are simulated with their read data valid only from the edge after the read, the
# timing that the wrappers' two-cycle capture assumes, so that an early capture shows wrong data
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_macros.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vfe_branch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfe_branch_shift.sdc"]

# Port budgets of the partition, derived in the physical chapter: every port is registered
# beside its pin, so the top keeps 6.1 ns of the cycle for its wires and registers
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL drives scan_out low"

# The pilot rotator's step counters, the generator's valid pipeline and the loop's slot flags
# carry the same cycle phase from reset on, and synthesis keeps one copy of each. The rotator's
# operand and hold registers, loaded on those steps, are then no longer paired by name. The entries
# name exactly the registers that the check failed to pair without them (runs/retimed-1.rst). The
# proof of the routed netlist against the RTL (make equivalence-branch) shows the merge exact.
[[retimed]]
registers = ["u_pilot.sincos_valid", "u_pilot.read_slot", "u_pilot.u_rotator.step*", "u_pilot.u_rotator.product_step*", "u_pilot.u_rotator.hold_i*", "u_pilot.u_rotator.hold_q*", "u_pilot.u_rotator.hold_cos*", "u_pilot.u_rotator.hold_sin*", "u_pilot.u_rotator.operand_a*", "u_pilot.u_rotator.operand_b*"]
reason = "synthesis merges registers that hold the same value from reset on; the equivalence proof covers them"

# The ECO starts from release 1.1's routed partition. The top is built around the partition's
# abstract, so the pins, their order and the outline must stay as they are, and every cell of the
# release keeps its place, so that only the new cells and their wires differ.
[frozen]
start = "build/flow/vfe_branch/eco/results/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]

# 266 cells in the ECO's own build with both gears (209 of the edit, 57 of the repairs), with about
# 10% for the buffers that another repair may choose
[[goal]]
figure = "cells_added"
max = 290

[[goal]]
figure = "cells_moved"
max = 0

[decks]
extra_rules = false
