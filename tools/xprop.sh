#!/usr/bin/env bash
# Four-state reset check of the RTL

set -u
out=build/checks/xprop
design=design.json
replacements=()
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        --replace) replacements+=("$2"); shift 2 ;;
        *) echo "xprop: FAIL, unknown argument $1"; exit 1 ;;
    esac
done

if ! command -v poppy >/dev/null; then
    echo "xprop: FAIL, the simulator poppy is not installed"
    exit 1
fi
mkdir -p "$out"

# list the RTL as design.json gives it, the package first, then the models
files=$(python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; print("\n".join(sorted(files, key=lambda name: not name.endswith("_pkg.sv"))))' "$design") || {
    echo "xprop: FAIL, $design is unreadable"
    exit 1
}
files="$files
$(ls rtl/models/*.v)"
for replacement in "${replacements[@]}"; do
    files=$(echo "$files" | sed "s|^${replacement%%=*}\$|${replacement#*=}|")
    echo "xprop: ${replacement%%=*} replaced by ${replacement#*=}"
done
echo "$files" > "$out/files.f"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") || exit 1
for file in $files tests/xprop/xprop_tb.sv; do
    if [ ! -s "$file" ]; then
        echo "xprop: FAIL, $file is missing or empty"
        exit 1
    fi
done
echo "xprop: $(echo "$files" | wc -l) RTL and model files"

# run from an all-X start with each reset order
failed=0
for order in core noc; do
    log=$out/xprop_$order.log
    echo "xprop: run +order=$order, log $log"
    timeout 900 poppy sim --threads 4 --build-threads 4 --error-exit 0 --top xprop_tb --seed 1 \
        -D GTR_TOP="$top" -f "$out/files.f" tests/xprop/xprop_tb.sv +order=$order > "$log" 2>&1
    status=$?
    grep "^xprop:" "$log" | sed 's/^/  /'

    # Sort the errors by time
    # An assertion that fails before both resets have acted judges the all-X
    # start, not the reset, so it is listed and passed over.
    errors=$(awk '
        NR == FNR { if (/^xprop: .*outputs checked from/ && $(NF-1) + 0 > armed + 0) armed = $(NF-1); next }
        /^ERROR:/ { pending = $0; if ($0 !~ /\[ProcAssertFail\]/) { print "late " $0; pending = "" }; next }
        pending != "" && /Time:/ {
            time = $2
            if (armed != "" && time + 0 < armed + 0) { print "early " time " " pending } else { print "late " time " " pending }
            pending = ""
            next
        }
        pending != "" { print "late " pending; pending = "" }
        END { if (pending != "") print "late " pending }' "$log" "$log")
    early=$(echo "$errors" | grep -c "^early")
    late=$(echo "$errors" | grep -c "^late")
    if [ "$early" -gt 0 ]; then
        echo "  $early assertions failed before the reset acted, such as:"
        echo "$errors" | grep "^early" | head -3 | sed 's/^early /    /'
    fi
    if [ $status -eq 124 ]; then
        echo "xprop: FAIL, run $order ran past 15 minutes"
        failed=1
    elif [ $status -ne 0 ] || [ "$late" -gt 0 ] || ! grep -q "^xprop: PASS" "$log" || grep -q "FAIL" "$log"; then
        echo "$errors" | grep "^late" | head -10 | sed 's/^late /  /'
        if [ "$late" -eq 0 ]; then
            grep -m 10 -i "error" "$log" | sed 's/^/  /'
        fi
        echo "xprop: FAIL, run $order (exit $status)"
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    exit 1
fi
echo "xprop: PASS, no control output is unknown after either reset"
