#!/bin/bash
# Core equivalence with a release, injection arm held
set -euo pipefail

work=$1
reference=${CORE_REF:?name the release commit as CORE_REF}
threads=${THREADS:-8}
core_file=rtl/gtr_core.sv
held_ports="ecc_inject_arm scan_en"
root=$(git rev-parse --show-toplevel)
start=$SECONDS

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/release" "$work/syn_new" "$work/syn_release" "$work/arm_held" "$work/arm_free"
mkdir -p "$work/release/rtl"

# Accept the release only if it differs from the working tree in the core file alone
if ! commit=$(git -C "$root" rev-parse --verify --quiet "$reference^{commit}"); then
    echo "eqcheck_core: FAIL, $reference is not a commit"
    exit 1
fi
echo "eqcheck_core: release RTL from $reference (${commit:0:12})"
changed=$(git -C "$root" diff --name-only "$commit" -- rtl/)
others=$(echo "$changed" | grep -v -x -F "$core_file" || true)
if [ -n "$others" ]; then
    echo "eqcheck_core: FAIL, RTL other than $core_file differs from $reference:"
    echo "$others"
    exit 1
fi
if [ -z "$changed" ]; then
    echo "eqcheck_core: note, $core_file is the same as at $reference"
fi
git -C "$root" diff --stat "$commit" -- rtl/

# Build the two file lists, the release's with its own core file
new_files=()
release_files=()
for file in $CORE_FILES; do
    if ! git -C "$root" cat-file -e "$commit:$file" 2>/dev/null; then
        echo "eqcheck_core: FAIL, $file is not in $reference"
        exit 1
    fi
    new_files+=("$root/$file")
    if [ "$file" = "$core_file" ]; then
        git -C "$root" show "$commit:$file" > "$work/release/$file"
        release_files+=("$work/release/$file")
    else
        release_files+=("$root/$file")
    fi
done
if [ ! -s "$work/release/$core_file" ]; then
    echo "eqcheck_core: FAIL, $core_file is not in the file list"
    exit 1
fi

# Clock the core alone at the functional period
cat > "$work/core.sdc" <<'SDC'
create_clock -name core_clk -period 1000 [get_ports clk]
SDC

# Synthesize one side with the project's synthesis script
synthesize() {
    local out=$1
    shift
    local begin=$SECONDS
    mkdir -p "$out"
    echo "eqcheck_core: synthesizing gtr_core $CORE_PARAMS into $out"
    (cd "$root" && env SYN_TOP=gtr_core SYN_FILES="$*" SYN_PARAMS="$CORE_PARAMS" \
        SYN_LIBS="$SYN_LIBS" SYN_LEFS="$SYN_LEFS" SYN_DONT_USE="$SYN_DONT_USE" \
        SYN_SDC="$work/core.sdc" SYN_SDC_DIRS="$work" \
        SYN_OUT="$out" SYN_THREADS="$threads" SYN_EFFORT="${SYN_EFFORT:-high}" \
        "${SYNTH_EXE:-gatesyn}" --run-record "$out/run.json" tools/synth.tcl > "$out/synth.log" 2>&1) \
        || { tail -30 "$out/synth.log"; echo "eqcheck_core: FAIL, synthesis of $out stopped"; exit 1; }
    if [ ! -s "$out/gtr_core.v" ]; then
        echo "eqcheck_core: FAIL, no netlist in $out"
        exit 1
    fi
    grep -h " cells$" "$out/cells.rpt" || true
    echo "eqcheck_core: $out done in $((SECONDS - begin)) s"
}

synthesize "$work/syn_new" "${new_files[@]}"
synthesize "$work/syn_release" "${release_files[@]}"

# See that the ports to hold are inputs of both netlists
for port in $held_ports; do
    for side in syn_release syn_new; do
        if ! grep -q -E "^\s*input\s+(wire\s+)?$port\s*;" "$work/$side/gtr_core.v"; then
            echo "eqcheck_core: FAIL, $port is not a one-bit input of $work/$side/gtr_core.v"
            exit 1
        fi
    done
done

# Prove one job and leave the exit code in status; $1 is its folder, $2 its constants
prove() {
    local job=$1
    local constants=$2
    local begin=$SECONDS
    mkdir -p "$job/in" "$job/out"
    cp "$work/syn_release/gtr_core.v" "$job/in/release.v"
    cp "$work/syn_new/gtr_core.v" "$job/in/new.v"
    local liberty
    liberty=$(printf "'%s', " $(realpath $EQ_LIBS))
    {
        echo "input_paths: ['in/release.v', 'in/new.v']"
        echo "verilog_design1_top: 'gtr_core'"
        echo "verilog_design2_top: 'gtr_core'"
        echo "liberty_files: [${liberty%, }]"
        echo "mode: replace"
        echo "coarse_cells: true"
        echo "clock: ['clk']"
        if [ -n "$constants" ]; then
            echo "constants: {$constants}"
        fi
        echo "report_json: out/report.json"
        echo "log_file: out/eqcheck.log"
        echo "threads: $threads"
        echo "budget_wall_s: ${EQ_WALL:-3600}"
    } > "$job/job.yaml"
    echo "eqcheck_core: proving $(basename "$job") (constants: ${constants:-none}, $threads threads)"
    set +e
    (cd "$job" && "${EQUIV_EXE:-eqcheck}" --config job.yaml > out/run.log 2>&1)
    status=$?
    set -e
    grep -E "Verdict|differ|mismatch" "$job/out/run.log" | tail -6 || tail -5 "$job/out/run.log"
    echo "eqcheck_core: $(basename "$job") exit $status in $((SECONDS - begin)) s"
}

result=0

# Prove the netlists equal with the arm and scan_en held at 0
prove "$work/arm_held" "ecc_inject_arm: 0, scan_en: 0"
case $status in
    0) echo "eqcheck_core: PASS, with ecc_inject_arm held at 0 the core equals $reference's";;
    1) echo "eqcheck_core: FAIL, with ecc_inject_arm held at 0 the core differs from $reference's"; result=1;;
    *) echo "eqcheck_core: FAIL, no answer with ecc_inject_arm held (exit $status)"; result=1;;
esac

# Expect a difference with the arm left free, since the injection terms changed
prove "$work/arm_free" "scan_en: 0"
case $status in
    1) echo "eqcheck_core: PASS, expected failure: with ecc_inject_arm free the netlists differ";;
    0) echo "eqcheck_core: FAIL, with ecc_inject_arm free the netlists came out equal, so the held proof shows nothing"; result=1;;
    *) echo "eqcheck_core: FAIL, no answer with ecc_inject_arm free (exit $status)"; result=1;;
esac

echo "eqcheck_core: finished in $((SECONDS - start)) s"
exit $result
