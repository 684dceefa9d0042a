foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_DESIGN)
read_spef $::env(SDC_SPEF)

# The port budgets are taken against the routed clock tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)

# The kit's library names carry the corner, so library cells are named in
# any library, or the file would hold at SS alone.
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
set file [open $::env(SDC_OUT) w]
puts -nonewline $file $text
close $file
