# SCAN FLOPS
# DFFHQNx1 and SDFHx1 both store D and drive QN = !D, so the function keeps
# its polarity, and only the shift path inverts at each cell (the scan
# definition records it). SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

proc scan_excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp "^${scan_from_cell}_(R|L|SL)\$" $master -> vt]} {
        continue
    }
    set name [$inst getName]
    if {[scan_excluded [plain_name $inst]]} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster ${scan_cell}_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable_net
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
    incr swapped
}

# Clock gates take SE from scan_en too. One whose SE is tied, as a gate kept
# always open, is moved onto scan_en; any other driver is left and reported.
set gates 0
set gates_moved 0
set gates_other {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable_net getName]} {
        continue
    }
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
            }
        }
    }
    if {$net eq "NULL" || [string match TIE* $driver]} {
        if {$net ne "NULL"} {
            $se disconnect
        }
        $se connect $scan_enable_net
        incr gates_moved
    } else {
        lappend gates_other "[$inst getName] ($driver)"
    }
}

set report [open $stage_dir/reports/scan_swap.txt w]
puts $report "scan flops      $swapped"
puts $report "flops kept      [llength $kept]"
foreach name $kept {
    puts $report "  $name"
}
puts $report "clock gates     $gates"
puts $report "gates moved     $gates_moved"
foreach name $gates_other {
    puts $report "  SE not on $scan_enable_port: $name"
}
close $report
puts "scan swap: $swapped flops, [llength $kept] kept, $gates clock gates ($gates_moved moved onto $scan_enable_port)"
