#!/usr/bin/env bash
# Usage: bench_k.sh build K DIR [DESIGN_K]
#        BENCH_PLUSARGS=... bench_k.sh run K DIR CASE [LOG_DIR]
set -euo pipefail
step=$1
k=$2
dir=$3
PYTHON=${PYTHON:-python3}
threads=${BENCH_K_THREADS:-4}
build_limit=${BENCH_K_BUILD_TIMEOUT:-600}
run_limit=${BENCH_K_RUN_TIMEOUT:-120}
design() {
    $PYTHON - "$@" <<'PYTHON'
import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1:]:
    value = value[int(key)] if isinstance(value, list) else value[key]
print(" ".join(value) if isinstance(value, list) else value)
PYTHON
}

fail() {
    echo "bench-k K=$k: FAIL $*" >&2
    exit 1
}

# BUILD
# Both the design top and the bench carry K as a default, and the bench
# instantiates the design without overrides, so -G reaches neither.
if [ "$step" = build ]; then
    design_k=${4:-$k}
    mkdir -p "$dir/src"
    top_file=rtl/$(design top).sv
    bench_file=$(design bench files 0)
    $PYTHON scripts/bench_k_edit.py "$top_file" "$dir/src/$(basename "$top_file")" \
        "parameter int ITERATIONS = 4," "parameter int ITERATIONS = $design_k," || fail "no copy of $top_file at K = $design_k"
    $PYTHON scripts/bench_k_edit.py "$bench_file" "$dir/src/$(basename "$bench_file")" \
        "localparam int ITERATIONS = 4;" "localparam int ITERATIONS = $k;" || fail "no copy of $bench_file at K = $k"

    files=()
    for file in $(design files); do
        if [ "$file" = "$top_file" ]; then
            files+=("$dir/src/$(basename "$file")")
        else
            files+=("$file")
        fi
    done
    for file in $(design bench files); do
        if [ "$file" = "$bench_file" ]; then
            files+=("$dir/src/$(basename "$file")")
        else
            files+=("$file")
        fi
    done
    files+=(sim/icg_model.sv sim/tie_model.sv sim/fakeram*_model.sv)
    [ "$(printf '%s\n' "${files[@]}" | grep -c "^$dir/src/")" -eq 2 ] || fail "the file lists name no $top_file or $bench_file"

    start=$(date +%s)
    timeout --kill-after=10 "$build_limit" \
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j "$threads" \
        --top-module "$(design bench top)" --Mdir "$dir/obj" -o ../sim "${files[@]}" \
        > "$dir/build.log" 2>&1 && status=0 || status=$?
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        fail "build timed out after $build_limit s, see $dir/build.log"
    elif [ "$status" -ne 0 ] || [ ! -x "$dir/sim" ]; then
        tail -20 "$dir/build.log"
        fail "build failed (exit $status), see $dir/build.log"
    fi
    echo "bench-k K=$k: built $dir/sim in $(( $(date +%s) - start )) s at $threads threads"
    exit 0
fi

# RUNS
# The bench measures throughput only in a run named workload, so the case
# is run twice: under its own name from the grade's case folder, and
# under that name from a folder whose workload points at it.
case_name=$4
logs=${5:-$dir}
[ "$step" = run ] || fail "unknown step $step"
[ -x "$dir/sim" ] || fail "no bench at $dir/sim"
plusargs=${BENCH_PLUSARGS:-}
cases=$(printf '%s\n' $plusargs | sed -n 's/^+cases=//p' | tail -1)
[ -n "$cases" ] || fail "BENCH_PLUSARGS ('$plusargs') give no +cases="
others=$(printf '%s\n' $plusargs | { grep -v '^+cases=' || true; } | tr '\n' ' ')
[ -d "$cases/$case_name" ] || fail "no case $cases/$case_name"
alias=$logs/$case_name.alias
mkdir -p "$alias"
ln -sfn "$(cd "$cases/$case_name" && pwd)" "$alias/workload"

# Runs the bench on a case folder into a log, and passes only when the
# last line of the bench's own output is BENCH PASS
run_bench() {
    local folder=$1 name=$2 log=$3 status last
    local start=$(date +%s.%N)
    timeout --kill-after=10 "$run_limit" "$dir/sim" +test="$name" +cases="$folder" $others \
        > "$log" 2>&1 && status=0 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        fail "$name timed out after $run_limit s, see $log"
    fi
    # Verilator's own closing lines start with a dash
    last=$(grep -v '^- \|^$' "$log" | tail -1 || true)
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
        grep -m 3 '^MISMATCH' "$log" || true
        grep -m 3 'BENCH FAIL\|%Error\|Assertion failed' "$log" || tail -5 "$log"
        fail "$name (exit $status, last line '$last'), see $log"
    fi
}

figure() {
    local value
    value=$(sed -n "s/^FIGURE $1 //p" "$2" | tail -1)
    [ -n "$value" ] || fail "no FIGURE $1 in $2"
    echo "$value"
}

run_bench "$cases" "$case_name" "$logs/$case_name.log"
named_seconds=$seconds
latency=$(figure latency_cycles "$logs/$case_name.log")
cycles=$(figure cycles "$logs/$case_name.log")

run_bench "$alias" workload "$logs/$case_name.full_load.log"
full_seconds=$seconds
pixels=$(figure pixels_per_cycle "$logs/$case_name.full_load.log")
window=$(sed -n 's/^full load from cycle \([0-9]*\) to \([0-9]*\), .*/\1-\2/p' "$logs/$case_name.full_load.log")

period=$(sed -n 's/^case .*, clk_pix \([0-9]*\) ps,.*/\1/p' "$logs/$case_name.log" | head -1)

printf 'bench-k K=%s: PASS %s at clk_pix %s ps, latency %s cycles, %s pixels a cycle over cycles %s, %s cycles, runs %.1f s and %.1f s\n' \
    "$k" "$case_name" "$period" "$latency" "$pixels" "$window" "$cycles" "$named_seconds" "$full_seconds"
