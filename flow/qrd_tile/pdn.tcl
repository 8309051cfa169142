# qrd_tile power grid: Metal1 rails, Metal4 straps, Metal5 straps as pins
source flow/qrd_tile/setup.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains Core -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

check_supplies pdn 1
save_stage pdn
