#!/usr/bin/env bash
# Latency check at the merge input registers
set -uo pipefail

bench_name=latency
verdict_word=LATENCY
source "$(dirname "$0")/../common/bench.sh"
work=${LATENCY_WORK:-$root/build/latency}
jobs=${LATENCY_JOBS:-4}

# Build the harness
find_memory_models
sources=(rtl/*.sv tb/cells/sg13g2_cells.sv model/lsh_model.sv tests/latency/latency_tb.sv "${memory_models[@]}")
check_sources
build_verilator latency_tb --top-module latency_tb -Itests/common

# Run, passing any plusargs through
echo "latency: running $*"
start=$(date +%s)
timeout 600 "$work/obj/latency_tb" "$@" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
echo "latency: ran in $(( $(date +%s) - start )) s"

# Judge the printed verdict and the exit status together
judge_run "$status" "$work/run.log"
grep -q '^LATENCY idle max [0-9]' "$work/run.log" || stop "no idle figure"
grep -q '^LATENCY workload max [0-9]' "$work/run.log" || stop "no workload figure"
exit 0
