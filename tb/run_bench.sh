#!/usr/bin/env bash
# Testbench runs
# usage: tb/run_bench.sh LOG_FOLDER COMMAND...
set -uo pipefail
log_folder=$1
shift
mkdir -p "$log_folder"

# Take the runs and the first clock's period from design.json
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "bench: design.json lists no runs"
  exit 1
fi

# Run each entry, as sign-off names it, and judge its log
passed=0
failed=0
missed=0
printf 'bench: %-22s %8s  %s\n' run seconds verdict
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$log_folder/run.$name.log"
  start=$(date +%s.%N)
  "$@" $run +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.2f", end - start }')
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)

  # A failed assertion or a non-zero exit fails the run even after BENCH PASS, because the
  # four-state simulator reports an assertion and carries on.
  error=$(grep -m1 -E '%Error|^ERROR|Assertion failed' "$log")
  if [ -n "$error" ] && [ "$verdict" = "BENCH PASS" ]; then
    verdict="BENCH PASS with an error: $error"
  elif [ "$status" -ne 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    verdict="BENCH PASS with exit status $status"
  fi
  if grep -q '^BENCH FAIL' "$log" || [ "$verdict" != "BENCH PASS" ]; then
    [ -n "$verdict" ] || verdict="no verdict, see $log"
    if [ -f tb/pending ] && grep -q "^hurley_ssbi:bench:run/$name\b" tb/pending; then
      missed=$((missed + 1))
      verdict="$verdict (listed in tb/pending)"
    else
      failed=$((failed + 1))
    fi
  else
    passed=$((passed + 1))
  fi
  printf 'bench: %-22s %8s  %s\n' "$name" "$seconds" "$verdict"
done

echo "bench: logs in $log_folder"
echo "bench: $passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
