#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
case_dir=${CHECKS_DIR:-$build/checks}/cases/reset
mkdir -p "$case_dir"
source tests/expect_failure.sh
status=0

level=resharder_slice
netlist=$build/$level/final.v
[ -f "$netlist" ] || netlist=$build/$level/place.v

python3 tests/cases/reset_cut_flit_valid.py "$netlist" "$case_dir/cut.v" || status=1
expect_failure reset_cut_flit_valid "^flit_valid +FAIL unknown" \
  python3 checks/reset_state.py --level $level --build "$build" --checks-dir "${CHECKS_DIR:-$build/checks}" --netlist "$case_dir/cut.v" \
  --work "$case_dir/cut" --report "$case_dir/cut.txt" || status=1

exit $status
