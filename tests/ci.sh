#!/bin/bash
# Landing checks of the project, run by make ci.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# A step passes only on exit status 0; its log stays in build/ci.
record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status, log $out/$name.log)"
    tail -n 25 "$out/$name.log"
  fi
}

step() {
  local name=$1
  shift
  echo "== $name: $*"
  "$@" > "$out/$name.log" 2>&1
  record "$name" $?
}

# SIGNOFF FUNCTION CHECKS, IN THE BACKGROUND
# Each run gets its own out folder, since a run empties it.
signoff run signoff/dve_lane.toml --only lock,design,bench,coverage,mutants --out "$out/function-lane" > "$out/function-lane.log" 2>&1 &
lane_function=$!
signoff run signoff/dve.toml --only lock,design,bench,coverage,mutants --out "$out/function-top" > "$out/function-top.log" 2>&1 &
top_function=$!

# OWN TESTS
step model python3 -m unittest discover -s model
step checks-on-cases make -f checks/checks.mk check-cases
step level-checks-on-cases make -f checks/levels.mk levels-cases
step bench tb/run.sh
step fourstate tests/fourstate/run.sh

# FLOW THROUGH PLACEMENT
# The lane is placed and gives its views; the top then goes through global
# placement, which stops on an unconstrained endpoint or an SDC object that
# matches nothing.
step lane-place make lane-place lane-views
step top-global-place make top-global-place
step early-lane signoff run signoff/dve_lane.toml --early build/dve_lane/place.odb
# The top's early run reads the placed lane's views, since CI routes nothing.
step early-top signoff run signoff/dve.toml --early build/dve/global_place.odb -D lane_views=build/dve_lane/views
step floorplan-targets make -f checks/checks.mk check-floorplan TOP_PLACED=build/dve/global_place.odb
# The scan flush test and its broken netlists, on the placed netlists.
step scan-flush-cases make scan-flush-placed-cases

wait $lane_function
record function-lane $?
wait $top_function
record function-top $?

# PLANTED FAULTS
# Each fault is planted in a copy of the project, build folder included, so
# this runs once nothing else writes into it.
step faults signoff run signoff/dve.toml --only faults --out "$out/faults"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
