# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 OFFSET
# The top grid's M8 straps line up with the slices' M6 supply pins. Their
# offset comes from the lowest full-width VSS pin of the slice and the south
# row's place.
set slice_master [[lindex $slices 0 1] getMaster]
set vss_bottom ""
foreach mpin [[$slice_master findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6" && [$box xMax] - [$box xMin] == [$slice_master getWidth]} {
            set bottom [$box yMin]
            if {$vss_bottom eq "" || $bottom < $vss_bottom} {
                set vss_bottom $bottom
                set vss_height [expr {[$box yMax] - [$box yMin]}]
            }
        }
    }
}
set core_bottom [[$block getCoreArea] yMin]
set m8_center [expr {([lindex $slice_y 0] * $dbu + $vss_bottom + $vss_height / 2.0 - $core_bottom) / $dbu}]
set m8_pitch [dict get $m8_strap -pitch]
set m8_offset [expr {fmod($m8_center, $m8_pitch)}]

# M9 PITCH
# The pair pitch is the column pitch over 37 (4.752 um), so that every slice
# copy lies under the same M9 straps and takes the same stacks on its M6 pin
# rows, one stack of each net every 4.752 um. The deck asks 1 um between
# long M9 edges whatever their width (M9.S.8), which leaves 1.376 um straps.
set m9_pitch   [expr {$slice_pitch_x / 37}]
set m9_width   1.376
set m9_spacing 1.0
set m9_offset  1.0

# TOP GRID
# M7 carries no straps, only the landings of the stacks from M6 and M5 up
# to M8, so that it stays free for the buses over the south slices. The
# strip and the channels have their own M1 to M6 grid; its straps stop at
# the slices, whose own grid ends on M6.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 {*}$m5_strap
add_pdn_stripe -grid top -layer M6 {*}$m6_strap
add_pdn_stripe -grid top -layer M8 {*}$m8_strap -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# Each M6 pin takes a stack from every M9 strap that crosses it. The stack's
# cuts keep the pitch that V8 needs (114 nm), which is wider than V6's 78 nm.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_cell \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid slice -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 1

pdngen

# M8 OVER THE SLICES
# The top grid's M8 stops at the slices, so a second grid adds M8 across the
# whole die, where it spreads a bump's current over the M9 straps. Its
# pairs lie midway between the slices' pin pairs, clear of the stacks' M8
# landings. The deck asks 1 um between long M8 edges (M8.S.8), to each
# other and to the landings, which leaves 0.84 um straps. The grid repeats
# the M9 straps to join them; the copies coincide.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
set spread_width   0.84
set spread_spacing 1.0
set pin_pair_half  [expr {([dict get $m8_strap -width] + [dict get $m8_strap -spacing]) / 2.0}]
set spread_offset  [expr {fmod($m8_offset + $pin_pair_half + ($m8_pitch - $spread_width - $spread_spacing) / 2.0, $m8_pitch)}]
define_pdn_grid -name spread -voltage_domains CORE
add_pdn_stripe -grid spread -layer M8 -width $spread_width -spacing $spread_spacing -pitch $m8_pitch \
    -offset $spread_offset
add_pdn_stripe -grid spread -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid spread -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# BUMPS
# VDD and VSS bumps alternate in a checkerboard at the bump pitch. Each bump
# feeds the M9 straps of its own net that lie under its pad, and those feed
# points, found on the built straps, are the grid's sources for IR analysis.
# Straps cut short near the die's edges reach only some bump rows, so each
# strap is kept with its extent.
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                dict lappend straps $net_name [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                    [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
            }
        }
    }
}
lassign $bump_origin bump_x0 bump_y0
set sources [dict create VDD {} VSS {}]
for {set column 0} {$bump_x0 + $column * $bump_pitch < $die_width} {incr column} {
    for {set row 0} {$bump_y0 + $row * $bump_pitch < $die_height} {incr row} {
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set fed 0
        foreach strap [lsort -real -index 0 [dict get $straps $net_name]] {
            lassign $strap center bottom top
            set point [format {["M9", %.3f, %.3f]} $center $y]
            if {abs($center - $x) <= $bump_pad / 2.0 && $y >= $bottom && $y <= $top
                    && $point ni [dict get $sources $net_name]} {
                dict lappend sources $net_name $point
                incr fed
            }
        }
        if {$fed == 0} {
            error "bump at ($x, $y) of $net_name has no M9 strap under its pad"
        }
    }
}
set file [open $stage_dir/$design.bumps.toml w]
foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $file
puts "bumps: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

# The sign-off configuration must feed the IR analysis at these same points.
set power_check [exec python3 scripts/power_sources.py check $stage_dir/$design.bumps.toml signoff/$design.toml]
puts [lindex [split $power_check \n] end]
