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
# on the copy and runs one test line, which must end with the rule's message. The
# runs are short, so the model is compiled without optimization, which builds
# it in a seventh of the time. A broken schedule also breaks the command
# tables, so the failure limit is raised until the rule's violation stops the run.
check() {
  local rule=$1 run=$2 message=$3 edit=$4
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

  timeout 120 "$work/obj/betanzos_dmc_tb" $run +failure_limit=1000 +period_ns=1.176 > "$work/run.log" 2>&1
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

# Rules, their run, the expected message and the break
check "tCCD_L"        "+test=workload"    "under tCCD_L" \
  "s/7 \* ((51 + 8 \* s) % 96) +: 7\]/7 * ((s == 0 ? 63 : 51 + 8 * s) % 96) +: 7]/"
check "tCCD_S"        "+test=workload"    "under tCCD_S" \
  "s/7 \* ((49 + 8 \* s) % 96) +: 7\]/7 * ((s == 1 ? 56 : 49 + 8 * s) % 96) +: 7]/;
   s/7 \* ((51 + 8 \* s) % 96) +: 7\]/7 * ((s == 1 ? 57 : 51 + 8 * s) % 96) +: 7]/"
check "read-to-write" "+test=workload"    "under the read-to-write turnaround" \
  "s/(12 \* s + 29) % 96/(s == 0 ? 27 : 12 * s + 29) % 96/"
check "tWTR"          "+test=workload"    "under tWTR" \
  "s/7 \* ((51 + 8 \* s) % 96) +: 7\]/7 * ((s == 0 ? 41 : 51 + 8 * s) % 96) +: 7]/"
check "tRRD"          "+test=workload"    "under tRRD" \
  "/CMD_ACT1_DATA/s/(12 \* s + 4)/(s == 3 ? 38 : 12 * s + 4)/;
   /CMD_ACT2_DATA/s/(12 \* s + 6)/(s == 3 ? 40 : 12 * s + 6)/"
check "tFAW"          "+test=workload"    "within tFAW" \
  "/CMD_ACT1_DATA/s/(12 \* s + 4)/(s == 1 ? 13 : s == 2 ? 27 : s == 3 ? 36 : 12 * s + 4)/;
   /CMD_ACT2_DATA/s/(12 \* s + 6)/(s == 1 ? 20 : s == 3 ? 37 : 12 * s + 6)/;
   /CMD_ACT2_CODE/s/(12 \* s)/(s == 2 ? 25 : s == 3 ? 35 : 12 * s)/"
check "tRCD"          "+test=workload"    "under tRCD" \
  "s/(12 \* s + 29) % 96/(s == 0 ? 21 : 12 * s + 29) % 96/"
check "tRAS"          "+test=cache"       "under tRAS" \
  "s/3:       return 74;/3:       return 71;/"
check "bank ready"    "+test=workload"    "before precharge and tRPpb end" \
  "s/1:       return 62;/1:       return 93;/"
check "tPPD"          "+test=cache"       "under tPPD" \
  "s/2:       return 68;/2:       return 63;/"
check "CA pattern"    "+test=workload"    "illegal CA pattern" \
  "s/ca_rise = {2'b00, plan_row\[15:14\], 3'b111};/ca_rise = {2'b00, plan_row[15:14], 3'b101};/"
check "AP = 0"        "+test=workload"    "with AP = 0" \
  "0,/{1'b1, plan_column/s//{1'b0, plan_column/"
check "WCK column"    "+test=workload"    "WCK not at full rate" \
  "s/(!running || in_last_maintenance) && plan_cycle == WCK_SYNC_CYCLE/in_last_maintenance \&\& plan_cycle == WCK_SYNC_CYCLE/"
check "WCK sequence"  "+test=workload"    "WCK sequence" \
  "s/wck_count_next >= 3'd3/wck_count_next >= 3'd4/"
check "CAS cycle"     "+test=maintenance" "CAS at an unexpected cycle" \
  "s/WCK_STOP_CYCLE  = 7'd83/WCK_STOP_CYCLE  = 7'd82/"
check "interval"      "+test=hot_change"  "no maintenance after" \
  "s/assign interval_latch = tick && frame_cycle == LATCH_CYCLE;/assign interval_latch = tick \&\& type_current == FRAME_MAINTENANCE \&\& maintenance_index == 2'd0 \&\& frame_cycle == LATCH_CYCLE;/"

# Rules above 85 C, broken where the normal values still hold
check "tRRD hot"      "+test=hot +hot"    "under tRRD (6)" \
  "/CMD_ACT2_DATA/s/(12 \* s + 6)/(s == 3 ? 41 : 12 * s + 6)/"
check "tRAS hot"      "+test=hot +hot"    "under tRAS (38)" \
  "s/4:       return 86;/4:       return 85;/"
check "tREFI hot"     "+test=hot +hot"    "derated tREFI" \
  "s/refresh_count >= {1'b0, refresh_interval}/refresh_count > {1'b0, refresh_interval}/"

if [ $failed -ne 0 ]; then
  echo "MODEL RULES FAIL"
  exit 1
fi
echo "MODEL RULES PASS"
