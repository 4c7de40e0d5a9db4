# Clock buffer swapped for a weak one

set source $::env(WEAK_SOURCE)
set copy $::env(WEAK_COPY)
read_db $source
set block [ord::get_db_block]

# Take the named buffer, or else the clock-tree buffer whose net spans the widest box
if {[info exists ::env(WEAK_INSTANCE)] && $::env(WEAK_INSTANCE) ne ""} {
    set victim [$block findInst $::env(WEAK_INSTANCE)]
    if {$victim eq "NULL"} {
        error "weaken_clock_buffer.tcl: no instance $::env(WEAK_INSTANCE)"
    }
} else {
    set victim NULL
    set widest 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [llength $xs] < 2} {
            continue
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > $widest} {
            set victim $driver
            set widest $span
        }
    }
    if {$victim eq "NULL"} {
        error "weaken_clock_buffer.tcl: no buffer drives a clock net in $source"
    }
}

# Swap it and save the copy
set weak [[ord::get_db] findMaster sg13g2_buf_1]
set strong [[$victim getMaster] getName]
if {![$victim swapMaster $weak]} {
    error "weaken_clock_buffer.tcl: cannot swap [$victim getName]"
}
write_db $copy
puts "weaken_clock_buffer: [$victim getName] changed from $strong to sg13g2_buf_1 in $copy"
