# Connection check after the clock tree
# Every signal input of every instance must be on a net, and every register clock pin must carry
# a clock. check_connections prints each fault, ends with CONNECTIONS PASS or CONNECTIONS FAIL and
# raises an error on a fault, so that the flow stops there. The constraints must be loaded.

proc check_connections {tag} {
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        puts "$tag: no design is loaded"
        puts "CONNECTIONS FAIL"
        error "$tag: no design is loaded"
    }
    set faults {}

    # Signal inputs of instances, cells and hardened blocks alike
    set inputs 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            incr inputs
            if {[$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[$mterm getName] ([[$inst getMaster] getName]) is on no net"
            }
        }
    }

    # Register clock pins
    if {[llength [all_clocks]] == 0} {
        puts "$tag: no clock is defined"
        puts "CONNECTIONS FAIL"
        error "$tag: no clock is defined"
    }
    set clock_pins 0
    foreach pin [all_registers -clock_pins] {
        incr clock_pins
        if {[llength [get_property $pin clocks]] == 0} {
            set cell [get_cells -of_objects $pin]
            lappend faults "register clock pin [get_full_name $pin] ([get_property $cell ref_name]) has no clock"
        }
    }
    if {$clock_pins == 0} {
        lappend faults "no register clock pin is found"
    }

    puts "$tag: $inputs signal inputs and $clock_pins register clock pins read, [llength $faults] faults"
    foreach fault $faults {
        puts "$tag: $fault"
    }
    if {[llength $faults] > 0} {
        puts "CONNECTIONS FAIL"
        error "$tag: [llength $faults] connection faults"
    }
    puts "CONNECTIONS PASS"
}
