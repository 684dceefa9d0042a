source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_kit_corners
read_db [flow_env FLOW_INPUT_DB]
read_constraints
set_routing_layers -signal $routing_signal -clock $routing_clock
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers. Their clock pins are taken off the clock here and
# hung on the nearest register leaf once the tree stands.
set clock_net [get_nets -of_objects [get_ports clk]]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [get_full_name $clock_net]} {
            lappend sram_pins $iterm
            $iterm disconnect
        }
    }
}
puts "[llength $sram_pins] SRAM clock pins taken off the tree"

# TREE
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -max_slew $cts_max_slew -max_skew $cts_max_skew

# SRAM PINS ONTO THE LEAVES
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# above the nearest ungated register leaf, so that it is clocked with the
# registers and no leaf takes the long wire to the pin.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
set clock_port_net [get_full_name $clock_net]
proc ungated_leaf {net} {
    while {[$net getName] ne $::clock_port_net} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return 0
        }
        set net [input_net [$driver getInst]]
    }
    return 1
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set registers 0
    foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers > 0 && [ungated_leaf [$output getNet]]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $inst $x $y]
    }
}
set index 0
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
        lassign $leaf inst x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    set leaf [lindex $best 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers end]] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [input_net $leaf]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set sram_box [[$iterm getInst] getBBox]
    if {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
        set x [expr {[$sram_box xMax] + $dbu}]
    } else {
        set x [expr {[$sram_box xMin] - $dbu - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    puts [format "%s/%s on %s, fed from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$buffer getName] [[input_net $leaf] getName]]
    incr index
}
detailed_placement

# REPAIR ON THE BUILT TREE
source [file join [file dirname [info script]] cts_repair.tcl]
