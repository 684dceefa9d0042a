source [file join [file dirname [info script]] common.tcl]

read_kit
read_db [flow_env FLOW_INPUT_DB]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc fault {check text} {
    lappend ::faults "$check: $text"
}

# CONSTRAINTS
# Every warning while the constraints are read counts, since each one is a
# name that matched nothing or a command that was dropped.
utl::teeStringBegin
read_sdc [flow_env FLOW_SDC]
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        fault sdc [string trim $line]
    }
}
source $platform/setRC.tcl

utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
foreach line [split $setup_log \n] {
    if {[string trim $line] ne ""} {
        fault check_setup [string trim $line]
    }
}

# CELLS
if {[catch {check_placement -verbose} message]} {
    fault placement $message
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault macro "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault macro "$name lies outside the core"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault macro "$name overlaps $other_name"
        }
    }
    lappend macros [list $name $box]
}
if {[llength $macros] == 0} {
    fault macro "no macro found"
}

# SUPPLY
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
        fault supply "$net grid is not connected"
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    fault supply "$unconnected supply pins of cells are not connected"
}

# VERDICT
set report [open $stage_dir/checks.txt w]
foreach line $faults {
    puts $report $line
}
puts $report "[llength $faults] faults"
close $report
if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] faults in the placed $design"
}
puts "checks of the placed $design: no fault"
