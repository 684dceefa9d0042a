# The level's timing model and, at SS, its abstract, written as the slice's
# are: one corner a session, the slices read as their final views of the
# same corner. The top then replaces the abstract's supply pins and writes
# the bump table.
source [file join [file dirname [info script]] views_final.tcl]
if {$corner ne "SS"} {
    exit
}

# SUPPLY PINS
# The chip's bumps land on the M9 straps, so those straps are the supply
# pins of the abstract. The writer gives the grid's cut ends at the die's
# edge and its M1, M2 and M6 rails instead, which must not be joined from
# outside: the grid is sized for the bump feed alone.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc supply_pin {net_name use} {
    set rects {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                    [expr {double([$wire xMin]) / $::dbu}] [expr {double([$wire yMin]) / $::dbu}] \
                    [expr {double([$wire xMax]) / $::dbu}] [expr {double([$wire yMax]) / $::dbu}]]
            }
        }
    }
    if {[llength $rects] == 0} {
        error "$net_name has no M9 strap"
    }
    return [join [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" \
        "      LAYER M9 ;" {*}[lsort -unique $rects] "    END" "  END $net_name"] "\n"]
}

set file [open $view_dir/$design.lef]
set lef [read $file]
close $file
foreach {net_name use} {VDD POWER VSS GROUND} {
    set pattern "  PIN $net_name\n.*?\n  END $net_name"
    if {![regexp $pattern $lef]} {
        error "the abstract has no pin $net_name"
    }
    regsub $pattern $lef [supply_pin $net_name $use] lef
}
set file [open $view_dir/$design.lef w]
puts -nonewline $file $lef
close $file

# BUMPS
# Centres and nets of the bump checkerboard, as the grid stage placed it.
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
lassign $bump_origin bump_x0 bump_y0
set file [open $view_dir/$design.bumps.csv w]
puts $file "net,x_um,y_um,pad_um"
for {set column 0} {$bump_x0 + $column * $bump_pitch < $width} {incr column} {
    for {set row 0} {$bump_y0 + $row * $bump_pitch < $height} {incr row} {
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        puts $file [format "%s,%.3f,%.3f,%.1f" $net_name [expr {$bump_x0 + $column * $bump_pitch}] \
            [expr {$bump_y0 + $row * $bump_pitch}] $bump_pad]
    }
}
close $file
