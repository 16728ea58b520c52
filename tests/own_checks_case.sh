#!/usr/bin/env bash
# the landing step of the own checks must fail on a timing session that did not run and on an unlisted miss,
# and pass a listed miss
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
case_dir=${CHECKS_DIR:-$build/checks}/cases/own_checks
mkdir -p "$case_dir"
source tests/expect_failure.sh
status=0

expect_failure own_checks_session_lost "^FAIL  check-timing: a timing session did not run" \
  python3 tests/own_checks.py --pending tests/cases/own_checks_pending.txt \
  --timing-report tests/cases/timing_report_session_lost.txt --evaluate check-timing=1 || status=1
expect_failure own_checks_unlisted_miss "^FAIL  check-timing: misses not listed in signoff/pending: func/FF" \
  python3 tests/own_checks.py --pending tests/cases/own_checks_pending.txt \
  --timing-report tests/cases/timing_report_unlisted_miss.txt --evaluate check-timing=1 || status=1
# the same report with the hold miss listed as well is open and passes
printf 'check-timing:func/FF      hold miss at FF, listed for the bad inputs of the landing step\n' | \
  cat tests/cases/own_checks_pending.txt - > "$case_dir/pending_both.txt"
if python3 tests/own_checks.py --pending "$case_dir/pending_both.txt" \
  --timing-report tests/cases/timing_report_unlisted_miss.txt --evaluate check-timing=1 > "$case_dir/listed.out" 2>&1; then
  echo "PASS case own_checks_listed_miss: open, $(grep -m 1 check-timing "$case_dir/listed.out")"
else
  echo "FAIL case own_checks_listed_miss: a listed miss failed, output in $case_dir/listed.out"
  status=1
fi

# a level's utilization miss fails unless it is listed, and a listed one passes
expect_failure own_checks_unlisted_level "^FAIL  check-slvt-utilization: misses not listed in signoff/pending: resharder_slice" \
  python3 tests/own_checks.py --pending tests/cases/own_checks_pending.txt \
  --level-report tests/cases/level_report_slice_miss.txt --evaluate check-slvt-utilization=2 || status=1
printf 'check-slvt-utilization:resharder_slice  utilization miss, listed for the bad inputs of the landing step\n' > "$case_dir/pending_level.txt"
if python3 tests/own_checks.py --pending "$case_dir/pending_level.txt" \
  --level-report tests/cases/level_report_slice_miss.txt --evaluate check-slvt-utilization=2 > "$case_dir/level.out" 2>&1; then
  echo "PASS case own_checks_listed_level: open, $(grep -m 1 check-slvt "$case_dir/level.out")"
else
  echo "FAIL case own_checks_listed_level: a listed level miss failed, output in $case_dir/level.out"
  status=1
fi

exit $status
