#!/bin/bash
# Equivalence of two synthesized netlists of one top
set -euo pipefail

reference=$1
netlist=$2
work=$3
threads=${THREADS:-8}

for file in "$reference" "$netlist"; do
    if [ ! -s "$file" ]; then
        echo "eqcheck_netlists: FAIL, $file is missing or empty"
        exit 1
    fi
done

# Work in the real folder, with every input one folder below it
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
cp "$reference" "$work/in/reference.v"
cp "$netlist" "$work/in/net.v"

# Write the job
clocks=$(printf "'%s', " $EQ_CLOCKS)
liberty=$(printf "'%s', " $(realpath $EQ_LIBS))
cat > "$work/job.yaml" <<JOB
input_paths: ['in/reference.v', 'in/net.v']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${liberty%, }]
mode: replace
coarse_cells: true
clock: [${clocks%, }]
control_rule: off
report_json: out/report.json
log_file: out/eqcheck.log
threads: $threads
budget_wall_s: ${EQ_WALL:-3600}
JOB

# Prove
echo "eqcheck_netlists: proving $netlist against $reference ($threads threads)"
cd "$work"
set +e
eqcheck --config job.yaml > out/run.log 2>&1
status=$?
set -e
tail -5 out/run.log
case $status in
    0) echo "eqcheck_netlists: PASS, the netlists are equal";;
    1) echo "eqcheck_netlists: FAIL, the netlists differ"; exit 1;;
    *) echo "eqcheck_netlists: FAIL, no answer (exit $status)"; exit 1;;
esac
