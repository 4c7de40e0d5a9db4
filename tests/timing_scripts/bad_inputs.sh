# Bad inputs of the timing scripts, sourced by selftest.sh

# Clock tree report
bad_input "the placed top, which has no clock tree" clock_tree_report "no clock tree" \
    CLOCK_TREE_DATABASE="$TOP_RESULTS/3_place.odb" CLOCK_TREE_SPEF= \
    CLOCK_TREE_SDC="$root/constraints/exedra_lsh.sdc" \
    CLOCK_TREE_LIBS="$SLOW_LIBS $PARTITION_VIEWS/lsh_table_slow.lib"

bad_input "the memory view left out of the corner" clock_tree_report \
    "no Liberty view of RM_IHPSG13_1P_512x64_c2_bm_bist" \
    CLOCK_TREE_LIBS="${SLOW_LIBS%% *}"

# Turn the longest internal clock path of the partition view into a second shortest one
sed 's/max_clock_tree_path/min_clock_tree_path/' "$PARTITION_VIEWS/lsh_table_slow.lib" \
    >"$work/lsh_table_slow_short.lib"
grep -q max_clock_tree_path "$work/lsh_table_slow_short.lib" && stop "the view still has a longest clock path"
bad_input "a partition view without its longest clock path" clock_tree_report "no max_clock_tree_path" \
    CLOCK_TREE_DATABASE="$TOP_RESULTS/3_place.odb" CLOCK_TREE_SPEF= \
    CLOCK_TREE_SDC="$root/constraints/exedra_lsh.sdc" \
    CLOCK_TREE_LIBS="$SLOW_LIBS $work/lsh_table_slow_short.lib"

bad_input "a mode that the constraints do not know" clock_tree_report "unknown mode capture" \
    SIGNOFF_MODE=capture

# Cut the resistors of the first net out of the partition's parasitics
awk '/^\*D_NET/ {net++} /^\*RES/ && net == 1 {cut = 1; print; next} /^\*END/ {cut = 0} !cut' \
    "$PARTITION_RESULTS/6_final.spef" >"$work/lsh_table_cut.spef"
cmp -s "$PARTITION_RESULTS/6_final.spef" "$work/lsh_table_cut.spef" && stop "no resistor was cut from the parasitics"
bad_input "parasitics with one net left unconnected" clock_tree_report "only partly covered" \
    CLOCK_TREE_SPEF="$work/lsh_table_cut.spef"

# Capture hold
bad_input "the partition view missing at the fast corner" capture_hold "missing Liberty file" \
    CAPTURE_LIBS="$FAST_LIBS $work/missing/lsh_table_fast.lib"

# Clock shift at the functional period
sed 's/set clock_period 40.0/set clock_period 8.695/' "$root/constraints/exedra_lsh.sdc" \
    >"$work/exedra_lsh_fast_shift.sdc"
grep -q 'clock_period 40' "$work/exedra_lsh_fast_shift.sdc" && stop "the shift period is still 40 ns"
bad_input "shift constraints at the functional period" capture_hold "capture clocks clk at 40 ns" \
    CAPTURE_SDC="$work/exedra_lsh_fast_shift.sdc"

bad_input "a test clock multiplexer that is not there" capture_hold "no test clock multiplexer" \
    CAPTURE_TEST_CLOCK_MUX=u_test_clock_mux.u_missing

# Flat timing
bad_input "the flow's netlist, which lacks the antenna diodes" flat_timing "only partly annotated" \
    FLAT_TOP_NETLIST="$PARTITION_RESULTS/6_final.v"

bad_input "the top netlist without the partition netlist" flat_timing "cannot link exedra_lsh" \
    FLAT_TOP=exedra_lsh FLAT_TOP_NETLIST="$work/top.v" FLAT_TOP_SPEF="$work/top_placement.spef" \
    FLAT_SDC="$root/constraints/exedra_lsh.sdc"

bad_input "the partition parasitics missing" flat_timing "missing parasitics of .*missing.spef" \
    FLAT_TOP=exedra_lsh FLAT_TOP_NETLIST="$work/top.v" FLAT_TOP_SPEF="$work/top_placement.spef" \
    FLAT_PARTITION_NETLIST="$work/partition.v" FLAT_PARTITION_SPEF="$work/missing.spef" \
    FLAT_SDC="$root/constraints/exedra_lsh.sdc"

# Hold scan_en by case analysis in shift, so that no path from it is timed
{ cat "$root/constraints/lsh_table.sdc"; echo 'if {$mode eq "shift"} { set_case_analysis 1 [get_ports scan_en] }'; } \
    >"$work/lsh_table_enable_held.sdc"
bad_input "shift constraints that hold scan_en at 1" flat_timing "scan_en is held at 1" \
    SIGNOFF_MODE=shift FLAT_SDC="$work/lsh_table_enable_held.sdc"

# Take the capacitance unit out of the partition's parasitics, which the corner's scaling needs
grep -v '^\*C_UNIT' "$PARTITION_RESULTS/6_final.spef" >"$work/lsh_table_no_unit.spef"
grep -q '^\*C_UNIT' "$work/lsh_table_no_unit.spef" && stop "the parasitics still have a capacitance unit"
bad_input "parasitics without a capacitance unit" clock_tree_report "has no capacitance unit" \
    CLOCK_TREE_SPEF="$work/lsh_table_no_unit.spef"
