#!/usr/bin/env bash
# Scan shift simulation of a netlist
set -uo pipefail

bench_name=scan
verdict_word="SCAN SHIFT"
source "$(dirname "$0")/../common/bench.sh"

usage() {
    echo "usage: tests/scan/run.sh [--level lsh_table|exedra_lsh] [--work DIR] [--log FILE]..."
    echo "                         [--partition-log FILE]... [--seed N] [NETLIST...]"
}

# Read the options
level=lsh_table
work=
seed=1
logs=()
partition_logs=()
netlists=()
while [ $# -gt 0 ]; do
    case $1 in
        --level) level=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --log) logs+=("$2"); shift 2 ;;
        --partition-log) partition_logs+=("$2"); shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        -*) usage; stop "unknown option $1" ;;
        *) netlists+=("$1"); shift ;;
    esac
done

# Take the level's own results where nothing else is given
partition_results=build/orfs/lsh_table/results/ihp-sg13g2/lsh_table/base
partition_log_folder=build/orfs/lsh_table/logs/ihp-sg13g2/lsh_table/base
case $level in
    lsh_table)
        defines=()
        [ ${#netlists[@]} -gt 0 ] || netlists=("$partition_results/6_final.v")
        [ ${#logs[@]} -gt 0 ] || logs=("$partition_log_folder"/3_*.log)
        ;;
    exedra_lsh)
        defines=(--define SCAN_LEVEL_TOP)
        [ ${#netlists[@]} -gt 0 ] || netlists=(build/orfs/exedra_lsh/results/ihp-sg13g2/exedra_lsh/base/6_final.v
                                              "$partition_results/6_final.v")
        [ ${#logs[@]} -gt 0 ] || logs=(build/orfs/exedra_lsh/logs/ihp-sg13g2/exedra_lsh/base/3_*.log)
        [ ${#partition_logs[@]} -gt 0 ] || partition_logs=("$partition_log_folder"/3_*.log)
        ;;
    *) stop "unknown level $level" ;;
esac
work=${work:-$root/build/scan/$level}

echo "scan: level $level, netlist ${netlists[*]}"

# Build the bench
tests/scan/build.sh --top scan_shift_tb --work "$work" "${defines[@]}" tests/scan/scan_shift_tb.sv "${netlists[@]}" ||
    stop "the bench did not build"

# Shift from a random start state
echo "scan: running with seed $seed"
start=$(date +%s)
timeout 600 "$work/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
    2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
echo "scan: ran in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || stop "simulation ended with status $status"
grep -q '^SCAN FAIL' "$work/run.log" && stop "the simulation failed, see $work/run.log"
[ "$(grep -c '^SCAN PASS$' "$work/run.log")" -eq 1 ] || stop "no verdict in $work/run.log"

# Read the chain lengths that the flow reported
# A level's own log numbers its chains by scan port. A partition's log gives chain j of every
# partition instance k, which the top carries on port 4k + j.
declare -A expected
while read -r chain flops; do
    expected[$chain]=$flops
done < <(cat "${logs[@]}" 2>/dev/null | sed -n 's/^scan: chain \([0-9]*\) holds \([0-9]*\) flops.*/\1 \2/p')
if [ ${#partition_logs[@]} -gt 0 ]; then
    while read -r chain flops; do
        for k in 0 1 2 3; do
            expected[$(( 4 * k + chain ))]=$flops
        done
    done < <(cat "${partition_logs[@]}" 2>/dev/null | sed -n 's/^scan: chain \([0-9]*\) holds \([0-9]*\) flops.*/\1 \2/p')
fi
[ ${#expected[@]} -gt 0 ] || stop "no 'scan: chain N holds M flops' line in ${logs[*]} ${partition_logs[*]}"

# Hold every measured length to the flow's figure
failed=0
lengths=()
while read -r chain flops; do
    lengths+=("$flops")
    if [ -z "${expected[$chain]:-}" ]; then
        echo "scan: chain $chain measured $flops flops, but the flow's log gives no length for it"
        failed=1
    elif [ "${expected[$chain]}" -ne "$flops" ]; then
        echo "scan: chain $chain measured $flops flops, the flow's log says ${expected[$chain]}"
        failed=1
    fi
done < <(sed -n 's/^SCAN chain \([0-9]*\) length \([0-9]*\)$/\1 \2/p' "$work/run.log")
[ $failed -eq 0 ] || stop "chain lengths differ from the flow's scan log"
echo "scan: chain lengths ${lengths[*]} agree with the flow's scan log"
echo "SCAN SHIFT PASS"
