# Each flow check must stop on a bad input and pass a good one.
# With DATABASE set to a stage after the tree, the clock tree check runs too.
set design qrd_tile
set func_sdc constraints/qrd_tile_func.sdc
set macros {}
set macro_names {}
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ci/flow_faults"}]
source flow/common/setup.tcl
set failures 0

proc expect {name outcome script {pattern *}} {
    global failures
    set failed [catch {uplevel #0 $script} message]
    set seen [expr {$failed ? "fails" : "passes"}]
    if {$seen eq $outcome && [string match $pattern $message]} {
        puts "PASS $name $seen: [lindex [split $message "\n"] end]"
    } else {
        puts "FAIL $name $seen, expected $outcome: $message"
        incr failures
    }
}

# Global route overflow
set clean "\[INFO GRT-0096\] Final congestion report:\nTotal      2031750     1457214          71.72%             0 /  0 /    0"
set over "\[INFO GRT-0096\] Final congestion report:\nTotal      2031750     1457214          71.72%             3 /  2 /   17"
expect "overflow, none" passes {check_overflow $clean trial}
expect "overflow, 17 tracks" fails {check_overflow $over trial} "*overflows by 17*"
expect "overflow, no table" fails {check_overflow "\[INFO GRT-0018\] Total wirelength: 1 um" trial} "*no overflow total*"

# Held tile outline
expect "held outline, 61%" passes {check_outline_utilization 610.0 1000.0 0.64}
expect "held outline, 66%" fails {check_outline_utilization 660.0 1000.0 0.64} "*over 64%*"

# Clock tree window and skew
if {[info exists ::env(DATABASE)]} {
    set ::clock_tree_built 1
    read_libraries
    read_db $::env(DATABASE)
    read_constraints
    set_parasitics_model
    estimate_parasitics -placement
    expect "clock tree, plan window" passes {check_clock_tree {2.0 2.7} 0.5}
    expect "clock tree, window 1.0 to 2.0 ns" fails {check_clock_tree {1.0 2.0} 0.5} "*lies outside*"
    expect "clock tree, skew 0.1 ns" fails {check_clock_tree {2.0 2.7} 0.1} "*exceeds*"
}

if {$failures} {
    error "$failures flow checks misbehaved"
}
