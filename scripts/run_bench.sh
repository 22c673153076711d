#!/usr/bin/env bash
# =============================================================================
# run_bench.sh : build the testbench once and run every bench run
# =============================================================================
set -u
cd "$(dirname "$0")/.."

build=${1:-build/tb}
mkdir -p "$build/logs"

# Sources
rtl=$(ls rtl/*.sv)
models=$(ls rtl/models/*.v tb/cells/*.v)
bench="model/dmc_reference_model.sv tb/dmc_tb_pkg.sv $(ls tb/dmc_tb_*.sv | grep -v dmc_tb_pkg.sv) tb/betanzos_dmc_tb.sv"

# Build
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module betanzos_dmc_tb \
     --Mdir "$build/obj" -o betanzos_dmc_tb $rtl $models $bench > "$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "BUILD FAIL"
  exit 1
fi

# Runs, with the first clock's period added last as the sign-off does
failed=0
total_start=$(date +%s.%N)
while IFS= read -r line; do
  [ -z "$line" ] && continue
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  timeout 120 "$build/obj/betanzos_dmc_tb" $line +period_ns=1.176 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator prints its own summary after $finish
  last=$(sed -n '/^- .*Verilog \$finish/q;/^- S i m u l a t i o n/q;p' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  figures=$(grep "^FIGURE" "$log" | awk '{printf " %s=%s", $2, $3}')
  printf "%-24s %s %6.1f s%s\n" "$name" "$verdict" "$seconds" "$figures"
done < tb/runs.txt
printf "%-24s %6.1f s\n" "total" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
