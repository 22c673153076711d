#!/usr/bin/env bash
# =============================================================================
# model_rules_check.sh : device model rules fail on broken schedules
# =============================================================================
set -u
cd "$(dirname "$0")/.."

build=${1:-build/model_rules}
mkdir -p "$build"

models=$(ls tb/cells/*.v)
bench="model/dmc_reference_model.sv tb/dmc_tb_pkg.sv $(ls tb/dmc_tb_*.sv | grep -v dmc_tb_pkg.sv) tb/betanzos_dmc_tb.sv"
failed=0

# Copies the RTL, breaks the scheduler with one sed script, builds the bench
# on the copy and runs one test, which must end with the rule's message. The
# runs are short, so the model is compiled without optimization, which builds
# it in a seventh of the time. A broken schedule also breaks the command
# tables, so the failure limit is raised until the rule's violation stops the run.
check() {
  local rule=$1 test=$2 message=$3 edit=$4
  local work="$build/${rule//[^A-Za-z0-9]/_}"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  sed -i -e "$edit" "$work/rtl/dmc_scheduler.sv"
  if cmp -s rtl/dmc_scheduler.sv "$work/rtl/dmc_scheduler.sv"; then
    printf "%-16s NOT APPLIED  %s\n" "$rule" "$edit"
    failed=1
    return
  fi
  diff rtl/dmc_scheduler.sv "$work/rtl/dmc_scheduler.sv" > "$work/patch.diff"

  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module betanzos_dmc_tb \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       --Mdir "$work/obj" -o betanzos_dmc_tb \
       $(ls "$work"/rtl/*.sv "$work"/rtl/models/*.v) $models $bench > "$work/build.log" 2>&1; then
    printf "%-16s BUILD FAIL   %s\n" "$rule" "$work/build.log"
    failed=1
    return
  fi

  timeout 120 "$work/obj/betanzos_dmc_tb" +test="$test" +failure_limit=1000 +period_ns=1.176 > "$work/run.log" 2>&1
  rm -rf "$work/obj"
  seen=$(grep "BENCH FAIL" "$work/run.log" | grep -m 1 -F -- "$message")
  if [ -n "$seen" ]; then
    printf "%-16s FAILS AS EXPECTED  %s\n" "$rule" "${seen#*BENCH FAIL }"
  else
    printf "%-16s MISSED  no \"%s\" in %s\n" "$rule" "$message" "$work/run.log"
    grep -m 3 "BENCH FAIL" "$work/run.log"
    failed=1
  fi
}

# Rules, their test, the expected message and the break
check "tCCD_L"        workload    "under tCCD_L" \
  "s/SLOT_TABLE_RESET = 24'hFAC688/SLOT_TABLE_RESET = 24'hDEC688/"
check "tCCD_S"        workload    "under tCCD_S" \
  "s/(12 \* s + 19) % 96/(s == 0 ? 26 : 12 * s + 19) % 96/"
check "read-to-write" workload    "under the read-to-write turnaround" \
  "s/7 \* (66 + 4 \* s) +: 7\]/7 * ((s == 7 ? 103 : 66 + 4 * s) % 96) +: 7]/"
check "tWTR"          workload    "under tWTR" \
  "s/7 \* (66 + 4 \* s) +: 7\]/7 * (s == 0 ? 22 : 66 + 4 * s) +: 7]/"
check "tRRD"          workload    "under tRRD" \
  "s/(j < 14) ? 5 \* j/(j < 14) ? 4 * j/"
check "tFAW"          workload    "within tFAW" \
  "s/(j < 14) ? 5 \* j/(j == 4) ? 17 : (j < 14) ? 5 * j/"
check "tRCD"          workload    "under tRCD" \
  "s/(12 \* s + 25) % 96/(s == 0 ? 21 : 12 * s + 25) % 96/"
check "tRAS"          cache       "under tRAS" \
  "s/return 87;/return 85;/"
check "bank ready"    workload    "before precharge and tRPpb end" \
  "s/return 67;/return 89;/"
check "tPPD"          queues      "under tPPD" \
  "s/return 109;/return 98;/"
check "CA pattern"    workload    "illegal CA pattern" \
  "s/ca_rise = {2'b00, plan_row\[15:14\], 3'b111};/ca_rise = {2'b00, plan_row[15:14], 3'b101};/"
check "AP = 0"        workload    "with AP = 0" \
  "0,/{1'b1, plan_column/s//{1'b0, plan_column/"
check "WCK column"    workload    "WCK not at full rate" \
  "s/(!running || in_last_maintenance) && plan_cycle == WCK_SYNC_CYCLE/in_last_maintenance \&\& plan_cycle == WCK_SYNC_CYCLE/"
check "WCK sequence"  workload    "WCK sequence" \
  "s/wck_count_next >= 3'd3/wck_count_next >= 3'd4/"
check "CAS cycle"     maintenance "CAS at an unexpected cycle" \
  "s/WCK_STOP_CYCLE  = 7'd71/WCK_STOP_CYCLE  = 7'd70/"

if [ $failed -ne 0 ]; then
  echo "MODEL RULES FAIL"
  exit 1
fi
echo "MODEL RULES PASS"
