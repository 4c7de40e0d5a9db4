#!/usr/bin/env bash
# Leaving test mode on the top's netlist
set -uo pipefail

bench_name=exit
verdict_word="SCAN EXIT"
source "$(dirname "$0")/../common/bench.sh"

usage() {
    echo "usage: tests/scan/exit.sh [--work DIR] [--seeds \"N...\"] [NETLIST...]"
}

# Read the options
work=$root/build/scan/exit
seeds="1 2 3 4 5 6 7 8 9 10"
netlists=()
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --seeds) seeds=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        -*) usage; stop "unknown option $1" ;;
        *) netlists+=("$1"); shift ;;
    esac
done
[ ${#netlists[@]} -gt 0 ] || netlists=(build/orfs/exedra_lsh/results/ihp-sg13g2/exedra_lsh/base/6_final.v
                                      build/orfs/lsh_table/results/ihp-sg13g2/lsh_table/eco/6_final.v)
echo "exit: netlist ${netlists[*]}"

# Build the bench
tests/scan/build.sh --top test_mode_exit_tb --work "$work" tests/scan/test_mode_exit_tb.sv model/lsh_model.sv \
    "${netlists[@]}" ||
    stop "the bench did not build"

# Run one case and set its verdict
run_case() {
    local mode=$1 seed=$2
    local log=$work/$mode.$seed.log
    timeout 600 "$work/obj/test_mode_exit_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
        +exit="$mode" >"$log" 2>&1
    local status=$?
    grep -E '^(exit|EXIT)' "$log" | sed 's/^/  /'
    [ $status -eq 0 ] || stop "the $mode run with seed $seed ended with status $status, see $log"
    if [ "$(grep -c '^EXIT PASS$' "$log")" -eq 1 ]; then
        verdict=PASS
    elif [ "$(grep -c '^EXIT FAIL$' "$log")" -eq 1 ]; then
        verdict=FAIL
    else
        stop "no verdict in $log"
    fi
}

# Expect every run with both resets across the fall to pass
failed=0
verdict=
for seed in $seeds; do
    echo "exit: seed $seed, both resets asserted across the fall of test_mode"
    run_case reset "$seed"
    echo "exit: seed $seed with resets: $verdict"
    [ "$verdict" = PASS ] || failed=1
done

# Expect the same runs without a reset to fail
# A 0 in either stage of a reset synchronizer resets its domain once test mode is left, so most
# loads reset both domains by themselves and such runs pass. At least one run must fail, or the
# check cannot see a scan value left behind.
runs=0
misses=0
for seed in $seeds; do
    echo "exit: seed $seed, test_mode lowered with no reset"
    run_case no_reset "$seed"
    echo "exit: seed $seed without a reset: $verdict"
    runs=$((runs + 1))
    [ "$verdict" = FAIL ] && misses=$((misses + 1))
done
echo "exit: $misses of $runs runs without a reset failed"
if [ $misses -eq 0 ]; then
    echo "exit: no run without a reset failed, so the check cannot see a scan value left behind"
    failed=1
fi

[ $failed -eq 0 ] || stop "see the logs in $work"
echo "SCAN EXIT PASS"
