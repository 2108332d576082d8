#!/usr/bin/env python3
"""Prove survivors of the mutant check equivalent on every input that the design's rules allow."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))

# Each proof reads the RTL files, a copy of one of them with the edits applied, and a wrapper that
# holds the assumptions and the assertion. The copy either holds the mutant as a module of another
# name (the wrapper compares both) or keeps the original logic beside a shadow of the mutated
# register. A proof with no copy shows a bound that another proof assumes, and "formal" lists the
# modules that stand in for RTL with that bound as their assumption. "bad" names the edits, of the
# wrapper or the copy, that break one assumption or add an observable change, after which the proof
# must fail. A "hierarchical" wrapper reads signals inside the copies and is read with the RTL, whose
# concurrent assertions are dropped for it, and runs on a free clock so that the clock gates are
# modelled.
TIMING_RTL = ["rtl/common/vfe_pkg.sv", "rtl/common/pi_filter.sv", "rtl/branch/farrow_weights.sv",
             "rtl/branch/farrow_interpolator.sv", "rtl/branch/symbol_counter.sv",
             "rtl/branch/ted_segment_sync.sv", "rtl/branch/timing_multiplier.sv"]

PROOFS = {
    "ted_first": dict(
        survivor="top 26",
        rtl=["rtl/branch/ted_segment_sync.sv"],
        copy="rtl/branch/ted_segment_sync.sv",
        edits=[("module ted_segment_sync (", "module ted_segment_sync_mutant ("),
               ("if (sample_valid && sample_first) begin", "if (sample_valid) begin")],
        wrapper="ted_first_wrap.sv",
        bad=[("mean_valid <= sample_valid & ~sample_first & first_taken;",
              "mean_valid <= sample_valid & ~sample_first;")],
    ),
    "held_seq": dict(
        survivor="top 15",
        rtl=["rtl/common/vfe_pkg.sv", "rtl/common/pi_filter.sv", "rtl/branch/farrow_weights.sv",
             "rtl/branch/farrow_interpolator.sv", "rtl/branch/symbol_counter.sv",
             "rtl/branch/ted_segment_sync.sv", "rtl/branch/timing_multiplier.sv"],
        copy="rtl/branch/timing_loop.sv",
        edits=[("module timing_loop (", "module timing_loop_pair ("),
               ("  output logic               settled\n);",
                "  output logic               settled,\n  output logic [11:0]        shadow_sym\n);"),
               ("endmodule", """  logic [11:0] shadow_held;
  logic [11:0] shadow_seen;

  assign shadow_seen = shadow_held ^ 12'h040;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_held <= '0;
      shadow_sym <= '0;
    end else begin
      shadow_held <= label_valid ? issued_seq : shadow_seen;
      if (label_load) begin
        shadow_sym <= shadow_seen;
      end
    end
  end

endmodule""")],
        wrapper="held_seq_wrap.sv",
        bad=[("recent != 3'b000", "recent[0] != 1'b0")],
    ),
    "readback_addr": dict(
        survivor="top 95",
        rtl=["rtl/common/vfe_pkg.sv", "rtl/common/vector_cordic.sv", "rtl/common/clock_gate.sv",
             "rtl/common/sram_256x32.sv", "rtl/branch/corr_chain.sv", "rtl/branch/corr_parity.sv",
             "tests/mutants/macro_stubs.sv"],
        copy="rtl/branch/fs_correlator.sv",
        edits=[("module fs_correlator", "module fs_correlator_pair"),
               ("  output logic [15:0]        field_count\n);",
                "  output logic [15:0]        field_count,\n  output logic               shadow_differs\n);"),
               ("  // timing assumptions", """  logic [9:0] shadow_addr;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_addr <= '0;
    end else if (!rd_req) begin
      shadow_addr <= rd_addr;
    end
  end

  assign shadow_differs = (readback_pending || readback_flight != 4'b0000) && shadow_addr != readback_addr;

  // timing assumptions""")],
        wrapper="readback_addr_wrap.sv",
        bad=[("rd_addr == last_addr", "1'b1")],
    ),
    "word_done": dict(
        survivor="branch 4",
        rtl=["rtl/common/vfe_pkg.sv", "rtl/common/pi_filter.sv", "rtl/branch/farrow_weights.sv",
             "rtl/branch/farrow_interpolator.sv", "rtl/branch/symbol_counter.sv",
             "rtl/branch/ted_segment_sync.sv", "rtl/branch/timing_multiplier.sv"],
        copy="rtl/branch/timing_loop.sv",
        edits=[("module timing_loop (", "module timing_loop_copy (")],
        wrapper="word_done_wrap.sv",
        bad=[("t2_ontime <= held_ontime;", "t2_ontime <= 1'b1;")],
    ),
    "lost_reset": dict(
        survivor="branch 29, 104",
        rtl=["rtl/common/vfe_pkg.sv", "rtl/common/clock_gate.sv", "rtl/common/pi_filter.sv",
             "rtl/common/sincos_gen.sv", "rtl/common/sram_256x32.sv", "rtl/common/sram_512x64.sv",
             "rtl/common/vector_cordic.sv", "rtl/branch/branch_regs.sv", "rtl/branch/corr_chain.sv",
             "rtl/branch/corr_parity.sv", "rtl/branch/delay_buffer.sv", "rtl/branch/farrow_interpolator.sv",
             "rtl/branch/farrow_weights.sv", "rtl/branch/fs_correlator.sv", "rtl/branch/pilot_loop.sv",
             "rtl/branch/pilot_rotator.sv", "rtl/branch/symbol_counter.sv",
             "rtl/branch/ted_segment_sync.sv", "rtl/branch/timing_loop.sv",
             "rtl/branch/timing_multiplier.sv", "tests/mutants/macro_stubs.sv"],
        copy="rtl/branch/vfe_branch.sv",
        edits=[("module vfe_branch", "module vfe_branch_pair"),
               ("  output logic locked\n);", "  output logic locked,\n  output logic shadow_differs\n);"),
               ("endmodule", """  logic [8:0] shadow_lag;
  logic       shadow_locked;

  always_ff @(posedge core_clk) begin
    shadow_lag <= held_lag;
    shadow_locked <= corr_locked;
  end

  assign shadow_differs = shadow_lag != peak_lag || shadow_locked != locked;

endmodule""")],
        wrapper="lost_reset_wrap.sv",
        bad=[("    if (core_rst_n) begin\n      assert (!shadow_differs);", "    if (1'b1) begin\n      assert (!shadow_differs);")],
    ),
    "regbus_corr": dict(
        survivor="top 105 (1)",
        rtl=["rtl/common/vfe_pkg.sv", "rtl/common/vector_cordic.sv", "rtl/common/clock_gate.sv",
             "rtl/common/sram_256x32.sv", "rtl/branch/corr_parity.sv", "rtl/branch/fs_correlator.sv",
             "tests/mutants/chain_free.sv", "tests/mutants/macro_stubs.sv"],
        wrapper="regbus_corr_wrap.sv",
        bad=[("assume (!(ontime && recent != 7'd0));", "assume (!(ontime && recent[0]));")],
    ),
    "regbus_branch": dict(
        survivor="top 105 (2)",
        rtl=["rtl/common/vfe_pkg.sv", "rtl/common/clock_gate.sv", "rtl/common/pi_filter.sv",
             "rtl/common/sincos_gen.sv", "rtl/common/sram_256x32.sv", "rtl/common/sram_512x64.sv",
             "rtl/common/vector_cordic.sv", "rtl/branch/branch_regs.sv", "rtl/branch/corr_chain.sv",
             "rtl/branch/corr_parity.sv", "rtl/branch/delay_buffer.sv", "rtl/branch/farrow_interpolator.sv",
             "rtl/branch/farrow_weights.sv", "rtl/branch/pilot_loop.sv", "rtl/branch/pilot_rotator.sv",
             "rtl/branch/symbol_counter.sv", "rtl/branch/ted_segment_sync.sv", "rtl/branch/timing_loop.sv",
             "rtl/branch/timing_multiplier.sv", "rtl/branch/vfe_branch.sv", "tests/mutants/macro_stubs.sv"],
        formal=["tests/mutants/corr_answer_bound.sv"],
        wrapper="regbus_branch_wrap.sv",
        bad=[("localparam int ANSWER_LIMIT = 28;", "localparam int ANSWER_LIMIT = 27;")],
    ),
    "regbus_master": dict(
        survivor="top 105 (3)",
        rtl=["rtl/common/sync_bit.sv", "rtl/top/top_regs.sv", "rtl/top/regbus_master.sv"],
        copy="rtl/top/regbus_master.sv",
        edits=[("module regbus_master (", "module regbus_master_mutant ("),
               ("if (reply_valid || wait_count == LAST_WAIT) begin", "if (reply_valid) begin")],
        wrapper="regbus_master_wrap.sv",
        zero_start=True,
        bad=[("localparam int BRANCH_LIMIT = 28;", "localparam int BRANCH_LIMIT = 66;")],
    ),
    "readback_bank": dict(
        survivor="branch 107",
        rtl=["rtl/common/vfe_pkg.sv", "rtl/common/vector_cordic.sv", "rtl/common/clock_gate.sv",
             "rtl/common/sram_256x32.sv", "rtl/branch/corr_parity.sv", "rtl/branch/fs_correlator.sv",
             "tests/mutants/chain_free.sv"],
        formal=["tests/mutants/sram_formal.sv"],
        wrapper="readback_bank_wrap.sv",
        hierarchical=True,
        zero_start=True,
        bad=[("|| (u_corr.readback_flight[3] && !u_corr.readback_addr[1]);", "|| u_corr.readback_flight[3];")],
    ),
    "write_capture": dict(
        survivor="branch 102",
        rtl=["rtl/common/vfe_pkg.sv", "rtl/common/vector_cordic.sv", "rtl/common/clock_gate.sv",
             "rtl/common/sram_256x32.sv", "rtl/branch/corr_parity.sv", "rtl/branch/fs_correlator.sv",
             "tests/mutants/chain_free.sv"],
        formal=["tests/mutants/sram_formal.sv"],
        wrapper="write_capture_wrap.sv",
        hierarchical=True,
        zero_start=True,
        bad=[(".enable(shadow_capture_due)", ".enable(shadow_read_done)")],
    ),
    "steady_bound": dict(
        survivor="branch 30",
        rtl=TIMING_RTL,
        copy="rtl/branch/timing_loop.sv",
        edits=[("module timing_loop (", "module timing_loop_pair ("),
               ("  output logic               settled\n);",
                "  output logic               settled,\n  output logic               steady_differs\n);"),
               ("endmodule", """  assign steady_differs = ({steady_blocks[5:4], 1'b0, steady_blocks[2:0]} != STEADY_BLOCKS)
                        != (steady_blocks != STEADY_BLOCKS);

endmodule""")],
        wrapper="steady_bound_wrap.sv",
        bad=[("      steady_blocks <= '0;\n    end else if (rot_valid) begin",
              "      steady_blocks <= 6'd40;\n    end else if (rot_valid) begin")],
    ),
    "tracking_early": dict(
        survivor="branch 99",
        rtl=TIMING_RTL,
        copy="rtl/branch/timing_loop.sv",
        edits=[("module timing_loop (", "module timing_loop_pair ("),
               ("  output logic               settled\n);",
                "  output logic               settled,\n  output logic               shadow_tracking\n);"),
               ("endmodule", """  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_tracking <= 1'b0;
    end else if (!label_load) begin
      shadow_tracking <= shadow_tracking | held_aligned;
    end
  end

endmodule""")],
        wrapper="tracking_early_wrap.sv",
        bad=[("assert (early <= 3'd3);", "assert (early <= 3'd2);")],
    ),
    "rate_low": dict(
        survivor="branch 90",
        rtl=TIMING_RTL,
        copy="rtl/branch/timing_loop.sv",
        edits=[("module timing_loop (", "module timing_loop_pair ("),
               ("  output logic               settled\n);",
                "  output logic               settled,\n  output logic               bound_differs\n);"),
               ("endmodule", """  logic signed [24:0] shadow_low;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_low <= $signed({1'b0, RESET_RATE}) - RATE_MARGIN;
    end else if (!rate_load) begin
      shadow_low <= $signed({1'b0, rate_nominal}) - RATE_MARGIN;
    end
  end

  assign bound_differs = shadow_low != rate_low;

endmodule""")],
        wrapper="rate_low_wrap.sv",
        bad=[("if (core_rst_n && !load_before && nominal_before == loaded) begin",
              "if (core_rst_n && nominal_before == loaded) begin")],
    ),
    "pilot_shift": dict(
        survivor="top 7",
        rtl=["rtl/common/vfe_pkg.sv", "rtl/common/pi_filter.sv", "rtl/common/sincos_gen.sv",
             "rtl/branch/pilot_rotator.sv"],
        copy="rtl/branch/pilot_loop.sv",
        edits=[("module pilot_loop (", "module pilot_loop_pair ("),
               ("  output logic signed [23:0] freq_now\n);",
                "  output logic signed [23:0] freq_now,\n  output logic               gain_differs\n);"),
               ("endmodule", """  assign gain_differs = filter_gain_i
                        != (!tracking_gains ? gain_i : track_i_sum[4] ? 4'd13 : track_i_sum[3:0]);

endmodule""")],
        wrapper="pilot_shift_wrap.sv",
        bad=[("assume (gain_i != 4'd15);", "assume (1'b1);"),
             ("SWITCH_ERRORS = 2048;", "SWITCH_ERRORS = 2;")],
    ),
}


def strip_assertions(path):
    """Drop the RTL's concurrent assertions, which the front end cannot read with the wrapper's."""
    text = open(path).read()
    text = re.sub(r"\n\s*assert property \(.*?\n?\s*else \$error\([^;]*\);", "\n", text, flags=re.S)
    with open(path, "w") as out:
        out.write(text)


def build(name, proof, folder, bad):
    os.makedirs(folder, exist_ok=True)
    text = open(os.path.join(ROOT, proof["copy"])).read() if "copy" in proof else ""
    for old, new in proof.get("edits", []):
        if old == "endmodule":
            at = text.rindex(old)
            text = text[:at] + new + text[at + len(old):]
            continue
        assert text.count(old) == 1, (name, old)
        text = text.replace(old, new)
    wrapper = open(os.path.join(HERE, proof["wrapper"])).read()
    if bad:
        for old, new in proof["bad"]:
            if wrapper.count(old) == 1:
                wrapper = wrapper.replace(old, new)
            else:
                assert text.count(old) == 1, (name, old)
                text = text.replace(old, new)

    copies = []
    if text:
        copies = ["copy.sv"]
        with open(os.path.join(folder, "copy.sv"), "w") as out:
            out.write(text)
    with open(os.path.join(folder, "wrap.sv"), "w") as out:
        out.write(wrapper)

    # Modules with assumptions of their own are read before the RTL, which instantiates them.
    names = []
    for path in proof["rtl"]:
        shutil.copy(os.path.join(ROOT, path), folder)
        names.append(os.path.basename(path))
        if proof.get("hierarchical"):
            strip_assertions(os.path.join(folder, names[-1]))
    if proof.get("hierarchical") and copies:
        strip_assertions(os.path.join(folder, "copy.sv"))
    formal = []
    for path in proof.get("formal", []):
        shutil.copy(os.path.join(ROOT, path), folder)
        formal.append(os.path.basename(path))
    script = ["read_verilog -sv -formal " + name for name in formal]
    if proof.get("hierarchical"):
        script += ["read_slang --top wrap " + " ".join(names + copies + ["wrap.sv"])]
    else:
        script += ["read_slang --ignore-assertions " + " ".join(names + copies),
                   "read_verilog -sv -formal wrap.sv"]
    script += ["prep -top wrap", "setundef -undriven -anyseq"]
    if proof.get("zero_start"):
        script.append("setundef -init -zero")
    options = ["mode prove"] + (["multiclock on"] if proof.get("hierarchical") else [])
    lines = ["[options]"] + options + ["", "[engines]", "abc pdr", "", "[script]"] + script + [
        "", "[files]"] + formal + names + copies + ["wrap.sv"]
    with open(os.path.join(folder, "proof.sby"), "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutants"))
    parser.add_argument("--bad", action="store_true", help="apply the bad edits; every proof must fail")
    args = parser.parse_args()
    failed = []
    for name in args.names or sorted(PROOFS):
        proof = PROOFS[name]
        folder = os.path.join(args.out, name + ("_bad" if args.bad else ""))
        shutil.rmtree(folder, ignore_errors=True)
        build(name, proof, folder, args.bad)
        run = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                             timeout=1800)
        status = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "no output"
        proved = run.returncode == 0 and "DONE (PASS" in status
        print("%-14s %-15s %s" % (name, proof["survivor"], status))
        if proved == args.bad:
            failed.append(name)
    if failed:
        print("unexpected result: " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
