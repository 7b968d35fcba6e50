#!/bin/bash
# Usage: BENCH_PLUSARGS=... power_activity.sh SIMS DIR NETLIST TOP RUN...
set -uo pipefail
sims=$1
dir=$2
netlist=$3
top=$4
shift 4
python=${PYTHON:-python3}
plusargs=${BENCH_PLUSARGS:?the bench needs its period, case folder and layout revision}

window_name() {
    if [ "$1" = workload ]; then echo full; else echo "$1"; fi
}

# BENCH ON THE NETLIST
# The runs go side by side, one thread each. Each records the netlist's
# inputs and prints its window.
mkdir -p "$dir"
pids=()
for run in "$@"; do
    # The plusargs are split at spaces
    "$sims/record/sim" +test="$run" $plusargs +record="$dir/$run.stim" > "$dir/$run.bench.log" 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done

failed=0
for run in "$@"; do
    if ! grep -q '^BENCH PASS' "$dir/$run.bench.log" || grep -q 'BENCH FAIL' "$dir/$run.bench.log"; then
        grep -m5 'MISMATCH\|BENCH' "$dir/$run.bench.log"
        echo "power: FAIL the bench fails run $run on $netlist, see $dir/$run.bench.log"
        failed=1
        continue
    fi
    name=$(window_name "$run")
    awk -v name="$name" '
        $1 == "FIGURE" && $2 == name "_start_ns" { start = $3 }
        $1 == "FIGURE" && $2 == name "_end_ns" { end = $3 }
        END { if (start == "" || end == "") exit 1; printf "%.0f %.0f\n", start * 1000, end * 1000 }' \
        "$dir/$run.bench.log" > "$dir/$run.window" || {
        echo "power: FAIL run $run prints no $name window"
        failed=1
    }
done
[ $failed = 0 ] || exit 1

# REPLAY WITH SAIF
pids=()
for run in "$@"; do
    read -r start end < "$dir/$run.window"
    (
        "$sims/replay/sim" +stimulus="$dir/$run.stim" +saif="$dir/$run.nets.saif" \
            +start_ps="$start" +end_ps="$end" > "$dir/$run.replay.log" 2>&1 || {
            tail -5 "$dir/$run.replay.log"
            exit 1
        }
        $python scripts/saif_pins.py --netlist "$netlist" --top "$top" --saif "$dir/$run.nets.saif" \
            --scope power_replay/dut --start-ps "$start" --end-ps "$end" \
            --out "$dir/$run.saif" --tcl "$dir/$run.names.tcl"
    ) > "$dir/$run.activity.log" 2>&1 &
    pids+=($!)
done
index=0
for run in "$@"; do
    wait "${pids[$index]}" || failed=1
    echo "power: $run $(tail -1 "$dir/$run.activity.log")"
    index=$((index + 1))
done
exit $failed
