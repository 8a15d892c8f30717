#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

netlist=$1
stages=$2
work=$3
shift 3
threads=${THREADS:-8}

# Work in the real folder, with every input one folder below it
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# Write the reference from the RTL, without the scan outputs
libs=()
for lib in $EQ_LIBS; do
    libs+=(--lib "$lib")
done
params=()
for setting in ${EQ_PARAMS:-}; do
    params+=(-G "$setting")
done
echo "eqcheck: writing the reference of $EQ_TOP"
gatesyn ref --top "$EQ_TOP" "${libs[@]}" "${params[@]}" --remove-port scan_out \
    --findings "$work/out/findings.txt" -o "$work/in/ref.v" $EQ_RTL > "$work/out/ref.log" 2>&1 \
    || { tail -20 "$work/out/ref.log"; exit 1; }

# Copy the netlist with scan_out turned into an inner wire
echo "eqcheck: copying $netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body, count = re.subn(r"\boutput\s+(\[15:0\]\s+)scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("eqcheck: no scan_out declaration in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON
cp -r "$stages" "$work/in/stages"

# Write the job
clocks=$(printf "'%s', " $EQ_CLOCKS)
liberty=$(printf "'%s', " $(realpath $EQ_LIBS))
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
report_json: out/report.json
log_file: out/eqcheck.log
threads: $threads
budget_wall_s: ${EQ_WALL:-3600}
JOB

# Prove
echo "eqcheck: proving $netlist against the RTL ($threads threads)"
cd "$work"
set +e
eqcheck --config job.yaml > out/run.log 2>&1
status=$?
set -e
tail -5 out/run.log
case $status in
    0) echo "eqcheck: PASS, the netlist equals the RTL";;
    1) echo "eqcheck: FAIL, the netlist differs from the RTL"; exit 1;;
    *) echo "eqcheck: FAIL, no answer (exit $status)"; exit 1;;
esac
