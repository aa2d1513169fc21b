#!/bin/sh
set -eu

# eqcheck refuses paths through links, so it runs in the resolved folder with
# its inputs one folder below
mkdir -p "$EQ_DIR"
dir=$(cd -P "$EQ_DIR" && pwd)
rm -rf "$dir/in"
mkdir -p "$dir/in"

sources=""
for file in $EQ_SOURCES; do
  sources="$sources $(realpath "$file")"
done
libs=""
lib_list=""
for lib in $EQ_LIBS; do
  libs="$libs --lib $lib"
  lib_list="$lib_list'$lib', "
done
clock_list=""
for clock in $EQ_CLOCKS; do
  clock_list="$clock_list'$clock', "
done

# reference without the scan outputs, which the RTL ties off
gatesyn ref --top "$EQ_TOP" $libs --remove-port "$EQ_SCAN_OUT" \
  --findings "$dir/in/findings.txt" -o "$dir/in/ref.v" $sources > "$dir/ref.log" 2>&1 \
  || { tail -20 "$dir/ref.log"; exit 1; }

# the same port comes off a copy of the placed netlist, where it stays a wire
python3 - "$EQ_NETLIST" "$dir/in/net.v" "$EQ_SCAN_OUT" <<'EOF'
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
head_end = text.index(";")
head = re.sub(r"(\(|,)\s*%s\s*(,|\))" % re.escape(port),
              lambda m: m.group(1) if m.group(2) == "," else m.group(2),
              text[:head_end])
body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port),
              lambda m: "wire%s %s;" % (m.group(1) or "", port), text[head_end:], count=1)
open(target, "w").write(head + body)
EOF

cp -r "$EQ_STAGES" "$dir/in/stages"

cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {$EQ_SCAN_ENABLE: 0}
hints: ['in/stages']
ignored_cells: ['TAPCELL_*']
threads: ${THREADS:-8}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
EOF

cd "$dir"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -15 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: exit $status (only 0 is a pass)" >&2
  exit 1
fi
