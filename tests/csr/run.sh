#!/usr/bin/env bash
# =============================================================================
# run.sh : build and run the lad_csr unit testbench
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/tests/csr}
log=$build/run.log

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$build"

# Build
verilator --binary --timing --assert -j 4 -Wno-fatal --output-split-cfuncs 0 --output-split 0 \
  --top-module lad_csr_tb -Mdir "$build/obj" \
  "$rtl/lad_sync.sv" "$rtl/lad_reset_sync.sv" "$rtl/lad_clock_gate.sv" \
  "$rtl/lad_clock_divider.sv" "$rtl/lad_csr.sv" \
  "$root/sim/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/csr/lad_csr_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; fail "build failed"; }

# Run
timeout 300 "$build/obj/Vlad_csr_tb" > "$log" 2>&1
status=$?
grep -v -E '^- |^[0-9]+ passed, [0-9]+ failed$' "$log"

# The summary line must be there, and only a clean finish counts
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
[ -n "$summary" ] || fail "no summary line (exit status $status)"
[ "$status" -eq 0 ] || fail "simulation exit status $status"
failed=$(echo "$summary" | sed -E 's/^[0-9]+ passed, ([0-9]+) failed$/\1/')
echo "$summary"
[ "$failed" -eq 0 ]
