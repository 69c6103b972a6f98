#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_models.sh       Generate, compile and check the Murphi models
# -----------------------------------------------------------------------------
set -euo pipefail

source_dir=${1:-model/murphi}
build_dir=${2:-build/model}
threads=4
time_limit=300

if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL rumur not found (apt package rumur)" >&2
    exit 1
fi
mkdir -p "$build_dir"

# Each run leaves out part of the model to stay within the time limit. Only
# the forwarding and map runs have the design's four queue places, which
# three grants of a bank in a row need.
variant() {
    local name=$1
    shift
    local expressions=()
    local patterns=()
    while [ $# -gt 0 ]; do
        expressions+=(-e "s/^  $1 : [0-9]*;/  $1 : $2;/")
        patterns+=("^  $1 : $2;")
        shift 2
    done
    sed "${expressions[@]}" "$source_dir/lad_pipeline.m" > "$build_dir/$name.m"
    for pattern in "${patterns[@]}"; do
        if ! grep -q "$pattern" "$build_dir/$name.m"; then
            echo "FAIL $name: constant not set (${pattern#^  }) in $source_dir/lad_pipeline.m" >&2
            exit 1
        fi
    done
}

variant lad_pipeline         "SLICE_DEPTH" 1 "RETRY_LIMIT" 1
variant lad_pipeline_traffic "WORD_COUNT " 2 "FLOW_COUNT " 2 "TIMER_RUNS " 0 "MAP_WRITES " 0 \
                             "RETRY_LIMIT" 2
variant lad_pipeline_ports   "WORD_COUNT " 2 "PORT_COUNT " 3 "FLOW_COUNT " 1 "TIMER_RUNS " 0 \
                             "MAP_WRITES " 0 "RETRY_LIMIT" 5
variant lad_pipeline_forward "PORT_COUNT " 3 "SLICE_DEPTH" 1 "QUEUE_DEPTH" 4 "MAP_WRITES " 0 \
                             "RETRY_LIMIT" 2
variant lad_pipeline_map     "PORT_COUNT " 3 "SLICE_DEPTH" 1 "QUEUE_DEPTH" 4 "FLOW_COUNT " 2 \
                             "TIMER_RUNS " 0 "RETRY_LIMIT" 2

cp "$source_dir/lad_messages.m" "$build_dir/lad_messages.m"

failures=0
for name in lad_messages lad_pipeline lad_pipeline_traffic lad_pipeline_ports lad_pipeline_forward \
            lad_pipeline_map; do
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
        [ -z "$reason" ] && reason=$(grep -m 1 'not hit' "$log" || true)
        [ "$status" -eq 124 ] && reason="time limit of ${time_limit} s"
        echo "FAIL $name: exit $status ${reason:-see $log}"
        failures=$((failures + 1))
    fi
done

[ "$failures" -eq 0 ]
