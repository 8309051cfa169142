# Two floorplans of a chain of 4,000 inverters, for scripts/check_utilization.tcl:
# one at 62% utilization and one at 50%
# openroad -no_init -exit tests/cases/utilization_small.tcl, with OUT set
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set out $::env(OUT)
file mkdir $out

set netlist $out/utilization_small.v
set channel [open $netlist w]
puts $channel "module utilization_small (a, y);\n  input a;\n  output y;\n  wire \[4000:0\] n;\n  assign n\[0\] = a;\n  assign y = n\[4000\];"
for {set index 0} {$index < 4000} {incr index} {
    puts $channel "  sg13g2_inv_1 u$index (.A(n\[$index\]), .Y(n\[[expr {$index + 1}]\]));"
}
puts $channel "endmodule"
close $channel

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $netlist
link_design utilization_small
foreach percent {62 50} {
    initialize_floorplan -site CoreSite -utilization $percent -aspect_ratio 1 -core_space 0
    write_db $out/utilization_small_$percent.odb
}
