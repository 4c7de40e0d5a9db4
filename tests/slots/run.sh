#!/usr/bin/env bash
# Store slot checks beside the bench
set -uo pipefail

bench_name=slots
verdict_word=SLOTS
source "$(dirname "$0")/../common/bench.sh"
work=${SLOTS_WORK:-$root/build/slots}
jobs=${SLOTS_JOBS:-3}

# Read the options: --swap FILE=COPY to simulate a copy in place of an RTL file, then the plusargs of one run
swaps=()
while [ $# -gt 0 ]; do
    case $1 in
        --swap) swaps+=("$2"); shift 2 ;;
        +*) break ;;
        *) stop "unknown argument $1" ;;
    esac
done

# Collect the RTL, with any swapped file replaced
swap_rtl

# Build the bench with the check beside it as a second top
find_memory_models
sources=("${rtl[@]}" tb/cells/sg13g2_cells.sv model/lsh_model.sv tb/lsh_bench_pkg.sv tb/exedra_lsh_tb.sv
         tests/slots/slot_check.sv "${memory_models[@]}")
check_sources
build_verilator bench -Wno-MULTITOP -Itb

# Run the given plusargs, or every entry of the bench's list and then the runs that only this check makes
runs=()
if [ $# -gt 0 ]; then
    runs=("$*")
else
    for list in tb/plusargs.txt tests/slots/extra_runs.txt; do
        [ -f "$list" ] || stop "missing $list"
        while read -r entry; do
            case $entry in
                "") ;;
                +*) runs+=("$entry") ;;
                *) stop "cannot read the line '$entry' of $list" ;;
            esac
        done <"$list"
    done
fi
[ ${#runs[@]} -gt 0 ] || stop "no run to do"

# Judge each run by its check lines and the bench verdict
failed=()
start=$(date +%s)
for index in "${!runs[@]}"; do
    entry=${runs[$index]}
    name=$(echo "$entry" | tr -c 'A-Za-z0-9=\n' '_')
    log=$work/run_$name.log
    echo "slots: run $((index + 1)) of ${#runs[@]}, $entry, log in $log"
    run_start=$(date +%s)
    read -ra plusargs <<<"$entry"
    timeout 1200 "$work/obj/bench" "${plusargs[@]}" >"$log" 2>&1
    status=$?
    grep '^SLOTS release\|^SLOTS hold\|^SLOTS bank queues\|^SLOTS errors of' "$log"
    reasons=()
    [ $status -eq 0 ] || reasons+=("simulation ended with status $status")
    if grep -q '^SLOTS ERROR' "$log"; then
        grep '^SLOTS ERROR' "$log" | head -n 10
        count=$(sed -n 's/^SLOTS verdict fail with \([0-9]*\) errors$/\1/p' "$log")
        reasons+=("the check found ${count:-some} errors")
    elif ! grep -q '^SLOTS verdict pass$' "$log"; then
        reasons+=("no verdict from the check")
    fi
    if ! grep -q '^BENCH PASS$' "$log"; then
        grep '^BENCH' "$log" | tail -n 3
        reasons+=("the bench did not pass")
    fi
    if [ ${#reasons[@]} -gt 0 ]; then
        summary=$(printf '%s, ' "${reasons[@]}")
        echo "slots: $entry failed, ${summary%, } ($(( $(date +%s) - run_start )) s)"
        failed+=("$entry")
    else
        echo "slots: $entry passed ($(( $(date +%s) - run_start )) s)"
    fi
done
echo "slots: ${#runs[@]} runs in $(( $(date +%s) - start )) s"

summary=$(printf '%s, ' "${failed[@]}")
[ ${#failed[@]} -eq 0 ] || stop "failed: ${summary%, }"
echo "SLOTS PASS"
