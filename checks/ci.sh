#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# each step is a make target; a step passes only on exit status 0
steps=("$@")
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_steps+=("$step")
  fi
  echo "ci: $step $result ($(( $(date +%s) - start )) s)"
  if [ "$result" = FAIL ]; then
    tail -n 40 "$log_dir/$step.log"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
