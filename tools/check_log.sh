#!/bin/sh
set -eu

log=$1
if [ ! -s "$log" ]; then
  echo "check_log: $log is missing or empty" >&2
  exit 2
fi

# laypnr's missing objects and empty exceptions, and gatesyn's SDC-002
pattern='\[WARNING STA-0(349|351|354|361|363|366|471|473)\]|\[SDC-002\]'

if grep -E "$pattern" "$log" >/dev/null; then
  echo "check_log: constraints in $log name missing objects or do nothing:" >&2
  grep -E "$pattern" "$log" | sort | uniq -c >&2
  exit 1
fi
