#!/usr/bin/env bash
# Simulator case: gate inputs written from a class

set -u
here=$(dirname "$0")
out=${1:-build/checks/simulator_case}
table=${2:-$here/variants.txt}
verilator=${VERILATOR:-verilator}
expected="q=0 q_n=1"
stale="q=1 q_n=0"

if [ ! -s "$table" ]; then
    echo "simulator_case: FAIL, the variant table $table is missing or empty"
    exit 1
fi
mkdir -p "$out"
echo "simulator_case: $($verilator --version 2>&1 | head -1)"

# build and run one variant with the options of sign-off's gate-level runs
run_variant() {
    local name=$1 defines=$2 dir=$out/$1 flags=()
    local define
    rm -rf "$dir"
    mkdir -p "$dir"
    if [ "$defines" != "-" ]; then
        for define in ${defines//,/ }; do
            flags+=("-D$define")
        done
    fi
    if ! "$verilator" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --x-initial unique --x-assign unique --build-jobs 1 "${flags[@]}" \
            --top-module case_tb --Mdir "$dir/obj" -o case_sim "$here/class_drive.sv" > "$dir/build.log" 2>&1 \
            || [ ! -x "$dir/obj/case_sim" ]; then
        echo "BUILD" > "$dir/result"
        return
    fi
    timeout 60 "$dir/obj/case_sim" +verilator+rand+reset+2 +verilator+seed+1 > "$dir/run.log" 2>&1
    grep -m 1 "^RESULT" "$dir/run.log" | sed 's/^RESULT //' > "$dir/result"
}

# run four variants at a time
names=()
while read -r name defines gives; do
    case $name in ''|'#'*) continue ;; esac
    names+=("$name:$gives")
    run_variant "$name" "$defines" &
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n
    done
done < "$table"
wait
echo "simulator_case: ${#names[@]} variants built and run, each should give $expected ($stale while the gate is not re-evaluated)"

# compare each result with the table
faults=0
rights=0
failures=0
for entry in "${names[@]}"; do
    name=${entry%%:*}
    gives=${entry#*:}
    result=$(cat "$out/$name/result" 2>/dev/null)
    if [ "$result" = "BUILD" ]; then
        echo "simulator_case: FAIL, $name does not build (see $out/$name/build.log)"
        failures=$((failures + 1))
    elif [ -z "$result" ]; then
        echo "simulator_case: FAIL, $name printed no result (see $out/$name/run.log)"
        failures=$((failures + 1))
    elif [ "$gives" = "fault" ] && [ "$result" = "$stale" ]; then
        printf "simulator_case: %-22s expected %s, gave %s: fault shown\n" "$name" "$expected" "$result"
        faults=$((faults + 1))
    elif [ "$gives" = "right" ] && [ "$result" = "$expected" ]; then
        printf "simulator_case: %-22s expected %s, gave %s: right\n" "$name" "$expected" "$result"
        rights=$((rights + 1))
    else
        echo "simulator_case: FAIL, $name is listed as '$gives' but gave $result"
        failures=$((failures + 1))
    fi
done

if [ $failures -gt 0 ]; then
    echo "simulator_case: FAIL, $failures of ${#names[@]} variants differ from the table or did not run"
    exit 1
fi
echo "simulator_case: PASS, the fault shows on $faults variants and the simulator is right on $rights"
