#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist

set -u
netlist=$1
chains=$2
out=$3
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
# SRAMS and GTR_TOP name the outline's macros and top module
macros=${SRAMS:-fakeram_256x64 fakeram7_256x34}
top=${GTR_TOP:-coesite_gtr}
models=$(for name in $macros; do echo rtl/models/$name.v; done)

for file in "$netlist" "$chains" tests/scan/scan_shift_tb.sv; do
    if [ ! -s "$file" ]; then
        echo "scan_shift: FAIL, $file is missing or empty"
        exit 1
    fi
done
if ! command -v poppy >/dev/null; then
    echo "scan_shift: FAIL, the simulator poppy is not installed"
    exit 1
fi
mkdir -p "$out"

# check the chain list against the netlist
python3 scripts/scan_chains.py "$chains" "$netlist" --plusargs "$out/plusargs.f" || exit 1

# model the netlist's cells from the kit
python3 scripts/cell_models.py "$netlist" --kit "$kit" --macros $macros --out "$out/cells.v" || exit 1

# shift through every chain
log=$out/scan_shift.log
echo "scan_shift: simulating $netlist, log $log"
timeout 1800 poppy sim --threads 4 --build-threads 4 -nospecify --top scan_shift_tb --seed 1 -D GTR_TOP="$top" \
    "$out/cells.v" $models "$netlist" \
    tests/scan/scan_shift_tb.sv -f "$out/plusargs.f" > "$log" 2>&1
status=$?
grep "^scan:" "$log"
if [ $status -eq 124 ]; then
    echo "scan_shift: FAIL, the simulation ran past 30 minutes"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^scan: PASS" "$log" || grep -q "FAIL" "$log"; then
    grep -m 10 -i "error" "$log"
    echo "scan_shift: FAIL (exit $status, log $log)"
    exit 1
fi
echo "scan_shift: PASS, every chain shifts its length on its own clock"
