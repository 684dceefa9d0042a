set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set start  [clock seconds]

proc stage_done {name} {
    puts "FLAT STAGE $name [expr {[clock seconds] - $::start}] s"
}

# DESIGN
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_SLICE_NETLIST)
link_design lltlb_top
stage_done link

# PARASITICS
# Every copy of the slice gets the slice's SPEF under its own instance name.
# A copy without one would be timed with ideal wires, so both lists must
# name the same copies.
set copies [lsort [lmap cell [get_cells -filter "ref_name == lltlb_slice" *] {get_full_name $cell}]]
set given [dict create {*}$::env(CHECK_SLICE_SPEFS)]
if {[lsort [dict keys $given]] ne $copies} {
    error "slice copies in the netlist ($copies) differ from those with parasitics ([lsort [dict keys $given]])"
}

# The top's SPEF goes first, and every SPEF is read before the first delay is
# found. A copy's SPEF adds the inside half of each boundary net to the top's
# network of that net, which a later read of the top's SPEF would replace and
# which a delay already found would not see.
read_spef $::env(CHECK_TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy [dict get $given $copy]
}
stage_done parasitics

set out [open $::env(CHECK_REPORT) w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "copies [llength $copies]"
puts $out "parasitics top $::env(CHECK_TOP_SPEF)"
foreach copy $copies {
    puts $out "parasitics $copy [dict get $given $copy]"
}

# ANNOTATION
# Drivers of nets without loads have no parasitics and do not count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create top 0]
foreach copy $copies {
    dict set unannotated $copy 0
}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] > 0} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name not found in the design"
    }
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
    }
    set owner [lindex [split $name /] 0]
    if {![dict exists $unannotated $owner]} {
        set owner top
    }
    dict incr unannotated $owner
}
set missing 0
dict for {owner count} $unannotated {
    puts $out "unannotated $owner $count"
    incr missing $count
}
stage_done annotation

# Timing with a part of the wires left ideal says nothing, so the session
# ends here and the judging script fails the run on the count above.
if {$missing > 0} {
    puts $out "end"
    close $out
    exit
}

# SLICE CONSTRAINTS
# The slice's SRAMs have a typical view only. At the top they sit inside the
# slice views, so the top's SDC does not derate them, and the slice's own
# derate file gives them their 10%. It is read ahead of the top's SDC,
# because the port budgets there already time the whole design.
source $::env(CHECK_SLICE_DERATE)

# In BIST the engine's select register holds each slice's SRAM input muxes on
# the engine, as in the slice's own BIST mode.
if {$mode eq "bist"} {
    set_case_analysis 0 [get_pins [lmap copy $copies {string cat $copy "/u_bist.select*/QN"}]]
}

# PORT BUDGETS
# Sign-off times the top with the slices as macros, so its port budgets
# count from the mean clock arrival at the top's own registers. Flat, the
# helper that the constraints source would also count the slices' flops and
# move every budget by their insertion delay. Each time the helper is
# sourced, its register list is cut to the top's own registers.
proc top_registers_only {command code result operation} {
    if {$code != 0 || [file normalize [lindex $command end]] ne [file normalize $::env(CHECK_SDC_HELPER)]} {
        return
    }
    if {[info commands ::clock_arrival::all_latencies] ne ""} {
        rename ::clock_arrival::all_latencies {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
        dict map {clock pins} [all_latencies $skip] {
            dict filter $pins script {pin corners} {
                expr {[lindex [split [sta::get_full_name $pin] /] 0] ni $::copies}
            }
        }
    }
}
trace add execution source leave top_registers_only

# TOP CONSTRAINTS
# The top's SDC is read as sign-off reads it, after the tree.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
trace remove execution source leave top_registers_only
if {[info commands ::clock_arrival::all_latencies] eq ""} {
    error "$::env(CHECK_SDC) did not source the port budget helper $::env(CHECK_SDC_HELPER)"
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}
stage_done constraints

foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts $out "reference $clock $pin"
}


# SLACK
set path_count $::env(CHECK_PATHS)
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violations [sta::endpoint_violation_count $side]
    puts $out "slack $check worst $worst total $total violations $violations"
    set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
                  -sort_by_slack]
    foreach path_end [lrange $ends 0 [expr {$path_count - 1}]] {
        set path [$path_end path]
        set endpoint [get_full_name [$path pin]]
        set startpoint [get_full_name [[$path start_path] pin]]
        puts $out "path $check [sta::time_sta_ui [$path_end slack]] $endpoint $startpoint"
    }
    stage_done $check
}

# CLOCK ARRIVAL AT THE SLICE FLOPS
# A pin's arrival is the latest of every clock that reaches it. In shift the
# flops of clk_core's generated phases also count as clk_core's, so only the
# pins that the clock itself reaches are taken.
foreach clock [all_clocks] {
    set spans [dict create]
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set owner [lindex [split [get_full_name $pin] /] 0]
        if {$owner ni $copies || [get_name $clock] ni [lmap other [get_property $pin clocks] {get_name $other}]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[dict exists $spans $owner]} {
            lassign [dict get $spans $owner] count low high
            dict set spans $owner [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}]]
        } else {
            dict set spans $owner [list 1 $early $late]
        }
    }
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    dict for {owner span} $spans {
        puts $out "arrival [get_name $clock] $owner $edge [join $span]"
    }
}
stage_done arrival

puts $out "end"
close $out
