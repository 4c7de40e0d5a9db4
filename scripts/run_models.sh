#!/usr/bin/env bash
# Protocol models
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_WORK:-$root/build/model}
mkdir -p "$work"
status=0

# Build and run one model, expecting a pass or a named failure
check() {
    local name=$1 source=$2 expect=$3
    echo "model $name: building"
    rumur --deadlock-detection stuck --output "$work/$name.c" "$source" >"$work/$name.rumur.log" 2>&1
    gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
    echo "model $name: checking"
    if ! timeout 300 "$work/$name" >"$work/$name.log" 2>&1; then
        true
    fi
    local states
    states=$(grep -Eo '[0-9]+ states' "$work/$name.log" | tail -1 || true)
    if [ "$expect" = pass ]; then
        if grep -q "No error found" "$work/$name.log"; then
            echo "model $name: PASS ($states)"
        else
            echo "model $name: FAIL, see $work/$name.log"
            grep -m1 -A2 "error trace for" "$work/$name.log" || true
            status=1
        fi
    else
        if grep -q "$expect" "$work/$name.log"; then
            echo "model $name: counterexample found as expected ($expect)"
        else
            echo "model $name: FAIL, the planted fault was not found"
            status=1
        fi
    fi
}

# Build the planted faults
sed 's/POOL_RULE: 2;/POOL_RULE: 1;/' "$root/model/walker.m" >"$work/walker_pool_forward.m"
sed 's/POOL_RULE: 2;/POOL_RULE: 0;/' "$root/model/walker.m" >"$work/walker_as_planned.m"
sed 's/^  apb_reset & (core_reset | !request_stage1 & !request_stage2 & !acknowledge)$/  apb_reset/' \
    "$root/model/handshake.m" >"$work/handshake_short_presetn.m"
sed 's/^  core_reset & (apb_reset | core_reset_stage2 & apb_state = idle)$/  core_reset/' \
    "$root/model/handshake.m" >"$work/handshake_short_rst_n.m"

check walker "$root/model/walker.m" pass
check handshake "$root/model/handshake.m" pass
check walker_pool_forward "$work/walker_pool_forward.m" pass
check walker_as_planned "$work/walker_as_planned.m" "query result differs from the in-order reference"
check handshake_short_presetn "$work/handshake_short_presetn.m" "new request while an older acknowledge is still high"
check handshake_short_rst_n "$work/handshake_short_rst_n.m" "a completed transfer is executed again"

exit $status
