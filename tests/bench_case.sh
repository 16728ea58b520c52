#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
case_dir=${CHECKS_DIR:-$build/checks}/cases/bench
mkdir -p "$case_dir"
source tests/expect_failure.sh
status=0

log=${CHECKS_DIR:-$build/checks}/bench/run.test=workload.log
if [ ! -f "$log" ]; then
  echo "FAIL case bench_latency_missing: $log is missing, run make check-bench first"
  exit 1
fi
sed -f tests/cases/bench_latency_missing.sed "$log" > "$case_dir/workload.log" || status=1
expect_failure bench_latency_missing "^slice_latency_cycles .*FAIL missing" \
  python3 checks/bench_figures.py --build "$build" --log "$case_dir/workload.log" \
  --report "$case_dir/bench.txt" || status=1

sed -f tests/cases/bench_output_rate_low.sed "$log" > "$case_dir/output_rate_low.log" || status=1
expect_failure bench_output_rate_low "^slice_output_bytes_per_cycle .*FAIL 31.5 is under 32" \
  python3 checks/bench_figures.py --build "$build" --log "$case_dir/output_rate_low.log" \
  --report "$case_dir/output_rate_low.txt" || status=1

exit $status
