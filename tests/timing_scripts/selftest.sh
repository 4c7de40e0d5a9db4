#!/usr/bin/env bash
# Timing scripts on bad inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SELFTEST_WORK:-$root/build/timing_scripts/selftest}
cpus=${SELFTEST_CPUS:-8-9}
unset LSH_TABLE_VIEWS
count=0
failed=0

# Fail with a reason
stop() {
    echo "selftest: $1"
    echo "SELFTEST FAIL"
    exit 1
}

# Check the good inputs that the cases break
for variable in PARTITION_RESULTS TOP_RESULTS PARTITION_VIEWS PLATFORM_DIR SLOW_LIBS FAST_LIBS; do
    [ -n "${!variable:-}" ] || stop "$variable is not set"
done
for file in "$PARTITION_RESULTS"/6_final.{odb,spef,v} "$TOP_RESULTS/3_place.odb" \
    "$PARTITION_VIEWS"/lsh_table_{slow,fast}.lib $SLOW_LIBS $FAST_LIBS; do
    [ -f "$file" ] || stop "missing $file"
done
mkdir -p "$work" || stop "cannot create $work"

# Write the netlists that flat timing reads
for level in partition top; do
    if [ $level = partition ]; then
        database=$PARTITION_RESULTS/6_final.odb
        estimate=""
        libs=$SLOW_LIBS
    else
        database=$TOP_RESULTS/3_place.odb
        estimate=$work/top_placement.spef
        libs="$SLOW_LIBS $PARTITION_VIEWS/lsh_table_slow.lib"
    fi
    echo "selftest: writing the $level netlist"
    TIMING_INPUT_DATABASE=$database TIMING_INPUT_NETLIST=$work/$level.v TIMING_INPUT_ESTIMATE=$estimate \
        TIMING_INPUT_LIBS=$libs PLATFORM_DIR=$PLATFORM_DIR \
        taskset -c "$cpus" openroad -no_init -no_splash -threads 2 -exit \
        "$root/tests/timing_scripts/timing_inputs.tcl" >"$work/$level.log" 2>&1 \
        || stop "cannot write the $level netlist, see $work/$level.log"
done

# Good inputs of each script, which a case overrides
clock_tree_report=(CLOCK_TREE_DATABASE="$PARTITION_RESULTS/6_final.odb" CLOCK_TREE_SPEF="$PARTITION_RESULTS/6_final.spef"
    CLOCK_TREE_CORNER=slow SIGNOFF_MODE=func CLOCK_TREE_SDC="$root/constraints/lsh_table.sdc"
    CLOCK_TREE_LIBS="$SLOW_LIBS" PLATFORM_DIR="$PLATFORM_DIR")
capture_hold=(CAPTURE_DATABASE="$TOP_RESULTS/3_place.odb" CAPTURE_SPEF= CAPTURE_CORNER=fast
    CAPTURE_SDC="$root/constraints/exedra_lsh.sdc" CAPTURE_LIBS="$FAST_LIBS $PARTITION_VIEWS/lsh_table_fast.lib"
    PLATFORM_DIR="$PLATFORM_DIR")
flat_timing=(FLAT_TOP=lsh_table FLAT_CORNER=slow SIGNOFF_MODE=func FLAT_TOP_NETLIST="$work/partition.v"
    FLAT_TOP_SPEF="$PARTITION_RESULTS/6_final.spef" FLAT_PARTITION_NETLIST= FLAT_PARTITION_SPEF=
    FLAT_SDC="$root/constraints/lsh_table.sdc" FLAT_LIBS="$SLOW_LIBS")

# Run a script on a bad input, which must fail with the expected message
# Arguments: case, script, expected message, then the settings that differ from the good inputs.
bad_input() {
    local name=$1 script=$2 expected=$3
    shift 3
    local tool=openroad
    [ "$script" = flat_timing ] && tool=sta
    local -n good=$script
    count=$((count + 1))
    local log=$work/case_$count.log
    echo "selftest: case $count, $script with $name"
    env "${good[@]}" "$@" taskset -c "$cpus" $tool -no_init -no_splash -threads 2 -exit \
        "$root/scripts/$script.tcl" >"$log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "selftest: case $count passed, but it must fail; see $log"
        failed=$((failed + 1))
    elif ! grep -q "FAIL .*$expected" "$log"; then
        echo "selftest: case $count failed without \"$expected\"; see $log"
        failed=$((failed + 1))
    else
        echo "selftest: case $count failed as it must: $(grep -m1 "FAIL .*$expected" "$log")"
    fi
}

source "$root/tests/timing_scripts/bad_inputs.sh"

[ $count -gt 0 ] || stop "no case ran"
if [ $failed -gt 0 ]; then
    stop "$failed of $count cases did not fail as they must"
fi
echo "selftest: $count cases"
echo "SELFTEST PASS"
