#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
case_dir=${CHECKS_DIR:-$build/checks}/cases/scan
mkdir -p "$case_dir"
source tests/expect_failure.sh
status=0

level=resharder_slice
netlist=$build/$level/final.v
[ -f "$netlist" ] || netlist=$build/$level/place.v

awk -f tests/cases/scan_length_off_by_one.awk "$build/$level/scan_chains.txt" > "$case_dir/scan_chains.txt" || status=1
expect_failure scan_length_off_by_one "^ +2 .*FAIL length" \
  python3 checks/scan_shift.py --level $level --build "$build" --checks-dir "${CHECKS_DIR:-$build/checks}" --chains "$case_dir/scan_chains.txt" \
  --work "$case_dir/off_by_one" --report "$case_dir/off_by_one.txt" || status=1

python3 tests/cases/scan_chain_broken.py "$netlist" "$case_dir/broken.v" || status=1
expect_failure scan_chain_broken "FAIL scan_out\[[0-9]\] never repeats" \
  python3 checks/scan_shift.py --level $level --build "$build" --checks-dir "${CHECKS_DIR:-$build/checks}" --netlist "$case_dir/broken.v" \
  --work "$case_dir/broken" --report "$case_dir/broken.txt" || status=1

exit $status
