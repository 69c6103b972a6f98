#!/bin/bash
# ============================================================================
# run.sh : scan shift on the stitched partition and on broken chains
# ============================================================================

# Each simulation of the partition takes about four minutes.

cd "$(dirname "$0")/../.." || exit 1
database=${STITCH_DB:-build/lad_port/stitch.odb}
chains=${CHAINS:-build/lad_port/scan_chains.txt}
scratch=build/checks/scan_test
mkdir -p $scratch
passed=0
failed=0

expect() {
    local name=$1 want=$2 pattern=$3
    shift 3
    python3 scripts/scan_shift.py --top lad_port --out $scratch/run "$@" > $scratch/out.txt 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ] && grep -q "^RESULT scan_shift PASS" $scratch/out.txt; } ||
       { [ "$want" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" $scratch/out.txt; }; then
        echo "ok   $name: $(tail -1 $scratch/out.txt)"
        passed=$((passed + 1))
    else
        echo "miss $name (exit $status)"
        sed 's/^/     /' $scratch/out.txt
        failed=$((failed + 1))
    fi
}

# The flop at a chain position, as the netlist spells it
flop() {
    awk -v chain=$1 -v position=$2 '$1 == chain && $3 == position { print $4 }' $chains | tr -d '\\'
}

env NETLIST_DB=$database NETLIST_OUT=$scratch/stitched.v \
    openroad -no_init -no_splash -exit scripts/write_netlist.tcl > $scratch/netlist.log 2>&1 ||
    { echo "miss netlist of $database could not be written"; exit 1; }

expect "stitched partition passes" pass "" --netlist $scratch/stitched.v --chains $chains

python3 tests/scan_shift/bypass.py $scratch/stitched.v $scratch/bypass.v "$(flop 0 5)" "$(flop 0 6)" || exit 1
expect "chain 0 without its sixth flop fails" fail "^ *0 lane0_clk .* 613 stages, 614 listed" \
    --netlist $scratch/bypass.v --chains $chains

python3 tests/sta_check/delay_chain.py $scratch/stitched.v $scratch/invert.v "$(flop 5 10)" SI 1 INVx1_ASAP7_75t_R || exit 1
expect "inverter inside chain 5 fails" fail "^ *5 core_clk .* inverts over" \
    --netlist $scratch/invert.v --chains $chains

expect "missing chain list fails" fail "chain list .* is missing" \
    --netlist $scratch/stitched.v --chains $scratch/none.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
