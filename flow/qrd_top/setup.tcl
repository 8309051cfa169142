# qrd_top settings, by stage

set design qrd_top
set func_sdc constraints/qrd_top_func.sdc
set shift_sdc constraints/qrd_top_shift.sdc
if {![info exists build_dir]} {
    set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
}

# Tile views and layout
# TILE_BUILD names the tile's build folder, whose views/ and final.gds the top
# takes. The flow reads a run-time copy of each Liberty view. The copy gives
# every pin a fanout load of 1, which write_timing_model leaves out, so that
# repair counts tile pins against the fanout limit as sign-off does. A view
# written from a placed tile has an ideal clock inside, and its copy also gets
# the insertion of the tile's tree folded into its clk arcs: they move by the
# mean latency and the clock tree paths take the least and greatest. The
# figures are those of the tile's clock tree at a5ad934 (tile clock tree
# record), least, mean and greatest. Its clk pin also carries the whole
# tree's load there (42 pF), and gets that of the tile's root buffer instead.
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : [file join [file dirname $build_dir] qrd_tile]}]
set tile_views $tile_build/views
set tile_insertion_estimate {slow {2.075 2.230 2.333} fast {1.160 1.254 1.366}}
set tile_clock_pin_capacitance 0.0159
set factor_memory RM_IHPSG13_2P_256x32_c2_bm_bist
set window_memory RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_names [list $factor_memory $window_memory qrd_tile]

proc tile_view {corner} {
    global tile_views tile_insertion_estimate tile_clock_pin_capacitance build_dir
    set source $tile_views/qrd_tile_$corner.lib
    set channel [open $source]
    set lines [split [read $channel] "\n"]
    close $channel
    set insertion 0.0
    foreach line $lines {
        if {[regexp {timing_type : max_clock_tree_path} $line]} { set tree 1 }
        if {[info exists tree] && [regexp {values\("([-0-9.]+)"\)} $line -> insertion]} break
    }
    set ideal [expr {$insertion == 0}]

    lassign [dict get $tile_insertion_estimate $corner] low shift high
    set signs {rising_edge 1 setup_rising -1 hold_rising 1 min_clock_tree_path 0 max_clock_tree_path 0}
    set tree_paths [dict create min_clock_tree_path $low max_clock_tree_path $high]
    set type ""
    set table ""
    set clock_pin 0
    set output {}
    foreach line $lines {
        if {[regexp {timing_type : (\w+);} $line -> type] && $ideal && ![dict exists $signs $type]} {
            error "tile view: no rule for $type arcs in $source"
        }
        regexp {^\s*(\w+)\([^)]*\) \{} $line -> table
        if {[regexp {^\s*(?:pin|bus)\("?([^")]*)"?\)} $line -> pin_name]} {
            set clock_pin [expr {$pin_name eq "clk"}]
        }
        if {[regexp {^library \(} $line] && ![regexp {default_fanout_load} $lines]} {
            append line "\n  default_fanout_load : 1;"
        }
        if {!$ideal} {
            lappend output $line
            continue
        }
        if {$clock_pin && [regexp {^(\s*capacitance : )[0-9.]+;$} $line -> head]} {
            set line "$head$tile_clock_pin_capacitance;"
        }
        if {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail] && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
            set sign [dict get $signs $type]
            set moved {}
            foreach value [split $numbers ,] {
                if {$sign == 0} {
                    lappend moved [format %.5f [dict get $tree_paths $type]]
                } else {
                    lappend moved [format %.5f [expr {$value + $sign * $shift}]]
                }
            }
            set line "$head[join $moved ,]$tail"
        } elseif {[regexp {values\(} $line]} {
            if {$table in {cell_rise cell_fall rise_constraint fall_constraint}} {
                error "tile view: unread table line in $source: $line"
            }
        }
        lappend output $line
    }
    file mkdir $build_dir/tile_views
    set copy $build_dir/tile_views/qrd_tile_$corner.lib
    set channel [open $copy w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    if {$ideal} {
        puts "tile view: $corner view has an ideal clock, $shift ns of insertion folded in ($copy)"
    }
    return $copy
}

# Least and greatest clk pin to register insertion of the tile's view
proc tile_tree_paths {corner} {
    global macros
    set channel [open [dict get $macros qrd_tile $corner]]
    set text [read $channel]
    close $channel
    set paths {}
    foreach side {min max} {
        if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\"\\)" $text -> value]} {
            error "tile view: no $side clock tree path at the $corner corner"
        }
        lappend paths $value
    }
    return $paths
}

set macros [list qrd_tile [list lef $tile_views/qrd_tile.lef slow [tile_view slow] fast [tile_view fast]]]

# Instances, found by master and by these parts of their names (OpenROAD
# keeps the escapes of bracketed hierarchy names)
set tile_index_pattern {g_tile\\?\[([0-9]+)\\?\]}
set factor_half_pattern {u_factor_(i|q)}
set window_index_pattern {\\?\[([0-9]+)\\?\]}

# Scan
# Every synchronizer stage but the last, which no chain may end on (regular
# expressions on instance names)
set synchronizer_stages {
    {^u_(clk|ring)_reset(_copy)?\.stages\\?\[0\\?\]}
    {^u_ring_crossing\.u_[a-z_]+_sync\.stages\\?\[[0-2]\\?\]}
}

# Floorplan, north to south
# The ring margin holds the TopMetal power ring. The north strip (margin and
# rows) takes the clock root and the ring port registers.
set core_margin 20.16
set north_strip 40.32
# The chain buses loop back at both ends of the tile row, 175 nets a bus
# from pin to pin of the end tile, each running about 300 um along its edge.
# A channel of rows at each end carries them on Metal2 and Metal4 and holds
# their diodes. Without it the loop-backs climbed over the tiles and global
# route overflowed by 16,537 tracks there.
set row_end_channel 100.8
set routing_channel 25.2
set bank_channel 60.48
set aspect 0.5
set min_logic_band 151.2
set sram_halo 5.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_pitch 3.36

# Power grid
# TopMetal2 lines stay below 5 um wide. Wider ones need 5 um of spacing where
# they run side by side for over 50 um (TM2.bR), and the ring keeps 2 um.
set ring_width 4.8
set ring_spacing 2.0
set ring_offset 2.0
set top_strap_width 4.8
set top_strap_pitch 75.6
set sram_strap_width 2.4
set sram_strap_pitch 24.0

# Placement
set place_density 0.60
# CI may switch both off to save time; the figures come from full runs.
set timing_driven_place [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
set repair_setup_at_place [expr {[info exists ::env(REPAIR_SETUP_AT_PLACE)] ? $::env(REPAIR_SETUP_AT_PLACE) : 1}]

source flow/common/setup.tcl

# Clock figures of the clk domain at each corner, in ns: the top's registers
# (low, mean, high), the SRAM clock pins, the tile clk pins, and the tile's
# registers as the pins plus the view's insertion. The domain's latency is
# the latest of them and its spread the latest less the earliest.
proc clk_domain_figures {} {
    global factor_memory window_memory
    set figures {}
    set pin_times {}
    dict for {corner registers} [clock_latencies clk] {
        dict set figures $corner registers $registers
    }
    foreach {kind masters pins} [list memories [list $factor_memory $window_memory] {A_CLK B_CLK} tiles qrd_tile clk] {
        foreach cell [concat {*}[lmap master $masters { get_cells -filter "ref_name == $master" * }]] {
            foreach name $pins {
                set pin [sta::find_pin "[get_full_name $cell]/$name"]
                if {$pin eq "NULL" || $pin eq ""} continue
                set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
                if {![dict exists $arrivals clk]} continue
                dict for {corner time} [dict get $arrivals clk] {
                    dict lappend pin_times "$corner $kind" [sta::time_sta_ui $time]
                }
            }
        }
    }
    set summary {}
    dict for {corner values} $figures {
        lassign [dict get $values registers] count low mean high
        set memories [lsort -real [dict get $pin_times "$corner memories"]]
        set tiles [lsort -real [dict get $pin_times "$corner tiles"]]
        lassign [tile_tree_paths $corner] inside_low inside_high
        set tile_low [expr {[lindex $tiles 0] + $inside_low}]
        set tile_high [expr {[lindex $tiles end] + $inside_high}]
        set earliest [tcl::mathfunc::min $low [lindex $memories 0] $tile_low]
        set latest [tcl::mathfunc::max $high [lindex $memories end] $tile_high]
        dict set summary $corner [dict create \
            registers [list $low $mean $high] memories [list [lindex $memories 0] [lindex $memories end]] \
            tile_pins [list [lindex $tiles 0] [lindex $tiles end]] tile_registers [list $tile_low $tile_high] \
            latency $latest spread [expr {$latest - $earliest}]]
    }
    return $summary
}

proc report_clk_domain {stage} {
    global build_dir
    set channel [open $build_dir/reports/${stage}_clk_domain.txt w]
    dict for {corner values} [clk_domain_figures] {
        dict for {key numbers} $values {
            set text [join [lmap number $numbers { format %.3f $number }] " "]
            puts $channel "$corner $key $text"
        }
    }
    close $channel
    puts [exec cat $build_dir/reports/${stage}_clk_domain.txt]
}

# Clock tree
# The clk pin is on the north edge and every sink but the tiles lies south of
# the tile row, which only TopMetal1 crosses. A root buffer at the pin feeds
# two trunks: branches along the north strip to the tile clk pins, and one
# TopMetal1 crossing over the middle tile, which ends in the corridor east of
# its factor pair and feeds the tree of the top's own registers, SRAMs and
# clock gates.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_buffer_distance 200
set cts_split_buffer sg13g2_buf_8
set cts_cluster_diameter 60
# Branch ends whose clock arrives this close may take each other's loads (ns)
set clock_end_tolerance 0.1
# A register further than this from its leaf buffer gets its own branch (um)
set far_sink_distance 200
set far_sink_nets *ring_domain_clk*
set ring_input_delay_cell sg13g2_dlygate4sd3_1
set cts_macro_cluster_diameter 100
# An SRAM further than this from every leaf is fed from a branch end (um)
set memory_feed_distance 400
set chain_buffer sg13g2_buf_4
set chain_step 0.13
# How far a clock gate's earliest register may lead the domain's mean (ns)
set early_gate_lead 0.3
# How far the ECO lets a leaf's earliest register lead the domain's latest,
# 0.15 ns inside the skew limit for the rerouted leaf nets (ns)
set eco_clock_spread 0.65
# The same for the tree stage, on the placement estimate (ns)
set cts_clock_spread 0.7
set crossing_offset 60.0
set clock_latency_limit 5.9
set clock_skew_limit 0.8
set tile_pin_skew_limit 0.3
# The flow times both corners in one session, so the port budgets count
# from one register nearest the mean at both, where sign-off takes one a
# corner. On t12 the flow read +0.030 ns of hold at fast on the sig_data
# inputs and sign-off -0.024 ns, and shift-mode hold missed by up to
# 0.101 ns at fast, so hold is repaired with 0.09 ns of margin.
set hold_margin 0.09
set tile_input_delay_cell sg13g2_dlygate4sd3_1
set repair_setup_at_cts [expr {[info exists ::env(REPAIR_SETUP_AT_CTS)] ? $::env(REPAIR_SETUP_AT_CTS) : 1}]

proc add_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    if {[set net [$block findNet $output]] eq "NULL"} {
        set net [odb::dbNet_create $block $output]
    }
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

proc move_pins {pins net} {
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

proc pin_centre {pin} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Tile instances by their index in the row
proc tile_instances {} {
    global tile_index_pattern
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "qrd_tile"} continue
        regexp $tile_index_pattern [$inst getName] -> index
        dict set tiles $index $inst
    }
    return $tiles
}

proc tile_pin_arrivals {tiles} {
    sta::worst_slack_cmd max
    set arrivals {}
    dict for {index tile} $tiles {
        set pin [sta::find_pin "[string map {\\ {}} [$tile getName]]/clk"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict set arrivals $index [sta::time_sta_ui [dict get $times clk slow]]
    }
    return $arrivals
}

proc delay_pin {pin count name x y} {
    global chain_buffer
    set net [$pin getNet]
    for {set stage 0} {$stage < $count} {incr stage} {
        set net [add_buffer ${name}_$stage $chain_buffer [expr {$x + 2.0 * $stage}] $y $net ${name}_net_$stage]
    }
    move_pins [list $pin] $net
}

# In the shift mode the ring flops take clk through the test clock mux,
# whose A1 input taps clk at the root of its tree, while the other port
# registers sit behind the whole clk tree. On t12 sign-off read the ring
# node's input_data[3] at 3.229 ns against the mean port register's
# 4.503 ns (port skew 1.274 ns against 1.2), and ring_out_data[3] 0.101 ns
# short of its output hold in that mode. Chain buffers in front of A1 delay
# the ring flops in the shift mode alone: the functional mode takes
# ring_clk through A0.
set ring_shift_clock_buffers 2

proc delay_ring_shift_clock {} {
    global ring_shift_clock_buffers
    set mux [[ord::get_db_block] findInst u_ring_clock_mux.u_cell]
    if {$mux eq "NULL"} {
        error "clock: no test clock mux u_ring_clock_mux.u_cell"
    }
    set pin [$mux findITerm A1]
    lassign [pin_centre $pin] x y
    delay_pin $pin $ring_shift_clock_buffers ring_shift_delay $x $y
    puts "clock: $ring_shift_clock_buffers chain buffers in front of the test clock mux's A1"
}

# Clock leaves that reach their registers over a long wire. The register
# clock pins of a clock net that are over leaf_split_slew at slow get a
# buffer at their centre, on that net, and hang on the buffer's short net.
# On t14 two feeder leaves of u_feeder.element_clk had their buf_16 about
# 1 mm from their four registers each, on 0.24 pF of wire: 0.238 ns at
# slow, 192 ps at typical against the clock slew limit of 150 ps, on 9
# registers. On t15, where only nets that drive registers alone were split,
# u_feeder.read1_valid, which hangs on a tree net beside its leaf buffers,
# kept 176 ps. The slow figure runs about 1.24 times the typical one there,
# so 0.17 ns keeps the typical slew near 137 ps.
set leaf_split_slew 0.17
set leaf_split_buffer sg13g2_buf_8

# Each such net as {net pins x y}, the far pins' centre in um
proc far_clock_leaves {} {
    global leaf_split_slew
    sta::worst_slack_cmd max
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        set pins {}
        set worst 0.0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] || ![regexp {^sg13g2_s?df} [[[$pin getInst] getMaster] getName]]} continue
            set path [string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
            if {[set sta_pin [sta::find_pin $path]] in {"" NULL}} {
                error "clock: no timing pin $path"
            }
            set slew [get_property $sta_pin slew_max]
            if {$slew > $leaf_split_slew} {
                lappend pins $pin
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {![llength $pins]} continue
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [pin_centre $pin] px py
            set x [expr {$x + $px / [llength $pins]}]
            set y [expr {$y + $py / [llength $pins]}]
        }
        lappend leaves [list $net $pins $x $y]
        puts [format "clock: %s reaches %d registers at up to %.3f ns at slow" [$net getName] [llength $pins] $worst]
    }
    return $leaves
}

proc split_far_clock_leaves {name} {
    global leaf_split_buffer
    set count 0
    foreach leaf [far_clock_leaves] {
        lassign $leaf net pins x y
        set split [add_buffer ${name}_$count $leaf_split_buffer $x $y $net ${name}_net_$count]
        move_pins $pins $split
        incr count
    }
    return $count
}

# Useful skew at the launch end. A register that starts failing setup paths
# at slow, and whose own inputs have room, takes its clock from a buffer
# higher in the tree, through a buffer of its own beside that buffer. The
# first ancestor that gives the advance wanted is taken, if its estimated
# advance stays within the register's input slack less the margin and the
# register stays within eco_clock_spread of the domain's latest, or no
# earlier than the domain's earliest where the spread is wider; chain
# buffers take back whole steps of an advance past that room. On t17
# every failing endpoint (9) and twenty more within 0.06 ns started at the
# front end's queue_first, clocked about 0.4 ns after the bank controller
# registers that capture them, while its own inputs had 1.026 ns to spare.
# Hold repair follows in the same round. Returns the number of registers.
proc advance_launch_registers {clock prefix {margin 0.05} {buffer_delay 0.15}} {
    global leaf_split_buffer eco_clock_spread chain_buffer chain_step
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    sta::worst_slack_cmd max
    set offset [clock_port_offset $clock]
    # A register moved no earlier than the domain's earliest leaves its
    # spread as it is
    set domain [dict get [clk_domain_figures] slow]
    set latest [dict get $domain latency]
    set earliest_limit [expr {$latest - max($eco_clock_spread, [dict get $domain spread])}]
    # Worst failing slack that each start register launches
    set starts {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
        set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
        if {$start in {"" NULL}} continue
        set inst_name [[$start getInst] getName]
        set slack [get_property $path_end slack]
        if {![dict exists $starts $inst_name] || $slack < [dict get $starts $inst_name]} {
            dict set starts $inst_name $slack
        }
    }
    set count 0
    dict for {inst_name worst} $starts {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        set clock_term NULL
        set input_slack 1e9
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} || [$term isOutputSignal]} continue
            set pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]"]
            if {$pin eq "" || $pin eq "NULL"} continue
            if {[get_property $pin is_register_clock]} {
                set clock_term $term
                set clock_pin $pin
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF"} {
                set input_slack [expr {min($input_slack, $slack)}]
            }
        }
        if {$clock_term eq "NULL"} continue
        set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
        if {![dict exists $arrivals $clock]} continue
        set arrival [dict get $arrivals $clock slow]
        set wanted [expr {-$worst + $margin}]
        set room [expr {min($input_slack - $margin, [sta::time_sta_ui [expr {$arrival - $offset}]] - $earliest_limit)}]
        # Up the tree through buffers, to the first output early enough
        set net [$clock_term getNet]
        set chosen {}
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set driver_inst [$driver getInst]
            if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} break
            set input_net [[$driver_inst findITerm A] getNet]
            if {$input_net eq "NULL"} break
            set source [$input_net getFirstOutput]
            if {$source eq "NULL"} break
            set source_pin [sta::find_pin "[string map {\\ {}} [[$source getInst] getName]]/[[$source getMTerm] getName]"]
            if {$source_pin eq "" || $source_pin eq "NULL"} break
            set source_arrivals [::clock_arrival::at_vertex [lindex [$source_pin vertices] 0] rise]
            if {![dict exists $source_arrivals $clock]} break
            # The new buffer hangs on the same net as the buffer it bypasses,
            # so it takes that buffer's delay, at least buffer_delay: on t17
            # a leaf split buffer on 465 fF took 0.304 ns.
            set driver_pin [sta::find_pin "[string map {\\ {}} [$driver_inst getName]]/X"]
            set driver_arrivals [::clock_arrival::at_vertex [lindex [$driver_pin vertices] 0] rise]
            if {![dict exists $driver_arrivals $clock]} break
            set bypassed [sta::time_sta_ui [expr {[dict get $driver_arrivals $clock slow] - [dict get $source_arrivals $clock slow]}]]
            set advance [expr {[sta::time_sta_ui [expr {$arrival - [dict get $source_arrivals $clock slow]}]] - max($buffer_delay, $bypassed)}]
            puts [format "clock: %s: %s's net, %.3f ns earlier (bypassing %.3f ns), %.3f wanted, room %.3f" \
                $inst_name [[$source getInst] getName] $advance $bypassed $wanted $room]
            # Past the room, chain buffers take back whole steps
            set extra [expr {$advance > $room ? int(ceil(($advance - $room) / $chain_step)) : 0}]
            set advance [expr {$advance - $extra * $chain_step}]
            if {$advance >= $wanted && $advance <= $room} {
                set chosen [list $input_net [$source getInst] $advance $extra]
                break
            }
            if {$extra} break
            set net $input_net
        }
        if {![llength $chosen]} {
            puts [format "clock: %s launches %.3f ns, input slack %.3f ns: no tree buffer within its room" $inst_name $worst $input_slack]
            continue
        }
        lassign $chosen source_net source_inst advance extra
        lassign [$source_inst getLocation] x y
        set x [expr {$x / $units}]
        set y [expr {$y / $units}]
        set branch [add_buffer ${prefix}_$count $leaf_split_buffer $x $y $source_net ${prefix}_net_$count]
        for {set stage 0} {$stage < $extra} {incr stage} {
            set branch [add_buffer ${prefix}_${count}_$stage $chain_buffer $x $y $branch ${prefix}_net_${count}_$stage]
        }
        move_pins [list $clock_term] $branch
        puts [format "clock: %s launches %.3f ns, input slack %.3f ns: clocked from %s's net through %d buffers, about %.3f ns earlier" \
            $inst_name $worst $input_slack [$source_inst getName] [expr {$extra + 1}] $advance]
        incr count
    }
    return $count
}

# Slow arrival of a clock at a timing pin, in ns, or "" where it has none
proc clock_pin_arrival {pin clock} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock]} { return "" }
    return [sta::time_sta_ui [dict get $arrivals $clock slow]]
}

proc timing_pin {term} {
    return [sta::find_pin "[string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]"]
}

# Clock pins of the registers and SRAMs below a clock net, through buffers
# and clock gates. Any other load (a tile, a data pin, another clock's mux)
# raises an error, or is passed over where strict is 0. The tree builder's dummy loads drive nothing and are
# skipped.
proc clock_subtree {net {strict 1}} {
    global factor_memory window_memory
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$term getMTerm] getName]
        if {[string match clkload* [$inst getName]]} continue
        if {[regexp {^sg13g2_s?df} $master] && $pin_name eq "CLK" ||
            $master in [list $factor_memory $window_memory] && $pin_name in {A_CLK B_CLK}} {
            lappend sinks $term
        } elseif {[string match sg13g2_buf_* $master] && $pin_name eq "A"} {
            lappend sinks {*}[clock_subtree [[$inst findITerm X] getNet] $strict]
        } elseif {[string match sg13g2_slgcp_* $master] && $pin_name eq "CLK"} {
            lappend sinks {*}[clock_subtree [[$inst findITerm GCLK] getNet] $strict]
        } elseif {$strict} {
            error "[$inst getName]/$pin_name is no clock sink"
        }
    }
    return $sinks
}

# Least setup slack at slow of the data and control inputs of these sinks
proc min_input_slack {sinks} {
    set least 1e9
    foreach sink $sinks {
        foreach term [[$sink getInst] getITerms] {
            if {$term eq $sink || [$term isOutputSignal] || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
            if {[[$term getMTerm] getName] in {A_CLK B_CLK}} continue
            set pin [timing_pin $term]
            if {$pin in {"" NULL}} continue
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} { set least [expr {min($least, $slack)}] }
        }
    }
    return $least
}

# Late subtrees of the clk domain. Where the domain's registers spread over
# more than limit at slow, the top's latest registers and SRAMs are clocked
# earlier: the lowest buffer or clock gate above them whose subtree can move
# takes its clock from a net up to a few buffers higher, bypassing them.
# The advance (the clock arrival at its input less that at the bypassed
# buffer's input) must keep margin on the setup slack into the subtree's
# sinks and leave them no earlier than the domain's earliest. The new
# connection is within advance_distance of the bypassed buffer and keeps
# the net within the fanout limit. On b21's top the finish stopped on a
# spread of 0.925 ns, led by the bank controller's state gate, 0.2 ns
# behind the rest of the top behind a delay buffer of the tree stage.
# Hold repair follows in the same round. Returns the number of subtrees.
set advance_distance 150.0
proc advance_late_subtrees {limit {margin 0.05}} {
    global advance_distance
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    sta::worst_slack_cmd max
    set domain [dict get [clk_domain_figures] slow]
    set latest [dict get $domain latency]
    set earliest [expr {$latest - [dict get $domain spread]}]
    set target [expr {$earliest + $limit}]
    puts [format "clock: domain %.3f to %.3f ns at slow, subtrees above %.3f ns to advance" $earliest $latest $target]
    set late {}
    foreach term [clock_subtree [$block findNet clk] 0] {
        set time [clock_pin_arrival [timing_pin $term] clk]
        if {$time ne "" && $time > $target} { lappend late [list $term $time] }
    }
    set moved 0
    set handled {}
    # Sinks on a leaf already tried share its answer, and a subtree's
    # figures hold until the next move
    set tried {}
    set figures {}
    foreach entry [lsort -real -decreasing -index 1 $late] {
        lassign $entry sink
        if {[dict exists $handled $sink]} continue
        set net [$sink getNet]
        if {[dict exists $tried [$net getName]]} continue
        dict set tried [$net getName] 1
        set best {}
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set root [$driver getInst]
            set master [[$root getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set input [$root findITerm A]
            } elseif {[string match sg13g2_slgcp_* $master]} {
                set input [$root findITerm CLK]
            } else {
                break
            }
            if {![dict exists $figures [$root getName]]} {
                if {[catch {clock_subtree $net} sinks]} break
                set times [lmap term $sinks { clock_pin_arrival [timing_pin $term] clk }]
                if {"" in $times} break
                dict set figures [$root getName] [list $sinks [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] \
                    [min_input_slack $sinks]]
            }
            lassign [dict get $figures [$root getName]] sinks sub_latest sub_earliest slack
            set room [expr {min($slack - $margin, $sub_earliest - $earliest)}]
            set wanted [expr {$sub_latest - $target}]
            set arrival [clock_pin_arrival [timing_pin $input] clk]
            # Up through buffers from the root's input net
            set above [$input getNet]
            set full 0
            while {[set upper [$above getFirstOutput]] ne "NULL" && [string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]} {
                set upper_input [[$upper getInst] findITerm A]
                set above [$upper_input getNet]
                if {$above eq "NULL" || [llength [$above getBTerms]]} break
                set advance [expr {$arrival - [clock_pin_arrival [timing_pin $upper_input] clk]}]
                if {$advance > $room} break
                lassign [[$upper getInst] getLocation] ux uy
                lassign [$root getLocation] rx ry
                set distance [expr {(abs($ux - $rx) + abs($uy - $ry)) / $units}]
                set fanout [llength [lsearch -all -inline -not [lmap term [$above getITerms] { $term isOutputSignal }] 1]]
                if {$distance > $advance_distance || $fanout >= 8} continue
                if {![llength $best] || $advance > [lindex $best 3]} {
                    set best [list $root $input $above $advance $sinks [[$upper getInst] getName]]
                }
                if {$advance >= $wanted} {
                    set full 1
                    break
                }
            }
            if {$full} break
            set net [$input getNet]
        }
        if {![llength $best] || [lindex $best 3] < $margin} {
            puts [format "clock: %s at %.3f ns: no subtree can move" [[$sink getInst] getName] [lindex $entry 1]]
            continue
        }
        lassign $best root input above advance sinks bypassed
        $input disconnect
        $input connect $above
        foreach term $sinks { dict set handled $term 1 }
        set figures {}
        puts [format "clock: %s (%d sinks) moved above %s, about %.3f ns earlier" [$root getName] [llength $sinks] $bypassed $advance]
        incr moved
    }
    return $moved
}

# An early tile clk pin gets buffers in front of it, in the north strip one
# row above the tile, which set it within half a buffer's delay of the
# latest. Returns the number of pins changed.
proc trim_tile_pins {tiles name} {
    global chain_step row_height
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set arrivals [tile_pin_arrivals $tiles]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts "clock: tile pins at [dict values [dict map {index time} $arrivals { format %.3f $time }]] ns"
    set changed 0
    dict for {index time} $arrivals {
        set count [expr {round(($latest - $time) / $chain_step)}]
        if {$count == 0} continue
        set tile [dict get $tiles $index]
        set pin [$tile findITerm clk]
        lassign [pin_centre $pin] x
        delay_pin $pin $count ${name}_$index $x [expr {[[$tile getBBox] yMax] / $units + $row_height}]
        incr changed
    }
    return $changed
}

# Routing
# Signals may use every layer from Metal2 up. Over the tiles only TopMetal1
# (north to south) and TopMetal2 (east to west) are free, so nets that cross
# the tile row, the ring's and the clock's, go there.
set min_routing_layer Metal2
set max_routing_layer TopMetal2
# The top is sparse outside the bank channels, where the tile's adjustments
# (0.65 on Metal2, 0.5 on Metal3) sent nets into the SRAMs on long detours.
set layer_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
# Clock nets keep to Metal4 and above, as the tree was balanced for. On the
# router's own choice, Metal2 and Metal3 legs spread the registers' arrivals
# from 0.60 to 0.88 ns and the tile pins' from 0.06 to 0.38 ns.
set clock_routing_layers Metal4-TopMetal2
set antenna_diode sg13g2_antennanp
set router_iterations 64
# Slew and capacitance are repaired again on the routed and extracted wires,
# diodes included. Sign-off scales the extracted capacitance by 1.12 at the
# slow corner, and the ECO's own buffers came out up to a third longer
# once routed than estimated, so repair keeps 25% clear of the capacitance
# limits (15% left 12 pins over at sign-off on the second pass), and 20% of
# slew.
set eco_design_margins {slew 20 cap 25}
# The Liberty allows 2.5 ns of slew at slow, and setup repair leaves the
# 1,391 nets with antenna diodes to sizing (protect_diode_nets). On t10's
# ECO the worst path (-0.447 ns, window buffer to feeder) ran through a
# buf_1 on 208 fF (1.311 ns of slew) and an a221oi_1, the kit's only size,
# on 98 fF (1.956 ns, 1.633 ns of delay). 1,934 pins read over 1.0 ns there
# and 184 over 1.5 ns. The ECO therefore repairs slew to 1.0 ns, which
# buffers such nets, diodes or not.
set eco_max_transition 1.0
# The slew repair's buf_1 cells on long nets set the top's worst setup
# paths after each reroute: on t14 two on 132 and 165 fF of tile 0's reset
# net (-0.981 ns), after t15's fourth round one more on 153 fF of the same
# net (-0.630 ns) and after its fifth one on 149 fF of a scan link across
# the row (-0.535 ns), while the repair's estimate of those wires had read
# about -0.08 ns each time. The top's slew repair starts from buf_2.
set eco_design_dont_use sg13g2_buf_1
# Extracted setup at slow below which the ECO takes a further round
# (eco.tcl); ECO_SETUP_FLOOR sets it for a round taken up on a finished ECO
set eco_setup_floor [expr {[info exists ::env(ECO_SETUP_FLOOR)] ? $::env(ECO_SETUP_FLOOR) : -0.3}]
# Room left below the domain's latest register by a delayed capture leaf
set useful_skew_margin 0.05
# Room left below the skew limit by the advanced late subtrees, for the
# rerouted nets (ns)
set late_subtree_margin 0.05
set repair_setup_at_eco [expr {[info exists ::env(REPAIR_SETUP_AT_ECO)] ? $::env(REPAIR_SETUP_AT_ECO) : 1}]

# Worst setup slack at slow on the parasitics loaded
proc eco_setup_wns {} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

# Finish
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The clk domain at the slow corner: its latest register within the latency
# limit, all within the skew limit, the tile pins within their own, and no
# clock net over 8 pins
proc check_clk_domain {} {
    global clock_latency_limit clock_skew_limit tile_pin_skew_limit
    set slow [dict get [clk_domain_figures] slow]
    lassign [dict get $slow tile_pins] first last
    set faults {}
    if {[dict get $slow latency] > $clock_latency_limit} {
        lappend faults [format "latency %.3f ns exceeds %.1f" [dict get $slow latency] $clock_latency_limit]
    }
    if {[dict get $slow spread] > $clock_skew_limit} {
        lappend faults [format "spread %.3f ns exceeds %.1f" [dict get $slow spread] $clock_skew_limit]
    }
    if {$last - $first > $tile_pin_skew_limit} {
        lappend faults [format "tile pins %.3f ns apart, over %.1f" [expr {$last - $first}] $tile_pin_skew_limit]
    }
    lassign [wide_clock_nets] widest wide
    puts "clock: widest clock net drives $widest pins"
    set faults [concat $faults $wide]
    if {[llength $faults]} {
        error "clock: [join [lrange $faults 0 9] {; }]"
    }
}

# Nets between abutted tiles meet pin to pin and have no wire of the top's.
proc abutted {net} {
    set pins [$net getITerms]
    if {[llength $pins] != 2 || [llength [$net getBTerms]]} {
        return 0
    }
    set first [[lindex $pins 0] getBBox]
    set second [[lindex $pins 1] getBBox]
    return [expr {[$first xMin] <= [$second xMax] && [$second xMin] <= [$first xMax] &&
                  [$first yMin] <= [$second yMax] && [$second yMin] <= [$first yMax]}]
}

# Each net between abutted tiles gets a wire on its pin layer that covers
# both pin shapes and no more. The pins touch, so the router leaves these
# nets alone, and without a wire the extraction writes nothing for them.
proc join_abutted_pins {} {
    set joined 0
    foreach net [[ord::get_db_block] getNets] {
        if {![abutted $net]} continue
        lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$net getITerms]] west east
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set layers [lsort -unique [lmap pin [list $west $east] {
            [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName
        }]]
        if {[llength $layers] != 1 || [$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax] ||
            [$west_box xMax] != [$east_box xMin]} {
            error "abutted pins: [$net getName] does not meet edge to edge on one layer"
        }
        set layer [[ord::get_db_tech] findLayer [lindex $layers 0]]
        set width [$west_box dy]
        if {$width != [$layer getWidth]} {
            error "abutted pins: [$net getName] pins are not the default width of [$layer getName]"
        }
        set y [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $layer ROUTED
        $encoder addPoint [expr {[$west_box xMin] + $width / 2}] $y
        $encoder addITerm $west
        $encoder addPoint [expr {[$east_box xMax] - $width / 2}] $y
        $encoder addITerm $east
        $encoder end
        incr joined
    }
    puts "routing: $joined nets between abutted tiles joined on their pin layer"
    return $joined
}

# Every driver with a load must have full parasitics from the extraction.
# Drivers left out are allowed only when nothing hangs on their net (spare
# SRAM outputs, clock tree dummy loads).
proc check_annotation {stage} {
    global build_dir
    set report $build_dir/reports/${stage}_annotation.rpt
    tee -quiet -file $report {report_parasitic_annotation -report_unannotated}
    set channel [open $report]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set counts {}
    set open {}
    foreach line $lines {
        if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set counts $kind $count
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && [dict exists $counts unannotated] && ![dict exists $counts "partially unannotated"]} {
            set pin [sta::find_pin [string map {\\ {}} $name]]
            if {$pin eq "NULL" || $pin eq ""} { error "annotation: unknown driver $name in $report" }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend open $name }
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend open $name
        } else {
            error "annotation: unread line in $report: $line"
        }
    }
    if {[dict size $counts] != 2} {
        error "annotation: no driver counts in $report"
    }
    if {[llength $open]} {
        error "annotation: [llength $open] loaded drivers without full parasitics, first [lrange $open 0 4]"
    }
    puts "annotation: every loaded driver has parasitics ([dict get $counts unannotated] unloaded left out)"
}

# The functional SDC holds scan_en and test_mode at 0, which hides the chain
# links and the ring flops' test clock, so every hold repair runs once more
# in the shift mode. The shift SDC cannot be read in the same session: it
# times the ring ports against clk, and OpenSTA cannot move a delay that has
# a reference pin to another clock. The shift mode is set on the functional
# constraints instead, which gives the same hold checks between registers,
# and the functional settings are restored after. The hold delay cells must
# be usable when this runs.
proc repair_shift_hold {} {
    global hold_margin
    set test_mux [get_cells u_ring_clock_mux.u_cell]
    set_case_analysis 1 [get_ports {scan_en test_mode rst_n ring_rst_n}]
    unset_disable_timing -from A1 -to X $test_mux
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    unset_case_analysis [get_ports {rst_n ring_rst_n}]
    set_disable_timing -from A1 -to X $test_mux
}

# The shift mode times the ring inputs against clk's mean arrival, and the
# ring flops that take them are clocked through the test clock mux, later
# than that mean. The case analysis above cannot see these paths, since the
# ports' delays count from ring_clk in the session, and t6 kept -0.223 ns of
# shift hold at slow from ring_in_data[1]. Each ring input therefore gets a
# delay cell behind its port buffer. Its paths have 20 ns of the ring
# clock's 50 ns in the functional mode, so the delay costs nothing there.
proc delay_ring_inputs {} {
    global ring_input_delay_cell
    set count 0
    foreach port [get_ports {ring_in_data[*] ring_in_valid}] {
        set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {[llength [$net getITerms]] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [[$buffer getMaster] getName]]} {
            error "hold: [get_full_name $port] has no port buffer of its own"
        }
        set buffered [[$buffer findITerm X] getNet]
        insert_buffer -buffer_cell $ring_input_delay_cell -net [$buffered getName] \
            -buffer_name ring_input_delay_$count -net_name ring_input_delay_net_$count
        incr count
    }
    puts "hold: $count ring inputs got a delay cell"
}

set macro_output_buffer sg13g2_buf_4
# Each macro output over its bus limit (macro_output_overloads) gets a
# buffer at its pin, which then drives the net's old loads, so that the
# macro sees one short wire.
proc buffer_macro_outputs {buffer} {
    set count 0
    foreach item [macro_output_overloads] {
        lassign $item pin
        set net [$pin getNet]
        lassign [pin_centre $pin] x y
        set loads {}
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} { lappend loads $load }
        }
        set block [ord::get_db_block]
        # Each round numbers on from the names that earlier rounds took
        set index $count
        while {[$block findInst macro_output_buffer_$index] ne "NULL" || [$block findNet macro_output_net_$index] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] macro_output_buffer_$index]
        set units [$block getDbUnitsPerMicron]
        $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set buffered [odb::dbNet_create $block macro_output_net_$index]
        [$inst findITerm X] connect $buffered
        foreach load $loads {
            $load disconnect
            $load connect $buffered
        }
        incr count
    }
    puts "electrical: $count macro outputs buffered at their pins"
    return $count
}

# The shift mode also times the ring outputs against clk's mean arrival,
# while the ring flops that drive them take clk through the test clock mux,
# earlier. The flow's session cannot see these checks either (the ports'
# delays count from ring_clk), and t14 kept -0.012 ns of output hold at
# fast on ring_out_data[3] in that mode. Each ring output therefore gets a
# delay cell in front of its port buffer; the functional mode gives these
# paths 20 ns of the ring clock's 50 ns. A port that has its delay cell
# already is left alone, so that every ECO round may run this.
proc delay_ring_outputs {} {
    global ring_input_delay_cell
    set count 0
    foreach port [get_ports {ring_out_data[*] ring_out_valid}] {
        set name [get_full_name $port]
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        set buffer [[$net getFirstOutput] getInst]
        if {![regexp {^sg13g2_buf} [[$buffer getMaster] getName]]} {
            error "hold: $name has no port buffer of its own"
        }
        set feed [[$buffer findITerm A] getNet]
        if {[regexp {^ring_output_delay_} [[[$feed getFirstOutput] getInst] getName]]} continue
        set index [regsub -all {[^0-9]} $name {}]
        insert_buffer -buffer_cell $ring_input_delay_cell -net [$feed getName] \
            -buffer_name ring_output_delay_[expr {$index eq "" ? "valid" : $index}]_ \
            -net_name ring_output_delay_net_[expr {$index eq "" ? "valid" : $index}]_
        incr count
    }
    puts "hold: $count ring outputs got a delay cell"
}

# Hold repair leaves some tile input pins a little short (RSZ-0064), though
# their paths have ns of setup slack. Each such pin gets a delay cell of its
# own in front of it.
proc delay_tile_inputs {margin} {
    global tile_input_delay_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $tile_input_delay_cell]
    set count 0
    set pins {}
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
            set pin [sta::sta_to_db_pin [$path_end pin]]
            if {[[[$pin getInst] getMaster] getName] eq "qrd_tile" && ![[$pin getNet] isDoNotTouch]} { dict set pins $pin 1 }
        }
    }
    set index 0
    foreach pin [dict keys $pins] {
        set net [$pin getNet]
        while {[$block findInst tile_input_delay_$index] ne "NULL" || [$block findNet tile_input_delay_net_$index] ne "NULL"} {
            incr index
        }
        set delay [odb::dbInst_create $block $master tile_input_delay_$index]
        $delay setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $net
        set delayed [odb::dbNet_create $block tile_input_delay_net_$index]
        [$delay findITerm X] connect $delayed
        $pin disconnect
        $pin connect $delayed
        incr count
    }
    puts "hold: $count tile input pins got a delay cell"
    return $count
}
