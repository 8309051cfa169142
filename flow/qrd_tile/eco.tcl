# qrd_tile post-route repair against the extracted parasitics, in two rounds
source flow/qrd_tile/setup.tcl
set ::clock_tree_built 1
load_stage route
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
eco_stage {} $clock
eco_stage {} {} eco

# A third round where the second left a pin over its limit (as on t12)
if {[catch {check_electrical eco} message]} {
    puts "eco: third round ($message)"
    eco_stage upsize_over_limit_drivers {} eco
}
check_electrical eco
report_stage eco
