#!/usr/bin/env bash
# Scan shift run on a netlist with broken chains
set -uo pipefail

bench_name="scan selftest"
verdict_word="SCAN SELFTEST"
source "$(dirname "$0")/../common/bench.sh"
netlist=${1:-build/orfs/lsh_table/results/ihp-sg13g2/lsh_table/base/6_final.v}
work=${SCAN_SELFTEST_WORK:-$root/build/scan/selftest}

[ -f "$netlist" ] || stop "missing $netlist"
mkdir -p "$work" || stop "cannot create $work"

# Break one chain in each way in a copy of the netlist
# Chain 0 holds its state in capture, chain 1 shifts when it should capture, chain 2 is cut.
broken=$work/broken_chains.v
python3 tests/scan/break_netlist.py --hold-chain 0 --shift-chain 1 --cut-chain 2 "$netlist" "$broken" ||
    stop "cannot write $broken"

# Expect the run to fail on each broken chain and on no other
tests/scan/run.sh --work "$work/run" "$broken"
status=$?
[ $status -ne 0 ] || stop "the run passed on a netlist with broken chains"
log=$work/run/run.log
grep -q '^SCAN ERROR: chain 0: no capture cycle changed a flop' "$log" ||
    stop "the run missed chain 0, whose flops cannot capture"
grep -q "^SCAN ERROR: chain 1: every flop that changed took its neighbour's load" "$log" ||
    stop "the run missed chain 1, whose flops shift in capture"
grep -q '^SCAN ERROR: chain 2 is broken' "$log" ||
    stop "the run missed chain 2, which is cut"
if grep '^SCAN ERROR' "$log" | grep -qv '^SCAN ERROR: chain [012][: ]'; then
    stop "the run also failed on a chain that was not broken"
fi
echo "scan selftest: the run failed on each broken chain, as it must"
echo "SCAN SELFTEST PASS"
