#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# Each step is a make target and passes only on exit status 0. Lanes are
# separated by "::" and run side by side, each step of a lane after the one
# before it, so a lane may hold only steps that share no target with another.
log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/lane_*.txt

lanes=()
lane=""
for word in "$@"; do
  if [ "$word" = "::" ]; then
    lanes+=("$lane")
    lane=""
  else
    lane="$lane $word"
  fi
done
lanes+=("$lane")

run_lane() {
  local status=0
  for step in $1; do
    local start
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
      echo "ci: $step pass ($(( $(date +%s) - start )) s)"
    else
      status=1
      echo "ci: $step FAIL ($(( $(date +%s) - start )) s)"
      tail -n 40 "$log_dir/$step.log"
    fi
  done
  return $status
}

start=$(date +%s)
pids=()
for index in "${!lanes[@]}"; do
  run_lane "${lanes[$index]}" >"$log_dir/lane_$index.txt" 2>&1 &
  pids+=($!)
done
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || true
  cat "$log_dir/lane_$index.txt"
done

passed=$(cat "$log_dir"/lane_*.txt | grep -c '^ci: .* pass (')
failed=$(cat "$log_dir"/lane_*.txt | grep -c '^ci: .* FAIL (')
steps=$(echo "$@" | tr ' ' '\n' | grep -vc '^::$')
echo "ci: $passed passed, $failed failed, $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$steps" ]
