# Clock-slew case database

set platform $::env(PLATFORM_DIR)
set netlist $::env(CLOCK_CASE_NETLIST)
set database $::env(CLOCK_CASE_DATABASE)

# Read the cells and the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_verilog $netlist
link_design clock_tree

# Make a core and put the ports on its edge
initialize_floorplan -die_area {0 0 500 500} -core_area {10 10 490 490} -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

# Place the root in the middle, one branch in each quarter and its registers around it
# The registers of a buffered branch sit 100 um from their buffer in each direction, so that a
# weak buffer shows. The clock gate is itself a weak driver, so its registers sit close.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spots {u_root {250 250} u_branch0 {125 125} u_branch1 {375 125} u_branch2 {125 375}
           u_branch3 {375 375} u_gate {375 365}}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $spots $name]} {
        lassign [dict get $spots $name] x y
    } elseif {[regexp {^u_flop([0-9]+)$} $name -> number]} {
        set branch [expr {$number / 4 % 4}]
        set corner [expr {$number % 4}]
        set offset [expr {$branch == 3 ? 20 : 100}]
        set x [expr {($branch % 2 ? 375 : 125) + ($corner % 2 ? $offset : -$offset)}]
        set y [expr {($branch / 2 ? 375 : 125) + ($corner / 2 ? $offset : -$offset)}]
    } else {
        error "clock_case.tcl: no place for $name"
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

write_db $database
puts "clock_case: wrote $database"
