#!/usr/bin/env bash
set -u
out_dir=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
seconds=${CHECK_TIMER_SECONDS:-3600}

if [ -z "${CHECK_TIMER:-}" ]; then
  echo "FAIL timing: CHECK_TIMER is not set; run the check through make"
  exit 1
fi
for name in TOP_NETLIST SLICE_NETLIST; do
  if [ ! -f "${!name}" ]; then
    echo "FAIL timing: ${!name} is missing"
    exit 1
  fi
done
if [ "$STAGE" = final ]; then
  for name in TOP_SPEF SLICE_SPEF; do
    if [ ! -f "${!name}" ]; then
      echo "FAIL timing: ${!name} is missing"
      exit 1
    fi
  done
fi

# one session per mode and corner, side by side
mkdir -p "$out_dir"
pids=()
for session in "$@"; do
  mode=${session%_*}
  corner=${session#*_}
  rm -rf "$out_dir/$session"
  MODE=$mode CORNER=$corner OUT_DIR="$out_dir/$session" \
    timeout "$seconds" $CHECK_TIMER "$root/checks/flat_timing.tcl" > "$out_dir/$session.log" 2>&1 &
  pids+=($!)
done

status=0
for index in "${!pids[@]}"; do
  session=${*:index+1:1}
  wait "${pids[$index]}"
  code=$?
  log="$out_dir/$session.log"
  if [ $code -eq 124 ]; then
    echo "FAIL timing $session: ran past $seconds s, log in $log"
    status=1
  elif [ $code -ne 0 ] || ! grep -q "^flat timing ${session%_*} ${session#*_} done" "$log"; then
    echo "FAIL timing $session: the session exited with $code, log in $log"
    grep -m 5 "ERROR\|Error" "$log"
    status=1
  elif grep -q "\[ERROR" "$log"; then
    echo "FAIL timing $session: errors in $log"
    grep -m 5 "\[ERROR" "$log"
    status=1
  else
    echo "timing $session: done"
  fi
done
exit $status
