#!/usr/bin/env bash
# landing checks, run from the root of a clone; ends with a count of passed and failed steps
set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export TMPDIR=/tmp
threads=4

# build products stay in the clone unless build is already a link
mkdir -p build
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# a step leaves its exit code and time beside its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.status"
  echo $((SECONDS - start)) > "$logs/$name.seconds"
}

signoff_run() {
  local level=$1
  local out=$2
  shift 2
  signoff run "signoff/$level.toml" -j $threads --out "$logs/signoff/$level.$out" "$@"
}

# function checks of both levels
# coverage of both levels runs after the slice's function check, which ends minutes before the top's, so no fourth job starts
(
  step slice_function signoff_run resharder_slice function --only lock,design,bench,mutants
  step slice_coverage signoff_run resharder_slice coverage --only coverage
  step top_coverage signoff_run resharder coverage --only coverage
) &
# the ECO proof's case needs no build and comes first, and the ECO revisions' sources and benches follow the top's
# function check in its job
(
  step eco_proof_case make eco-proof-bad-inputs
  step top_function signoff_run resharder function --only lock,design,bench,mutants
  step eco_src make eco-src
  step eco_top_function signoff_run resharder_eco function --only lock,design,bench
  step eco_slice_function signoff_run resharder_slice_eco function --only lock,design,bench
) &

# slice layout through global placement, then its netlist against the RTL and the constraints on the placed slice;
# both levels to GDS, the top placed on the slice's routed views for the floorplan check and the top's constraints,
# and the project's own checks on the routed levels with the bad inputs that must fail them
(
  step slice_place make THREADS=$threads build/resharder_slice/place.stamp
  (step slice_equivalence make THREADS=$threads build/resharder_slice/equivalence_place.stamp) &
  (step slice_early signoff_run resharder_slice early --early build/resharder_slice/place.def) &
  (
    step layout make THREADS=$threads slice top
    step floorplan make THREADS=$threads check
    step top_early signoff_run resharder early --early build/resharder/place.def
    step checks python3 tests/own_checks.py THREADS=$threads CHECK_THREADS=$threads
    step check_cases make THREADS=$threads CHECK_THREADS=$threads checks-bad-inputs
    step merge_case bash tests/merge_gds_case.sh
  ) &
  wait
) &

wait

passed=0
failed=0
for name in slice_function slice_coverage top_function top_coverage eco_proof_case eco_src eco_top_function \
  eco_slice_function slice_place slice_equivalence slice_early layout floorplan top_early checks check_cases merge_case; do
  status=$(cat "$logs/$name.status" 2> /dev/null || echo missing)
  seconds=$(cat "$logs/$name.seconds" 2> /dev/null || echo 0)
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($seconds s, exit $status), log in $logs/$name.log"
    tail -15 "$logs/$name.log" 2> /dev/null | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
