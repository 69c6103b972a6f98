#!/usr/bin/env bash
# ============================================================================
# reset_four_state.sh : Icarus four-state reset check of oyapock_lad
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

seed=1
remove_reset=0
out=build/verif/reset

while [ $# -gt 0 ]; do
  case "$1" in
    --seed)         seed="$2"; shift 2 ;;
    --remove-reset) remove_reset=1; shift ;;
    --out)          out="$2"; shift 2 ;;
    *)              echo "reset_four_state: unknown option $1" >&2; exit 2 ;;
  esac
done

if [ "$remove_reset" = 1 ]; then
  out="$out/removed_reset"
fi
mkdir -p "$out"
log="$out/sim_seed$seed.log"
rm -f "$log"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models=(sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_R.sv)

# With --remove-reset the spill restart counter loses its reset in a copy made
# here, in the build folder, so that the check can be seen to fail
if [ "$remove_reset" = 1 ]; then
  broken="$out/lad_spill_request.sv"
  grep -v "restart_age <= '0;" rtl/lad_spill_request.sv > "$broken"
  if cmp -s "$broken" rtl/lad_spill_request.sv; then
    echo "reset_four_state: the reset to remove was not found" >&2
    exit 1
  fi
  for index in "${!files[@]}"; do
    if [ "${files[$index]}" = rtl/lad_spill_request.sv ]; then
      files[$index]="$broken"
    fi
  done
fi

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Icarus reads neither the RTL's packed struct arrays nor its array
# parameters, so Yosys elaborates the RTL into one flat Verilog module of
# cells first, with no optimization. Its multiplexers pass an unknown select
# on as X, as gates do, which is more pessimistic than the RTL's if statements.
yosys -q -l "$out/elaborate.log" -p "
  read_slang --top oyapock_lad --single-unit --timescale 1ns/1ps --ignore-timing --ignore-assertions \
    --unroll-limit 100000 -Irtl ${models[*]} ${files[*]}
  proc
  write_verilog -noattr $out/oyapock_lad_rtl.v
"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$out/reset.vvp" -s oyapock_reset_tb \
  "$out/oyapock_lad_rtl.v" tests/reset/oyapock_reset_tb.sv 2> "$out/compile.log" || {
  cat "$out/compile.log" >&2
  echo "RESET FOUR-STATE FAIL: the bench did not compile"
  exit 1
}

timeout 1200 vvp -n "$out/reset.vvp" "+seed=$seed" > "$log" 2>&1 || true

grep -E '^(reset:|RESULT)' "$log" || true
verdict=$(grep -E '^RESET FOUR-STATE (PASS|FAIL)' "$log" | tail -n 1 || true)
if [ -z "$verdict" ]; then
  verdict="RESET FOUR-STATE FAIL: no verdict in $log"
fi
echo "$verdict" | tee "$out/result.txt"
case "$verdict" in
  "RESET FOUR-STATE PASS"*) exit 0 ;;
  *)                        exit 1 ;;
esac
