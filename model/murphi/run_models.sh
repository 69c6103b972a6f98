#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_models.sh       Generate, compile and check the Murphi models
# -----------------------------------------------------------------------------
set -euo pipefail

source_dir=${1:-model/murphi}
build_dir=build/model
threads=4
time_limit=300

if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL rumur not found (apt package rumur)" >&2
    exit 1
fi
mkdir -p "$build_dir"

# The traffic run of the pipeline model has two words and three ports, and
# holds the timer and the member map still to stay within the time limit.
sed -e 's/^  WORD_COUNT  : 1;/  WORD_COUNT  : 2;/' \
    -e 's/^  PORT_COUNT  : 2;/  PORT_COUNT  : 3;/' \
    -e 's/^  GROUP_COUNT : 2;/  GROUP_COUNT : 1;/' \
    -e 's/^  TIMER_RUNS  : 1;/  TIMER_RUNS  : 0;/' \
    -e 's/^  MAP_WRITES  : 1;/  MAP_WRITES  : 0;/' \
    "$source_dir/lad_pipeline.m" > "$build_dir/lad_pipeline_traffic.m"
if [ "$(grep -cE '^  (WORD_COUNT  : 2|PORT_COUNT  : 3|GROUP_COUNT : 1|TIMER_RUNS  : 0|MAP_WRITES  : 0);' \
        "$build_dir/lad_pipeline_traffic.m")" -ne 5 ]; then
    echo "FAIL lad_pipeline_traffic: constants not found in $source_dir/lad_pipeline.m" >&2
    exit 1
fi

cp "$source_dir/lad_messages.m" "$build_dir/lad_messages.m"
cp "$source_dir/lad_pipeline.m" "$build_dir/lad_pipeline.m"

failures=0
for name in lad_messages lad_pipeline lad_pipeline_traffic; do
    log=$build_dir/$name.log
    status=0
    rumur --threads "$threads" --pack-state off \
          --output "$build_dir/$name.c" "$build_dir/$name.m" > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ]; then
        cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >> "$log" 2>&1 || status=$?
    fi
    if [ "$status" -eq 0 ]; then
        timeout "$time_limit" "$build_dir/$name" >> "$log" 2>&1 || status=$?
    fi

    summary=$(grep -E 'states, [0-9]+ rules fired' "$log" | tail -n 1 || true)
    if [ "$status" -eq 0 ] && grep -q 'No error found\.' "$log" \
       && ! grep -q 'error(s) found' "$log"; then
        echo "PASS $name:$summary"
    else
        reason=$(grep -m 1 -A 2 'error trace for' "$log" | tail -n 1 || true)
        [ "$status" -eq 124 ] && reason="time limit of ${time_limit} s"
        echo "FAIL $name: exit $status ${reason:-see $log}"
        failures=$((failures + 1))
    fi
done

[ "$failures" -eq 0 ]
