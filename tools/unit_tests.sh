#!/usr/bin/env bash
# Unit testbenches of the RTL units, in Verilator and in the team simulator

set -u
cd "$(dirname "$0")/.."

# take the sources from the repository, or from a patched copy with the same layout
root=.
build=build/units/tests
only=""
while [ $# -gt 0 ]; do
  case "$1" in
    --source) root=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --only) only="$only $2"; shift 2 ;;
    *) echo "usage: $0 [--source DIR] [--build DIR] [--only NAME]..."; exit 2 ;;
  esac
done
if [ ! -d "$root/rtl" ] || [ ! -d "$root/tests/unit" ]; then
  echo "unit_tests: $root holds no rtl and tests/unit folders"
  exit 1
fi
echo "unit_tests: sources from $root, builds in $build"
mkdir -p "$build"

# list each bench with its sources
# A bench whose top module sits in another bench's file names that file after a colon.
core_sources="rtl/gtr_pkg.sv rtl/models/ICGx1_ASAP7_75t_SL.v rtl/models/fakeram_256x64.v rtl/models/fakeram7_256x34.v \
  rtl/models/fakeram7_256x32.v rtl/gtr_clock_gate.sv rtl/gtr_sram_256x64.sv rtl/gtr_sram_256x34.sv rtl/gtr_sram_256x32.sv \
  rtl/gtr_secded_encode.sv rtl/gtr_secded_syndrome.sv rtl/gtr_secded_correct.sv rtl/gtr_access_check.sv \
  rtl/gtr_override.sv rtl/gtr_bank.sv rtl/gtr_decision.sv rtl/gtr_decision_queue.sv rtl/gtr_event_merge.sv \
  rtl/gtr_fill_table.sv rtl/gtr_lru.sv rtl/gtr_migration_port.sv rtl/gtr_migration_table.sv rtl/gtr_park_buffer.sv \
  rtl/gtr_core.sv"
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
  "tb_noc_side_reset rtl/gtr_pkg.sv rtl/models/ICGx1_ASAP7_75t_SL.v rtl/gtr_clock_gate.sv rtl/gtr_sync.sv rtl/gtr_reset_sync.sv \
    rtl/gtr_reset_ctrl.sv rtl/gtr_skid.sv rtl/gtr_async_fifo.sv rtl/gtr_noc_port.sv rtl/gtr_writeback_queue.sv \
    rtl/gtr_noc_tracker.sv rtl/gtr_noc_side.sv"
  "tb_core_inject $core_sources"
  "tb_core_inject_512:tb_core_inject $core_sources"
  "tb_core_line_guard $core_sources"
)

# check that every bench asked for is listed
for wanted in $only; do
  known=0
  for entry in "${benches[@]}"; do
    read -r top _ <<<"$entry"
    [ "${top%%:*}" = "$wanted" ] && known=1
  done
  if [ "$known" -eq 0 ]; then
    echo "unit_tests: no bench named $wanted"
    exit 1
  fi
done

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
  read -r top files <<<"$entry"
  name=${top%%:*}
  bench_file=${top#*:}
  if [ -n "$only" ] && [[ " $only " != *" $name "* ]]; then
    continue
  fi
  sources=""
  for file in $files tests/unit/$bench_file.sv; do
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
