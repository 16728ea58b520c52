# expect_failure NAME PATTERN COMMAND...: passes when COMMAND exits non-zero and prints a line
# matching PATTERN, which names the fault that the case puts in
expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  local output="$case_dir/$name.out"
  "$@" > "$output" 2>&1
  local code=$?
  local line
  line=$(grep -m 1 -E "$pattern" "$output")
  if [ $code -ne 0 ] && [ -n "$line" ]; then
    echo "PASS case $name: exit $code, $line"
    return 0
  fi
  echo "FAIL case $name: exit $code, no line matching '$pattern', output in $output"
  tail -5 "$output" | sed 's/^/      /'
  return 1
}
