#!/usr/bin/env python3
"""Run each unit bench on a copy of its RTL with a broken schedule; every bench must fail."""

import json
import os
import subprocess
import sys

# the benches' own tree, the design whose files they run and the build folder, as tools/unit.mk sets them
ROOT = os.path.relpath(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
DESIGN = os.environ.get("UNIT_DESIGN", "design.json")
UNIT_DIR = os.environ.get("UNIT_DIR", "build/unit")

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
    ("timing", "rtl/branch/timing_loop.sv",
     "if (switch_count == 5'(SWITCH_ERRORS - 1))", "if (switch_count == 5'(SWITCH_ERRORS - 2))",
     "the count compared with 30, so the tracking gains start at the 32nd error"),
    ("timing", "rtl/branch/timing_loop.sv",
     "pull_in_wait <= 1'b1;", "pull_in_wait <= 1'b0;",
     "pull_in_wait never set, so the count runs from the pull-in start and not from the next alignment"),
    ("timing", "rtl/branch/timing_loop.sv",
     "    end else if (align_valid) begin\n      pull_in_wait <= 1'b0;\n    end\n", "    end\n",
     "align_valid does not end the wait, so the gear holds until the next reset"),
    ("timing", "rtl/branch/timing_loop.sv",
     "    end else if (pull_in_start) begin\n      pull_in_wait <= 1'b1;\n    end else if (align_valid) begin\n"
     "      pull_in_wait <= 1'b0;\n",
     "    end else if (align_valid) begin\n      pull_in_wait <= 1'b0;\n    end else if (pull_in_start) begin\n"
     "      pull_in_wait <= 1'b1;\n",
     "an alignment wins over a pull-in start in the same cycle, so that start opens no wait"),
    ("timing", "rtl/branch/timing_loop.sv",
     "assign filter_gain_p = !tracking_gains ? gain_p", "assign filter_gain_p = !(tracking_gains & ~gear_hold) ? gain_p",
     "the hold taken into gain_p's selection, so an error in a hold's own cycle takes the programmed gain_p"),
    ("timing", "rtl/branch/timing_loop.sv",
     "end else if (gear_hold) begin\n      switch_count <= '0;\n      tracking_gains <= 1'b0;\n",
     "end else if (gear_hold) begin\n      switch_count <= '0;\n",
     "a hold clears the count but not the gear"),
    ("timing", "rtl/branch/timing_loop.sv",
     "track_i_sum[4] ? 4'd15 : track_i_sum[3:0]", "track_i_sum[3:0]",
     "the tracking integral gain not saturated, so gain_i 13 to 15 wraps to 0 to 2"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "if (switch_count == 11'(SWITCH_ERRORS - 1))", "if (switch_count == 11'(SWITCH_ERRORS - 2))",
     "the count compared with 2,046, so the tracking gains start at the 2,048th error"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "assign gear_hold = freq_load | ~loop_closed | ~locked;", "assign gear_hold = ~loop_closed | ~locked;",
     "freq_load left out of the hold, so a load keeps the count and the tracking gains"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "assign gear_hold = freq_load | ~loop_closed | ~locked;", "assign gear_hold = freq_load | ~locked;",
     "the open loop left out of the hold, so the count runs on over a re-close"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "end else if (gear_hold) begin\n      switch_count <= '0;\n      tracking_gains <= 1'b0;\n",
     "end else if (gear_hold) begin\n      switch_count <= '0;\n",
     "a hold clears the count but not the gear"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "end else if (gear_hold) begin\n      switch_count <= '0;\n      tracking_gains <= 1'b0;\n",
     "end else if (gear_hold) begin\n      tracking_gains <= 1'b0;\n",
     "a hold clears the gear but not the count, so the next switch comes early"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "end else if (gear_hold) begin\n      switch_count <= '0;\n",
     "end else if (gear_hold) begin\n      switch_count <= {10'd0, err_valid};\n",
     "an error in a hold's own cycle counted as the first after it, so the switch comes one error early"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "assign filter_gain_p = !tracking_gains ? gain_p", "assign filter_gain_p = !(tracking_gains & ~gear_hold) ? gain_p",
     "the hold taken into gain_p's selection, so an error in a hold's own cycle takes the programmed gain_p"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "track_p_sum[4] ? 4'd15 : track_p_sum[3:0]", "track_p_sum[3:0]",
     "the tracking proportional gain not saturated, so gain_p 15 wraps to 0"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "assign gear_hold = freq_load | ~loop_closed | ~locked;", "assign gear_hold = freq_load | ~loop_closed;",
     "the lock left out of the hold, so the count runs on while the branch is not locked"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "assign gear_hold = freq_load | ~loop_closed | ~locked;", "assign gear_hold = freq_load | ~loop_closed | locked;",
     "the lock's polarity inverted, so the count runs only while the branch is not locked"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "track_i_sum[4] ? 4'd15 : track_i_sum[3:0]", "track_i_sum[4] ? 4'd13 : track_i_sum[3:0]",
     "the tracking integral gain held at 13 in place of 15, which the locked bench never reaches"),
    ("tracker", "rtl/top/phase_tracker.sv",
     "assign cophase_grant = cophase_request & ~claimed;", "assign cophase_grant = cophase_request & ~comb_start;",
     "the grant looks only at the present cycle, as before the folded generator"),
    ("weight", "rtl/top/comb_weight.sv",
     "assign pick = due == 2'b11 ? ~owner : due[1];", "assign pick = due == 2'b11 ? owner : due[1];",
     "with both receivers due, the one served last goes first"),
    ("weight", "rtl/top/comb_weight.sv",
     "pending_ready_a[r] <= work_settled_a & settled_a[r];", "pending_ready_a[r] <= work_settled_a;",
     "A's ready bit from the flag latched at the run's start alone, so a fade during the run is missed"),
    ("weight", "rtl/top/comb_weight.sv",
     "        if (b_absent[r]) begin\n          settled_b[r] <= 1'b0;\n        end else if (take_b[r]) begin\n"
     "          settled_b[r] <= 1'b1;",
     "        if (take_b[r]) begin\n          settled_b[r] <= 1'b1;\n        end else if (b_absent[r]) begin\n"
     "          settled_b[r] <= 1'b0;",
     "a settled peak of B wins over a fade seen in the same cycle, so its run can make B ready"),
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
    with open(DESIGN) as handle:
        files = json.load(handle)["files"]
    for number, (bench, path, text, broken, what) in enumerate(BREAKS):
        name = f"{bench}-{number}"
        if only and bench not in only and name not in only:
            continue
        path = next((entry for entry in files if entry == path or entry.endswith("/" + path)), path)
        with open(path) as handle:
            source = handle.read()
        if source.count(text) != 1:
            print(f"negative {name}: cannot run, the text to break is not in {path} exactly once")
            failures += 1
            continue
        folder = os.path.join(UNIT_DIR, "broken", name)
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(source.replace(text, broken))
        run = subprocess.run(["make", "--no-print-directory", f"unit-{bench}", f"UNIT_ROOT={ROOT}",
                              f"UNIT_DESIGN={DESIGN}", f"UNIT_DIR={folder}", f"UNIT_SWAP={path}={copy}"],
                             capture_output=True, text=True)
        verdict = [line for line in run.stdout.splitlines() if line.startswith(f"unit {bench}:")]
        caught = run.returncode != 0 and verdict and "FAIL" in verdict[-1]
        # the bench's own verdict and first complaint, apart from the RTL's assertions
        log = os.path.join(folder, f"{bench}.log")
        lines = open(log).read().splitlines() if os.path.exists(log) else []
        verdict = next((line for line in lines if line.startswith("UNIT ")), "no bench verdict")
        first = next((line for line in lines if line.startswith(f"{bench}: cycle")), "")
        asserted = sum(1 for line in lines if line.startswith("ERROR"))
        gear = next((line for line in lines if line.startswith(f"{bench}: cycle") and ": gear:" in line), None)
        print(f"negative {name}: {'caught' if caught else 'NOT CAUGHT'} ({what})")
        print(f"  {verdict}; first: {first}; RTL assertion messages: {asserted}")
        if gear:
            print(f"  first of the gear count: {gear}")
        if not caught:
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
