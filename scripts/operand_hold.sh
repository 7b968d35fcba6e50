#!/bin/bash
# Usage: [OPERANDS_PLUSARGS=...] operand_hold.sh DIR TOP RUN...
set -uo pipefail
dir=$1
top=$2
shift 2
python=${PYTHON:-python3}
failed=0

# GATE TRACE
rm -f "$dir/gates.json" "$dir/operands.rst"
$python scripts/operand_hold.py gates --netlist "$dir/netlist.v" --top "$top" --out "$dir/gates.json" || failed=1

# BENCH RUNS
# The runs go side by side, one thread each
pids=()
for run in "$@"; do
    # OPERANDS_PLUSARGS holds the bench's further plusargs, split at spaces
    "$dir/sim" +test="$run" ${OPERANDS_PLUSARGS:-} > "$dir/$run.log" 2>&1 &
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
$python scripts/operand_hold.py report --units "$dir/units.json" --gates "$dir/gates.json" "${runs[@]}" \
    --out "$dir/operands.rst" || failed=1
exit $failed
