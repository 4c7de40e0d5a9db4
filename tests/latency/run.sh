#!/usr/bin/env bash
# Latency check at the merge input registers
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LATENCY_WORK:-$root/build/latency}
jobs=${LATENCY_JOBS:-4}
cd "$root"

# Fail with a reason
stop() {
    echo "latency: $1"
    echo "LATENCY FAIL"
    exit 1
}

# Find the kit's memory model, read in place
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(rtl/*.sv tb/cells/sg13g2_cells.sv model/lsh_model.sv tests/latency/latency_tb.sv
         "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${sources[@]}"; do
    [ -f "$file" ] || stop "missing $file"
done
mkdir -p "$work" || stop "cannot create $work"

# Build the harness
echo "latency: building in $work"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module latency_tb +define+FUNCTIONAL -Irtl -Itests/common \
    --Mdir "$work/obj" -o latency_tb -j "$jobs" \
    "${sources[@]}" >"$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$work/obj/latency_tb" ]; then
    tail -n 20 "$work/build.log"
    stop "build failed with status $status, see $work/build.log"
fi
echo "latency: built in $(( $(date +%s) - start )) s"

# Run, passing any plusargs through
echo "latency: running $*"
start=$(date +%s)
timeout 600 "$work/obj/latency_tb" "$@" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
echo "latency: ran in $(( $(date +%s) - start )) s"

# Judge the printed verdict and the exit status together
[ $status -eq 0 ] || stop "simulation ended with status $status"
grep -q '^LATENCY FAIL' "$work/run.log" && exit 1
[ "$(grep -c '^LATENCY PASS$' "$work/run.log")" -eq 1 ] || stop "no verdict in $work/run.log"
grep -q '^LATENCY idle max [0-9]' "$work/run.log" || stop "no idle figure"
grep -q '^LATENCY workload max [0-9]' "$work/run.log" || stop "no workload figure"
exit 0
