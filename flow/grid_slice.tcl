# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# The M6 straps become the slice's supply pins, where the top lands on them.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid slice -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid slice -layer M5 {*}$m5_strap
add_pdn_stripe -grid slice -layer M6 {*}$m6_strap
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAM GRID
# The M5 straps that cross an SRAM take its M4 rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_cell
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
