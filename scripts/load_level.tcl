# Level loading for the timing checks

# Stop on an input that cannot be read
# The sourcing script sets check_name and check_verdict, which begin its messages and its verdict line.
proc stop {message} {
    puts "$::check_name: FAIL $message"
    puts "$::check_verdict FAIL"
    exit 1
}

# Print a progress line
proc say {message} {
    puts "$::check_name: $message"
}

# Read a setting from the environment, which must be set when no default is given
proc setting {name args} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return $::env($name)
    }
    if {[llength $args] == 0} {
        stop "$name is not set"
    }
    return [lindex $args 0]
}

# Read one input file with a tool command, which gets the file as its last word
proc read_input {kind file command} {
    if {![file readable $file]} {
        stop "missing $kind $file"
    }
    say "reading $kind $file"
    if {[catch {{*}$command $file} message]} {
        stop "cannot read $file: $message"
    }
}

# Read the libraries of one corner
proc read_libraries {libs} {
    foreach lib $libs {
        read_input "Liberty file" $lib read_liberty
    }
}

# Read a placed or routed database and return its block
proc read_database {database} {
    read_input database $database read_db
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        stop "$database holds no design"
    }
    return $block
}

# Check that every cell with signal pins has a view at this corner, and return the macros
proc check_views {corner} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    set macros {}
    dict for {name master} $masters {
        if {[$master isBlock]} {
            lappend macros $name
        }
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {$signal && [llength [get_lib_cells -quiet $name]] == 0} {
            stop "no Liberty view of $name at the $corner corner"
        }
    }
    return $macros
}

# Write a copy of a parasitics file with its capacitance scaled as sign-off scales it at a corner
# The kit's extraction rules are nominal, and sign-off takes 1.12 times their capacitance at the
# slow corner and 0.88 times at the fast corner, so a check that read the nominal figures found
# the routed top's setup 0.5 ns better than sign-off did. The copy differs in its capacitance
# unit alone. Returns the file to read, which is the file itself at the typical corner.
proc corner_parasitics {spef corner} {
    if {![dict exists {slow 1.12 typ 1 fast 0.88} $corner]} {
        stop "no capacitance scale for the corner $corner"
    }
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    # A missing file is reported by the read that follows.
    if {![file readable $spef]} {
        return $spef
    }
    set source [open $spef r]
    set text [read $source]
    close $source
    if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $text -> value unit]} {
        stop "$spef has no capacitance unit"
    }
    if {$scale == 1} {
        return $spef
    }
    regsub -line {^\*C_UNIT.*$} $text "*C_UNIT [expr {$value * $scale}] $unit" text
    set target [file tempfile copy /tmp/corner_parasitics.spef]
    puts -nonewline $target $text
    close $target
    say "capacitance of $spef times $scale at the $corner corner"
    return $copy
}

# Read extracted parasitics scaled to a corner, or estimate the wires from placement when no file
# is given
# The estimate only suits a database that is placed but not routed.
proc read_parasitics {spef corner} {
    if {$spef eq ""} {
        set rc [file join [setting PLATFORM_DIR] setRC.tcl]
        if {![file readable $rc]} {
            stop "no parasitics given and no $rc to estimate them"
        }
        say "no parasitics file, wires estimated from placement"
        source $rc
        estimate_parasitics -placement
        return
    }
    set scaled [corner_parasitics $spef $corner]
    read_input parasitics $scaled read_spef
    if {$scaled ne $spef} {
        file delete $scaled
    }
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        stop "cannot read the parasitic annotation report"
    }
    if {$partial > 0} {
        stop "$partial nets are only partly covered by $spef"
    }
}

# Tell whether the clock tree is built
# A net that drives more than 8 register clock pins has not been through clock tree synthesis,
# because the kit's Liberty holds clock nets to a fanout of 8 as well.
proc clock_tree_built {} {
    set net_sinks {}
    foreach pin [all_registers -clock_pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict incr net_sinks [get_full_name $net]
        }
    }
    set widest 0
    set widest_net ""
    dict for {net count} $net_sinks {
        if {$count > $widest} {
            set widest $count
            set widest_net $net
        }
    }
    if {$widest > 8} {
        say "no clock tree, $widest register clock pins on $widest_net, so the clocks are ideal and the figures leave out clock skew"
        return 0
    }
    say "clock tree built, clocks propagated"
    return 1
}

# Read the constraints, with propagated clocks once the tree is built
proc read_constraints {files propagated} {
    if {$propagated} {
        set ::clock_tree_built 1
    }
    foreach sdc $files {
        read_input constraints $sdc read_sdc
    }
    if {$propagated} {
        set_propagated_clock [all_clocks]
    }
}
