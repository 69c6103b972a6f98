#!/bin/bash
# ============================================================================
# run.sh : sta checks on a partition with its tree and on damaged netlists
# ============================================================================

# Run from anywhere once the partition's tree is built. The flat cases take
# about two minutes each.

cd "$(dirname "$0")/../.." || exit 1
tree_db=${TREE_DB:-build/lad_port/cts.odb}
placed_db=${PLACED_DB:-build/lad_port/detail.odb}
top_netlist=${TOP_NETLIST:-build/oyapock_lad/1_synth.v}
scratch=build/checks/sta_test
mkdir -p $scratch
passed=0
failed=0

expect() {
    local name=$1 want=$2 pattern=$3
    shift 3
    python3 scripts/sta_check.py "$@" --out $scratch/run > $scratch/out.txt 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ] && grep -q "^RESULT .* PASS" $scratch/out.txt; } ||
       { [ "$want" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" $scratch/out.txt; } ||
       { [ "$want" = either ] && grep -q -- "$pattern" $scratch/out.txt; }; then
        echo "ok   $name: $(tail -1 $scratch/out.txt | cut -c1-150)"
        passed=$((passed + 1))
    else
        echo "miss $name (exit $status)"
        sed 's/^/     /' $scratch/out.txt
        failed=$((failed + 1))
    fi
}

netlist() {
    env PREPARE_DB=$1 PREPARE_OUT=$2 openroad -no_init -no_splash -threads 4 -exit tests/sta_check/prepare.tcl \
        > $2.log 2>&1 || { echo "miss netlist of $1 could not be written"; exit 1; }
}

chain() {
    python3 tests/sta_check/delay_chain.py $scratch/port.v $scratch/$1.v "$2" $3 $4 ||
        { echo "miss delay chain $1 could not be inserted"; exit 1; }
}

netlist $tree_db $scratch/port
netlist $placed_db $scratch/placed
port="--level lad_port --port-netlist"
first_stage='g_lane[0].u_elastic_buffer.u_wr_gray_sync.meta[0]$_DFF_P_'

# ----------------------------------------------------------------------------
# Gray pointers
# ----------------------------------------------------------------------------

expect "partition with its tree passes" pass "" gray_pointer $port $scratch/port.v --port-spef $scratch/port.spef

chain gray_skew "$first_stage" D 10
expect "ten buffers ahead of one bit fail on skew" fail "FAIL .*first=g_lane\[0\]\.u_elastic_buffer\.u_wr_gray_sync:skew" \
    gray_pointer $port $scratch/gray_skew.v --no-parasitics

chain gray_delay "$first_stage" D 40
expect "forty buffers ahead of one bit fail on delay" fail "delay_misses=[1-9]" \
    gray_pointer $port $scratch/gray_delay.v --no-parasitics

sed 's/g_lane\[3\]\.u_elastic_buffer\.u_wr_gray_sync\.meta\[3\]/g_lane[3].u_elastic_buffer.u_wr_gray_sync.lost[3]/g' \
    $scratch/port.v > $scratch/gray_short.v
expect "bus with three first stages fails" fail "u_wr_gray_sync has 3 first-stage flops, 4 expected" \
    gray_pointer $port $scratch/gray_short.v --no-parasitics

expect "missing SPEF fails" fail "parasitics .* are missing" \
    gray_pointer $port $scratch/port.v --port-spef $scratch/none.spef
expect "no SPEF and no estimate switch fails" fail "SPEF of every level is required" \
    gray_pointer $port $scratch/port.v

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

expect "partition with its tree passes" pass "" clock_tree $port $scratch/port.v --port-spef $scratch/port.spef

chain tree_skew 'g_lane[0].u_elastic_buffer.block_in[0]$_DFF_P_' CLK 8
expect "eight buffers ahead of one lane sink fail on skew" fail "lane0_clk:skew" \
    clock_tree $port $scratch/tree_skew.v --port-spef $scratch/port.spef

expect "placed partition without a tree fails" fail "core_clk:no_tree" \
    clock_tree $port $scratch/placed.v --no-parasitics

expect "missing netlist fails" fail "netlist .* is missing" \
    clock_tree $port $scratch/none.v --no-parasitics

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

flat="flat_timing --corners SS --modes func --no-parasitics --top-netlist $top_netlist --port-netlist"

expect "flat estimate gives its figures" either "RESULT flat_timing .* setup_wns_ps=[0-9]" $flat $scratch/port.v

chain flat_setup 'u_port_regs.event_in[0]$_SDFF_PN0_' D 40
expect "forty buffers on a core path fail on setup" fail "RESULT flat_timing FAIL .* setup_wns_ps=-[1-9]" \
    $flat $scratch/flat_setup.v

echo "module lad_port (); endmodule" > $scratch/black_box.v
expect "partition as a black box fails" fail "is the partition a black box" $flat $scratch/black_box.v

expect "flat run without the top's SPEF fails" fail "SPEF of every level is required" \
    flat_timing --top-netlist $top_netlist --port-netlist $scratch/port.v --port-spef $scratch/port.spef

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
