#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 FILES.f TOP DUT SEED [+PLUSARG ...]" >&2
  exit 2
fi
files=$1
top=$2
dut=$3
seed=$4
shift 4

# the design under test starts from random two-state values drawn from the seed
threads=${SIM_THREADS:-4}
exec poppy sim -f "$files" --top "$top" --seed "$seed" -nospecify --two-state=random:"$seed" \
  --two-state-module "$dut" --threads "$threads" --build-threads "$threads" "$@"
