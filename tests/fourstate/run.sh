#!/bin/bash
# Usage: tests/fourstate/run.sh [run name ...]   (default: the four runs below)
set -u
cd "$(dirname "$0")/../.."

# RTL_DIR and BUILD_DIR let a changed copy of the RTL run.
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/fourstate}
mkdir -p "$build"

runs=(misses copy_errors reset_main reset_reg)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# BUILD
lanes=$(sed -n 's/^ *parameter LANES *= *\([0-9][0-9]*\).*/\1/p' "$rtl/dve.v" | head -n 1)
if [ -z "$lanes" ]; then
  echo "no default for LANES in $rtl/dve.v"
  echo "FOURSTATE FAIL"
  exit 1
fi
if ! iverilog -g2012 -DDVE_LANES="$lanes" -s dve_tb -s dve_fourstate_watch -o "$build/dve_tb.vvp" \
      "$rtl"/*.v tb/sram/*.v tb/dve_tb*.sv tests/fourstate/dve_fourstate_watch.sv > "$build/build.log" 2>&1; then
  head -n 5 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "FOURSTATE FAIL"
  exit 1
fi

# RUNS
# Four at a time, each run with its own log.
for run in "${runs[@]}"; do
  timeout 300 vvp -n "$build/dve_tb.vvp" "+test=$run" +seed=1 +period_ns=1.0 > "$build/$run.log" 2>&1 &
  while [ "$(jobs -r | wc -l)" -ge 4 ]; do
    sleep 0.2
  done
done
wait

failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  if grep -q "^BENCH PASS" "$log" && grep -q "^FOURSTATE PASS" "$log" && ! grep -q "BENCH FAIL\|FOURSTATE FAIL" "$log"; then
    printf '%-12s pass  %s\n' "$run" "$(grep -m 1 '^FOURSTATE PASS' "$log")"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL  %s\n' "$run" "$(grep -m 1 'FOURSTATE FAIL\|BENCH FAIL' "$log" || tail -n 1 "$log")"
  fi
done

if [ $failed -eq 0 ]; then
  echo "FOURSTATE PASS"
else
  echo "FOURSTATE FAIL ($failed of ${#runs[@]} runs)"
  exit 1
fi
