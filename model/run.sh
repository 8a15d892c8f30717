#!/usr/bin/env bash
# Protocol model checks
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=${MODEL_WORK:-$root/build/model}
limit=300

# Check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool is not on PATH (rumur comes with the Debian package rumur)" >&2
    exit 2
  fi
done
mkdir -p "$work"

# Generate, compile and run one model
check() {
  local name=$1
  local threads=$2
  local source=$root/model/$name.m
  local log=$work/$name.log
  local status

  echo "model: $name: generating the verifier with $(rumur --version 2>&1 | head -n 1)"
  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
       "$source" --output "$work/$name.c"; then
    echo "model: $name: FAIL (rumur could not translate the model)" >&2
    return 1
  fi

  echo "model: $name: compiling"
  if ! gcc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread; then
    echo "model: $name: FAIL (the verifier did not compile)" >&2
    return 1
  fi

  echo "model: $name: checking with $threads threads, limit $limit s, log in $log"
  set +o pipefail
  timeout "$limit" "$work/$name" 2>&1 | tee "$log" | awk -v name="$name" '
    /states explored in/ {
      for (i = 1; i < NF; i++) if ($i == "in") { seconds = $(i + 1) + 0; break }
      if (seconds >= next_report) { print "model: " name ":" $0; next_report = seconds + 10 }
    }
    /trying to prove remaining liveness/ { print "model: " name ": checking that every state can drain" }
    /liveness constraints proved/ { if (++proved % 20 == 0) print "model: " name ": drain check, " $(NF - 1) " states left" }
  '
  status=${PIPESTATUS[0]}
  set -o pipefail

  if [ "$status" -eq 124 ]; then
    echo "model: $name: FAIL (no result within $limit s)" >&2
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    grep -E "failed|violated|deadlock|error" "$log" | head -n 5 >&2 || true
    echo "model: $name: FAIL (verifier status $status, counterexample in $log)" >&2
    return 1
  fi
  echo "model: $name: PASS, $(grep -E "states, .* rules fired" "$log" | tail -n 1 | sed 's/^[[:space:]]*//')"
}

failed=0
check gtr_messages 4 || failed=1
check gtr_pipeline 8 || failed=1
if [ "$failed" -ne 0 ]; then
  echo "model: FAIL" >&2
  exit 1
fi
echo "model: PASS"
