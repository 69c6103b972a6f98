#!/bin/bash
# ============================================================================
# run.sh : build and run the lookup path saturation test
# ============================================================================
cd "$(dirname "$0")/../.."
OUT=build/bench_top/engine
mkdir -p "$OUT"

FILES="sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv sim/fakeram7_128x64.sv
       rtl/lad_sync.sv rtl/lad_reset_sync.sv rtl/lad_clock_gate.sv
       rtl/lad_sram_256x64.sv rtl/lad_sram_128x64.sv rtl/lad_timer.sv rtl/lad_member_map.sv
       rtl/lad_port_slice.sv rtl/lad_rate_check.sv rtl/lad_lookup_xbar.sv
       rtl/lad_flowlet_table.sv rtl/lad_flowlet_engine.sv tests/engine/lad_engine_tb.sv"

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module lad_engine_tb \
     -Mdir "$OUT/obj" -o lad_engine_tb $FILES > "$OUT/build.log" 2>&1; then
  grep -m 10 -E "%Error|error:" "$OUT/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 120 "$OUT/obj/lad_engine_tb" > "$OUT/run.log" 2>&1
status=$?
cat "$OUT/run.log"
passed=$(grep -c "^PASS " "$OUT/run.log")
failed=$(grep -c "^FAIL " "$OUT/run.log")
if [ $status -ne 0 ] || ! grep -q "^ENGINE DONE" "$OUT/run.log"; then
  echo "simulation ended without finishing (status $status)"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
