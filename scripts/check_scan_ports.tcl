proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

# DESIGN
foreach lib [env_list CHECK_LIBS] {
    read_liberty $lib
}
foreach netlist [env_list CHECK_NETLISTS] {
    read_verilog $netlist
}
link_design $::env(CHECK_DESIGN)

set out [open $::env(CHECK_REPORT) w]
set failures 0
proc fail {text} {
    puts $::out "FAIL $text"
    puts "CHECK SCAN PORTS: $text"
    incr ::failures
}

proc cell_of {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# A port's net carries the port's name in a flat netlist.
proc net_of {object} {
    if {[catch {get_nets -quiet -of_objects $object} net]} {
        return [get_nets -quiet [get_full_name $object]]
    }
    return $net
}

proc pin_name {pin} {
    return [get_property $pin lib_pin_name]
}

# SCAN INPUTS
# Forward from each scan_in bit through buffers, inverters and lockup
# latches. Every end must be the SI pin of a scan flop, a slice's scan input
# or a scan output.
set inputs [get_ports -quiet scan_in*]
if {[llength $inputs] == 0} {
    fail "no scan_in ports in $::env(CHECK_DESIGN)"
}
set ends 0
foreach port $inputs {
    set front [list $port]
    set seen [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach driver $front {
            set net [net_of $driver]
            if {[llength $net] == 0} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set name [get_full_name $load]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                set cell [cell_of $load]
                set pin [pin_name $load]
                if {[string match {SDFH*} $cell] && $pin eq "SI"} {
                    incr ends
                } elseif {$cell eq "lltlb_slice" && [string match {scan_in*} $pin]} {
                    incr ends
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell] || ([string match {DLL*} $cell] && $pin eq "D")} {
                    lappend next {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
                } else {
                    fail "[get_full_name $port] reaches $name ($cell)"
                }
            }
            foreach load [get_ports -quiet -of_objects $net -filter "direction == output"] {
                if {![string match {scan_out*} [get_full_name $load]]} {
                    fail "[get_full_name $port] reaches the port [get_full_name $load]"
                }
            }
        }
        set front $next
    }
}
puts $out "scan inputs [llength $inputs], scan input pins reached $ends"

# SCAN OUTPUTS
# Back from each scan_out bit through buffers, inverters and lockup latches
# to one start: a scan flop's QN, a slice's scan output, a tie cell or a scan
# input.
set outputs [get_ports -quiet scan_out*]
if {[llength $outputs] == 0} {
    fail "no scan_out ports in $::env(CHECK_DESIGN)"
}
set starts [dict create]
foreach port $outputs {
    set sink $port
    set start ""
    for {set depth 0} {$depth < 64 && $start eq ""} {incr depth} {
        set net [net_of $sink]
        if {[llength $net] == 0} {
            set start "unconnected"
            break
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $ports] == 1 && [llength $drivers] == 0} {
            if {[string match {scan_in*} [get_full_name $ports]]} {
                set start [get_full_name $ports]
            } else {
                fail "[get_full_name $port] is driven by the port [get_full_name $ports]"
                set start "port"
            }
            break
        }
        if {[llength $drivers] != 1} {
            fail "[get_full_name $port] has [llength $drivers] drivers"
            set start "none"
            break
        }
        set cell [cell_of $drivers]
        set pin [pin_name $drivers]
        if {[string match {SDFH*} $cell] && $pin eq "QN"} {
            set start [get_full_name $drivers]
        } elseif {$cell eq "lltlb_slice" && [string match {scan_out*} $pin]} {
            set start [get_full_name $drivers]
        } elseif {[string match {TIE*} $cell]} {
            set start "tied"
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
            set sink [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
        } elseif {[string match {DLL*} $cell] && $pin eq "Q"} {
            foreach input [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"] {
                if {[pin_name $input] eq "D"} {
                    set sink $input
                }
            }
        } else {
            fail "[get_full_name $port] is driven by [get_full_name $drivers] ($cell)"
            set start "logic"
        }
    }
    if {$start eq ""} {
        fail "[get_full_name $port] has no start within 64 cells"
    }
    dict incr starts [expr {[string match {*QN} $start] ? "flop" : [string match {*scan_out*} $start] ? "slice" : $start}]
}
puts $out "scan outputs [llength $outputs], starts [dict get $starts]"

# ASYNCHRONOUS INPUTS
# The proof behind the hold false path from the asynchronous inputs: forward
# from each through buffers and inverters, every end is a pin of a register
# inside a synchronizer (an instance whose name ends in _sync), and inside
# one only its own gates lead on. So no hold check that the exception drops
# guards a register outside the synchronizers.
set async_ends 0
foreach name [env_list CHECK_ASYNC_PORTS] {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        fail "no input port $name in $::env(CHECK_DESIGN)"
        continue
    }
    set front [list $port]
    set seen [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach driver $front {
            set net [net_of $driver]
            if {[llength $net] == 0} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load_name [get_full_name $load]
                if {[dict exists $seen $load_name]} {
                    continue
                }
                dict set seen $load_name 1
                set instance [get_cells -of_objects $load]
                set cell [cell_of $load]
                set in_sync [regexp {_sync[/.]} [get_full_name $instance]]
                set register [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell]
                if {$in_sync && $register} {
                    incr async_ends
                } elseif {$in_sync || [regexp {^(BUF|HB|INV|CKINV)} $cell]} {
                    lappend next {*}[get_pins -of_objects $instance -filter "direction == output"]
                } else {
                    fail "$name reaches $load_name ($cell)"
                }
            }
            foreach load [get_ports -quiet -of_objects $net -filter "direction == output"] {
                fail "$name reaches the port [get_full_name $load]"
            }
        }
        set front $next
    }
}
puts $out "asynchronous inputs [llength [env_list CHECK_ASYNC_PORTS]], synchronizer register pins reached $async_ends"

if {$failures > 0} {
    puts $out "CHECK SCAN PORTS FAIL: $failures"
    close $out
    puts "CHECK SCAN PORTS $::env(CHECK_DESIGN) FAIL: $failures"
    exit 1
}
puts $out "CHECK SCAN PORTS PASS"
close $out
puts "CHECK SCAN PORTS $::env(CHECK_DESIGN) PASS: [llength $inputs] inputs reach $ends scan inputs only, [llength $outputs] outputs ([dict get $starts]); [llength [env_list CHECK_ASYNC_PORTS]] asynchronous inputs reach $async_ends synchronizer register pins only"
