#!/bin/bash
# The whole sign-off, run by make signoff: builds the lane and both outlines
# of the top to GDS (post-route repair and patch stages included), runs the
# sign-off command at each level and outline with --record, writes the
# hand-off views and routed pictures, and then runs the project's own checks
# on the final databases. Each step passes only on exit status 0; its log is
# in build/release, and build/release/summary.txt lists every step with its
# result and the wall time. The script exits 1 if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/release
mkdir -p "$out"
summary=$out/summary.txt
start=$(date +%s)
passed=0
failed=0
{
  echo "# make signoff, started $(date -u '+%Y-%m-%d %H:%M:%S UTC')"
  echo "# commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)$(git diff --quiet HEAD 2>/dev/null || echo ' with uncommitted changes')"
} > "$summary"

record() {
  local name=$1
  local status=$2
  local minutes=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($minutes min)" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status, $minutes min, log $out/$name.log)" | tee -a "$summary"
    tail -n 15 "$out/$name.log"
  fi
}

step() {
  local name=$1
  shift
  local begin
  begin=$(date +%s)
  echo "== $name: $*"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  record "$name" $status $(( ($(date +%s) - begin) / 60 ))
}

# BUILDS AND SIGN-OFF RUNS
# One make, three jobs: the lane first, then both outlines side by side,
# with their detailed routes one at a time (flow/backend.mk); the lane's
# sign-off run goes beside the tops' builds. The tops' sign-off runs come
# after it: their levels check reads the lane's own run, which a run
# started beside them empties (seventh pass). -k carries on past a failure,
# so that every target that can be built is.
step build make -k -j3 \
  signoff-lane \
  lane-handoff top-base-handoff top-south-handoff \
  lane-picture top-base-picture top-south-picture
step signoff-tops make -k -j2 signoff-top-base signoff-top-south
for level in lane top-base top-south; do
  log=build/signoff-$level.log
  if [ -f "$log" ] && grep -q '^SIGNOFF PASS' "$log"; then
    record "signoff-$level" 0 0
  else
    verdict=$(grep -E '^SIGNOFF ' "$log" 2>/dev/null | tail -n 1)
    echo "${verdict:-no sign-off verdict in $log}" > "$out/signoff-$level.log"
    record "signoff-$level" 1 0
  fi
done

# OWN CHECKS ON THE FINAL DATABASES
for outline in base south; do
  step levels-$outline make -k -f checks/levels.mk flat-timing clock-tree ir-total \
    TOP_DIR=build/dve-$outline LEVELS_OUT=build/levels-$outline
done
step utilization make -k -f checks/checks.mk check-utilization
step slvt-share make -f checks/checks.mk check-slvt
step pin-comparison make -f checks/checks.mk check-pins
step floorplan-base make -f checks/checks.mk check-floorplan
step floorplan-south make -f checks/checks.mk check-floorplan-south
step scan-flush-base make scan-flush
step scan-flush-south make scan-flush-south
step scan-flush-cases make scan-flush-cases
step frozen-netlist make -f checks/checks.mk check-frozen

elapsed=$(( $(date +%s) - start ))
printf '# wall time %d h %02d min; %d passed, %d failed\n' $((elapsed / 3600)) $(( (elapsed % 3600) / 60 )) \
  $passed $failed | tee -a "$summary"
[ "$failed" -eq 0 ]
