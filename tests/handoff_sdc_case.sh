#!/usr/bin/env bash
# the hand-off SDC check on the slice's functional mode, each case from the base revision's files
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
handoff=${HANDOFF_DIR:-$build/handoff}
case_dir=$handoff/work/cases
rm -rf "$case_dir"
mkdir -p "$case_dir"
source tests/expect_failure.sh
status=0

level=resharder_slice
work=$handoff/work/base/$level
export HANDOFF_LIBERTY=$handoff/work/liberty MODE=func DEF=$build/$level/final.def SPEF=$handoff/base/$level/${level}_SS.spef \
  PICKS=$work/reference_func.txt CONSTRAINTS=$work/constraints_func.sdc SIGNOFF_DIR=$build/signoff/$level
good=$handoff/base/$level/$level.func.sdc

for name in budget_changed helper_sourced session_error; do
  sed -f tests/cases/handoff_$name.sed "$good" > "$case_dir/$name.sdc"
  if cmp -s "$good" "$case_dir/$name.sdc"; then
    echo "FAIL case handoff_$name: the case changes nothing in $good"
    status=1
  fi
done

HANDOFF_SDC=$case_dir/budget_changed.sdc expect_failure handoff_budget_changed \
  "^FAIL +slack output_setup/func/SS: " bash checks/handoff_sdc.sh "$case_dir/budget_changed" || status=1
grep -qE "^FAIL +constraints: " "$case_dir/handoff_budget_changed.out" ||
  { echo "FAIL case handoff_budget_changed: the constraints were not seen to differ"; status=1; }
HANDOFF_SDC=$case_dir/helper_sourced.sdc expect_failure handoff_helper_sourced \
  "^FAIL +alone: line [0-9]+ sources a file" bash checks/handoff_sdc.sh "$case_dir/helper_sourced" || status=1
HANDOFF_SDC=$case_dir/session_error.sdc expect_failure handoff_session_error \
  "^FAIL handoff sdc SS: the session exited" bash checks/handoff_sdc.sh "$case_dir/session_error" || status=1
mkdir -p "$case_dir/no_signoff"
HANDOFF_SDC=$good SIGNOFF_DIR=$case_dir/no_signoff expect_failure handoff_no_signoff_report \
  "^FAIL handoff sdc: .*report.json is missing" bash checks/handoff_sdc.sh "$case_dir/no_signoff_run" || status=1

exit $status
