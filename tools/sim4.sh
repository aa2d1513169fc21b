#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 FILES.f TOP SEED [+PLUSARG ...]" >&2
  exit 2
fi
files=$1
top=$2
seed=$3
shift 3

threads=${SIM_THREADS:-4}
exec poppy sim -f "$files" --top "$top" --seed "$seed" -nospecify --threads "$threads" --build-threads "$threads" "$@"
