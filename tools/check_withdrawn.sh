#!/bin/bash
# Withdrawn SRAM check

platform=$1
case_dir=$2
out=$3
mkdir -p "$out"
log=$out/synth.log

# Offer synthesis every SRAM view that the platform holds
libs=()
for lib in "$platform"/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_LVT_SS_nldm_*.lib.gz \
           "$platform"/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib \
           "$platform"/lib/NLDM/fakeram*.lib; do
    libs+=(--lib "$lib")
done
echo "withdrawn: synthesizing $case_dir against $platform (${#libs[@]} libraries)"

# Expect synthesis to stop on the missing module
if gatesyn --top withdrawn_top "${libs[@]}" --threads 4 -o "$out/withdrawn_top.v" "$case_dir"/*.sv > "$log" 2>&1; then
    echo "withdrawn: FAIL, synthesis accepted fakeram_256x128 (netlist $out/withdrawn_top.v)"
    exit 1
fi
if ! grep -q "SV-001.*no module.*'fakeram_256x128'" "$log"; then
    echo "withdrawn: FAIL, synthesis stopped for another reason:"
    grep -E "ERROR" "$log"
    exit 1
fi
grep "SV-001" "$log"
echo "withdrawn: synthesis refuses fakeram_256x128"

# Expect the layout tool to find no LEF master for it
log=$out/link.log
echo "withdrawn: linking $case_dir/withdrawn_netlist.v against the LEF views of $platform"
if TEST_PLATFORM_DIR=$platform /usr/local/bin/laypnr -no_init -exit "$case_dir/link.tcl" > "$log" 2>&1; then
    echo "withdrawn: FAIL, the layout tool linked fakeram_256x128"
    exit 1
fi
if ! grep -q "ORD-2013.*fakeram_256x128 not found" "$log"; then
    echo "withdrawn: FAIL, the link stopped for another reason:"
    grep -E "ERROR|Error" "$log"
    exit 1
fi
grep "ORD-2013" "$log"
echo "withdrawn: the layout tool refuses fakeram_256x128 in a netlist"

# Expect the flow to stop when its macro settings name the macro
log=$out/flow.log
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$out/flow"
echo "withdrawn: running the flow's first steps with fakeram_256x128 in its macro settings (SRAMS)"
if make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$(pwd)/flow/config.mk" WORK_HOME="$(pwd)/$out/flow" \
        PLATFORM_DIR="$platform" OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=2 DESIGN_NAME=withdrawn_top \
        SYNTH_NETLIST_FILES="$(pwd)/$case_dir/withdrawn_netlist.v" SRAMS="fakeram_256x64 fakeram7_256x34 fakeram_256x128" \
        do-yosys do-1_synth do-floorplan > "$log" 2>&1; then
    echo "withdrawn: FAIL, the flow ran with fakeram_256x128 in its macro settings"
    exit 1
fi
if ! grep -q "ERROR.*fakeram_256x128.* can't be read" "$log"; then
    echo "withdrawn: FAIL, the flow stopped for another reason:"
    grep -E "ERROR|Error" "$log"
    exit 1
fi
grep "ERROR.*fakeram_256x128" "$log"
echo "withdrawn: PASS, no view of fakeram_256x128 is left"
