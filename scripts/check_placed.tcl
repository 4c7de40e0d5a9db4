# Placed partition check

set results $::env(LSH_TABLE_RESULTS)
set logs $::env(LSH_TABLE_LOGS)
set database $::env(LSH_TABLE_DATABASE)
set mode $::env(SIGNOFF_MODE)
set failures 0

proc fail {message} {
    global failures
    puts "check_placed: FAIL $message"
    incr failures
}

# Report a step as passed when it added no failure
proc passed {step before} {
    global failures
    if {$failures == $before} {
        puts "check_placed: ok $step"
    }
}

proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Read the placed partition
puts "check_placed: reading $database, mode $mode"
foreach lib $::env(LSH_TABLE_SLOW_LIBS) {
    read_liberty $lib
}
read_db [file join $results $database]

# Read the constraints and keep every message they raise
set before $failures
set sdc_messages ""
if {[catch {tee -quiet -variable sdc_messages [list read_sdc $::env(LSH_TABLE_SDC)]} message]} {
    fail "constraints do not read: $message"
}
foreach line [split $sdc_messages \n] {
    if {[regexp {(WARNING|ERROR) STA-} $line]} {
        fail "constraints: $line"
    }
}

# Scan the flow's logs for constraints that matched nothing
foreach log [lsort [glob -nocomplain $logs/2_*.log $logs/3_*.log]] {
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {[regexp {WARNING STA-.*(not found|no valid objects)} $line]} {
            fail "[file tail $log]: $line"
        }
    }
    close $file
}
passed "constraints read cleanly and match their objects" $before

# Find unconstrained endpoints and other gaps in the constraints
set before $failures
set setup_messages ""
tee -quiet -variable setup_messages [list check_setup -verbose -unconstrained_endpoints -no_clock \
    -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks]
set setup_lines [split [string trim $setup_messages] \n]
if {[llength $setup_lines] > 0 && [lindex $setup_lines 0] ne ""} {
    fail "check_setup: [lindex $setup_lines 0] ([llength $setup_lines] lines)"
    foreach line [lrange $setup_lines 1 10] {
        puts "check_placed:   $line"
    }
}
passed "every endpoint constrained" $before

# Check the macros
set before $failures
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 2} {
    fail "macros: [llength $macros] found, the partition has two"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $box [$other getBBox]]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    set covered_rows 0
    foreach row [$block getRows] {
        if {[overlap [$row getBBox] $box]} {
            incr covered_rows
        }
    }
    if {$covered_rows > 0} {
        fail "macro $name covers $covered_rows rows"
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
passed "[llength $macros] macros fixed, inside the core and on the grid, and placement legal" $before

# Check the supplies
set before $failures
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "supply pins: [expr {$unconnected - 10}] more not on a net of their kind"
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "supply net $name is missing"
        continue
    }
    if {[llength [$net getBTerms]] == 0} {
        fail "supply net $name has no pin"
    }
    if {[catch {check_power_grid -net $name} message]} {
        fail "supply net $name: check_power_grid $message"
    }
}
passed "every supply pin on VDD or VSS, and both supply nets connected" $before

# Report
puts "check_placed: mode $mode, $failures failures"
if {$failures > 0} {
    exit 1
}
