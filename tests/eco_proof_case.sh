#!/usr/bin/env bash
# the patch finder's proof on netlists of its own: the patch as found must prove, and each fault put into it must
# leave the issue register unproved
set -u
cd "$(dirname "$0")/.."
export PYTHONDONTWRITEBYTECODE=1
case_dir=${BUILD:-build}/cases/eco_proof
rm -rf "$case_dir"
mkdir -p "$case_dir"
source tests/expect_failure.sh
status=0

if [ -z "${KIT_SS_LIBS:-}" ]; then
  echo "FAIL case eco_proof: KIT_SS_LIBS is empty, so no cell has a function (make eco-proof-bad-inputs sets it)"
  exit 1
fi

# expect_success NAME PATTERN COMMAND...: passes when COMMAND exits 0 and prints a line matching PATTERN
expect_success() {
  local name=$1
  local pattern=$2
  shift 2
  local output="$case_dir/$name.out"
  "$@" > "$output" 2>&1
  local code=$?
  local line
  line=$(grep -m 1 -E "$pattern" "$output")
  if [ $code -eq 0 ] && [ -n "$line" ]; then
    echo "PASS case $name: $line"
    return 0
  fi
  echo "FAIL case $name: exit $code, no line matching '$pattern', output in $output"
  tail -5 "$output" | sed 's/^/      /'
  return 1
}

base=tests/cases/eco_proof_base.txt
revision=tests/cases/eco_proof_revision.txt
good=tests/cases/eco_proof_patch.txt

proof() {
  python3 tests/eco_proof.py --base "$base" --revision "$revision" --liberty "$KIT_SS_LIBS" --patch "$@"
}

# the finder on the two netlists, then the patch that it writes for them
expect_success eco_proof_finder "^proof 1: 4 of 4 sinks proved" \
  python3 eco/patch.py --base "$base" --revision "$revision" --liberty "$KIT_SS_LIBS" \
  --out "$case_dir/finder/patch.txt" --report "$case_dir/finder/report.txt" || status=1
expect_success eco_proof_patch "^PASS proof: 4 of 4 sinks proved" proof "$good" || status=1

# one fault each, none of them left to an undecided miter
for name in or_for_and inverted_input load_moved; do
  sed -f tests/cases/eco_proof_$name.sed "$good" > "$case_dir/$name.txt"
  if cmp -s "$good" "$case_dir/$name.txt"; then
    echo "FAIL case eco_proof_$name: the case changes nothing in $good"
    status=1
    continue
  fi
  expect_failure eco_proof_$name "^FAIL proof: 1 sinks not proved, 0 undecided: issue_q \(next\)$" \
    proof "$case_dir/$name.txt" || status=1
done

# the patch as found, with a solver that answers as z3 does at its time limit
printf '#!/bin/sh\necho timeout\n' > "$case_dir/solver_timeout"
chmod +x "$case_dir/solver_timeout"
expect_failure eco_proof_timeout "^FAIL proof: 1 sinks not proved, [1-9][0-9]* undecided: issue_q \(next\)$" \
  proof "$good" --solver "$case_dir/solver_timeout" || status=1

# the finder's choice among the nets of a buffer tree: the nearest of the same value, none behind a moved net
expect_success eco_spread "^PASS spread: 4 new loads on root, the first takes leaf$" \
  python3 tests/eco_spread.py --liberty "$KIT_SS_LIBS" || status=1

exit $status
