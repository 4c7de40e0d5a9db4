# Scan chain stitching

# Collect the scan flops where global placement left them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {round(37.8 * $dbu)}]
set ordered {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {$y / $stripe}]
        lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
}

# Order them along a serpentine of 37.8 um stripes from the pin edge upwards
# Neighbours in a chain then sit close together, and the chains cross the pool only where one
# stripe hands over to the next, instead of once for every flop pair that lies on either side.
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

# Split them into the four chains of the partition's scan ports
set count [llength $ordered]
set chain_length [expr {($count + 3) / 4}]
if {$chain_length > 600} {
    error "scan: $count flops do not fit four chains of 600"
}
puts "scan: $count flops in four chains of at most $chain_length"

# Stitch each chain from its scan input to its scan output
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < 4} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set first [expr {$chain * $chain_length}]
    set last [expr {min($count, $first + $chain_length) - 1}]
    foreach entry [lrange $ordered $first $last] {
        set inst [lindex $entry 2]
        [$inst findITerm SCD] connect $net
        [$inst findITerm SCE] connect $scan_enable
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $q connect $net
        }
    }

    # Replace the RTL's tie on the scan output by the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out connect $net
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    puts "scan: chain $chain holds [expr {$last - $first + 1}] flops"
}
