#!/usr/bin/env bash
# the top's ECO revision against the base's chain lengths: a chain that gained a register must fail the scan check
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
eco_dir=${TOP_ECO_DIR:-$build/resharder_eco}
slice_dir=${TOP_ECO_SLICE_DIR:-$build/resharder_slice}
case_dir=${CHECKS_DIR:-$build/checks_top_eco}/cases/scan
mkdir -p "$case_dir"
source tests/expect_failure.sh

if cmp -s "$build/resharder/scan_chains.txt" "$eco_dir/scan_chains.txt"; then
  echo "FAIL case eco_scan_base_lengths: the ECO added no register to any chain, so the case has no fault to show"
  exit 1
fi
expect_failure eco_scan_base_lengths "^ +[0-9] .*FAIL length" \
  python3 checks/scan_shift.py --level resharder --build "$build" --checks-dir "${CHECKS_DIR:-$build/checks_top_eco}" \
  --folder "$eco_dir" --slice-folder "$slice_dir" --chains "$build/resharder/scan_chains.txt" \
  --work "$case_dir/base_lengths" --report "$case_dir/base_lengths.txt"
