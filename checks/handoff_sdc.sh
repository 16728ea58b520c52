#!/usr/bin/env bash
# handoff_sdc.sh OUT_DIR: the hand-off SDC of one level and mode, read alone in the open tool on the
# final layout with all corners, and at each corner with its own reference pins and with the sign-off's,
# then set beside the sign-off
set -u
out_dir=$1
root=$(cd "$(dirname "$0")/.." && pwd)
seconds=${HANDOFF_CHECK_SECONDS:-1800}
corners=${CORNERS:-SS TT FF}

for name in DEF SPEF HANDOFF_SDC HANDOFF_LIBERTY PICKS CONSTRAINTS SIGNOFF_DIR MODE; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL handoff sdc: $name is not set; run the check through make"
    exit 1
  fi
done
for file in "$DEF" "$HANDOFF_SDC" "$PICKS" "$CONSTRAINTS" "$SIGNOFF_DIR/report.json"; do
  if [ ! -f "$file" ]; then
    echo "FAIL handoff sdc: $file is missing"
    exit 1
  fi
done

# the sign-off's reference pin of each clock at each corner, from the constraints it timed
signoff_pins() {
  local effective="$SIGNOFF_DIR/timing/$MODE/$1/effective.sdc"
  [ -f "$effective" ] || return 1
  sed -n 's/.*-clock \[get_clocks {\([^}]*\)}\].*-reference_pin \[get_pins {\([^}]*\)}\].*/\1 \2/p' "$effective" | sort -u
}

rm -rf "$out_dir"
mkdir -p "$out_dir"
names=()
pids=()
for corner in $corners; do
  pins=$(signoff_pins "$corner")
  if [ -z "$pins" ]; then
    echo "FAIL handoff sdc: no reference pin in $SIGNOFF_DIR/timing/$MODE/$corner/effective.sdc"
    exit 1
  fi
  CORNERS=$corner OUT_DIR="$out_dir/$corner" REFERENCE_PINS="$(cat "$PICKS")" SIGNOFF_PINS="$pins" \
    timeout "$seconds" openroad -no_splash -exit "$root/checks/handoff_sdc.tcl" > "$out_dir/$corner.log" 2>&1 &
  names+=("$corner")
  pids+=($!)

  # the same file with the sign-off's reference pins of this corner, which must time exactly as the sign-off
  variant="$out_dir/${corner}_signoff.sdc"
  cp "$HANDOFF_SDC" "$variant"
  while read -r clock pin; do
    ours=$(awk -v clock="$clock" '$1 == clock {print $2}' "$PICKS")
    if [ -z "$ours" ]; then
      echo "FAIL handoff sdc: no reference pin for $clock in $PICKS"
      exit 1
    fi
    CLOCK=$clock OURS=$ours THEIRS=$pin python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read()
old = "-clock %s -reference_pin [get_pins {%s}]" % (os.environ["CLOCK"], os.environ["OURS"])
if old not in text:
    sys.exit("no reference pin of %s in %s" % (os.environ["CLOCK"], path))
open(path, "w").write(text.replace(old, "-clock %s -reference_pin [get_pins {%s}]" % (os.environ["CLOCK"], os.environ["THEIRS"])))
' "$variant" || { echo "FAIL handoff sdc: the sign-off's pins can't be put into $variant"; exit 1; }
  done <<< "$pins"
  CORNERS=$corner OUT_DIR="$out_dir/${corner}_signoff" HANDOFF_SDC="$variant" REFERENCE_PINS="$pins" SIGNOFF_PINS="$pins" \
    timeout "$seconds" openroad -no_splash -exit "$root/checks/handoff_sdc.tcl" > "$out_dir/${corner}_signoff.log" 2>&1 &
  names+=("${corner}_signoff")
  pids+=($!)
done
CORNERS="$corners" OUT_DIR="$out_dir/all" REFERENCE_PINS= SIGNOFF_PINS= \
  timeout "$seconds" openroad -no_splash -exit "$root/checks/handoff_sdc.tcl" > "$out_dir/all.log" 2>&1 &
names+=(all)
pids+=($!)

status=0
for index in "${!pids[@]}"; do
  wait "${pids[$index]}"
  code=$?
  log="$out_dir/${names[$index]}.log"
  if [ $code -eq 124 ]; then
    echo "FAIL handoff sdc ${names[$index]}: ran past $seconds s, log in $log"
    status=1
  elif [ $code -ne 0 ] || ! grep -q "^handoff sdc: .*\(done\|written\)" "$log" || grep -q "\[ERROR\|^Error" "$log"; then
    echo "FAIL handoff sdc ${names[$index]}: the session exited with $code, log in $log"
    grep -m 5 "ERROR\|Error" "$log"
    status=1
  fi
done

python3 "$root/checks/handoff_sdc.py" --sdc "$HANDOFF_SDC" --mode "$MODE" --corners $corners --sessions "$out_dir" \
  --constraints "$CONSTRAINTS" --signoff "$SIGNOFF_DIR/report.json" --report "$out_dir/report.txt" || status=1
exit $status
