# Top-level sign-off, following the implementation
include = "signoff/vfe_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/vfe_top/results/synth.v"
def = "build/flow/vfe_top/eco/results/6_final.def"
gds = "build/flow/vfe_top/eco/results/6_final.gds"

# The SRAMs are simulated with their read data valid only from the edge after the read, the
# timing that the wrappers' two-cycle capture assumes, so that an early capture shows wrong data
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_macros.sv"]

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

# The RTL check pairs registers by name. Synthesis merges the sine/cosine generators' valid
# pipelines, whose stages hold the same value from reset on, and recodes the state machine of each
# combiner's weight unit together with the registers that its states load. The entries name exactly
# the registers that the check failed to pair without them (runs/retimed-1.rst); the equivalence
# proof shows the final netlist equal to the RTL (make equivalence-top).
[[retimed]]
registers = ["u_weight.state*", "u_weight.count*", "u_weight.accumulator*", "u_weight.cos_value*", "u_weight.sin_value*"]
reason = "valid stages merged, and the weight units' state, count, accumulator, cos_value and sin_value recoded in synthesis; the equivalence proof of the final netlist covers them"

# Clock-domain crossings between the configuration handler (ctrl_clk) and the register bus
# master (core_clk), and the raw resets
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.req_n", "u_regbus.ack", "u_regbus.idle", "u_regbus.core_down"]
reason = "four-phase handshake strobes, the bus master's idle flag and its reset flag, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.req_write", "u_cfg.req_wdata", "u_cfg.req_addr", "u_cfg.req_target"]
reason = "request held stable from before req_n toggles until the acknowledge returns; the bus master takes it on the synchronized req_n edge"

[[crossing]]
scheme = "qualified"
from = ["u_regbus.answer_error", "u_regbus.answer_rdata"]
reason = "answer held stable from before ack toggles until the next request; the handler takes it on the synchronized ack edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "raw resets, asserted at any time and released through the reset synchronizer of their own domain"

# Hand-off views for the chip, committed under handoff/ and held to the ones that make handoff
# writes from the final databases
[[rebuilt]]
committed = "handoff/vfe_top.lef"
built = "build/handoff/vfe_top.lef"

[[rebuilt]]
committed = "handoff/vfe_top_*.lib"
built = "build/handoff/vfe_top_*.lib"

[[rebuilt]]
committed = "handoff/vfe_top_*.sdc"
built = "build/handoff/vfe_top_*.sdc"

[[rebuilt]]
committed = "handoff/vfe_top_*.csv"
built = "build/handoff/vfe_top_*.csv"

[[rebuilt]]
committed = "handoff/vfe_top_*.rst"
built = "build/handoff/vfe_top_*.rst"

[[rebuilt]]
committed = "handoff/rules_*.txt"
built = "build/handoff/rules_*.txt"

[[rebuilt]]
committed = "handoff/check_abstract.txt"
built = "build/handoff/check_abstract.txt"

[[rebuilt]]
committed = "handoff/model_check.txt"
built = "build/handoff/model_check.txt"

[decks]
extra_rules = false
