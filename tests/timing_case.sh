#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
case_dir=${CHECKS_DIR:-$build/checks}/cases/timing
mkdir -p "$case_dir"
source tests/expect_failure.sh
status=0

CASE=$PWD/tests/cases/timing_tight_uncertainty.tcl bash checks/timing_sessions.sh "$case_dir" func_SS || status=1
expect_failure timing_tight_uncertainty "^func +SS .*FAIL setup -[0-9.]+ ps, hold -[0-9.]+ ps" \
  python3 checks/timing_report.py --sessions "$case_dir" --report "$case_dir/timing.txt" \
  --modes func --corners SS || status=1

exit $status
