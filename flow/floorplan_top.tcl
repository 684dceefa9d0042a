source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog [flow_env FLOW_NETLIST]
link_design $design
read_constraints

# DIE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# SLICES
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_cell} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend slices [list $index $inst]
    }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
    error "expected 8 slices of $slice_cell, found [llength $slices]"
}
lassign $slice_halo halo_x halo_y
foreach entry $slices {
    lassign $entry index inst
    set x [expr {$slice_x0 + ($index % 4) * $slice_pitch_x}]
    set y [lindex $slice_y [expr {$index / 4}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    $inst setHalo [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

set_routing_layers -signal $routing_signal -clock $routing_clock

# PINS
source [file join [file dirname [info script]] pins_top.tcl]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# WIRE CHANNELS
# The margins west and east of the slice rows and the channels between the
# columns carry wires only, so their row pieces and taps are taken out.
set slice_width [expr {[[[lindex $slices 0 1] getMaster] getWidth] / double($dbu)}]
set channel_bottom [expr {round([lindex $slice_y 0] * $dbu)}]
set channels [list [list 0 [expr {round($slice_x0 * $dbu)}]]]
for {set column 0} {$column < 4} {incr column} {
    set left [expr {round(($slice_x0 + $column * $slice_pitch_x + $slice_width) * $dbu)}]
    set right [expr {$column < 3 ? round(($slice_x0 + ($column + 1) * $slice_pitch_x) * $dbu) : [$die xMax]}]
    lappend channels [list $left $right]
}
proc in_channel {box} {
    foreach channel $::channels {
        lassign $channel left right
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $::channel_bottom} {
            return 1
        }
    }
    return 0
}
set removed_rows 0
foreach row [$block getRows] {
    if {[in_channel [$row getBBox]]} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
set removed_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} && [in_channel [$inst getBBox]]} {
        odb::dbInst_destroy $inst
        incr removed_taps
    }
}
puts "wire channels: $removed_rows row pieces and $removed_taps taps removed"

# GRID
source [file join [file dirname [info script]] grid_top.tcl]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]
global_connect

# REGIONS
source [file join [file dirname [info script]] regions_top.tcl]

report_design_area > $stage_dir/reports/area.txt
save_stage
