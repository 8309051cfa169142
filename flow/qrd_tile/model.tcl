# One corner of the tile's Liberty model, in a session of its own (views.tcl)
source flow/qrd_tile/setup.tcl
set corner $::env(MODEL_CORNER)
set stage $::env(VIEW_STAGE)
set views $build_dir/views
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]

set model_libs {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typical sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
# One named corner, so that the placement estimate takes this corner's
# capacitance scale (sign-off's 1.12 slow, 1.0 typical, 0.88 fast).
define_corners $corner
read_liberty -corner $corner $stdcell_lib_dir/[dict get $model_libs $corner]
set capacitance_scale [dict create $corner [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]]
read_db $build_dir/$stage.odb
set_parasitics_model
read_constraints $views/qrd_tile_models.sdc
# Both modes' paths, since the top sets the scan enables
unset_case_analysis [get_ports {scan_en test_mode}]
if {$stage in {place cts}} {
    # The tree stage's clock wire estimate (cts.tcl)
    set_wire_rc -clock -corner $corner -layer Metal4
    estimate_parasitics -placement
} elseif {[file exists $views/qrd_tile_$corner.spef]} {
    read_spef $views/qrd_tile_$corner.spef
} else {
    error "model: $stage has no extracted parasitics at $corner"
}

# Clock and output arcs
# write_timing_model sets the SDC's port delays, loads and derates aside, so
# its arcs carry none of them. The top derates the clock-to-output arcs as
# cells, but a setup or hold value is a check and takes no derate there. Its
# output arcs are tables over the load, and its checks single values at the
# constraints' input slew.
write_timing_model -library_name qrd_tile_$corner -cell_name qrd_tile $views/qrd_tile_${corner}_arcs.lib

# Slew budgets of the inputs and the clock
set channel [open $views/qrd_tile_${corner}_budgets.tsv w]
puts $channel "port\tmax_transition_ns"
foreach port [all_inputs] {
    set slew [get_property $port slew_max_rise]
    if {$slew > 0} {
        puts $channel "[get_full_name $port]\t$slew"
    }
}
close $channel

# Setup and hold over the input slew
# Each input gets a zero delay and one slew at a time, and its setup margin
# is the period less its worst setup slack, its hold margin the negated
# worst hold slack. That is the model's own convention, taken here with
# the SDC's derates on the tile's cells and wires, as flat timing sees them.
# The top adds its own uncertainty.
set inputs [all_inputs -no_clocks]
set input_slews {0.02 0.10 0.25 0.50 0.90 1.50 2.50}
set period [get_property [get_clocks clk] period]
set_clock_uncertainty 0 [get_clocks clk]
set_input_delay 0 -clock clk $inputs
set_false_path -to [all_outputs]
# An input that drives nothing reads a slack of 0, not INF, and gets no arc.
set loaded {}
foreach port $inputs {
    set pin [sta::find_pin [get_full_name $port]]
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [get_property $other direction] eq "input"} {
            lappend loaded $port
            break
        }
    }
    $iterator finish
}
set channel [open $views/qrd_tile_${corner}_margins.tsv w]
puts $channel "port\tslew_ns\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
foreach slew $input_slews {
    set_input_transition $slew $inputs
    foreach port $loaded {
        set row [list [get_full_name $port] $slew]
        foreach property {slack_max_rise slack_max_fall} {
            set slack [get_property $port $property]
            lappend row [expr {$slack eq "INF" ? "-" : [format %.5f [expr {$period - $slack}]]}]
        }
        foreach property {slack_min_rise slack_min_fall} {
            set slack [get_property $port $property]
            lappend row [expr {$slack eq "INF" ? "-" : [format %.5f [expr {-$slack}]]}]
        }
        puts $channel [join $row "\t"]
    }
    puts "model: $corner margins at $slew ns"
}
close $channel
