#!/usr/bin/env bash
# Unit testbenches of the leaf RTL units, in Verilator and in the team simulator

set -u
cd "$(dirname "$0")/.."

# take the sources from the repository, or from a patched copy with the same layout
root=.
build=build/units/tests
while [ $# -gt 0 ]; do
  case "$1" in
    --source) root=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "usage: $0 [--source DIR] [--build DIR]"; exit 2 ;;
  esac
done
if [ ! -d "$root/rtl" ] || [ ! -d "$root/tests/unit" ]; then
  echo "unit_tests: $root holds no rtl and tests/unit folders"
  exit 1
fi
echo "unit_tests: sources from $root, builds in $build"
mkdir -p "$build"

# list each bench with its sources
benches=(
  "tb_div3 rtl/gtr_div3.sv"
  "tb_window_match rtl/gtr_window_match.sv"
  "tb_interleave_strip rtl/gtr_div3.sv rtl/gtr_interleave_strip.sv"
  "tb_secded rtl/gtr_secded_encode.sv rtl/gtr_secded_syndrome.sv rtl/gtr_secded_correct.sv"
  "tb_skid rtl/gtr_skid.sv"
  "tb_reset_sync rtl/gtr_sync.sv rtl/gtr_reset_sync.sv"
  "tb_async_fifo rtl/gtr_sync.sv rtl/gtr_async_fifo.sv"
  "tb_sram rtl/models/fakeram_256x64.v rtl/models/fakeram7_256x34.v rtl/models/fakeram7_256x32.v rtl/gtr_sram_256x64.sv rtl/gtr_sram_256x34.sv rtl/gtr_sram_256x32.sv"
  "tb_config_regs rtl/gtr_pkg.sv rtl/models/ICGx1_ASAP7_75t_SL.v rtl/gtr_clock_gate.sv rtl/gtr_sync.sv rtl/gtr_config_regs.sv"
  "tb_noc_port rtl/gtr_pkg.sv rtl/models/ICGx1_ASAP7_75t_SL.v rtl/gtr_clock_gate.sv rtl/gtr_skid.sv rtl/gtr_noc_port.sv"
)

passed=0
failed=0

# count a run as passed only if it exits cleanly and prints its PASS line
judge() {
  local name=$1
  local simulator=$2
  local status=$3
  local log=$4
  if [ "$status" -eq 0 ] && grep -q "^$name: PASS" "$log" && ! grep -q "FAIL" "$log"; then
    echo "  $name in $simulator: passed"
    passed=$((passed + 1))
  else
    echo "  $name in $simulator: FAILED (log $log)"
    grep -m 5 "FAIL\|Error\|error" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

for entry in "${benches[@]}"; do
  read -r name files <<<"$entry"
  sources=""
  for file in $files tests/unit/$name.sv; do
    sources="$sources $root/$file"
  done
  echo "$name"

  # build and run in Verilator
  mkdir -p "$build/$name/verilator"
  log="$build/$name/verilator.log"
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
       -Mdir "$build/$name/verilator" $sources >"$build/$name/verilator_build.log" 2>&1; then
    timeout 120 "$build/$name/verilator/V$name" >"$log" 2>&1
    status=$?
  else
    cp "$build/$name/verilator_build.log" "$log"
    status=1
  fi
  judge "$name" verilator "$status" "$log"

  # run in the four-state simulator
  log="$build/$name/poppy.log"
  timeout 120 poppy sim --threads 1 --build-threads 4 --top "$name" --seed 1 $sources >"$log" 2>&1
  status=$?
  judge "$name" poppy "$status" "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
