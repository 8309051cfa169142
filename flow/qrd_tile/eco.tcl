# qrd_tile post-route repair against the extracted parasitics, in two rounds
source flow/qrd_tile/setup.tcl
set ::clock_tree_built 1
# ECO_FIRST_ROUND above 1 takes up only the hold round below, on the saved
# ECO database and its extraction
set first_round [expr {[info exists ::env(ECO_FIRST_ROUND)] ? $::env(ECO_FIRST_ROUND) : 1}]
load_stage [expr {$first_round == 1 ? "route" : "eco"}]
set_dont_use $dont_use

# The first round resizes and swaps some hundreds of cells, and their nets
# are rerouted, so some wires come out longer than before. On p11 the first
# round read -0.322 ns before its reroute and -0.562 ns after it, at one
# o21ai_1 now driving 78 fF, with hold -0.020 ns at fast. The second round
# repairs on the first round's own extracted wires and reroutes only what
# it touches.
# Before the first round, leaves that clock a failing capture get buffers
# where the paths their registers launch have slack to give, within the
# clock window (delay_capture_leaves). On the routed p15 tile that found 76
# leaves, captures of -0.39 to -0.05 ns, most in the rotators' load gates,
# the side registers and the norm unit; the worst endpoints' leaves sit
# near the window's end and get nothing.
set clock {
    set leaves [delay_capture_leaves clk [expr {[lindex $clock_latency_window 1] - 0.03}] $clock_delay_buffer $clock_delay_step clk_skew]
    puts "clock: $leaves capture leaves delayed"
}
if {$first_round == 1} {
    eco_stage {} $clock
    eco_stage {} {} eco

    # A third round where the second left a pin over its limit (as on t12)
    if {[catch {check_electrical eco} message]} {
        puts "eco: third round ($message)"
        eco_stage upsize_over_limit_drivers {} eco
    }
} else {
    read_stage_parasitics eco
    set_propagated_clock [all_clocks]
}

# Hold left by repair
# On p17 repair_timing left two endpoints from eastward_in_entry[58] at
# -0.029 ns at fast (RSZ-0064), into in_entry_q[0][58]. Such endpoints get
# a delay cell in front of their data pin where setup has room for it, in a
# round of their own without setup repair.
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] < 0} {
    puts "eco: hold round"
    set repair_setup_at_eco 0
    eco_stage {delay_hold_endpoints 0.01 sg13g2_dlygate4sd3_1 1.5 hold_endpoint_delay} {} eco
}
check_electrical eco
report_stage eco
