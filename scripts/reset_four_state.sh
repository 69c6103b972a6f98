#!/usr/bin/env bash
# ============================================================================
# reset_four_state.sh : Icarus four-state reset check of either level
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

level=block
netlist=
seed=1
remove_reset=0
out=

while [ $# -gt 0 ]; do
  case "$1" in
    --level)        level="$2"; shift 2 ;;
    --netlist)      netlist="$2"; shift 2 ;;
    --seed)         seed="$2"; shift 2 ;;
    --remove-reset) remove_reset=1; shift ;;
    --out)          out="$2"; shift 2 ;;
    *)              echo "reset_four_state: unknown option $1" >&2; exit 2 ;;
  esac
done

case "$level" in
  block) top=oyapock_lad; design=design.json;          bench=oyapock_reset_tb ;;
  port)  top=lad_port;    design=designs/lad_port.json; bench=lad_port_reset_tb ;;
  *)     echo "reset_four_state: --level is block or port" >&2; exit 2 ;;
esac
if [ -n "$netlist" ] && [ "$level" != port ]; then
  echo "reset_four_state: --netlist is for the partition's netlist, with --level port" >&2
  exit 2
fi

out=${out:-build/verif/reset/$level${netlist:+_netlist}}
if [ "$remove_reset" = 1 ]; then
  out="$out/removed_reset"
fi
mkdir -p "$out"
log="$out/sim_seed$seed.log"
rm -f "$log" "$out/result.txt"

fail() {
  echo "RESET FOUR-STATE FAIL: $1" | tee "$out/result.txt"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
models=(sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_R.sv)

# With --remove-reset the spill restart counter loses its reset in a copy made
# here, in the build folder, so that the check can be seen to fail
if [ "$remove_reset" = 1 ]; then
  [ -z "$netlist" ] || fail "--remove-reset works on the RTL only"
  broken="$out/lad_spill_request.sv"
  grep -v "restart_age <= '0;" rtl/lad_spill_request.sv > "$broken"
  cmp -s "$broken" rtl/lad_spill_request.sv && fail "the reset to remove was not found"
  for index in "${!files[@]}"; do
    if [ "${files[$index]}" = rtl/lad_spill_request.sv ]; then
      files[$index]="$broken"
    fi
  done
fi

# ----------------------------------------------------------------------------
# Design under test
# ----------------------------------------------------------------------------

if [ -z "$netlist" ]; then

  # Icarus reads neither the RTL's packed struct arrays nor its array
  # parameters, so Yosys elaborates the RTL into one flat Verilog module of
  # cells first, with no optimization. Its multiplexers pass an unknown select
  # on as X, as gates do, which is more pessimistic than the RTL's if
  # statements.
  yosys -q -l "$out/elaborate.log" -p "
    read_slang --top $top --single-unit --timescale 1ns/1ps --ignore-timing --ignore-assertions \
      --unroll-limit 100000 -Irtl ${models[*]} ${files[*]}
    proc
    write_verilog -noattr $out/${top}_rtl.v
  " || fail "Yosys could not elaborate $top, see $out/elaborate.log"
  sources=("$out/${top}_rtl.v")

else

  # The kit's cells are modelled from their slow-corner Liberty, and the clock
  # gate, whose Liberty holds only a state table, from sim/.
  [ -f "$netlist" ] || fail "netlist $netlist is missing"
  library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  read_liberty=
  for flavour in LVT RVT SLVT; do
    for file in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                SIMPLE_${flavour}_SS_nldm_211120.lib.gz; do
      [ -f "$library/asap7sc7p5t_$file" ] || fail "Liberty $library/asap7sc7p5t_$file is missing"
      read_liberty+="read_liberty -ignore_miss_func $library/asap7sc7p5t_$file; "
    done
  done
  yosys -q -l "$out/cells.log" -p "$read_liberty write_verilog -noattr $out/cells.v" \
    || fail "Yosys could not model the cells, see $out/cells.log"
  sources=("$netlist" "$out/cells.v" sim/ICGx1_ASAP7_75t_R.sv)

fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$out/reset.vvp" -s "$bench" "${sources[@]}" "tests/reset/$bench.sv" \
  2> "$out/compile.log" || {
  cat "$out/compile.log" >&2
  fail "the bench did not compile"
}

timeout 1800 vvp -n "$out/reset.vvp" "+seed=$seed" > "$log" 2>&1 || true

grep -E '^(reset:|RESULT)' "$log" || true
verdict=$(grep -E '^RESET FOUR-STATE (PASS|FAIL)' "$log" | tail -n 1 || true)
[ -n "$verdict" ] || fail "no verdict in $log"
echo "$verdict ($level${netlist:+ netlist})" | tee "$out/result.txt"
case "$verdict" in
  "RESET FOUR-STATE PASS"*) exit 0 ;;
  *)                        exit 1 ;;
esac
