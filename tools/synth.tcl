# SETTINGS
# The Makefile passes the level's files and results in the environment.
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top        [need SYNTH_TOP]
set netlist    [need SYNTH_NETLIST]
set report_dir [need SYNTH_REPORTS]
set stages_dir [need SYNTH_STAGES]
file mkdir $report_dir

# LIBRARIES
# Cell libraries first, since the first one read gives the units, then the
# macros' views, which hold only a typical corner.
set_thread_count [need SYNTH_THREADS]
read_liberty {*}[need SYNTH_CELL_LIBS]
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
read_lef {*}[need SYNTH_LEFS]

# Plain DFFHQNx1 is the only flop that synthesis may pick, because it maps one
# to one onto the scan flop SDFHx1 after the floorplan. The others (DFFHQx4 and
# the larger QN flops) have no scan twin.
set_dont_use [need SYNTH_DONT_USE]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN RULES
# Registers keep their names, values and polarity so that the equivalence
# check and the sign-off rtl check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# HIERARCHY
# The wrappers stay as modules, so that the flow finds SRAMs, clock gates,
# clock muxes and synchronizers by their module instance.
set_keep_hierarchy -ports [lmap name [need SYNTH_KEEP_MODULES] {string cat $name *}]

read_rtl -top $top -include [need SYNTH_INCLUDE] {*}[need SYNTH_RTL]
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) {
        read_rtl -blackbox $box
    }
}

# The constraints source the sign-off helper for their port budgets.
read_sdc -read_dir [need SYNTH_SDC_DIR] [need SYNTH_SDC]

synthesize -stages $stages_dir

# REPORTS
report_results                          > $report_dir/results.txt
report_cell_usage                       > $report_dir/cells.txt
report_cell_usage -flat                 > $report_dir/cells_flat.txt
report_estimate -path_count 4           > $report_dir/estimate.txt
report_checks -path_count 20            > $report_dir/paths.txt
report_self_check                       > $report_dir/self_check.txt
write_register_record -flat $report_dir/registers.tsv

write_netlist $netlist
