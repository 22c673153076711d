#!/usr/bin/env bash
# =============================================================================
# hot_old_tables_check.sh : derated device rejects release 1.0.1's tables
# =============================================================================
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

commit=${1:-84ed67a}
build=${2:-build/hot_old_tables}
work="$build/$commit"

fail() {
  echo "HOT OLD TABLES FAIL $commit: $1"
  exit 1
}

# Sources of the commit
rm -rf "$work"
mkdir -p "$work"
git rev-parse --verify --quiet "$commit^{commit}" > /dev/null || fail "no such commit"
git archive "$commit" rtl model tb | tar -x -C "$work" || fail "git archive"

# A bench without the hot setting gets it from the patch, and nothing else.
# git apply runs as a plain patch tool inside the copy, which may lie in
# this repository's working tree or behind a link out of it.
if ! grep -q 'plusargs("hot")' "$work/tb/dmc_tb_lpddr5x.sv"; then
  (cd "$work" && GIT_CEILING_DIRECTORIES="$(dirname "$(pwd -P)")" git apply "$root/scripts/hot_device_model.patch") ||
    fail "hot setting does not apply"
fi

# Build, without C++ optimization as the runs are short
bench="$work/model/dmc_reference_model.sv $work/tb/dmc_tb_pkg.sv
       $(ls "$work"/tb/dmc_tb_*.sv | grep -v dmc_tb_pkg.sv) $work/tb/betanzos_dmc_tb.sv"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module betanzos_dmc_tb \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --Mdir "$work/obj" -o betanzos_dmc_tb \
     $(ls "$work"/rtl/*.sv "$work"/rtl/models/*.v "$work"/tb/cells/*.v) $bench > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  fail "build, see $work/build.log"
fi

# Cool, the bench of the commit must pass, so the patch alone breaks nothing
timeout 300 "$work/obj/betanzos_dmc_tb" +test=workload +period_ns=1.176 > "$work/cool.log" 2>&1
status=$?
last=$(sed -n '/^- .*Verilog \$finish/q;/^- S i m u l a t i o n/q;p' "$work/cool.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" "$work/cool.log"; then
  fail "cool run does not pass (exit $status), see $work/cool.log"
fi
echo "cool: BENCH PASS"

# Hot. Each violation stops the run through \$error, so the simulator is
# allowed enough errors to run the whole test.
timeout 300 "$work/obj/betanzos_dmc_tb" +test=workload +hot +period_ns=1.176 +failure_limit=100000 \
  +verilator+error+limit+100000 > "$work/hot.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "hot run timed out"
grep -q -e "BENCH PASS" -e "BENCH FAIL" "$work/hot.log" || fail "hot run ended without a verdict (exit $status)"
grep "Assertion failed" "$work/hot.log" | sed 's/.*BENCH FAIL //' > "$work/violations.txt"

# Violations by rule, with the first of each
rules=("under tRRD (6)" "under tRAS (38)" "tRPpb end" "REF while bank" "derated tREFI")
names=("tRRD" "tRAS" "bank ready at ACT-2" "bank ready at REF" "tREFI")
declare -A count
for index in "${!rules[@]}"; do
  count[$index]=$(grep -c -F -- "${rules[$index]}" "$work/violations.txt")
  first=$(grep -m 1 -F -- "${rules[$index]}" "$work/violations.txt")
  printf "hot: %-20s %4d  %s\n" "${names[$index]}" "${count[$index]}" "$first"
done
other=$(grep -v -F -e "${rules[0]}" -e "${rules[1]}" -e "${rules[2]}" -e "${rules[3]}" -e "${rules[4]}" \
        "$work/violations.txt" | wc -l)
printf "hot: %-20s %4d\n" "other" "$other"

[ "${count[0]}" -gt 0 ] || fail "no tRRD violation above 85 C"
[ $((count[1] + count[2] + count[3])) -gt 0 ] || fail "no tRAS or bank readiness violation above 85 C"
[ "$other" -eq 0 ] || fail "violations of other rules, see $work/violations.txt"
echo "HOT OLD TABLES PASS $commit: the derated device rejects its tables"
