# Synthesis with Yosys, run as: yosys -c flow/common/synth.tcl
yosys -import
package require json

set design_json $::env(DESIGN_JSON)
set out_dir $::env(OUT_DIR)
set hard_blocks [expr {[info exists ::env(HARD_BLOCKS)] ? $::env(HARD_BLOCKS) : {}}]
file mkdir $out_dir/reports

set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The Liberty that the layout flow and sign-off time with
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

read_liberty -lib $stdcell_lib
foreach macro [dict get $design macros] {
    if {[string match RM_IHPSG13_* $macro]} {
        read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
}

# Hardened blocks come in as black boxes from their own netlists, so their
# RTL files stay out of the read.
set skip {}
foreach {block netlist} $hard_blocks {
    read_verilog -lib $netlist
    lappend skip $block.sv
}

# RTL
set files {}
foreach file [dict get $design files] {
    if {[file tail $file] ni $skip} { lappend files $file }
}
set include_args {}
foreach dir [dict get $design inc] { lappend include_args -I $dir }
read_slang --top $top --ignore-assertions {*}$include_args {*}$files
setattr -unset init

hierarchy -check -top $top
# Register arrays become registers named by their index before synthesis can
# merge their words into wider ones (opt_mem_widen), which named z_line[10]
# as a bit of z_line[1] and left sign-off's rtl check unable to pair the
# tile's registers with the RTL's.
yosys proc
memory_collect
memory_map
opt_clean
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# -nofsm: Yosys's FSM pass recoded the top's two state machines
# (u_bank_controller.request_state, u_front_end.result_state) one-hot, with
# new state registers. Sign-off's rtl check pairs the netlist's registers
# with the RTL's by name and encoding, and on t14 it failed 1,063 registers
# whose next states read those states (top rtl register pairing record).
# The tile has no FSM that the pass finds, so its netlist is unchanged.
synth -top $top -flatten -nofsm -run :fine -extra-map $adder_map
synth -top $top -nofsm -run fine: -extra-map $adder_map -noabc
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Registers
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero

tee -q -o $out_dir/reports/synth_generic.txt stat

# Logic
# The kit's area script maps for delay and recovers area, then buffers and
# sizes. Its sizing steps used to read the library's wire-load model
# (stime -c, buffer -c, upsize -c, dnsize -c): on the flat tile that model
# put the critical delay at 3.1 us behind unbuffered fan-outs, so upsizing
# worked on a path that does not exist and down-sizing was free on every real
# one. The sizing steps now time without wire loads, buffer to the kit's
# fan-out limit of 8, and size to a delay target of 5.0 ns: the period of
# 7.44 ns less about 2.4 ns that this timing leaves out (clock to output,
# setup, uncertainty, variation, and the wires and repair buffers of the
# placement). ABC then reported 5.22 ns on the tile, so the target only
# stops down-sizing on the near-critical paths. The floorplan removes the
# buffers again; the sizes stay.
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set abc_script [expr {[info exists ::env(ABC_SCRIPT)] ? $::env(ABC_SCRIPT) : "flow/common/abc.script"}]
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args -constr $out_dir/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $out_dir/reports/synth_check.txt check
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# Figures, with and without the buffers that ABC and insbuf leave
tee -o $out_dir/reports/synth_stat.txt stat -liberty $stdcell_lib
tee -q -o $out_dir/reports/synth_stat_logic.txt stat -liberty $stdcell_lib t:sg13g2_* t:sg13g2_buf_* t:sg13g2_tie* %u %d
proc count {pattern} {
    return [llength [tee -q -s result.string select -list {*}$pattern]]
}
proc area {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $text -> value
    return $value
}
set figures [open $out_dir/reports/synth_figures.txt w]
puts $figures "design $top"
puts $figures "period_ns $::env(PERIOD_NS)"
puts $figures "cells [count t:sg13g2_*]"
puts $figures "buffers [count t:sg13g2_buf_*]"
puts $figures "ties [count t:sg13g2_tie*]"
puts $figures "logic_cells [count {t:sg13g2_* t:sg13g2_buf_* t:sg13g2_tie* %u %d}]"
puts $figures "flops [count t:sg13g2_*df*]"
puts $figures "clock_gates [count t:sg13g2_*lgcp*]"
puts $figures "macros [count {t:* t:sg13g2_* %d}]"
puts $figures "area_um2 [area $out_dir/reports/synth_stat.txt]"
puts $figures "logic_area_um2 [area $out_dir/reports/synth_stat_logic.txt]"
close $figures
