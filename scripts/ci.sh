#!/usr/bin/env bash
# ============================================================================
# ci.sh : runs the integration steps and counts them
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Each step is a make target; its log goes to build/ci/STEP.log
for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  printf '%-5s %-28s %5d s\n' "$result" "$step" $(( $(date +%s) - start ))
  if [ "$result" = FAIL ]; then
    tail -25 "$log_dir/$step.log" | sed 's/^/      /'
  fi
done

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
