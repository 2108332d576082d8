#!/bin/sh
# The flow check on its small good and bad cases: each must end as stated, with the line named.
# Run from the project root. Scratch goes to build/checks/flow_cases.
set -u
out=build/checks/flow_cases
cases=tests/cases/checks/flow
mkdir -p $out
failures=0

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macro=RM_IHPSG13_1P_256x32_c2_bm_bist

# check NAME DEF SDC FLOW_DIR PENDING STATUS LINE
check() {
  name=$1 def=$2 sdc=$3 flow=$4 pending=$5 want=$6 pattern=$7
  python3 scripts/check_flow.py --level flow_case --flow-dir $cases/$flow --stage 5_route \
    --def $cases/$def --sdc $cases/$sdc --pending $cases/$pending \
    --lefs "$kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef $sram/lef/$macro.lef" \
    --slow-libs "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/${macro}_slow_1p08V_125C.lib" \
    --fast-libs "$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/lib/${macro}_fast_1p32V_m55C.lib" \
    --rc $kit/setRC.tcl --rcx-rules $kit/rcx_patterns.rules --log $out/$name.openroad.log > $out/$name.log 2>&1
  got=$?
  if [ $got -ne $want ] || ! grep -q -- "$pattern" $out/$name.log; then
    echo "flow cases: $name exited $got (want $want) or lacks '$pattern', see $out/$name.log"
    failures=$((failures + 1))
  else
    echo "flow cases: $name exited $got as it must ($pattern)"
  fi
}

check good good.def good.sdc routed pending 0 "check_flow: PASS"
check macro macro.def good.sdc routed pending 1 "FLOW macros 0 ok"
check bad_macro bad_macro.def good.sdc routed pending 1 "FLOW macros 1 FAIL"
check bad_macro_edge bad_macro_edge.def good.sdc routed pending 1 "FLOW macros 1 FAIL"
check bad_unrouted bad_unrouted.def good.sdc routed pending 1 "FLOW unrouted 1 FAIL"
check bad_supply bad_supply.def good.sdc routed pending 1 "FLOW supply 2 FAIL"
check bad_port good.def bad_port.sdc routed pending 1 "FLOW sdc 1 FAIL"
check bad_unconstrained good.def bad_unconstrained.sdc routed pending 1 "FLOW unconstrained 1 FAIL"
check bad_setup good.def bad_setup.sdc routed pending 1 "FLOW setup -.* FAIL"
check bad_drc good.def good.sdc bad_drc pending 1 "FLOW router_drc 3 FAIL"
check listed_drc good.def good.sdc bad_drc pending_drc 0 "FLOW router_drc 3 PENDING"
check missing absent.def good.sdc routed pending 2 "cannot run"

# eco NAME SUMMARY PENDING STATUS LINE: the ECO stage's judgement of its final timing summary
eco() {
  name=$1 summary=$2 pending=$3 want=$4 pattern=$5
  python3 scripts/check_eco_timing.py --level flow_case --pending $cases/$pending $cases/$summary > $out/$name.log 2>&1
  got=$?
  if [ $got -ne $want ] || ! grep -q -- "$pattern" $out/$name.log; then
    echo "flow cases: $name exited $got (want $want) or lacks '$pattern', see $out/$name.log"
    failures=$((failures + 1))
  else
    echo "flow cases: $name exited $got as it must ($pattern)"
  fi
}

eco eco_good eco_good.txt pending 0 "ECO final timing of flow_case: PASS"
eco eco_shift_hold eco_shift_hold.txt pending 1 "ECO MISS flow_case_eco_fast_shift_hold -0.0150 -0.4210 FAIL"
eco eco_listed eco_shift_hold.txt pending_eco 0 "ECO MISS flow_case_eco_fast_shift_hold -0.0150 -0.4210 PENDING"
eco eco_short eco_short.txt pending 1 "ECO no figure for slow shift setup"

[ $failures -eq 0 ] || { echo "flow cases: $failures wrong"; exit 1; }
echo "flow cases: all as stated"
