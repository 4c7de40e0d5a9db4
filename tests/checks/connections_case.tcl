# Connection check on a case database, with chosen pins taken off their nets first

set check_name connections_case
set check_verdict CONNECTIONS
source [file join [file dirname [info script]] .. .. scripts load_level.tcl]
source [file join [file dirname [info script]] .. .. flow connections.tcl]

read_libraries [setting CONNECTIONS_LIBS]
set block [read_database [setting CONNECTIONS_DATABASE]]
set sdc [setting CONNECTIONS_SDC ""]
if {$sdc ne ""} {
    read_input constraints $sdc read_sdc
    set_propagated_clock [all_clocks]
}

# Take each named pin, written instance/pin, off its net
foreach name [setting CONNECTIONS_DISCONNECT ""] {
    lassign [split $name /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        stop "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        stop "no pin $name"
    }
    $iterm disconnect
    say "took $name off its net"
}

if {[catch {check_connections $check_name} message]} {
    exit 1
}
