# Clock-path slew check

set check_name check_clock_slew
set check_verdict "CLOCK SLEW"
source [file join [file dirname [info script]] load_level.tcl]

# Read the settings
set database [setting CLOCK_SLEW_DATABASE]
set sdc_files [setting CLOCK_SLEW_SDC]
set libs [setting CLOCK_SLEW_LIBS]
set corner [setting CLOCK_SLEW_CORNER]
set mode [setting SIGNOFF_MODE]
if {$mode ni {func shift}} {
    stop "mode $mode is neither func nor shift"
}
set tightened [setting CLOCK_SLEW_LIMIT ""]
if {$tightened ne "" && (![string is double -strict $tightened] || $tightened <= 0)} {
    stop "CLOCK_SLEW_LIMIT '$tightened' is not a positive number of ns"
}
say "corner $corner, mode $mode"

# Read the level at this corner
read_libraries $libs
read_database $database
set spef [string trim [setting CLOCK_SLEW_SPEF ""]]
read_parasitics $spef $corner

# Read the constraints with the tree built
read_constraints $sdc_files 1

# Collect the transition limits as the timer holds them
# The SDC is written back out, so that limits set in sourced files or loops are seen too.
set channel [file tempfile written .sdc]
close $channel
write_sdc -digits 6 $written
set design_limit ""
set clock_limits {}
set pin_limits {}
set file [open $written]
foreach line [split [read $file] \n] {
    if {![string match set_max_transition* $line]} {
        continue
    }
    if {![regexp {^set_max_transition((?:\s+-\w+)*)\s+([0-9.eE+-]+)\s+\[(.+)\]$} $line -> options value objects]} {
        close $file
        stop "cannot parse '$line'"
    }
    if {[string match *-data_path* $options]} {
        say "data-path limit left aside: $line"
        continue
    }
    set command [lindex $objects 0]
    if {$command eq "current_design"} {
        set design_limit [expr {$design_limit eq "" ? $value : min($design_limit, $value)}]
    } elseif {$command eq "get_clocks" && [string match *-clock_path* $options]} {
        foreach clock [get_clocks [lindex $objects 1]] {
            set name [get_property $clock full_name]
            if {![dict exists $clock_limits $name] || [dict get $clock_limits $name] > $value} {
                dict set clock_limits $name $value
            }
        }
    } elseif {$command in {get_ports get_pins} && ![string match *-clock_path* $options]} {
        foreach name [lindex $objects 1] {
            if {![dict exists $pin_limits $name] || [dict get $pin_limits $name] > $value} {
                dict set pin_limits $name $value
            }
        }
    } else {
        close $file
        stop "cannot read the limit in '$line'"
    }
}
close $file
file delete $written
if {$design_limit ne ""} {
    say "limit [format %.3f $design_limit] ns on every pin (set_max_transition on the design)"
}
dict for {name value} $clock_limits {
    say "limit [format %.3f $value] ns on clock paths of $name (set_max_transition -clock_path)"
}
dict for {name value} $pin_limits {
    say "limit [format %.3f $value] ns on $name"
}
if {$tightened ne ""} {
    say "limit tightened to [format %.3f $tightened] ns by CLOCK_SLEW_LIMIT"
}

# Find the clock network
set clock_pins {}
foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
    }
}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
    }
}
if {[llength $clock_pins] == 0} {
    stop "no pin lies on a clock path"
}

# Group the pins by net
# The tree's dummy loads have unconnected outputs, which are grouped on their own.
set nets {}
set drivers {}
foreach pin $clock_pins {
    if {[$pin is_top_level_port]} {
        set net [[$pin term] net]
    } else {
        set net [$pin net]
    }
    set net_name [expr {$net eq "NULL" ? "(unconnected outputs)" : [get_full_name $net]}]
    dict lappend nets $net_name $pin
    if {$net ne "NULL" && [$pin is_driver]} {
        dict set drivers $net_name $pin
    }
}
set buffered 0
dict for {net_name pin} $drivers {
    if {![$pin is_top_level_port]} {
        incr buffered
    }
}
if {$buffered == 0} {
    stop "no clock net is driven by a cell, so no clock tree is built in $database"
}
say "[llength $clock_pins] clock pins on [dict size $nets] nets, $buffered driven by tree cells"

# Check that the extracted clock nets carry parasitics
if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set bare {}
    foreach line [split $annotation \n] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend bare $name
        } elseif {$line ne "" && ![regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
            stop "cannot parse the annotation report line '$line'"
        }
    }
    dict for {net_name pin} $drivers {
        if {[get_full_name $pin] in $bare} {
            stop "clock net $net_name has no parasitics in $spef"
        }
    }
    say "every clock net is annotated from $spef"
}

# Check every pin against the tightest limit that applies to it
set over 0
set unlimited 0
set worst_slew -1.0
set worst_pin ""
set sink_slew -1.0
set sink_pin ""
dict for {net_name pins} $nets {
    set net_worst -1.0
    set net_worst_pin ""
    set net_limit ""
    set net_over 0
    foreach pin $pins {
        set name [get_full_name $pin]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            stop "cannot read the slew at $name ('$slew')"
        }
        set limit $design_limit
        foreach clock [get_property $pin clocks] {
            set clock_name [get_property $clock full_name]
            if {[dict exists $clock_limits $clock_name]} {
                set value [dict get $clock_limits $clock_name]
                set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
            }
        }
        if {[dict exists $pin_limits $name]} {
            set value [dict get $pin_limits $name]
            set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
        if {$limit ne "" && $tightened ne ""} {
            set limit [expr {min($limit, $tightened)}]
        }
        if {$limit eq ""} {
            incr unlimited
        } elseif {$slew > $limit} {
            say "over: [format %.3f $slew] ns at $name on $net_name, limit [format %.3f $limit] ns"
            incr over
            incr net_over
        }
        if {$slew > $net_worst} {
            set net_worst $slew
            set net_worst_pin $name
        }
        if {$slew > $sink_slew && [get_property $pin is_register_clock]} {
            set sink_slew $slew
            set sink_pin $name
        }
        if {$limit ne "" && ($net_limit eq "" || $limit < $net_limit)} {
            set net_limit $limit
        }
    }
    if {$net_worst > $worst_slew} {
        set worst_slew $net_worst
        set worst_pin $net_worst_pin
    }
    set driver [expr {[dict exists $drivers $net_name] ? [get_full_name [dict get $drivers $net_name]] : "none"}]
    if {$net_limit eq ""} {
        set verdict "no limit"
    } elseif {$net_over > 0} {
        set verdict "$net_over over [format %.3f $net_limit] ns"
    } else {
        set verdict "within [format %.3f $net_limit] ns"
    }
    say "net $net_name, driver $driver, [llength $pins] pins, worst [format %.3f $net_worst] ns at $net_worst_pin, $verdict"
}

# Report
say "worst clock slew [format %.3f $worst_slew] ns at $worst_pin, corner $corner, mode $mode"
if {$sink_pin ne ""} {
    say "worst at a register or macro clock pin [format %.3f $sink_slew] ns at $sink_pin"
}
if {$unlimited > 0} {
    stop "$unlimited of [llength $clock_pins] clock pins have no transition limit, because the SDC sets no clock-path limit for their clock"
}
if {$over > 0} {
    stop "$over of [llength $clock_pins] clock pins are over their limit"
}
puts "CLOCK SLEW PASS corner $corner mode $mode"
