#!/bin/bash
# ============================================================================
# run.sh : utilization check on the placed partition and damaged copies
# ============================================================================

cd "$(dirname "$0")/../.." || exit 1
database=${1:-build/lad_port/detail.odb}
scratch=build/checks/utilization_test
mkdir -p $scratch
passed=0
failed=0

expect() {
    local name=$1 want=$2 pattern=$3
    shift 3
    openroad -no_init -no_splash -python -exit scripts/check_utilization.py "$@" > $scratch/out.txt 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ] && grep -q "^RESULT utilization PASS" $scratch/out.txt; } ||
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
    openroad -no_init -no_splash -python -exit tests/utilization/damage.py "$1" $database "$2" > $scratch/damage.log 2>&1 ||
        { echo "miss damage $1 could not be written"; failed=$((failed + 1)); }
}

expect "placed partition passes" pass "" lad_port $database

damage slvt $scratch/slvt.odb
expect "SLVT share above 28% fails" fail "^RESULT utilization FAIL .*missed=slvt" lad_port $scratch/slvt.odb

damage sparse $scratch/sparse.odb
expect "utilization below 58% fails" fail "^RESULT utilization FAIL .*missed=utilization" lad_port $scratch/sparse.odb

damage unplaced $scratch/unplaced.odb
expect "unplaced cell fails" fail "^RESULT utilization FAIL .*not placed" lad_port $scratch/unplaced.odb

expect "missing database fails" fail "^RESULT utilization FAIL .*is missing" lad_port $scratch/none.odb
expect "wrong level fails" fail "^RESULT utilization FAIL .*not oyapock_lad" oyapock_lad $database

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
