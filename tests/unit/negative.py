#!/usr/bin/env python3
"""Run each unit bench on a copy of its RTL with a broken schedule; every bench must fail."""

import os
import subprocess
import sys

# bench, RTL file, text, its broken form, what the break does
BREAKS = [
    ("sincos", "rtl/common/sincos_gen.sv",
     "second <= {6{age[2 + 2 * s]}};", "second <= {6{age[1 + 2 * s]}};",
     "each stage's step bit one cycle early, so its first cycle reads its own register"),
    ("vector", "rtl/common/vector_cordic.sv",
     "    if (finished) begin\n      scaled <=", "    if (iterating && step == LAST_STEP) begin\n      scaled <=",
     "the gain and angle taken one cycle early, before the last iteration"),
    ("correlator", "rtl/branch/fs_correlator.sv",
     "before_held ? before_operand : after_operand;", "before_held ? before_operand : bank_operand[!peak_bank];",
     "lc + 1 not held but read from its bank when the unit takes it"),
    ("correlator", "rtl/branch/fs_correlator.sv",
     "before_held ? before_operand : after_operand;", "before_held ? bank_operand[!peak_bank] : after_operand;",
     "lc - 1 not held but read from its bank, which lc + 1 has replaced, when the unit takes it"),
    ("timing", "rtl/branch/farrow_weights.sv",
     "assign m3_new = cube_valid ? weight : m3;", "assign m3_new = m3;",
     "m3 read from its register only, which is loaded too late for the next input at a spacing of 4"),
    ("tracker", "rtl/top/phase_tracker.sv",
     "assign cophase_grant = cophase_request & ~claimed;", "assign cophase_grant = cophase_request & ~comb_start;",
     "the grant looks only at the present cycle, as before the folded generator"),
    ("weight", "rtl/top/comb_weight.sv",
     "assign pick = due == 2'b11 ? ~owner : due[1];", "assign pick = due == 2'b11 ? owner : due[1];",
     "with both receivers due, the one served last goes first"),
    ("crossing", "rtl/top/regbus_master.sv",
     "      state <= WITHDRAW;\n      ack <= 1'b0;", "      state <= IDLE;\n      ack <= 1'b0;",
     "the master idle straight after a core reset, without first seeing the request withdrawn"),
    ("crossing", "rtl/top/cfg_handler.sv",
     "      req_n <= 1'b1;\n    end else begin", "      req_n <= req_n === 1'b0 ? 1'b0 : 1'b1;\n    end else begin",
     "a launched request held through the control reset rather than withdrawn"),
    ("crossing", "rtl/top/cfg_handler.sv",
     "end else if (state == REQUEST && state_next == STATUS) begin", "end else if (state == REQUEST) begin",
     "the request withdrawn one cycle after the launch, without waiting for the acknowledge"),
    ("crossing", "rtl/top/regbus_master.sv",
     "        ANSWER: begin\n          if (req_n_sync) begin", "        ANSWER: begin\n          if (1'b1) begin",
     "the acknowledge dropped after one cycle, without waiting to see the request withdrawn"),
    ("crossing", "rtl/top/cfg_handler.sv",
     "    if (launch) begin\n      req_write <= header[15];", "    if (1'b1) begin\n      req_write <= header[15];",
     "the request data loaded in every cycle rather than at the launch"),
]


def main():
    only = sys.argv[1:]
    failures = 0
    for number, (bench, path, text, broken, what) in enumerate(BREAKS):
        name = f"{bench}-{number}"
        if only and bench not in only and name not in only:
            continue
        with open(path) as handle:
            source = handle.read()
        if source.count(text) != 1:
            print(f"negative {name}: cannot run, the text to break is not in {path} exactly once")
            failures += 1
            continue
        folder = os.path.join("build", "unit", "broken", name)
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(source.replace(text, broken))
        run = subprocess.run(["make", "--no-print-directory", f"unit-{bench}", f"UNIT_DIR={folder}",
                              f"UNIT_SWAP={path}={copy}"], capture_output=True, text=True)
        verdict = [line for line in run.stdout.splitlines() if line.startswith(f"unit {bench}:")]
        caught = run.returncode != 0 and verdict and "FAIL" in verdict[-1]
        # the bench's own verdict and first complaint, apart from the RTL's assertions
        log = os.path.join(folder, f"{bench}.log")
        lines = open(log).read().splitlines() if os.path.exists(log) else []
        verdict = next((line for line in lines if line.startswith("UNIT ")), "no bench verdict")
        first = next((line for line in lines if line.startswith(f"{bench}: cycle")), "")
        asserted = sum(1 for line in lines if line.startswith("ERROR"))
        print(f"negative {name}: {'caught' if caught else 'NOT CAUGHT'} ({what})")
        print(f"  {verdict}; first: {first}; RTL assertion messages: {asserted}")
        if not caught:
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
