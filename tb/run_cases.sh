#!/bin/bash
# Runs testbench cases as separate processes, two at a time, and prints the closing
# count over every named test they report
simulator=$1
log_dir=$2
shift 2
mkdir -p "$log_dir"
pids=()
for name in "$@"; do
  if [ ! -x "$simulator" ]; then
    echo "simulator $simulator missing" > "$log_dir/$name.log"
    echo "1" > "$log_dir/$name.status"
    continue
  fi
  ( timeout 1800 "$simulator" --case="$name" > "$log_dir/$name.log" 2>&1; echo $? > "$log_dir/$name.status" ) &
  pids+=($!)
  if [ ${#pids[@]} -ge 2 ]; then wait "${pids[0]}"; pids=("${pids[@]:1}"); fi
done
wait
passed=0
failed=0
for name in "$@"; do
  log="$log_dir/$name.log"
  status=$(cat "$log_dir/$name.status" 2>/dev/null || echo 1)
  grep -E '^(PASS|FAIL) ' "$log"
  summary=$(tail -n 1 "$log")
  if [[ "$summary" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
    if [ "$status" != 0 ] && [ "${BASH_REMATCH[2]}" = 0 ]; then failed=$((failed + 1)); fi
  else
    # an aborted case still counts the phases it reported, and fails once more
    passed=$((passed + $(grep -c '^PASS ' "$log")))
    failed=$((failed + $(grep -c '^FAIL [a-z]' "$log") + 1))
    echo "FAIL $name: aborted without its closing count (exit $status)"
    tail -n 3 "$log" | sed 's/^/    /'
  fi
  grep -m 8 '^FAIL at' "$log" | sed 's/^/    /'
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
