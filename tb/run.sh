#!/bin/bash
# Usage: tb/run.sh [run name ...]   (default: every run)
set -u
cd "$(dirname "$0")/.."

# RTL_DIR and BUILD_DIR let a changed copy of the RTL run against the bench.
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/tb}
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=misses"
  "+test=waiters"
  "+test=mismatch"
  "+test=raw"
  "+test=copy_errors"
  "+test=backpressure"
  "+test=reset_main"
  "+test=reset_reg"
  "+test=registers"
  "+test=random +seed=1"
  "+test=stale_ack"
)

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY --x-initial unique --x-assign unique -j 4 \
      -CFLAGS -O1 --top-module dve_tb -o dve_tb --Mdir "$build/obj" \
      "$rtl"/*.v tb/sram/*.v tb/dve_tb*.sv > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "${name#test=}"; then
    continue
  fi
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/dve_tb" $run +verilator+seed+1 +period_ns=1.0 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(sed -n '/^- .*Verilog \$finish/q; p' "$log" | grep -v '^FIGURE \|^- \|^ *$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
    passed=$((passed + 1))
    printf '%-22s pass  %5.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-22s FAIL  %5.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL\|%Error\|%Fatal' "$log")"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
