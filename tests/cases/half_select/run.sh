#!/usr/bin/env bash
# Bench case: read capture tied to the low half

set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:?usage: run.sh BUILD_FOLDER [CONFIG]}
config=${2:-signoff/coesite_gtr_512.toml}
root=$(pwd)

fail() {
    echo "half_select: FAIL, $*"
    exit 1
}

[ -f "$config" ] || fail "the configuration $config is missing (run from the project's root)"
design=$(sed -n 's/^design *= *"\(.*\)"/\1/p' "$config")
[ -f "$design" ] || fail "the configuration names no design file that exists ($design)"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# copy the RTL and tie the read capture to the low half
rm -rf "$out/rtl" "$out/signoff"
cp -r rtl "$out/rtl"
if ! patch -p1 -d "$out" --no-backup-if-mismatch < "$here/low_half_only.patch" > "$out/patch.log" 2>&1; then
    cat "$out/patch.log"
    fail "the patch does not apply to rtl/gtr_bank.sv"
fi
echo "half_select: read capture of every bank tied to the low half in $out/rtl/gtr_bank.sv"

# point a copy of the design and of the configuration at the patched files
python3 - "$design" "$out" <<'EOF' || fail "the design file could not be copied"
import json, sys
design, out = sys.argv[1], sys.argv[2]
table = json.load(open(design))
table["files"] = [f"{out}/{name}" if name.startswith("rtl/") else name for name in table["files"]]
json.dump(table, open(f"{out}/design.json", "w"), indent=2)
EOF
sed "s#^design *= *\".*\"#design = \"$out/design.json\"#" "$config" > "$out/config.toml"
echo "half_select: running the bench of $design on the patched RTL"

# the bench must fail, on its own runs and not on the build
signoff run "$out/config.toml" -j "${THREADS:-4}" --only design,bench --out "$out/signoff" > "$out/signoff.log" 2>&1
cat "$out/signoff.log"
python3 - "$out/signoff" <<'EOF'
import json, pathlib, sys
folder = pathlib.Path(sys.argv[1])
try:
    checks = json.loads((folder / "report.json").read_text())["checks"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"half_select: FAIL, no sign-off report ({error})")
if checks.get("design", {}).get("status") != "pass":
    sys.exit("half_select: FAIL, the design check did not pass, so the bench result says nothing")
runs = [item for item in checks.get("bench", {}).get("items", []) if item["name"].startswith("run/")]
failed = [item for item in runs if item["status"] != "pass"]
if not runs:
    sys.exit("half_select: FAIL, the bench ran no run")
built = (folder / "bench" / "obj").is_dir() and any((folder / "bench").glob("run.*.log"))
if not built:
    sys.exit("half_select: FAIL, the bench was not built")
for item in failed:
    name = item["name"][len("run/"):]
    print(f"half_select: run {name} failed: {item['text']}")
    log = folder / "bench" / f"run.{name}.log"
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    shown = [line for line in lines if line.startswith(("MISMATCH", "BENCH"))][:6]
    for line in shown or lines[-6:]:
        print(f"    {line}")
if not failed:
    sys.exit(f"half_select: FAIL, all {len(runs)} runs passed with the capture tied to the low half")
print(f"half_select: PASS, {len(failed)} of {len(runs)} runs fail with the capture tied to the low half")
EOF
