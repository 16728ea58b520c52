#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
case_dir=${CHECKS_DIR:-$build/checks}/cases/skew
mkdir -p "$case_dir"
source tests/expect_failure.sh
status=0

stage=${CHECK_STAGE:-final}
python3 tests/cases/skew_late_port_register.py "$build/resharder_slice/$stage.v" "$case_dir/slice.v" || status=1
SLICE_NETLIST=$case_dir/slice.v bash checks/timing_sessions.sh "$case_dir" func_SS || status=1
expect_failure skew_late_port_register "^u_slice0 +core_clk .*FAIL at u_slice0/u_output_stage\.u_skid\.out_valid_q" \
  python3 checks/clock_skew.py --sessions "$case_dir" --report "$case_dir/skew.txt" \
  --modes func --corners SS || status=1

exit $status
