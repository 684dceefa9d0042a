# CLOCK TRUNK
# clk_core runs from its west pin to one root buffer at the strip's centre,
# and an H-tree of placed buffers takes it to the four column roots. Each
# shift phase runs beside it through buffers at the same points, so both
# inputs of a group mux come over the same wire and cells. The group muxes
# stand at their column roots, and the tree builder starts below them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COLUMN ROOTS
# A column root is the centre of its south slice, and the root and branch
# points lie midway between the column roots they feed, so every path from
# the root has the same length.
set column_x {}
foreach column {0 1 2 3} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $slice_cell && [regexp "\\D$column\\D*$" [$inst getName]]} {
            set box [$inst getBBox]
            lappend column_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
}
if {[llength $column_x] != 4} {
    error "expected four south slices, found [llength $column_x]"
}
set root_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0}]
set branch_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
                  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]

# Points strictly between two places on the trunk, no more than a step
# apart, listed from the first place towards the second.
proc trunk_points {from to} {
    set segments [expr {int(ceil(abs($to - $from) / $::trunk_step))}]
    set points {}
    for {set i 1} {$i < $segments} {incr i} {
        lappend points [expr {$from + ($to - $from) * $i / double($segments)}]
    }
    return $points
}

# Buffers the given load pins from the nearest point on, one buffer a point,
# each new buffer driving the one before it. Returns the last buffer.
proc insert_trunk {pins points cell name} {
    set count 0
    foreach x $points {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $::trunk_y] \
                        -buffer_name ${name}_$count -net_name ${name}_$count]
        lappend ::trunk_cells $buffer
        set pins [get_pins -of_objects $buffer -filter "direction == input"]
        incr count
    }
    return $buffer
}

proc mux_pin {inst pin} {
    return [get_pins [get_full_name $inst]/$pin]
}

# MUXES AT THE COLUMN ROOTS
proc find_cells {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}
proc place_at {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}
proc mux_cell {pattern} {
    foreach inst [find_cells $pattern] {
        if {[string match AO22* [[$inst getMaster] getName]]} {
            return [get_cells [$inst getName]]
        }
    }
    error "no mux matches $pattern"
}
set group_muxes {}
foreach column {0 1 2 3} {
    set x [lindex $column_x $column]
    foreach inst [find_cells [format $group_mux_pattern $column]] {
        place_at $inst [expr {$x + 1.0}] $trunk_y
    }
    lappend group_muxes [mux_cell [format $group_mux_pattern $column]]
}
# The fabric mux is a member of the controller region, so it stands just
# inside the region above column 0's root.
foreach inst [find_cells $fabric_mux_pattern] {
    place_at $inst [expr {[lindex $column_x 0] + 1.0}] [expr {[lindex $controller_box 1] + 1.0}]
}
set fabric_mux [mux_cell $fabric_mux_pattern]

# FUNCTIONAL TRUNK
set trunk_cells {}
set core_pin_x [expr {[lindex [[[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox] xMin]] / double($dbu)}]
set branch_tops {}
foreach side {0 1} {
    set pins {}
    foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        set buffer [insert_trunk [mux_pin [lindex $group_muxes $column] A1] [list [lindex $column_x $column]] \
                        $trunk_buffer clock_trunk_column$column]
        lappend pins [get_pins -of_objects $buffer -filter "direction == input"]
    }
    set points [concat [list [lindex $branch_x $side]] [trunk_points [lindex $branch_x $side] $root_x]]
    lappend branch_tops [insert_trunk $pins $points $trunk_buffer clock_trunk_branch$side]
}
set pins [lmap buffer $branch_tops {get_pins -of_objects $buffer -filter "direction == input"}]
set root [insert_trunk $pins [list $root_x] $trunk_root_buffer clock_trunk_root]
set west_points [trunk_points $root_x $core_pin_x]
set west [insert_trunk [get_pins -of_objects $root -filter "direction == input"] $west_points $trunk_buffer clock_trunk_west]

# The Johnson counter shares the west run's first net, so that the pin
# drives one buffer beside it.
set pins [list [get_pins -of_objects $west -filter "direction == input"]]
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $pin]] ne [get_full_name $west]} {
        lappend pins $pin
    }
}
insert_trunk $pins [list [expr {$core_pin_x + 2.0}]] $trunk_buffer clock_trunk_pin

# PHASE TRUNKS
# Phase g takes the functional trunk's path to column g, and starts on the
# west run at the first point east of the Johnson counter. Phase 0 leaves
# column 0 on one net to group 0's mux and the fabric mux.
foreach column {0 1 2 3} {
    set side [expr {$column / 2}]
    set pins [list [mux_pin [lindex $group_muxes $column] B1]]
    if {$column == 0} {
        lappend pins [mux_pin $fabric_mux B1]
    }
    set phase_net [get_nets -of_objects [lindex $pins 0]]
    foreach pin $pins {
        if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $phase_net]} {
            error "[get_full_name $pin] is not on phase $column's net [get_full_name $phase_net]"
        }
    }
    set driver [[[$block findNet [get_full_name $phase_net]] getFirstOutput] getInst]
    set driver_x [expr {[[$driver getBBox] xMax] / double($dbu)}]
    set points [list [lindex $column_x $column] [lindex $branch_x $side]]
    lappend points {*}[trunk_points [lindex $branch_x $side] $root_x] $root_x
    foreach x $west_points {
        if {$x > $driver_x} {
            lappend points $x
        }
    }
    lappend points $driver_x
    set first [llength $trunk_cells]
    insert_trunk $pins $points $trunk_buffer clock_trunk_phase$column
    # The router takes the phase trunk as clock wiring, on the clock layers
    # beside the functional trunk.
    foreach buffer [lrange $trunk_cells $first end] {
        set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        [$block findNet [get_full_name $net]] setSigType CLOCK
    }
}

# The trunk stays as built: legal places, and no step resizes or removes it.
detailed_placement
foreach cell $trunk_cells {
    set_dont_touch $cell
}
puts "clock trunk: [llength $trunk_cells] buffers, root at [format %.1f $root_x] um, column roots at [lmap x $column_x {format %.1f $x}] um"
