source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog [flow_env FLOW_NETLIST]
link_design $design
read_constraints

# DIE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# SRAMS
# Each way is found by its master and numbered by the index in its instance
# name, so the RTL's naming of the generate loop does not matter.
set ways {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
        regexp {(\d+)} [$inst getName] -> way
        lappend ways [list $way [$inst getName]]
        set sram_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    }
}
set ways [lsort -integer -index 0 $ways]
if {[llength $ways] != 4} {
    error "expected 4 SRAMs of $sram_cell, found [llength $ways]"
}
set way_place [list \
    [list MY 0.0] \
    [list R0 [expr {$sram_center_x - $sram_width}]] \
    [list MY $sram_center_x] \
    [list R0 [expr {$die_width - $sram_width}]]]
foreach way $ways place $way_place {
    lassign $place orientation x
    place_macro -macro_name [lindex $way 1] -location [list $x $sram_bottom] \
        -orientation $orientation -exact
}
lassign $sram_halo halo_x halo_y
foreach way $ways {
    set inst [$block findInst [lindex $way 1]]
    $inst setPlacementStatus FIRM
    $inst setHalo [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

set_routing_layers -signal $routing_signal -clock $routing_clock

# PINS
source [file join [file dirname [info script]] pins_slice.tcl]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# GRID
source [file join [file dirname [info script]] grid_slice.tcl]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]
global_connect

report_design_area > $stage_dir/reports/area.txt
save_stage
