#!/usr/bin/env bash
# =============================================================================
# fourstate_sim.sh : Icarus check for unknown control outputs
# =============================================================================
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# Icarus 12 does not parse the RTL
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]\+\).*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is version ${version:-unknown}"

# Sources
sources=(rtl/*.sv rtl/models/*.v tb/cells/ICGx1_ASAP7_75t_R.v)
run_name=rtl

# A file given as argument replaces the RTL file that holds the same module
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no file $replacement"
  module=$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$replacement" | head -n 1)
  [ -n "$module" ] || fail "no module in $replacement"
  original=$(grep -l -E "^[[:space:]]*module[[:space:]]+$module\b" "${sources[@]}" | head -n 1)
  [ -n "$original" ] || fail "module $module of $replacement is not in the RTL"
  kept=()
  for source in "${sources[@]}"; do
    [ "$source" = "$original" ] || kept+=("$source")
  done
  sources=("${kept[@]}" "$replacement")
  run_name=$(basename "$replacement" | sed 's/\.[^.]*$//')
  echo "Replacing $original by $replacement"
done

build=build/owncheck/fourstate/$run_name
mkdir -p "$build"

# Build
if ! iverilog -g2012 -o "$build/fourstate.vvp" -s fourstate_tb \
     "${sources[@]}" tests/fourstate_tb.v > "$build/build.log" 2>&1; then
  grep -v "constant selects in always_" "$build/build.log" | tail -n 20
  fail "iverilog could not build the testbench (log $build/build.log)"
fi

# Run
start=$(date +%s)
timeout 300 vvp -n "$build/fourstate.vvp" > "$build/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^(UNKNOWN|ERROR|Checked)" "$build/run.log"
[ $status -eq 124 ] && fail "vvp timed out after $seconds s"
[ $status -eq 0 ] || fail "vvp exited with status $status after $seconds s"
if ! grep -qx "FOURSTATE PASS" "$build/run.log" || grep -q "FOURSTATE FAIL" "$build/run.log"; then
  fail "unknown or wrong outputs, $seconds s (log $build/run.log)"
fi
echo "FOURSTATE PASS ($seconds s, log $build/run.log)"
