# CHAIN ORDER
# The scan cells of each group are cut into vertical strips of equal count,
# one chain a strip from west to east. Each chain climbs the west half of its
# strip and comes down the east half in bands, so both of its ends lie near
# the south edge, where the scan pins are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Sorts cells along a band order: by y in bands of the given height, the
# bands taken south to north (or north to south), each band west to east and
# east to west in turn.
proc scan_serpentine {cells band upward} {
    set keyed {}
    foreach cell $cells {
        lassign [scan_cell_center $cell] x y
        set row [expr {$y / $band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row $x $cell]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set rows [dict create]
    foreach entry $keyed {
        dict lappend rows [lindex $entry 0] [lindex $entry 2]
    }
    set order {}
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
        set in_row [dict get $rows $row]
        if {$turn} {
            set in_row [lreverse $in_row]
        }
        lappend order {*}$in_row
        set turn [expr {!$turn}]
    }
    return $order
}

# GROUPS
# A scan cell belongs to the group of the clock root that its clock net
# leads back to, through buffers, inverters and clock gates. A level with one
# group takes every cell into it.
proc scan_clock_root {net} {
    if {[dict exists $::scan_roots_seen [$net getName]]} {
        return [dict get $::scan_roots_seen [$net getName]]
    }
    set root ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        foreach {group patterns} $::scan_group_roots {
            foreach pattern $patterns {
                if {[string match $pattern [plain_name $driver]]} {
                    set root $group
                }
            }
        }
        if {$root eq ""} {
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set root [scan_clock_root [$input getNet]]
                    break
                }
            }
        }
    }
    dict set ::scan_roots_seen [$net getName] $root
    return $root
}

set scan_roots_seen [dict create]
set group_cells [dict create]
foreach {group chains} $scan_groups {
    dict set group_cells $group {}
}
foreach inst [$block getInsts] {
    if {![string match ${scan_cell}_* [[$inst getMaster] getName]]} {
        continue
    }
    if {[llength $scan_groups] == 2} {
        set group [lindex $scan_groups 0]
    } else {
        set group [scan_clock_root [[$inst findITerm CLK] getNet]]
        if {$group eq ""} {
            error "scan cell [$inst getName] has a clock from no group root"
        }
    }
    lassign [scan_cell_center $inst] x y
    dict lappend group_cells $group [list $x $y $inst]
}

proc scan_ends_badly {cell} {
    foreach pattern $::scan_last_excluded {
        if {[string match $pattern [plain_name $cell]]} {
            return 1
        }
    }
    return 0
}

# CHAINS
set overfull {}
foreach {group chain_indices} $scan_groups {
    set cell_count [llength [dict get $group_cells $group]]
    set chain_count [llength $chain_indices]
    puts "scan group $group: $cell_count cells in $chain_count chains"
    if {$cell_count > $chain_count * $scan_chain_limit} {
        lappend overfull "group $group needs [expr {($cell_count + $scan_chain_limit - 1) / $scan_chain_limit}] chains for $cell_count cells"
    }
}
if {[llength $overfull] > 0} {
    error "scan chains of at most $scan_chain_limit cells: [join $overfull {, }]"
}

set band [expr {round($scan_band * $dbu)}]
set chains {}
foreach {group chain_indices} $scan_groups {
    set cells [lsort -integer -index 0 [dict get $group_cells $group]]
    set cell_count [llength $cells]
    set chain_count [llength $chain_indices]
    for {set k 0} {$k < $chain_count} {incr k} {
        set first [expr {$k * $cell_count / $chain_count}]
        set last [expr {($k + 1) * $cell_count / $chain_count - 1}]
        set strip [lmap entry [lrange $cells $first $last] {lindex $entry 2}]
        set half [expr {[llength $strip] / 2}]
        set west [lrange $strip 0 [expr {$half - 1}]]
        set east [lrange $strip $half end]
        set order [concat [scan_serpentine $west $band 1] [scan_serpentine $east $band 0]]
        # No chain may end on a synchronizer's first stage.
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [scan_ends_badly [lindex $order $end]]} {
            incr end -1
        }
        if {$end < [llength $order] - 1} {
            set moved [lindex $order $end]
            set order [concat [lreplace $order $end $end] [list $moved]]
        }
        lappend chains [list [lindex $chain_indices $k] $group $order]
    }
}

# STITCH
set definition {}
foreach entry $chains {
    lassign $entry chain group cells
    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "no scan port for chain $chain"
    }

    set previous [$in_port getNet]
    foreach cell $cells {
        set si [$cell findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [scan_net_of $cell QN]
    }

    # The RTL ties the scan outputs low; the tie cell goes with its net.
    set tied [$out_port getNet]
    $out_port disconnect
    if {$tied ne "NULL"} {
        set loads 0
        set tie ""
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
            if {$tie ne ""} {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tied
        }
    }
    $out_port connect $previous

    lappend definition [list $chain $group $cells]
}

# SCAN DEFINITION
# Every SDFHx1 drives QN, so the value on scan_in is inverted once per cell
# on its way along the chain.
set file [open $stage_dir/$design.scan.json w]
puts $file "\{"
puts $file "  \"design\": \"$design\","
puts $file "  \"cell\": \"$scan_cell\","
puts $file "  \"scan_enable\": \"$scan_enable_port\","
puts $file "  \"inversion\": \"each cell stores the complement of its SI, so cell k holds scan_in inverted k times and scan_out shows the last cell inverted once more\","
puts $file "  \"chains\": \["
set chain_texts {}
foreach entry $definition {
    lassign $entry chain group cells
    set names [lmap cell $cells {format "\"%s\"" [string map {\\ \\\\ \" \\\"} [$cell getName]]}]
    lappend chain_texts [format "    \{\"chain\": %d, \"scan_in\": \"%s\[%d\]\", \"scan_out\": \"%s\[%d\]\", \"group\": \"%s\", \"length\": %d, \"lockup_latches\": \[\],\n     \"cells\": \[%s\]\}" \
        $chain $scan_in_port $chain $scan_out_port $chain $group [llength $cells] [join $names ", "]]
}
puts $file [join $chain_texts ",\n"]
puts $file "  \]"
puts $file "\}"
close $file

set lengths [lmap entry $definition {llength [lindex $entry 2]}]
puts "scan chains: [llength $definition] of [join $lengths { }] cells"
