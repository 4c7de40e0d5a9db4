#!/usr/bin/env bash
# Self-test of the layout checks
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
suite=${1:-synthetic}
work=${CHECKS_WORK:-$root/build/checks}/$suite
threads=${CHECKS_THREADS:-2}
python=${PYTHON_EXE:-python3}
cd "$root"

cases=0
mismatches=0

# Fail the whole run with a reason
stop() {
    echo "checks: $1"
    echo "CHECKS SELFTEST FAIL"
    exit 1
}

# Run a preparing step, which must succeed
prepare() {
    local name=$1
    shift
    "$@" >"$work/$name.log" 2>&1 || stop "$name failed, see $work/$name.log"
}

# Run one case and hold its verdict, exit status and message to the expectation
expect() {
    local verdict=$1 message=$2 name=$3
    shift 3
    local log=$work/$name.log
    cases=$((cases + 1))
    "$@" >"$log" 2>&1
    local status=$?
    local last seen=none
    last=$(grep -E '^(TOPMETAL2|CHANNELS|CLOCK SLEW|ANTENNA|CONNECTIONS) (PASS|FAIL)' "$log" | tail -n 1)
    if [[ $last =~ \ PASS($|\ ) ]]; then
        seen=PASS
        [ $status -eq 0 ] || seen="PASS with exit status $status"
    elif [[ $last =~ \ FAIL$ ]]; then
        seen=FAIL
        [ $status -ne 0 ] || seen="FAIL with exit status 0"
    fi
    if [ "$seen" != "$verdict" ]; then
        echo "checks: $name: expected $verdict, got $seen, see $log"
        mismatches=$((mismatches + 1))
    elif ! grep -qF -- "$message" "$log"; then
        echo "checks: $name: $verdict without '$message', see $log"
        mismatches=$((mismatches + 1))
    else
        echo "checks: $name: $verdict as expected, '$message'"
    fi
}

[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/ihp-sg13g2
mkdir -p "$work" || stop "cannot create $work"
start=$(date +%s)
openroad=(openroad -no_init -no_splash -threads "$threads" -exit)
topmetal2=("$python" scripts/check_topmetal2_spacing.py)
echo "checks: $suite cases in $work"

if [ "$suite" = synthetic ]; then

    # Check TopMetal2 spacing on small generated layouts
    echo "checks: TopMetal2 spacing"
    layouts=$work/topmetal2
    prepare topmetal2_cases "$python" tests/checks/topmetal2_cases.py "$layouts"
    expect FAIL "spacing 4.00 um over a run of 60.00 um" topmetal2_parallel_4um "${topmetal2[@]}" "$layouts/parallel_4um.gds"
    expect FAIL "spacing 4.00 um over a run of 60.00 um" topmetal2_one_wide "${topmetal2[@]}" "$layouts/one_wide.gds"
    expect FAIL "spacing 4.00 um over a run of 55.00 um" topmetal2_offset_55um "${topmetal2[@]}" "$layouts/offset_55um.gds"
    expect FAIL "no TopMetal2 shape under case" topmetal2_no_topmetal2 "${topmetal2[@]}" "$layouts/no_topmetal2.gds"
    expect FAIL "has 2 top cells" topmetal2_two_tops "${topmetal2[@]}" "$layouts/two_tops.gds"
    expect FAIL "no cell absent" topmetal2_wrong_top "${topmetal2[@]}" --top absent "$layouts/parallel_5um.gds"
    expect FAIL "missing layout" topmetal2_missing_file "${topmetal2[@]}" "$layouts/absent.gds"
    expect PASS "nearest wide-line neighbour with a run over 50 um: 5.00 um" topmetal2_parallel_5um \
        "${topmetal2[@]}" "$layouts/parallel_5um.gds"
    expect PASS "no wide line has a neighbour" topmetal2_short_run "${topmetal2[@]}" "$layouts/short_run.gds"
    expect PASS "no wide line has a neighbour" topmetal2_run_50um "${topmetal2[@]}" "$layouts/run_50um.gds"
    expect PASS "no wide line has a neighbour" topmetal2_offset_45um "${topmetal2[@]}" "$layouts/offset_45um.gds"
    expect PASS "0 of them with parts wider than 5 um" topmetal2_width_5um "${topmetal2[@]}" "$layouts/width_5um.gds"
    expect PASS "0 of them with parts wider than 5 um" topmetal2_narrow_lines "${topmetal2[@]}" "$layouts/narrow_lines.gds"
    expect PASS "0 of them with parts wider than 5 um" topmetal2_under_inductor "${topmetal2[@]}" "$layouts/under_inductor.gds"
    expect PASS "TOPMETAL2 PASS case" topmetal2_named_top "${topmetal2[@]}" --top case "$layouts/two_tops.gds"

    # Check antenna ratios under the strict deck on small generated layouts
    echo "checks: strict antenna rules"
    layouts=$work/antenna
    antenna=("$python" scripts/check_antenna_strict.py)
    prepare antenna_cases "$python" tests/checks/antenna_cases.py "$layouts"
    prepare antenna_changed_deck sed -n -e 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' \
        -e "w $layouts/changed_antenna.drc" "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    expect FAIL "Ant.b_Metal1 ratio 300.00, limit 200 at (0.60, 0.50) um" antenna_metal1_300um \
        "${antenna[@]}" "$layouts/metal1_300um.gds" case "$layouts/metal1_300um" "$threads"
    expect FAIL "Ant.b_Metal2 ratio 300.40, limit 200 at (0.60, 0.50) um" antenna_metal2_diode_on_metal3 \
        "${antenna[@]}" "$layouts/metal2_diode_on_metal3.gds" case "$layouts/metal2_diode_on_metal3" "$threads"
    expect FAIL "placed 2 times at (100.60, 0.50), (499.40, 400.50) um" antenna_placed_twice \
        "${antenna[@]}" "$layouts/metal1_300um_placed_twice.gds" case "$layouts/placed_twice" "$threads"
    expect FAIL "no activ_drw polygon" antenna_no_gate \
        "${antenna[@]}" "$layouts/no_gate.gds" case "$layouts/no_gate" "$threads"
    expect FAIL "missing layout" antenna_missing_file \
        "${antenna[@]}" "$layouts/absent.gds" case "$layouts/absent" "$threads"
    expect FAIL "Cell name absent not found" antenna_wrong_top \
        "${antenna[@]}" "$layouts/metal1_300um.gds" absent "$layouts/wrong_top" "$threads"
    expect FAIL "rewrite 'diode flag held at 0' matched 0 times" antenna_changed_deck \
        "${antenna[@]}" --deck "$layouts/changed_antenna.drc" "$layouts/metal1_300um.gds" case "$layouts/changed_deck" "$threads"
    expect FAIL "missing kit deck" antenna_missing_deck \
        "${antenna[@]}" --deck "$layouts/absent.drc" "$layouts/metal1_300um.gds" case "$layouts/missing_deck" "$threads"
    expect FAIL "time-out of 1 s" antenna_time_out \
        "${antenna[@]}" --timeout 1 "$layouts/metal1_300um.gds" case "$layouts/time_out" "$threads"
    expect PASS "0 markers in 31 categories" antenna_metal1_diode \
        "${antenna[@]}" "$layouts/metal1_300um_diode.gds" case "$layouts/metal1_300um_diode" "$threads"
    expect PASS "0 markers in 31 categories" antenna_metal1_150um \
        "${antenna[@]}" "$layouts/metal1_150um.gds" case "$layouts/metal1_150um" "$threads"

    # Check plain channels on partition outlines placed by DEF
    echo "checks: plain channels"
    for layout in 40um 70um missing overlap; do
        prepare "channels_${layout}_database" env CASE_LEF=tests/cases/checks/partition.lef \
            CASE_DEF="tests/cases/checks/channels_$layout.def" CASE_DATABASE="$work/channels_$layout.odb" \
            "${openroad[@]}" tests/checks/case_database.tcl
    done
    expect PASS "widest plain channel 39.96 um" channels_40um \
        env CHANNELS_DATABASE="$work/channels_40um.odb" "${openroad[@]}" scripts/check_channels.tcl
    expect FAIL "plain channel u_table1 | u_table3: 70.00 um wide" channels_70um \
        env CHANNELS_DATABASE="$work/channels_70um.odb" "${openroad[@]}" scripts/check_channels.tcl
    expect FAIL "no instance u_table3" channels_missing \
        env CHANNELS_DATABASE="$work/channels_missing.odb" "${openroad[@]}" scripts/check_channels.tcl
    expect FAIL "u_table0 and u_table2 overlap" channels_overlap \
        env CHANNELS_DATABASE="$work/channels_overlap.odb" "${openroad[@]}" scripts/check_channels.tcl
    expect FAIL "missing database" channels_missing_file \
        env CHANNELS_DATABASE="$work/absent.odb" "${openroad[@]}" scripts/check_channels.tcl

    # Check clock-path slew on a small placed tree
    echo "checks: clock-path slew"
    for netlist in clock_tree clock_untreed; do
        prepare "${netlist}_database" env PLATFORM_DIR="$platform" CLOCK_CASE_NETLIST="tests/cases/checks/$netlist.v" \
            CLOCK_CASE_DATABASE="$work/$netlist.odb" "${openroad[@]}" tests/checks/clock_case.tcl
    done
    prepare clock_weak_database env WEAK_SOURCE="$work/clock_tree.odb" WEAK_COPY="$work/clock_weak.odb" \
        WEAK_INSTANCE=u_branch0 "${openroad[@]}" tests/checks/weaken_clock_buffer.tcl
    limited="tests/cases/checks/clock_tree.sdc tests/cases/checks/clock_limit.sdc"
    slow=(env PLATFORM_DIR="$platform" CLOCK_SLEW_SPEF= CLOCK_SLEW_LIMIT= CLOCK_SLEW_CORNER=slow
          CLOCK_SLEW_LIBS="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    fast=(env PLATFORM_DIR="$platform" CLOCK_SLEW_SPEF= CLOCK_SLEW_LIMIT= CLOCK_SLEW_CORNER=fast
          CLOCK_SLEW_LIBS="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib")
    expect PASS "CLOCK SLEW PASS corner slow mode func" clock_slew_slow_func \
        "${slow[@]}" SIGNOFF_MODE=func CLOCK_SLEW_DATABASE="$work/clock_tree.odb" CLOCK_SLEW_SDC="$limited" \
        "${openroad[@]}" scripts/check_clock_slew.tcl
    expect PASS "CLOCK SLEW PASS corner fast mode shift" clock_slew_fast_shift \
        "${fast[@]}" SIGNOFF_MODE=shift CLOCK_SLEW_DATABASE="$work/clock_tree.odb" CLOCK_SLEW_SDC="$limited" \
        "${openroad[@]}" scripts/check_clock_slew.tcl
    expect FAIL "have no transition limit" clock_slew_no_limit \
        "${slow[@]}" SIGNOFF_MODE=func CLOCK_SLEW_DATABASE="$work/clock_tree.odb" \
        CLOCK_SLEW_SDC=tests/cases/checks/clock_tree.sdc "${openroad[@]}" scripts/check_clock_slew.tcl
    expect FAIL ", limit 0.020 ns" clock_slew_tightened \
        "${slow[@]}" SIGNOFF_MODE=func CLOCK_SLEW_DATABASE="$work/clock_tree.odb" CLOCK_SLEW_SDC="$limited" \
        CLOCK_SLEW_LIMIT=0.02 "${openroad[@]}" scripts/check_clock_slew.tcl
    expect FAIL "on clk_branch[0], limit 0.500 ns" clock_slew_weak_buffer \
        "${slow[@]}" SIGNOFF_MODE=func CLOCK_SLEW_DATABASE="$work/clock_weak.odb" CLOCK_SLEW_SDC="$limited" \
        "${openroad[@]}" scripts/check_clock_slew.tcl
    expect FAIL "no clock tree is built" clock_slew_no_tree \
        "${slow[@]}" SIGNOFF_MODE=func CLOCK_SLEW_DATABASE="$work/clock_untreed.odb" CLOCK_SLEW_SDC="$limited" \
        "${openroad[@]}" scripts/check_clock_slew.tcl
    expect FAIL "missing parasitics" clock_slew_missing_spef \
        "${slow[@]}" SIGNOFF_MODE=func CLOCK_SLEW_DATABASE="$work/clock_tree.odb" CLOCK_SLEW_SDC="$limited" \
        CLOCK_SLEW_SPEF="$work/absent.spef" "${openroad[@]}" scripts/check_clock_slew.tcl
    expect FAIL "neither func nor shift" clock_slew_flow_mode \
        "${slow[@]}" SIGNOFF_MODE=flow CLOCK_SLEW_DATABASE="$work/clock_tree.odb" CLOCK_SLEW_SDC="$limited" \
        "${openroad[@]}" scripts/check_clock_slew.tcl

    # Check signal inputs and register clocks on the small placed tree, with pins taken off their nets
    echo "checks: connections"
    connections=(env CONNECTIONS_LIBS="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib" SIGNOFF_MODE=func
                 CONNECTIONS_DATABASE="$work/clock_tree.odb" CONNECTIONS_SDC=tests/cases/checks/clock_tree.sdc)
    expect PASS "0 faults" connections_clock_tree \
        "${connections[@]}" "${openroad[@]}" tests/checks/connections_case.tcl
    expect FAIL "u_gate/CLK (sg13g2_slgcp_1) is on no net" connections_gate_clock \
        "${connections[@]}" CONNECTIONS_DISCONNECT=u_gate/CLK "${openroad[@]}" tests/checks/connections_case.tcl
    expect FAIL "register clock pin u_flop12/CLK (sg13g2_dfrbpq_1) has no clock" connections_gated_register \
        "${connections[@]}" CONNECTIONS_DISCONNECT=u_gate/CLK "${openroad[@]}" tests/checks/connections_case.tcl
    expect FAIL "register clock pin u_flop5/CLK (sg13g2_dfrbpq_1) has no clock" connections_register_clock \
        "${connections[@]}" CONNECTIONS_DISCONNECT=u_flop5/CLK "${openroad[@]}" tests/checks/connections_case.tcl
    expect FAIL "u_flop2/D (sg13g2_dfrbpq_1) is on no net" connections_data_input \
        "${connections[@]}" CONNECTIONS_DISCONNECT=u_flop2/D "${openroad[@]}" tests/checks/connections_case.tcl
    expect FAIL "no clock is defined" connections_no_clock \
        "${connections[@]}" CONNECTIONS_SDC= "${openroad[@]}" tests/checks/connections_case.tcl
    expect FAIL "missing database" connections_missing_file \
        "${connections[@]}" CONNECTIONS_DATABASE="$work/absent.odb" "${openroad[@]}" tests/checks/connections_case.tcl

elif [ "$suite" = layout ]; then

    # Find the flow's results
    top=${CHECKS_TOP_DATABASE:-}
    partition=${CHECKS_PARTITION_DATABASE:-}
    spef=${CHECKS_PARTITION_SPEF:-}
    libs=${CHECKS_PARTITION_LIBS:-}
    sdc=${CHECKS_PARTITION_SDC:-constraints/lsh_table.sdc}
    for file in "$top" "$partition" "$spef" $libs "$sdc"; do
        [ -f "$file" ] || stop "missing input '$file'"
    done

    # Check plain channels on the placed top, as placed and with one partition moved
    echo "checks: plain channels on $top"
    expect PASS "CHANNELS PASS" channels_top \
        env CHANNELS_DATABASE="$top" "${openroad[@]}" scripts/check_channels.tcl
    prepare channels_top_moved_database env MOVE_SOURCE="$top" MOVE_COPY="$work/top_moved.odb" MOVE_GAP=70 \
        "${openroad[@]}" tests/checks/move_partition.tcl
    expect FAIL "plain channel u_table1 | u_table3: 70.00 um wide" channels_top_moved \
        env CHANNELS_DATABASE="$work/top_moved.odb" "${openroad[@]}" scripts/check_channels.tcl

    # Check clock-path slew on the routed partition, with the self-test's limit added to its SDC
    # The partition's SDC drops its clock driver when LSH_TABLE_VIEWS is set, so it is unset here.
    echo "checks: clock-path slew on $partition"
    prepare clock_slew_partition_weak_database env WEAK_SOURCE="$partition" WEAK_COPY="$work/partition_weak.odb" \
        "${openroad[@]}" tests/checks/weaken_clock_buffer.tcl
    slow=(env -u LSH_TABLE_VIEWS CLOCK_SLEW_SPEF="$spef" CLOCK_SLEW_LIMIT= CLOCK_SLEW_CORNER=slow SIGNOFF_MODE=func
          CLOCK_SLEW_LIBS="$libs" CLOCK_SLEW_SDC="$sdc tests/cases/checks/clock_limit.sdc")
    expect PASS "CLOCK SLEW PASS corner slow mode func" clock_slew_partition \
        "${slow[@]}" CLOCK_SLEW_DATABASE="$partition" "${openroad[@]}" scripts/check_clock_slew.tcl
    expect FAIL ", limit 0.020 ns" clock_slew_partition_tightened \
        "${slow[@]}" CLOCK_SLEW_DATABASE="$partition" CLOCK_SLEW_LIMIT=0.02 "${openroad[@]}" scripts/check_clock_slew.tcl
    expect FAIL "are over their limit" clock_slew_partition_weak_buffer \
        "${slow[@]}" CLOCK_SLEW_DATABASE="$work/partition_weak.odb" "${openroad[@]}" scripts/check_clock_slew.tcl

else
    stop "unknown suite $suite, use synthetic or layout"
fi

# Report
echo "checks: $cases cases, $mismatches mismatches, $(( $(date +%s) - start )) s"
[ $cases -gt 0 ] || stop "no case ran"
[ $mismatches -eq 0 ] || stop "$mismatches cases did not end as expected"
echo "CHECKS SELFTEST PASS"
