#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
stage=${CHECK_STAGE:-final}
case_dir=${CHECKS_DIR:-$build/checks}/cases/slvt_utilization
mkdir -p "$case_dir"
source tests/expect_failure.sh
status=0

python3 tests/cases/slvt_swap_to_sl.py "$build/resharder_slice/$stage.def" "$case_dir/slice.def" || status=1
expect_failure slvt_swap_to_sl "^resharder_slice .*FAIL SLVT" \
  python3 checks/slvt_utilization.py --build "$build" --stage "$stage" --slice-def "$case_dir/slice.def" \
  --report "$case_dir/slvt_utilization.txt" || status=1

exit $status
