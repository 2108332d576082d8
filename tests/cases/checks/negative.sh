#!/bin/sh
# Each check on its good and bad inputs: good ones must pass, bad ones must fail as the README says.
# Run from the project root. Scratch goes to build/checks/negative.
set -u
out=build/checks/negative
cases=tests/cases/checks
mkdir -p $out
failures=0

# expect NAME STATUS PATTERN LOG: the run's exit status and a line it must print
expect() {
  name=$1 want=$2 pattern=$3 log=$4 got=$5
  if [ "$got" -ne "$want" ] || ! grep -q -- "$pattern" "$log"; then
    echo "negative: $name exited $got (want $want) or lacks '$pattern', see $log"
    failures=$((failures + 1))
  else
    echo "negative: $name exited $got as it must ($pattern)"
  fi
}

# manufacturability rules
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
rules() {
  name=$1 def=$2 want=$3 pattern=$4 partitions=$5
  RULES_LEFS="$lef/sg13g2_tech.lef $lef/sg13g2_stdcell.lef $cases/rules_part.lef" RULES_DEF=$cases/$def \
    RULES_PARTITIONS="$partitions" openroad -exit -no_init scripts/check_rules.tcl > $out/$name.log 2>&1
  expect $name $want "$pattern" $out/$name.log $?
}
rules rules_clean rules_clean.def 0 "check_rules: PASS" ""
rules rules_bad_clock rules_bad_clock.def 1 "RULE clock_layers 1" ""
rules rules_bad_clock_port rules_bad_clock_port.def 1 "RULE clock_layers 3" ""
rules rules_bad_padding rules_bad_padding.def 1 "RULE padding 2" ""
rules rules_bad_m5 rules_bad_m5.def 1 "RULE m5_reserve 4" ""
rules rules_top rules_top.def 0 "check_rules: PASS" "rules_case=$cases/rules_clean.def"
rules rules_top_abstract rules_top.def 1 "RULE m5_reserve 2" ""
rules rules_bad_top rules_bad_top.def 1 "RULE m5_reserve 8" "rules_case=$cases/rules_clean.def"
rules rules_missing rules_absent.def 2 "cannot read" ""

# abstract against the layout's free Metal5 tracks; the good abstract is made from the raw one
abstract() {
  name=$1 abstract_lef=$2 want=$3 pattern=$4
  ABSTRACT_LEF=$abstract_lef CHECK_LEFS="$lef/sg13g2_tech.lef" CHECK_DEF=$cases/abstract_layout.def \
    openroad -exit -no_init scripts/check_abstract.tcl > $out/$name.log 2>&1
  expect $name $want "$pattern" $out/$name.log $?
}
python3 scripts/handoff_abstract.py --raw $cases/abstract_raw.lef --tech $lef/sg13g2_tech.lef \
  --out $out/abstract_good.lef > $out/abstract_make.log 2>&1
expect abstract_make 0 "7 reserved Metal5 tracks open" $out/abstract_make.log $?
abstract abstract_good $out/abstract_good.lef 0 "check_abstract: PASS"
abstract abstract_blanket $cases/abstract_raw.lef 1 "RULE reserved_closed 7"
abstract abstract_leaky $cases/abstract_leaky.lef 1 "RULE open_over_layout 1"
abstract abstract_missing $cases/abstract_absent.lef 2 "cannot read"

# flat timing on the generated two-level design
libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
flat() {
  name=$1 want=$2 pattern=$3
  dir=$out/flat_$name
  python3 $cases/flat_case.py $name $dir || { failures=$((failures + 1)); return; }
  FLAT_TOP=flat_top FLAT_BLOCK=flat_block FLAT_INSTANCES="u_block0 u_block1" \
    FLAT_TOP_NETLIST=$dir/flat_top.v FLAT_BLOCK_NETLIST=$dir/flat_block.v \
    FLAT_TOP_SPEF=$dir/flat_top.spef FLAT_BLOCK_SPEF=$dir/flat_block.spef \
    FLAT_LIBS_slow=$libs/sg13g2_stdcell_slow_1p08V_125C.lib FLAT_LIBS_fast=$libs/sg13g2_stdcell_fast_1p32V_m40C.lib \
    FLAT_MODES=func FLAT_SDC_func=$dir/flat_top.sdc FLAT_LOG_DIR=$dir/logs \
    sta -no_init -exit scripts/flat_timing.tcl > $out/flat_$name.log 2>&1
  expect flat_$name $want "$pattern" $out/flat_$name.log $?
}
flat good 0 "flat_timing: PASS"
flat insertion 1 "MISS insertion delay"
flat skew 1 "MISS skew"
flat slack 1 "MISS setup slack"
FLAT_TOP_NETLIST=$out/absent.v sta -no_init -exit scripts/flat_timing.tcl > $out/flat_missing.log 2>&1
expect flat_missing 2 "cannot read" $out/flat_missing.log $?

# IR drop split
ir() {
  name=$1 want=$2 pattern=$3
  python3 scripts/check_ir_split.py $cases/$4 $cases/$5 > $out/$name.log 2>&1
  expect $name $want "$pattern" $out/$name.log $?
}
ir ir_ok 0 "check_ir_split: PASS" ir_branch_ok.json ir_top_ok.json
ir ir_over 1 "vfe_branch  2.310 % of 2.0 %  MISS" ir_branch_over.json ir_top_ok.json
ir ir_missing 2 "has no figure ir_drop_pct" ir_branch_ok.json ir_top_missing.json

# unknown-value benches, through the simulator's make fragment
make -s -f tools/xcheck.mk xcheck-negative > $out/xcheck.log 2>&1
expect xcheck_negative 0 "xcheck_unloaded_sample failed as it must" $out/xcheck.log $?

if [ $failures -ne 0 ]; then
  echo "negative: $failures unexpected results"
  exit 1
fi
echo "negative: every check failed on its bad inputs and passed its good ones"
