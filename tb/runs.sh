#!/bin/bash
# ============================================================================
# runs.sh : every run of the top testbench, with a summary
# ============================================================================

# Usage: tb/runs.sh COMMAND...   (from the project root)
# COMMAND is the simulator call that the plusargs of each run are appended
# to. RANDOM_START holds its options for a random start state, which the
# runs that ask for one with +verilator+rand+reset get as well.

log_dir=${BENCH_LOGS:-build/bench/logs}
period_ns=${PERIOD_NS:-1.017}
mkdir -p "$log_dir"

mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("designs/minv.json"))["bench"]["plusargs"]:
    print(entry)
')
if [ ${#runs[@]} -eq 0 ]; then
  echo "no runs listed in designs/minv.json"
  exit 1
fi

passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/+//g; s/ /,/g')
  log="$log_dir/$name.log"

  extra=()
  case "$entry" in
    *rand+reset*) extra=($RANDOM_START) ;;
  esac

  start=$(date +%s.%N)
  "$@" "${extra[@]}" $entry +period_ns=$period_ns > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)

  # A run passes when its last own line is BENCH PASS and nothing failed
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && [ $status -eq 0 ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-48s %-4s %6.1f s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)"
  if [ $verdict = FAIL ]; then
    grep '^ERROR\|%Error' "$log" | head -n 5 | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
