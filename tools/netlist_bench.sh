#!/usr/bin/env bash
# Testbench run on a gate-level netlist

set -u
netlist=$1
run=$2
out=$3
seed=${4:-1}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
# SRAMS and GTR_TOP name the outline's macros and top module
macros=${SRAMS:-fakeram_256x64 fakeram7_256x34}
top=${GTR_TOP:-coesite_gtr}
models=$(for name in $macros; do echo rtl/models/$name.v; done)
# BENCH_SOURCE names another copy of the sources, such as the ECO's patched one
source=${BENCH_SOURCE:-.}
bench="$source/rtl/gtr_pkg.sv $source/tb/gtr_ref_pkg.sv $source/tb/gtr_bench_if.sv $source/tb/gtr_bench_pkg.sv $source/tb/coesite_gtr_tb.sv"

for file in "$netlist" $bench; do
    if [ ! -s "$file" ]; then
        echo "netlist_bench: FAIL, $file is missing or empty"
        exit 1
    fi
done
if ! command -v poppy >/dev/null; then
    echo "netlist_bench: FAIL, the simulator poppy is not installed"
    exit 1
fi
mkdir -p "$out"

# take the core period and the bench's defines from the design description
design=$source/${DESIGN_JSON:-design.json}
period=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || exit 1
defines=$(python3 -c 'import json,sys; print(" ".join("-D " + name for name in json.load(open(sys.argv[1]))["bench"].get("defines", [])))' "$design") || exit 1

# model the netlist's cells from the kit
python3 scripts/cell_models.py "$netlist" --kit "$kit" --macros $macros --out "$out/cells.v" || exit 1

# run the bench from a random start state of the block
log=$out/run_${run}_seed${seed}.log
echo "netlist_bench: run $run on $netlist from random start $seed, log $log"
timeout 1800 poppy sim --threads 4 --build-threads 4 -nospecify --top coesite_gtr_tb --seed "$seed" \
    --two-state=random:"$seed" --two-state-module "$top" $defines \
    "$out/cells.v" $models "$netlist" $bench \
    +test="$run" +period_ns="$period" > "$log" 2>&1
status=$?
grep -E "scenario|MISMATCH|BENCH" "$log" | tail -5
if [ $status -eq 124 ]; then
    echo "netlist_bench: FAIL, the simulation ran past 30 minutes"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "MISMATCH\|BENCH FAIL" "$log"; then
    grep -m 10 -i "error" "$log"
    echo "netlist_bench: FAIL (exit $status, log $log)"
    exit 1
fi
echo "netlist_bench: PASS, run $run on $(basename "$netlist")"
