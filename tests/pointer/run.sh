#!/bin/sh
# ============================================================================
# run.sh : builds and runs the elastic buffer pointer test
# ============================================================================

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/bench_port/pointer
mkdir -p "$build"
cd "$root" || exit 1

if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --Mdir "$build/obj" --top-module lad_pointer_tb \
     sim/ICGx1_ASAP7_75t_R.sv rtl/lad_sync.sv rtl/lad_clock_gate.sv rtl/lad_elastic_buffer.sv \
     tests/pointer/lad_pointer_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/obj/Vlad_pointer_tb" > "$build/run.log" 2>&1
grep -E '^(PASS|FAIL) ' "$build/run.log"
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
if [ -z "$last" ]; then
  tail -20 "$build/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$last"
case "$last" in
  *", 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
