#!/bin/bash
# Usage: BENCH_PLUSARGS=... operand_hold.sh BUILD DIR TOP RUN...
set -uo pipefail
build=$1
dir=$2
top=$3
shift 3
python=${PYTHON:-python3}
plusargs=${BENCH_PLUSARGS:?the bench needs its period, case folder and layout revision}
failed=0

# GATE TRACE
mkdir -p "$dir"
rm -f "$dir/gates.json" "$dir/operands.rst"
$python scripts/operand_hold.py gates --netlist "$build/netlist.v" --top "$top" --out "$dir/gates.json" || failed=1

# BENCH RUNS
# The runs go side by side, one thread each. The plusargs are split at
# spaces.
pids=()
for run in "$@"; do
    "$build/sim" +test="$run" $plusargs > "$dir/$run.log" 2>&1 &
    pids+=($!)
done
index=0
for run in "$@"; do
    if ! wait "${pids[$index]}"; then
        tail -5 "$dir/$run.log"
        echo "operands: FAIL run $run exits with an error, see $dir/$run.log"
        failed=1
    fi
    index=$((index + 1))
done

# TABLE
runs=()
for run in "$@"; do runs+=(--run "$run" "$dir/$run.log"); done
$python scripts/operand_hold.py report --units "$build/units.json" --gates "$dir/gates.json" "${runs[@]}" \
    --out "$dir/operands.rst" || failed=1
exit $failed
