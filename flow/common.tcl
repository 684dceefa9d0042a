# STAGE
proc flow_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "$name is not set"
}

set design     [flow_env FLOW_DESIGN]
set platform   [flow_env FLOW_PLATFORM]
set stage_dir  [flow_env FLOW_STAGE_DIR]
file delete -force $stage_dir/reports
file mkdir $stage_dir $stage_dir/reports

source [flow_env FLOW_SETTINGS]

# Hooks for the commands that only some routers have.
if {[flow_env FLOW_HOOKS none] ne "none"} {
    source [flow_env FLOW_HOOKS]
}

# KIT
proc read_kit {} {
    foreach lef [flow_env FLOW_LEFS] {
        read_lef $lef
    }
    foreach lib [flow_env FLOW_LIBS] {
        read_liberty $lib
    }
    # Repair and the tree builder add no small or hold cells (as synthesis)
    # and no sequential cells.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}
}

proc read_constraints {} {
    read_sdc [flow_env FLOW_SDC]
    source $::platform/setRC.tcl
}

# Every stage leaves its database, a DEF for the open tools and the netlist.
proc save_stage {} {
    set base $::stage_dir/$::design
    write_db $base.odb
    write_def $base.def
    write_verilog $base.v
}

proc report_to {name script} {
    set file $::stage_dir/reports/$name
    uplevel 1 [list eval "$script > $file"]
}

# Instance names as the RTL spells them, without the escapes of the database.
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# PORT BUFFERS
# Repair can leave an input port driving logic or a hold buffer beside its
# port buffer. Each such port gets a buffer of its own again, so that every
# switching input meets a buffer first.
proc buffer_bare_inputs {buffer_cell} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
            continue
        }
        set loads [$net getITerms]
        set bare 0
        foreach load $loads {
            if {![string match {BUF*} [[[$load getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {$bare || [llength $loads] > 1} {
            insert_buffer -net $net -buffer_cell $buffer_cell
            incr count
        }
    }
    puts "port buffers added: $count"
}
