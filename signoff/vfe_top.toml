# Top-level sign-off, following the implementation
include = "signoff/vfe_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/vfe_top/results/synth.v"
def = "build/flow/vfe_top/eco/results/6_final.def"
gds = "build/flow/vfe_top/eco/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "vfe_branch"
lef = "build/flow/vfe_branch/views/vfe_branch.lef"
gds = "build/flow/vfe_branch/eco/results/6_final.gds"
lib = { slow = "build/flow/vfe_branch/views/vfe_branch_slow.lib", typical = "build/flow/vfe_branch/views/vfe_branch_typ.lib", fast = "build/flow/vfe_branch/views/vfe_branch_fast.lib" }
report = "build/signoff/vfe_branch/report.json"

[[mode]]
name = "func"
sdc = ["constraints/vfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfe_top_shift.sdc"]

# Scan ports in the functional mode, where scan_en holds them off the data paths; the
# budget is the down-converter's, the tightest of the locked input budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL drives scan_out low"

[decks]
extra_rules = false
