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
