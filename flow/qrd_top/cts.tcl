# qrd_top clock trees, chain balance to the tiles, then timing repair
source flow/qrd_top/setup.tcl
load_stage place
set_dont_use $dont_use

# The kit's clock wire estimate is a Metal2-like average. The top's clock
# nets are long and run on Metal5 and TopMetal1, so they are estimated as
# Metal5 here; TopMetal1 is faster still, which global route shows.
set_wire_rc -clock -layer Metal5

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Sinks
set tiles {}
set tile_pins {}
set memory_pins {}
set other_pins {}
set test_clock_pin ""
set clock [$block findNet clk]
foreach pin [$clock getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "qrd_tile"} {
        regexp $tile_index_pattern [$inst getName] -> index
        dict set tiles $index $inst
        lappend tile_pins $pin
    } elseif {[$inst getName] eq "u_ring_clock_mux.u_cell"} {
        set test_clock_pin $pin
    } elseif {$master in [list $factor_memory $window_memory]} {
        lappend memory_pins $pin
    } else {
        lappend other_pins $pin
    }
}
if {[dict size $tiles] == 0 || $test_clock_pin eq ""} {
    error "clock: [dict size $tiles] tile clk pins and no test clock mux on clk"
}

# Places
# The trunk buffers sit one row above the tile row, and the crossing ends one
# row below the routing channel, east of the middle tile's factor pair.
set middle [dict get $tiles [lindex [lsort -integer [dict keys $tiles]] [expr {[dict size $tiles] / 2}]]]
set tile_box [$middle getBBox]
set tile_top [expr {[$tile_box yMax] / $units}]
set strip_y [expr {$tile_top + $row_height}]
set crossing_x [expr {([$tile_box xMin] + [[[ord::get_db] findMaster $factor_memory] getWidth]) / $units + $crossing_offset}]
set core_y [expr {[$tile_box yMin] / $units - $routing_channel - $row_height}]
lassign [pin_centre [$block findBTerm clk]] port_x
lassign [pin_centre [$middle findITerm clk]] tile_pin_x

# Trunks
set root [add_buffer clk_root_buffer $cts_root_buffer $port_x $strip_y $clock clk_root]
set tile_net [add_buffer clk_tile_buffer $cts_root_buffer $tile_pin_x $strip_y $root clk_tiles]
set crossing [add_buffer clk_crossing_buffer $cts_root_buffer $crossing_x $strip_y $root clk_crossing]
set core_net [add_buffer clk_core_buffer $cts_root_buffer $crossing_x $core_y $crossing clk_core]
move_pins $tile_pins $tile_net
move_pins $other_pins $core_net
$test_clock_pin disconnect
foreach pin $memory_pins {
    $pin disconnect
}

# ring_clk gets a buffer at its pin, like every other port.
set ring_pin [lindex [[$block findNet ring_clk] getITerms] 0]
lassign [pin_centre [$block findBTerm ring_clk]] ring_x
move_pins $ring_pin [add_buffer ring_clk_root_buffer sg13g2_buf_8 $ring_x $strip_y [$block findNet ring_clk] ring_clk_root]

# Trees
# The test clock mux stays off clk while the trees are built, because the
# builder would follow clk through it into the ring domain, where the
# functional constraints disable that arc. The SRAMs stay off too: the
# builder gives macros a tree of their own, which spread the SRAM clock pins
# over 0.72 ns, and they are hung on the registers' leaves after. The builder
# balances every other branch of clk, the tile pins with the insertion that
# the tile's view gives.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size 4 -macro_clustering_max_diameter $cts_macro_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -balance_levels
$test_clock_pin connect $core_net

# Nets of the ungated tree, which reach clk_core_buffer through buffers alone
proc ungated_leaf {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[$inst getName] eq "clk_core_buffer"} { return 1 }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
}

# Clock arrival at a buffer's output, slow corner
proc output_arrival {inst} {
    set pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/X"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] end] rise]
    return [sta::time_sta_ui [dict get $times clk slow]]
}

# Branch ends
# The builder hangs some leaf buffers on a branch end over 1 mm away while
# another end that the clock reaches at the same time lies a few hundred um
# from them. On t9 one such wire took 0.43 ns, and its slew cost the leaf
# buffer behind it 0.23 ns more, which set the latest registers and SRAMs.
# Each load of a branch end of the ungated tree moves to the nearest end that
# has room and whose clock arrives within clock_end_tolerance of its own,
# farthest loads first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set ends {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL" || ![ungated_leaf $net]} continue
    set names [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? "" : [[$pin getInst] getName]} }]
    if {![llength [lsearch -all -inline $names clkbuf_leaf_*]]} continue
    set inst [$driver getInst]
    dict set ends $net [list {*}[$inst getLocation] [output_arrival $inst] [expr {[llength [$net getITerms]] - 1}]]
}
set loads {}
dict for {net end} $ends {
    lassign $end x y
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] || [string match clkload* [[$pin getInst] getName]]} continue
        lassign [[$pin getInst] getLocation] load_x load_y
        lappend loads [list $pin $net [expr {(abs($load_x - $x) + abs($load_y - $y)) / $units}]]
    }
}
set moved 0
foreach load [lsort -real -decreasing -index 2 $loads] {
    lassign $load pin net distance
    lassign [[$pin getInst] getLocation] load_x load_y
    set arrival [lindex [dict get $ends $net] 2]
    set nearest ""
    dict for {other end} $ends {
        lassign $end x y time count
        if {$count >= 8 || abs($time - $arrival) > $clock_end_tolerance} continue
        set length [expr {(abs($load_x - $x) + abs($load_y - $y)) / $units}]
        if {$length < $distance} {
            set nearest $other
            set distance $length
        }
    }
    if {$nearest eq ""} continue
    move_pins [list $pin] $nearest
    dict set ends $net [lreplace [dict get $ends $net] 3 3 [expr {[lindex [dict get $ends $net] 3] - 1}]]
    dict set ends $nearest [lreplace [dict get $ends $nearest] 3 3 [expr {[lindex [dict get $ends $nearest] 3] + 1}]]
    incr moved
}
puts "clock: $moved loads moved to a nearer branch end of [dict size $ends]"

# Each SRAM clock pin joins the nearest leaf of the ungated register tree that
# has room for one more pin.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    set registers 0
    foreach pin [$net getITerms] {
        if {[string match sg13g2_sdf* [[[$pin getInst] getMaster] getName]]} { incr registers }
    }
    if {$registers == 0 || [llength [$net getITerms]] > 8 || ![ungated_leaf $net]} continue
    lassign [[$driver getInst] getLocation] x y
    dict set leaves $net [list $x $y]
}

# Branch ends above the leaves
set register_ends {}
dict for {net place} $leaves {
    set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    if {[dict exists $ends $parent]} { dict set register_ends $parent 1 }
}

# Each SRAM's clock pins get a buffer of their own beside them, and the
# buffer joins the leaf. On a leaf's wire alone, up to 1.4 mm long after the
# moves below, one pin's slew reached 0.50 ns at the fast corner against the
# SRAM's limit of 0.38 ns.
# An SRAM further than memory_feed_distance from every leaf with room gets
# its buffer fed from the nearest branch end above the leaves instead,
# through a buffer halfway. On t9 tile 0's factor pair and window bank 0 lie
# 0.8 mm west of the last leaf, and hung on that leaf they clocked at
# 4.89 ns, 0.37 ns after the latest register.
set memory_clock_pins {}
foreach pin $memory_pins {
    dict lappend memory_clock_pins [$pin getInst] $pin
}
set memory_taps {}
set tap_index 0
set feeds 0
dict for {memory pins} $memory_clock_pins {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_centre $pin] pin_x pin_y
        lappend xs $pin_x
        lappend ys $pin_y
    }
    set tap_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set tap_y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    set nearest ""
    dict for {net place} $leaves {
        if {[llength [$net getITerms]] > 8} continue
        set distance [expr {abs([lindex $place 0] / $units - $tap_x) + abs([lindex $place 1] / $units - $tap_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    set feed $nearest
    set head clk_memory_buffer_$tap_index
    if {$best > $memory_feed_distance} {
        set source ""
        dict for {net end} $ends {
            lassign $end x y time count
            if {$count >= 8 || ![dict exists $register_ends $net]} continue
            set distance [expr {abs($x / $units - $tap_x) + abs($y / $units - $tap_y)}]
            if {$source eq "" || $distance < $shortest} {
                set source $net
                set shortest $distance
            }
        }
        if {$source ne ""} {
            lassign [dict get $ends $source] x y time count
            dict set ends $source [list $x $y $time [incr count]]
            set feed [add_buffer clk_memory_feed_$tap_index $cts_split_buffer \
                [expr {($x / $units + $tap_x) / 2.0}] [expr {($y / $units + $tap_y) / 2.0}] $source clk_memory_feed_net_$tap_index]
            set head clk_memory_feed_$tap_index
            incr feeds
        }
    }
    set tap [add_buffer clk_memory_buffer_$tap_index $chain_buffer $tap_x $tap_y $feed clk_memory_net_$tap_index]
    move_pins $pins $tap
    lappend memory_taps [[$block findInst $head] findITerm A] [lindex $pins 0]
    incr tap_index
}
puts "clock: [llength $memory_pins] SRAM clock pins behind $tap_index buffers, $feeds of them fed from a branch end"
split_wide_clock_nets 8 $cts_split_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clk_domain cts_built

# Far sinks
# The ring domain's 433 registers lie spread over the top's logic, and the
# builder's leaves took sinks up to 1.4 mm from their buffer: on t6 six
# ring-clock pins reached 277 ps of slew at typical, against 150. Registers
# more than far_sink_distance from their leaf's buffer get a buffer of their
# own beside them, fed from that leaf, one for each square of that size.
# Only the ring domain's leaves take them: in clk, whose spread is held to
# 0.8 ns, such buffers made the latest registers later still (t7).
set far_branches 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match $far_sink_nets [$net getName]]} continue
    if {[set driver [$net getFirstOutput]] eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set groups {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / $units <= $far_sink_distance} continue
        set square [list [expr {int($x / $units / $far_sink_distance)}] [expr {int($y / $units / $far_sink_distance)}]]
        dict lappend groups $square $pin
    }
    dict for {square pins} $groups {
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [pin_centre $pin] pin_x pin_y
            lappend xs $pin_x
            lappend ys $pin_y
        }
        set branch [add_buffer clk_far_buffer_$far_branches $chain_buffer \
            [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
            $net clk_far_net_$far_branches]
        move_pins $pins $branch
        incr far_branches
    }
}
puts "clock: $far_branches far groups of registers got a buffer of their own"

# Early gates
# The builder balances the gated branches to each other only within about
# 0.3 ns. On t9 the feeder's element gate clocked its 64 registers from
# 3.89 ns, 0.38 ns ahead of the mean. A gate whose earliest register leads
# the mean by more than early_gate_lead gets buffers in front of its clock
# pin, one for each chain_step of the excess, rounded up.
proc clock_gate_of {pin} {
    while {1} {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { return $inst }
        set pin [$inst findITerm A]
        if {$pin eq "NULL"} { return "" }
    }
}

estimate_parasitics -placement
lassign [dict get [clock_latencies clk] slow] count low mean high
set gate_earliest {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
    if {$gate eq ""} continue
    set time [sta::time_sta_ui [dict get $corners slow]]
    if {![dict exists $gate_earliest $gate] || $time < [dict get $gate_earliest $gate]} {
        dict set gate_earliest $gate $time
    }
}
set delayed_gates 0
dict for {gate time} $gate_earliest {
    set excess [expr {$mean - $early_gate_lead - $time}]
    if {$excess <= 0} continue
    set pin [$gate findITerm CLK]
    lassign [pin_centre $pin] x y
    delay_pin $pin [expr {int(ceil($excess / $chain_step))}] clk_gate_delay_$delayed_gates $x $y
    puts [format "clock: %s registers from %.3f ns, %.3f ns ahead of the mean" [$gate getName] $time [expr {$mean - $time}]]
    incr delayed_gates
}
if {$delayed_gates} {
    estimate_parasitics -placement
}

# Tile branches
# The builder's branches to the tile pins came out up to 0.3 ns apart. An
# early pin gets buffers in front of it, which set it within half a buffer's
# delay of the latest.
for {set round 0} {$round < 3} {incr round} {
    if {![trim_tile_pins $tiles clk_tile_delay_$round]} break
    estimate_parasitics -placement
}

# Balance to the tiles
# The tile branches now arrive later than the builder planned, so the
# crossing gets buffers in front of it until the middle of the top's own
# arrivals (registers and SRAMs) meets the middle of the tiles' registers.
# Should the tiles be the later ones, their common buffer gets them.
proc arrival_middles {} {
    set slow [dict get [clk_domain_figures] slow]
    lassign [dict get $slow registers] low mean high
    lassign [dict get $slow memories] first last
    lassign [dict get $slow tile_registers] tile_low tile_high
    set top [expr {(min($low, $first) + max($high, $last)) / 2.0}]
    return [list $top [expr {($tile_low + $tile_high) / 2.0}]]
}

# An SRAM that clocks after the latest register has its buffer moved one
# level up the tree, where its leaf's driver takes its clock.
proc memory_pin_arrival {pin} {
    set name "[string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times clk slow]]
}

for {set round 0} {$round < 2} {incr round} {
    set latest [lindex [dict get [clk_domain_figures] slow registers] 2]
    set moved 0
    foreach {tap pin} $memory_taps {
        if {[memory_pin_arrival $pin] <= $latest} continue
        set parent [[[[$tap getNet] getFirstOutput] getInst] findITerm A]
        set net [$parent getNet]
        if {[llength [$net getITerms]] > 8 || ![ungated_leaf $net]} continue
        move_pins [list $tap] $net
        incr moved
    }
    puts "clock: $moved SRAM clock buffers moved up the tree"
    if {!$moved} break
    estimate_parasitics -placement
}

for {set round 0} {$round < 3} {incr round} {
    lassign [arrival_middles] top tile
    puts [format "clock: middle of the top's arrivals %.3f ns, of the tiles' registers %.3f ns" $top $tile]
    set count [expr {round(abs($tile - $top) / $chain_step)}]
    if {$count == 0} break
    if {$tile > $top} {
        delay_pin [[$block findInst clk_crossing_buffer] findITerm A] $count clk_core_delay_$round $port_x $strip_y
    } else {
        delay_pin [[$block findInst clk_tile_buffer] findITerm A] $count clk_tile_delay_$round $port_x $strip_y
    }
    estimate_parasitics -placement
}

# Early leaves
# With p17's views the tile's own registers span 0.485 ns behind its pin,
# and t17's tree ended with the domain 0.814 ns wide, from top registers at
# 4.062 ns to tile registers at 4.876 ns. Leaves whose earliest register
# leads the domain's latest by more than cts_clock_spread get buffers in
# front of them, as the ECO does again on the routed wires.
set latest [dict get [dict get [clk_domain_figures] slow] latency]
lassign [delay_early_leaves clk $latest $cts_clock_spread $chain_buffer $chain_step clk_cts_leaf_delay] delayed
puts "clock: $delayed early leaves delayed against [format %.3f $latest] ns"
if {$delayed} {
    estimate_parasitics -placement
}
detailed_placement

# Constraints against the tree
# The port budgets follow the tree: read the constraints again now that
# at_mean_arrival can name a reference register.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clk_domain cts_tree
check_clk_domain

# Repair
# REPAIR_SETUP_AT_CTS=0 leaves setup alone, for a trial whose setup miss
# comes from RTL that is being changed.
if {$repair_setup_at_cts} {
    repair_setup_rounds 2
}

# Hold
# The top cannot buffer a net between abutted tiles, whose hold the tiles
# close themselves, so repair leaves those nets alone.
set abutted_nets 0
foreach net [$block getNets] {
    if {[abutted $net]} {
        $net setDoNotTouch 1
        incr abutted_nets
    }
}
puts "hold: $abutted_nets nets between abutted tiles left to the tiles"
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
delay_ring_inputs
set_dont_use $hold_delay_cells
detailed_placement
check_placement
global_connect
check_supplies cts

estimate_parasitics -placement
check_constraints cts
check_fanout 8
report_clk_domain cts
check_clk_domain
report_stage cts
save_stage cts
