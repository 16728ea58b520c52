#!/usr/bin/env bash
# the GDS merge must refuse a DEF that places a cell no GDS file holds, and name that cell
set -u
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

case_def=tests/cases/merge_gds_no_layout.def
cell=DFFHQNV2Xx1_ASAP7_75t_R
cell_lef=$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_DFFHQNV2X.lef
out=${OUT:-build/gds/case}
rm -rf "$out"
mkdir -p "$out"

merge_gds=$(make -s --no-print-directory -f flow/gds.mk --eval 'merge_gds_command: ; $(info $(merge_gds))@:' merge_gds_command)
if [ -z "$merge_gds" ]; then
  echo "FAIL: no merge command from flow/gds.mk"
  exit 1
fi

# the case as it stands, which must fail on the cell
status=0
eval "$merge_gds --lef $cell_lef --def $case_def --out $out/merge_case.gds" > "$out/no_layout.log" 2>&1 || status=$?
cat "$out/no_layout.log"
failed=0
if [ $status -eq 0 ]; then
  echo "FAIL: the merge passed a DEF with $cell, which has no layout"
  failed=1
elif ! grep -q "$cell" "$out/no_layout.log"; then
  echo "FAIL: the merge exited with $status without naming $cell"
  failed=1
elif [ -e "$out/merge_case.gds" ]; then
  echo "FAIL: the merge failed but left $out/merge_case.gds"
  failed=1
fi

# the same case with the cell allowed empty must pass, so the failure above is the cell's alone
status=0
eval "$merge_gds --lef $cell_lef --allow-empty 'DFFHQNV2X*' --def $case_def --out $out/merge_case.gds" > "$out/allowed.log" 2>&1 || status=$?
cat "$out/allowed.log"
if [ $status -ne 0 ] || [ ! -s "$out/merge_case.gds" ]; then
  echo "FAIL: the merge of the case with $cell allowed empty exited with $status"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "pass: the merge refused $cell, which has no layout, and passed it when allowed empty"
fi
exit $failed
