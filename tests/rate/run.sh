#!/usr/bin/env bash
# Query pacing trace of a bench run
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${RATE_WORK:-$root/build/rate}
jobs=${RATE_JOBS:-4}
cd "$root"

# Fail with a reason
stop() {
    echo "rate: $1"
    echo "RATE FAIL"
    exit 1
}

# Find the kit's memory model, read in place
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(rtl/*.sv tb/cells/sg13g2_cells.sv model/lsh_model.sv tb/lsh_bench_pkg.sv tb/exedra_lsh_tb.sv
         tests/rate/rate_trace.sv "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
         "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${sources[@]}"; do
    [ -f "$file" ] || stop "missing $file"
done
mkdir -p "$work" || stop "cannot create $work"

# Build the bench with the trace beside it as a second top
echo "rate: building in $work"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
    +define+FUNCTIONAL -Irtl -Itb --Mdir "$work/obj" -o bench -j "$jobs" \
    "${sources[@]}" >"$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
    tail -n 20 "$work/build.log"
    stop "build failed with status $status, see $work/build.log"
fi
echo "rate: built in $(( $(date +%s) - start )) s"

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
