# SCAN PORTS OUTSIDE SHIFT
# With scan_en held low every scan flop selects D, so a value on scan_in
# reaches no register in function or BIST, and the tester reads scan_out only
# while shifting. Setup from scan_in and to scan_out is therefore false here;
# hold stays. scripts/check_scan_ports.tcl proves on the final netlists that
# scan_in reaches only SI pins (through lockup latches and slice scan inputs)
# and that scan_out carries only the state of the chain's last cell.
set_false_path -setup -from [get_ports scan_in[*]]   ;# SI is deselected while scan_en is 0
set_false_path -setup -to [get_ports scan_out[*]]    ;# sampled by the tester only in shift
