#!/usr/bin/env python3
"""Run each unit bench on a copy of its RTL with a broken schedule; every bench must fail."""

import concurrent.futures
import json
import os
import subprocess
import sys

# the benches' own tree, the design whose files they run and the build folder, as tools/unit.mk sets them
ROOT = os.path.relpath(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
DESIGN = os.environ.get("UNIT_DESIGN", "design.json")
UNIT_DIR = os.environ.get("UNIT_DIR", "build/unit")
CACHE = os.path.join(UNIT_DIR, "broken", "vectors")
JOBS = int(os.environ.get("UNIT_JOBS", "1"))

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
    ("correlator", "rtl/branch/fs_correlator.sv",
     "window_settled <= (window_settled | (sample_valid & opens & ~acquire)) & settled;",
     "window_settled <= sample_valid & opens & ~acquire ? settled : window_settled;",
     "settled taken at the window's opening alone, so a fall inside the window leaves the result settled"),
    ("correlator", "rtl/branch/fs_correlator.sv",
     "window_settled <= (window_settled | (sample_valid & opens & ~acquire)) & settled;",
     "window_settled <= window_settled & settled;",
     "the qualifier not set again at a window's opening, so one fall marks every later result as not settled"),
    ("correlator", "rtl/branch/fs_correlator.sv",
     "align_moved <= report_lag != 9'd256;", "align_moved <= report_lag > 9'd256;",
     "an alignment counted as moving the labels only for a late peak"),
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
    ("timing", "rtl/branch/timing_loop.sv",
     "& active\n                      & signal_present & ~waiting;", "& active\n                      & ~waiting;",
     "the flag left out of the detector's gate, so errors are taken on noise"),
    ("timing", "rtl/branch/timing_loop.sv",
     "& active\n                      & signal_present & ~waiting;", "& active\n                      & signal_present;",
     "the wait left out of the detector's gate, so the detector runs on labels the fade may have moved"),
    ("timing", "rtl/branch/timing_loop.sv",
     "rate_now <= filter_integ[24] ? '0 : filter_integ[23:0];", "rate_now <= filter_value[24] ? '0 : filter_value[23:0];",
     "the coasting step taken from the filter output, with its proportional term, not from the integrator"),
    ("timing", "rtl/branch/timing_loop.sv",
     "end else if (!signal_present || waiting) begin", "end else if (1'b0) begin",
     "no coasting: the step keeps the last filter output through the fade"),
    ("timing", "rtl/branch/timing_loop.sv",
     "    end else if (rate_load) begin\n      rate_low <=", "    end else begin\n      rate_low <=",
     "the bounds follow the live nominal step, so a lone low write moves them"),
    ("timing", "rtl/branch/timing_loop.sv",
     "rate_low <= $signed({1'b0, rate_nominal}) - RATE_MARGIN;",
     "rate_low <= $signed({1'b0, rate_nominal}) - RATE_MARGIN + 25'sd1;",
     "the low bound one unit high after a step load"),
    ("timing", "rtl/branch/timing_loop.sv",
     ".BOUNDED(1'b1)", ".BOUNDED(1'b0)",
     "the integrator left unbounded"),
    ("timing", "rtl/branch/timing_loop.sv",
     "assign waiting = faded & (pull_in_wait | long_fade | untrusted_fade);",
     "assign waiting = faded & (long_fade | untrusted_fade);",
     "no wait after a fade that missed a window"),
    ("timing", "rtl/branch/timing_loop.sv",
     "assign waiting = faded & (pull_in_wait | long_fade | untrusted_fade);",
     "assign waiting = faded & (pull_in_wait | untrusted_fade);",
     "no wait after a fade of 384 blocks that missed no window"),
    ("timing", "rtl/branch/timing_loop.sv",
     "assign waiting = faded & (pull_in_wait | long_fade | untrusted_fade);",
     "assign waiting = faded & (pull_in_wait | long_fade);",
     "no wait after a fade that came before the integrator was trusted"),
    ("timing", "rtl/branch/timing_loop.sv",
     "localparam logic [9:0] QUIET_MAX = 10'd383;", "localparam logic [9:0] QUIET_MAX = 10'd382;",
     "the long fade one block short, after 383 blocks"),
    ("timing", "rtl/branch/timing_loop.sv",
     "localparam logic [6:0] TRUST_ERRORS = 7'd64;", "localparam logic [6:0] TRUST_ERRORS = 7'd63;",
     "the integrator trusted one error early, after 63 errors on the tracking gains"),
    ("timing", "rtl/branch/timing_loop.sv",
     "end else if (align_valid && steady_blocks == STEADY_BLOCKS) begin",
     "end else if (align_valid) begin",
     "every alignment ends the fade, also one in the fade or soon after the return"),
    ("timing", "rtl/branch/timing_loop.sv",
     "localparam logic [5:0] STEADY_BLOCKS = 6'd32;", "localparam logic [5:0] STEADY_BLOCKS = 6'd31;",
     "an alignment ends the fade after 31 blocks with the flag high"),
    ("timing", "rtl/branch/timing_loop.sv",
     "assign gear_hold = integ_load | pull_in_start | pull_in_wait | waiting | moved_align;",
     "assign gear_hold = integ_load | pull_in_start | pull_in_wait | moved_align;",
     "the wait left out of the gear's hold, so a wait without a pull-in keeps the tracking gains"),
    ("timing", "rtl/branch/timing_loop.sv",
     "assign gear_hold = integ_load | pull_in_start | pull_in_wait | waiting | moved_align;",
     "assign gear_hold = integ_load | pull_in_start | pull_in_wait | waiting;",
     "an alignment that moves the labels leaves the gear on the tracking gains"),
    ("timing", "rtl/branch/timing_loop.sv",
     "assign gear_hold = integ_load | pull_in_start | pull_in_wait | waiting | moved_align;",
     "assign gear_hold = integ_load | pull_in_start | pull_in_wait | waiting | moved_align | ~signal_present;",
     "the flag taken into the gear's hold, so a fade without a wait drops the tracking gains"),
    ("timing", "rtl/branch/timing_loop.sv",
     "assign moved_align = align_valid & align_moved & aligned & ~pull_in_wait;",
     "assign moved_align = align_valid & align_moved & aligned;",
     "a moving alignment counted also when a pull-in was pending"),
    ("timing", "rtl/branch/timing_loop.sv",
     "settle_count <= '0;", "settle_count <= 5'd1;",
     "the settling count one segment short, cleared to 1"),
    ("timing", "rtl/branch/timing_loop.sv",
     "end else if (aligned & (~signal_present | waiting) | moved_align) begin",
     "end else if (aligned & ~signal_present | moved_align) begin",
     "the settling count not held by the wait, so it runs from the return rather than the alignment"),
    ("timing", "rtl/branch/timing_loop.sv",
     "end else if (aligned & (~signal_present | waiting) | moved_align) begin",
     "end else if (aligned & (~signal_present | waiting)) begin",
     "the settling count kept over an alignment that moves the labels"),
    ("timing", "rtl/common/pi_filter.sv",
     "end else if (out_valid && clamp) begin", "end else if (clamp) begin",
     "the clamp applied in every cycle, so a load outside the window is limited at once"),
    ("timing", "rtl/common/pi_filter.sv",
     "end else if (out_valid && clamp) begin", "end else if (step_valid && clamp) begin",
     "the clamp in the update's own cycle, where the update wins, so it never acts"),
    ("timing", "rtl/branch/timing_loop.sv",
     "assign level_reached = level_full | level_next[12];", "assign level_reached = level_full | level_next > 13'd4096;",
     "the flag's threshold compared with > rather than >=, so a block summing to exactly 4,096 shows no signal"),
    ("timing", "rtl/branch/timing_loop.sv",
     "assign level_i = rot_i[11] ? ~rot_i[10:0] : rot_i[10:0];",
     "assign level_i = rot_i[11] ? ~rot_i[10:0] + 11'd1 : rot_i[10:0];",
     "a negative I taken as its full magnitude rather than its ones' complement"),
    ("timing", "rtl/branch/timing_loop.sv",
     "      signal_present <= 1'b1;\n      quiet_blocks", "      signal_present <= 1'b0;\n      quiet_blocks",
     "the flag low after reset"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "err_valid <= window_last & loop_closed & signal_present;", "err_valid <= window_last & loop_closed;",
     "the flag ignored, so the filter takes the windows of noise"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "err_valid <= window_last & loop_closed & signal_present;", "err_valid <= window_last & loop_closed & ~signal_present;",
     "the flag's polarity inverted"),
    ("pilot", "rtl/branch/pilot_loop.sv",
     "assign gear_hold = freq_load | ~loop_closed | ~locked;",
     "assign gear_hold = freq_load | ~loop_closed | ~locked | ~signal_present;",
     "the flag taken into the gear's hold, so a fade while tracking drops the tracking gains"),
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
     "        if (drop_b[r]) begin\n          settled_b[r] <= 1'b0;\n        end else if (take_b[r]) begin\n"
     "          settled_b[r] <= 1'b1;",
     "        if (take_b[r]) begin\n          settled_b[r] <= 1'b1;\n        end else if (drop_b[r]) begin\n"
     "          settled_b[r] <= 1'b0;",
     "a settled peak of B wins over a fade seen in the same cycle, so its run can make B ready"),
    ("weight", "rtl/top/comb_weight.sv",
     "assign take_a = a_peak_valid & a_peak_found & a_peak_settled;", "assign take_a = a_peak_valid & a_peak_found;",
     "branch A's peaks taken whether settled or not"),
    ("weight", "rtl/top/comb_weight.sv",
     "          pending_ready_b[r] <= work_settled_b & settled_b[r];", "          pending_ready_b[r] <= work_settled_b;",
     "branch B's ready bit kept over an absence seen during the run"),
    ("weight", "rtl/top/comb_weight.sv",
     "assign drop_a = a_absent | (a_recentre & ~latest_a);", "assign drop_a = a_absent;",
     "a re-centring of A ignored, so A comes back on its weights from before the move"),
    ("weight", "rtl/top/comb_weight.sv",
     "assign drop_b = b_absent | (b_recentre & ~latest_b);", "assign drop_b = b_absent | b_recentre;",
     "B's weights dropped at every re-centring, also when they come from its latest window"),
    ("timebase", "rtl/top/time_base.sv",
     "localparam logic [8:0] KEEP_LOW = 9'd2;", "localparam logic [8:0] KEEP_LOW = 9'd4;",
     "a placed branch dropped when its gap reads 3, with no margin below home's bound"),
    ("timebase", "rtl/top/time_base.sv",
     "localparam logic [8:0] KEEP_HIGH = 9'd510;", "localparam logic [8:0] KEEP_HIGH = 9'd508;",
     "a placed branch dropped when its gap reads 509, with no margin above home's bound"),
    ("timebase", "rtl/top/time_base.sv",
     "  assign aligned_inb = aligned_home >= 14'sd4 && aligned_home <= 14'sd508\n"
     "                       && aligned >= 14'sd2 && aligned <= 14'sd510;",
     "  assign aligned_inb = aligned >= 14'sd4 && aligned <= 14'sd508;",
     "the alignment judged on g, so a reference read one symbol off home moves the other branch's bounds"),
    ("timebase", "rtl/top/time_base.sv",
     "          other_combine = 1'b0;\n          other_recentre = 1'b1;", "          other_combine = 1'b0;",
     "no re-centring strobe when the moved rule stops requesting a branch"),
    ("timebase", "rtl/top/time_base.sv",
     "      home_rounded = $signed({5'd0, home}) + 14'sd1;", "      home_rounded = $signed({5'd0, home});",
     "the difference of the ages not rounded down when the other branch's write trails the snapshot"),
    ("timebase", "rtl/top/time_base.sv",
     "      snap_since_a <= changed_a ? 4'd0 : since_a;", "      snap_since_a <= since_a;",
     "a write of A in the snapshot's own cycle left out of the cycles since A's write"),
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


def run_break(number, bench, path, text, broken, what):
    """One broken copy under its own folder; returns the lines to print and whether the bench failed."""
    name = f"{bench}-{number}"
    with open(path) as handle:
        source = handle.read()
    if source.count(text) != 1:
        return [f"negative {name}: cannot run, the text to break is not in {path} exactly once"], False
    folder = os.path.join(UNIT_DIR, "broken", name)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(source.replace(text, broken))
    run = subprocess.run(["make", "--no-print-directory", f"unit-{bench}", f"UNIT_ROOT={ROOT}",
                          f"UNIT_DESIGN={DESIGN}", f"UNIT_DIR={folder}", f"UNIT_SWAP={path}={copy}"],
                         capture_output=True, text=True, env=dict(os.environ, UNIT_VECTOR_CACHE=CACHE))
    verdict = [line for line in run.stdout.splitlines() if line.startswith(f"unit {bench}:")]
    caught = run.returncode != 0 and bool(verdict) and "FAIL" in verdict[-1]
    # the bench's own verdict and first complaint, apart from the RTL's assertions
    log = os.path.join(folder, f"{bench}.log")
    lines = open(log).read().splitlines() if os.path.exists(log) else []
    verdict = next((line for line in lines if line.startswith("UNIT ")), "no bench verdict")
    first = next((line for line in lines if line.startswith(f"{bench}: cycle")), "")
    asserted = sum(1 for line in lines if line.startswith("ERROR"))
    own = next((line for line in lines if line.startswith(f"{bench}: cycle")
                and (": gear:" in line or ": fade:" in line)), None)
    report = [f"negative {name}: {'caught' if caught else 'NOT CAUGHT'} ({what})",
              f"  {verdict}; first: {first}; RTL assertion messages: {asserted}"]
    if own:
        report.append(f"  first of the bench's own checks: {own}")
    return report, caught


def main():
    only = sys.argv[1:]
    with open(DESIGN) as handle:
        files = json.load(handle)["files"]
    chosen = []
    for number, (bench, path, text, broken, what) in enumerate(BREAKS):
        if only and bench not in only and f"{bench}-{number}" not in only:
            continue
        path = next((entry for entry in files if entry == path or entry.endswith("/" + path)), path)
        chosen.append((number, bench, path, text, broken, what))

    # The first break of each bench runs alone and writes its vectors to the cache, the rest follow
    # JOBS at a time.
    firsts = [next(entry for entry in chosen if entry[1] == bench) for bench in dict.fromkeys(e[1] for e in chosen)]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
        for entry, result in zip(firsts, pool.map(lambda entry: run_break(*entry), firsts)):
            results[entry[0]] = result
        rest = [entry for entry in chosen if entry[0] not in results]
        for entry, result in zip(rest, pool.map(lambda entry: run_break(*entry), rest)):
            results[entry[0]] = result
    failures = 0
    for number in sorted(results):
        report, caught = results[number]
        print("\n".join(report))
        failures += not caught
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
