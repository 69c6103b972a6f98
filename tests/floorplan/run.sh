#!/bin/bash
# ============================================================================
# run.sh : floorplan checker on the placed partition and on damaged copies
# ============================================================================

# Run from the repository root after 'make -f flow/lad_port.mk stitch'.

cd "$(dirname "$0")/../.." || exit 1
database=build/lad_port/detail.odb
stitched=build/lad_port/stitch.odb
scratch=build/lad_port/floorplan_test
mkdir -p $scratch
passed=0
failed=0

root=$(pwd)
where=$root

check() {
    (cd "$where" && openroad -no_init -no_splash -python -exit "$root/scripts/check_floorplan.py" "$@") \
        > $scratch/out.txt 2>&1
}

expect() {
    local name=$1 want=$2 pattern=$3
    shift 3
    check "$@"
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } ||
       { [ "$want" = fail ] && [ $status -ne 0 ] && grep -q "$pattern" $scratch/out.txt; }; then
        echo "ok   $name"
        passed=$((passed + 1))
    else
        echo "miss $name (exit $status)"
        sed 's/^/     /' $scratch/out.txt
        failed=$((failed + 1))
    fi
}

damage() {
    openroad -no_init -no_splash -python -exit tests/cases/floorplan_bad/damage.py "$1" "${3:-$database}" "$2" > /dev/null 2>&1
}

expect "placed partition passes" pass "" lad_port $database

damage pin $scratch/pin.odb
expect "lane pin on the north edge fails" fail "^FAIL pins .*lane0_valid is not on the south edge" lad_port $scratch/pin.odb

damage corridor $scratch/corridor.odb
expect "corridor without M6 blockage fails" fail "^FAIL keep-outs .*no M6 blockage" lad_port $scratch/corridor.odb

damage cell $scratch/cell.odb
expect "cell in the corridor fails" fail "^FAIL keep-outs .*stands in the corridor" lad_port $scratch/cell.odb

expect "stitched partition passes" pass "" lad_port $stitched

damage scan_rows $scratch/scan_rows.odb $stitched
expect "chains stitched row by row fail" fail "^FAIL scan order " lad_port $scratch/scan_rows.odb

expect "missing database fails" fail "^FAIL input" lad_port $scratch/none.odb

mkdir -p $scratch/root/flow/lad_port
{ cat flow/lad_port/config.mk; echo "ifeq (\$(CORNER),WC)"; } > $scratch/root/flow/lad_port/config.mk
where=$scratch/root
expect "unreadable settings line fails" fail "^FAIL error .*cannot read" lad_port "$root/$database"
where=$root

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
