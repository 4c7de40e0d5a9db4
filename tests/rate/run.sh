#!/usr/bin/env bash
# Query pacing trace of a bench run
set -uo pipefail

bench_name=rate
verdict_word=RATE
source "$(dirname "$0")/../common/bench.sh"
work=${RATE_WORK:-$root/build/rate}
jobs=${RATE_JOBS:-4}

# Build the bench with the trace beside it as a second top
find_memory_models
sources=(rtl/*.sv tb/cells/sg13g2_cells.sv model/lsh_model.sv tb/lsh_bench_pkg.sv tb/exedra_lsh_tb.sv
         tests/rate/rate_trace.sv "${memory_models[@]}")
check_sources
build_verilator bench -Wno-MULTITOP -Itb

# Run one bench test, the workload by default
[ $# -gt 0 ] || set -- +test=workload +seed=1
name=$(echo "$*" | tr -c 'A-Za-z0-9=\n' '_')
log=$work/run_$name.log
echo "rate: running $*, log in $log"
timeout 600 "$work/obj/bench" "$@" >"$log" 2>&1
status=$?
[ $status -eq 0 ] || stop "simulation ended with status $status"
grep -q '^RATE window' "$log" || stop "no measuring window in $log"

# Show each window with its first and last query
grep '^RATE window\|^FIGURE query_interval\|^BENCH rate' "$log"
for number in $(sed -n 's/^RATE window [0-9]*: .*first query \([0-9]*\) .*last query \([0-9]*\) .*/\1 \2/p' "$log"); do
    grep "^RATE query $number " "$log" || stop "query $number has no record line"
done

# Judge the bench last, so that a failing run is traced too
grep -q '^BENCH PASS$' "$log" || { grep '^BENCH' "$log" | tail -n 5; stop "the bench did not pass"; }
echo "RATE PASS"
