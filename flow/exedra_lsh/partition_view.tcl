# Partition clock paths from its slow view

# Return the shortest and longest path from the partition's clk pin to its registers
# The view gives them without the derate of the constraints.
proc partition_view_clock_paths {} {
    set view [open $::env(LSH_TABLE_SLOW_LIB)]
    set text [read $view]
    close $view
    set paths {}
    foreach side {min max} {
        if {![regexp [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)[^v]*values\s*\(\s*"([-+.0-9eE]+)"} $side] $text -> value]} {
            error "the partition's slow view $::env(LSH_TABLE_SLOW_LIB) gives no ${side}_clock_tree_path"
        }
        lappend paths $value
    }
    return $paths
}
