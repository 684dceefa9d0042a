package require json

# The stage's common.tcl is not sourced, since it would clear the final
# stage's reports.
proc flow_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set design [flow_env FLOW_DESIGN]
source [flow_env FLOW_SETTINGS]

# LAYOUT
foreach lef [flow_env FLOW_LEFS] {
    read_lef $lef
}
read_def [flow_env FLOW_DEF]
set block [ord::get_db_block]

# CELL KINDS
set lockup_cell DLLx1_ASAP7_75t
proc kind_of {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ${::scan_cell}_* $master]} {
        return scan
    }
    if {[string match ${::lockup_cell}_* $master]} {
        return lockup
    }
    if {[info exists ::slice_cell] && $master eq $::slice_cell} {
        return slice
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
        return buffer
    }
    if {[string match INV* $master] || [string match CKINV* $master]} {
        return inverter
    }
    return other
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# FORWARD STEP
# The scan loads of a net, found through buffers and inverters: SI of a scan
# cell, D of a lockup latch, a slice's scan input or a scan output port.
# Functional loads on the same nets are passed over. Each load is
# {kind object index inversions}.
proc scan_loads {net inversions seen_name} {
    upvar 1 $seen_name seen
    set loads {}
    if {$net eq "NULL" || [info exists seen([$net getId])]} {
        return $loads
    }
    set seen([$net getId]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [kind_of $inst] {
            scan {
                if {$pin eq "SI"} {
                    lappend loads [list cell $inst {} $inversions]
                }
            }
            lockup {
                if {$pin eq "D"} {
                    lappend loads [list lockup $inst {} $inversions]
                }
            }
            slice {
                if {[regexp "^${::scan_in_port}\\\[(\\d+)\\\]\$" $pin -> index]} {
                    lappend loads [list slice $inst $index $inversions]
                }
            }
            buffer {
                lappend loads {*}[scan_loads [output_net $inst] $inversions seen]
            }
            inverter {
                lappend loads {*}[scan_loads [output_net $inst] [expr {$inversions + 1}] seen]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "${::scan_out_port}\\\[*" [$bterm getName]]} {
            lappend loads [list port $bterm {} $inversions]
        }
    }
    return $loads
}

proc describe {load} {
    lassign $load kind object index
    switch $kind {
        port { return "port [$object getName]" }
        slice { return "[plain_name $object] chain $index" }
        default { return "$kind [plain_name $object]" }
    }
}

# GROUPS
# A cell or slice belongs to the group whose root its clock leads back to,
# through the tree's buffers, inverters and clock gates.
proc clock_root {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {[dict exists $::roots_seen $name]} {
        return [dict get $::roots_seen $name]
    }
    dict set ::roots_seen $name ""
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
                if {$input ne "NULL"} {
                    set root [clock_root [$input getNet]]
                    break
                }
            }
        }
    }
    dict set ::roots_seen $name $root
    return $root
}

set roots_seen [dict create]
proc group_of {inst clock_pin} {
    if {[llength $::scan_groups] == 2} {
        return [lindex $::scan_groups 0]
    }
    return [clock_root [[$inst findITerm $clock_pin] getNet]]
}

# SLICE CHAINS
# At the top a chain passes through a slice's own chain, whose length and
# inversions come from the slice's definition.
set slice_chains [dict create]
if {[info exists ::env(FLOW_SLICE_SCAN)] && $::env(FLOW_SLICE_SCAN) ne ""} {
    set file [open $::env(FLOW_SLICE_SCAN)]
    foreach entry [dict get [json::json2dict [read $file]] chains] {
        dict set slice_chains [dict get $entry chain] $entry
    }
    close $file
}

# TRACE
set problems {}
set chains {}
set broken [dict create]
set on_chain [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp "^${scan_in_port}\\\[(\\d+)\\\]\$" [$bterm getName] -> chain]} {
        continue
    }
    set scan_out "$scan_out_port\[$chain\]"
    set cells {}
    set lockups {}
    set segments {}
    set inversions 0
    set flops 0
    set net [$bterm getNet]
    set last "port [$bterm getName]"
    set problem ""
    while {$problem eq ""} {
        array unset seen
        set loads [scan_loads $net 0 seen]
        if {[llength $loads] == 0} {
            set problem "is cut after $last"
            break
        }
        if {[llength $loads] > 1} {
            set problem "forks after $last into [join [lmap load $loads {describe $load}] {, }]"
            break
        }
        lassign [lindex $loads 0] kind object index more
        incr inversions $more
        set here [describe [lindex $loads 0]]
        if {$kind ne "port"} {
            set key "[$object getName] $index"
            if {[dict exists $on_chain $key]} {
                set other [dict get $on_chain $key]
                if {$other == $chain} {
                    set problem "loops back to $here after $last"
                } else {
                    set problem "runs into chain $other at $here after $last"
                }
                break
            }
            dict set on_chain $key $chain
        }
        switch $kind {
            port {
                if {[$object getName] ne $scan_out} {
                    set problem "ends at $here instead of $scan_out"
                }
                break
            }
            cell {
                lappend cells $object
                incr flops
                incr inversions
                set net [[$object findITerm QN] getNet]
            }
            lockup {
                lappend lockups $object
                set net [[$object findITerm Q] getNet]
            }
            slice {
                if {![dict exists $slice_chains $index]} {
                    set problem "reaches $here, which the slice's definition does not have"
                    break
                }
                set inner [dict get $slice_chains $index]
                set length [dict get $inner length]
                lappend segments [list $object $index [llength $cells] $length [dict get $inner inversions]]
                incr flops $length
                incr inversions [dict get $inner inversions]
                set net [[$object findITerm "$scan_out_port\[$index\]"] getNet]
            }
        }
        set last $here
    }
    if {$problem ne ""} {
        lappend problems "chain $chain $problem"
        dict set broken $chain 1
        continue
    }

    if {[llength $cells] > 0} {
        set group [group_of [lindex $cells 0] CLK]
    } elseif {[llength $segments] > 0} {
        set group [group_of [lindex $segments 0 0] clk]
    } else {
        set group ""
    }
    if {$group eq ""} {
        lappend problems "chain $chain has no group: its first element is clocked from no group root"
    }
    lappend chains [list $chain $group $cells $lockups $segments $flops $inversions]
}
set chains [lsort -integer -index 0 $chains]
if {[llength $chains] == 0 && [llength $problems] == 0} {
    lappend problems "no ${scan_in_port}\[k\] port in $design"
}

# CELLS ON NO CHAIN
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    if {[dict exists $on_chain "[$inst getName] "]} {
        continue
    }
    if {$kind eq "scan"} {
        lappend problems "scan cell [plain_name $inst] is on no chain"
    } elseif {$kind eq "lockup"} {
        lappend problems "lockup latch [plain_name $inst] is on no chain"
    }
}

# AGAINST PLACEMENT
# The placement definition must give every chain the same group and the same
# cells. Their order may differ, since a later stage can restitch.
set file [open [flow_env FLOW_SCAN_PLACED]]
set placed [dict create]
foreach entry [dict get [json::json2dict [read $file]] chains] {
    dict set placed [dict get $entry chain] $entry
}
close $file

set reordered 0
set traced [dict create]
foreach entry $chains {
    lassign $entry chain group cells
    dict set traced $chain 1
    set names [lmap cell $cells {plain_name $cell}]
    if {![dict exists $placed $chain]} {
        if {[llength $cells] > 0} {
            lappend problems "chain $chain holds [llength $cells] cells but is not in the placement definition"
        }
        continue
    }
    set before [dict get $placed $chain]
    if {[dict get $before group] ne $group} {
        lappend problems "chain $chain is in group $group, in group [dict get $before group] at placement"
    }
    set placed_names [lmap name [dict get $before cells] {string map {\\ ""} $name}]
    if {$names eq $placed_names} {
        continue
    }
    set missing [lmap name $placed_names {expr {$name in $names ? [continue] : $name}}]
    set added [lmap name $names {expr {$name in $placed_names ? [continue] : $name}}]
    if {[llength $missing] > 0 || [llength $added] > 0} {
        set text "chain $chain differs from placement: [llength $added] cells added"
        if {[llength $added] > 0} {
            append text " (first [lindex $added 0])"
        }
        append text ", [llength $missing] missing"
        if {[llength $missing] > 0} {
            append text " (first [lindex $missing 0])"
        }
        lappend problems $text
    } else {
        incr reordered
    }
}
foreach chain [dict keys $placed] {
    if {![dict exists $traced $chain] && ![dict exists $broken $chain]} {
        lappend problems "chain $chain of the placement definition was not traced"
    }
}

if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 19] {
        puts "scan definition: $problem"
    }
    if {[llength $problems] > 20} {
        puts "scan definition: [expr {[llength $problems] - 20}] more problems"
    }
    error "scan definition of $design: [llength $problems] problems, no definition written"
}
if {$reordered > 0} {
    puts "scan definition: $reordered chains keep their cells in another order than at placement"
}

# DEFINITION
# Written as the placement stage writes it. Each chain also gives its
# inversions from scan_in to scan_out, and at the top the slice chains that
# it passes through, after the given number of the top's own cells.
proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set chain_texts {}
foreach entry $chains {
    lassign $entry chain group cells lockups segments flops inversions
    set segment_texts {}
    foreach segment $segments {
        lassign $segment inst index cells_before length inner_inversions
        lappend segment_texts [format "\{\"instance\": %s, \"chain\": %d, \"cells_before\": %d, \"length\": %d, \"inversions\": %d\}" \
            [quoted [$inst getName]] $index $cells_before $length $inner_inversions]
    }
    lappend chain_texts [format "    \{\"chain\": %d, \"scan_in\": \"%s\[%d\]\", \"scan_out\": \"%s\[%d\]\", \"group\": %s, \"length\": %d, \"inversions\": %d,\n     \"lockup_latches\": \[%s\],\n     \"segments\": \[%s\],\n     \"cells\": \[%s\]\}" \
        $chain $scan_in_port $chain $scan_out_port $chain [quoted $group] $flops $inversions \
        [join [lmap inst $lockups {quoted [$inst getName]}] ", "] [join $segment_texts ", "] \
        [join [lmap inst $cells {quoted [$inst getName]}] ", "]]
}

set path [flow_env FLOW_SCAN_DEFINITION]
set file [open $path.part w]
puts $file "\{"
puts $file "  \"design\": [quoted $design],"
puts $file "  \"cell\": [quoted $scan_cell],"
puts $file "  \"scan_enable\": [quoted $scan_enable_port],"
puts $file "  \"inversion\": \"each cell stores the complement of its SI, and inverters on the chain add their own, so a chain's inversions count every one from scan_in to scan_out\","
puts $file "  \"chains\": \["
puts $file [join $chain_texts ",\n"]
puts $file "  \]"
puts $file "\}"
close $file
file rename -force $path.part $path

set lengths [lmap entry $chains {lindex $entry 5}]
puts "scan definition: [llength $chains] chains traced, [llength [dict keys $placed]] at placement, lengths [join $lengths { }]"
