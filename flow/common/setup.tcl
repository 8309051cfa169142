# Libraries, corners and the steps every stage shares
# A level's setup.tcl sets design, func_sdc and macros, then sources this file.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# Cell timing comes from the flow's copy of the kit's Liberty, which
# sign-off reads. The kit's newer release gives input capacitance as a range
# and timed the p11 tile's worst path 0.2 ns slower.
set stdcell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_libs {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}

if {![info exists build_dir]} {
    set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
}
file mkdir $build_dir/reports

set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}
set tie_cells {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set hold_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set site CoreSite
set row_height 3.78
set track_x 0.48
set track_y 0.42

# The kit's SRAMs are found by name, hardened blocks by the views that the
# level's setup gives in macros, as {name {lef FILE slow FILE fast FILE}}.
proc macro_views {name} {
    global kit sram_corners macros
    if {[dict exists $macros $name]} {
        return [dict get $macros $name]
    }
    set views [list lef $kit/sg13g2_sram/lef/$name.lef]
    foreach {corner suffix} $sram_corners {
        lappend views $corner $kit/sg13g2_sram/lib/${name}_$suffix.lib
    }
    return $views
}

proc read_libraries {} {
    global stdcell_lib_dir corner_libs macro_names
    define_corners {*}[dict keys $corner_libs]
    dict for {corner lib} $corner_libs {
        read_liberty -corner $corner $stdcell_lib_dir/$lib
        foreach name $macro_names {
            read_liberty -corner $corner [dict get [macro_views $name] $corner]
        }
    }
}

proc read_physical {} {
    global tech_lef stdcell_lef macro_names
    read_lef $tech_lef
    read_lef $stdcell_lef
    foreach name $macro_names {
        read_lef [dict get [macro_views $name] lef]
    }
}

# Sign-off extracts once and scales the capacitance by 1.12 at the slow
# corner and 0.88 at the fast one, with vias as the technology LEF gives them
# (20 ohm a Via1 cut). The estimates take the same scales, and the kit's via
# figures, which are ten times lower, give way to the LEF's.
set capacitance_scale {slow 1.12 fast 0.88}

proc set_parasitics_model {} {
    global capacitance_scale
    set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    source $rc_file
    set channel [open $rc_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set tech [ord::get_db_tech]
    dict for {corner scale} $capacitance_scale {
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
                set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
                set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            } elseif {[regexp {^set_layer_rc -via (\S+) } $line -> via]} {
                set_layer_rc -corner $corner -via $via -resistance [expr {[[$tech findLayer $via] getResistance] / 1000.0}]
            }
        }
    }
}

# The committed functional SDC, as signed off: scan_en and test_mode stay
# held at 0, so setup repair spends nothing on the scan enables, which only
# switch at the shift clock. A name that matches nothing stops the run.
proc read_constraints {{sdc ""}} {
    global func_sdc
    if {$sdc eq ""} { set sdc $func_sdc }
    tee -quiet -variable messages [list read_sdc $sdc]
    puts $messages
    if {[regexp -line {^.*(not found|matches nothing|no .* matched).*$} $messages line]} {
        error "constraints: $line"
    }
}

# Every endpoint must be timed. Before the chains are stitched, the open scan
# inputs (SCD) are the only endpoints allowed to stay unconstrained.
proc check_constraints {stage {unstitched 0}} {
    global build_dir
    set report $build_dir/reports/${stage}_check_setup.rpt
    tee -quiet -file $report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    set channel [open $report]
    set problems {}
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || ($unstitched && [regexp {^\s+\S+/SCD$} $line])} continue
        if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line] && $unstitched} continue
        lappend problems $line
    }
    close $channel
    if {[llength $problems]} {
        puts [join [lrange $problems 0 20] "\n"]
        error "constraints: [llength $problems] lines of unconstrained or unclocked paths, see $report"
    }
}

proc load_stage {stage} {
    global build_dir
    read_libraries
    read_db $build_dir/$stage.odb
    read_constraints
    set_parasitics_model
}

proc save_stage {stage} {
    global build_dir
    check_names
    write_db $build_dir/$stage.odb
    write_verilog $build_dir/$stage.v
}

# A net may not share an instance's name, or the netlist declares the name
# twice and no simulator or checker reads it.
proc check_names {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        dict set names [$inst getName] 1
    }
    set shared {}
    foreach net [$block getNets] {
        if {[dict exists $names [$net getName]]} { lappend shared [$net getName] }
    }
    if {[llength $shared]} {
        error "names: [llength $shared] nets share an instance's name, first [lrange $shared 0 4]"
    }
}

proc report_stage {stage} {
    global build_dir
    set report $build_dir/reports/${stage}_timing.rpt
    tee -quiet -file $report {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 -scenes slow}
    tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 5 -digits 3 -scenes fast}
    set figures [open $build_dir/reports/${stage}_figures.txt w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $figures "setup_wns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
        puts $figures "setup_tns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
        puts $figures "hold_wns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
    }
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    puts $figures "instances [llength [$block getInsts]]"
    puts $figures "cell_area_um2 [format %.0f [cell_area_um2]]"
    puts $figures "core_area_um2 [format %.0f [expr {[$core dx] * [$core dy] / $units / $units}]]"
    close $figures
    puts [exec cat $build_dir/reports/${stage}_figures.txt]
}

# Routing tracks on the cells' grid: 0.48 um across, 0.42 um up, Metal1 to Metal5
proc make_kit_tracks {} {
    global track_x track_y
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Scan flops replace plain ones before the grid is built, since scan_replace
# fails on IHP afterwards. Their enables go to scan_en now and the chains are
# stitched after global placement.
proc swap_scan_flops {} {
    scan_replace
    set block [ord::get_db_block]
    set enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_sdf* $master]} continue
        set pin [$inst findITerm SCE]
        if {[$pin getNet] eq "NULL"} {
            $pin connect $enable
        }
        incr swapped
    }
    set plain 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { incr plain }
    }
    puts "scan: $swapped scan flops, $plain plain flops left"
    if {$plain > 0} {
        error "scan: $plain flops were not replaced"
    }
}

# No signal net may drive more than limit pins, antenna diodes aside.
# Register clock nets are left to the clock tree's own check.
proc check_fanout {limit} {
    set clock_nets {}
    foreach net [get_nets -of_objects [all_registers -clock_pins]] {
        dict set clock_nets [get_full_name $net] 1
    }
    set wide {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [string map {\\ {}} [$net getName]]]} continue
        set loads [expr {[llength [$net getBTerms]] - 1}]
        foreach pin [$net getITerms] {
            if {[[[$pin getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr loads }
        }
        if {$loads > $limit} {
            lappend wide "[$net getName] ($loads)"
        }
    }
    if {[llength $wide]} {
        error "fanout: [llength $wide] nets drive more than $limit pins, first [join [lrange $wide 0 9] {, }]"
    }
    puts "fanout: no signal net drives more than $limit pins"
}

# Setup repair on the placement estimate: rounds with new buffers, each
# legalized, then one round without. New buffers are capped at 3% of the
# instances. Repair still strings rebuffer cells into chains of up to 44 on
# side paths, and legalizing a chain spreads it out: the 33c7f09 tile lost
# 1.5 ns that way after its tree. Runs of three or more such buffers are
# therefore taken out after each round, which by itself took that tree from
# -1.063 to -0.541 ns and the placement from -0.356 to -0.317 ns.
proc repair_setup_rounds {{rounds 2}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_buffer_percent 3 \
            -sequence "unbuffer,sizeup,swap,buffer,clone,split"
        set chained [rebuffer_chains 3]
        puts "repair round $round: [llength $chained] chained rebuffer cells removed"
        if {[llength $chained]} { remove_buffers {*}$chained }
        detailed_placement
    }
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
    detailed_placement
    estimate_parasitics -placement
}

# Every rebuffer cell in a run of at least min_length rebuffer cells, each
# driving the next as its only load. remove_buffers with no argument strips
# every buffer, the clock tree included, so callers pass a non-empty list.
proc rebuffer_chains {min_length} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]]} { dict set members [$inst getName] $inst }
    }
    set chained {}
    dict for {name inst} $members {
        if {[rebuffer_driven $inst $members]} continue
        set run [list $name]
        set current $inst
        while {[set next [rebuffer_load $current $members]] ne ""} {
            set current $next
            lappend run [$current getName]
        }
        if {[llength $run] >= $min_length} { lappend chained {*}$run }
    }
    return $chained
}

proc rebuffer_driven {inst members} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [dict exists $members [[$other getInst] getName]]} { return 1 }
        }
    }
    return 0
}

proc rebuffer_load {inst members} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { lappend loads [$other getInst] }
        }
    }
    if {[llength $loads] == 1 && [dict exists $members [[lindex $loads 0] getName]]} { return [lindex $loads 0] }
    return ""
}

proc cell_area_um2 {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
    return $area
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Every cell and macro supply pin must sit on VDD or VSS, and each net must
# pass the grid's own connectivity check. Before placement only the grid's
# shapes are checked, since unplaced cells touch no rail yet.
proc check_supplies {stage {floorplanning 0}} {
    global build_dir
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$pin getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend open "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins off VDD and VSS, first [lrange $open 0 9]"
    }
    set option [expr {$floorplanning ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$option -error_file $build_dir/reports/${stage}_grid_$net.rpt
    }
}

# Macros lie inside the core, on the manufacturing grid, placed and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    set core [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
}

# Stitch scan flops into one chain for each start and scan_out port, by place:
# the flops are cut into as many bands as chains, south to north, and each
# band is walked west to east. A start is an input port or a hardened block's
# scan output (INSTANCE/PIN). No chain ends on a flop of no_end, because its Q
# would then reach a port in functional mode too. Each scan_out port moves to
# a net of its own, driven from the last flop through a buffer, and a tie left
# without loads is removed.
proc stitch_chains {flops inputs outputs {no_end {}}} {
    set block [ord::get_db_block]
    set chains [llength $inputs]
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set count [llength $placed]
    set buffer [[ord::get_db] findMaster sg13g2_buf_2]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set band [lsort -integer -index 1 [lrange $placed $first $last]]
        set end [llength $band]
        while {$end > 0 && [lsearch -exact $no_end [lindex $band $end-1 0]] >= 0} { incr end -1 }
        if {$end == 0} {
            error "scan: every flop of band $chain is barred from the chain's end"
        }
        set band [concat [lrange $band 0 $end-2] [lrange $band $end end] [lrange $band $end-1 $end-1]]
        set previous [chain_start [lindex $inputs $chain]]
        foreach entry $band {
            set inst [lindex $entry 0]
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "scan_[$inst getName]_q"]
            }
            set previous [$q getNet]
        }

        set port [$block findBTerm [lindex $outputs $chain]]
        set old [$port getNet]
        $port disconnect
        set net [odb::dbNet_create $block "scan_out_net_$chain"]
        $port connect $net
        set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        $driver setLocation {*}[[lindex $band end 0] getLocation]
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect $previous
        [$driver findITerm X] connect $net
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
        }
        lappend lengths [llength $band]
    }
    puts "scan: $chains chains of [lsort -integer -unique $lengths] flops"
}

proc chain_start {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        return [$port getNet]
    }
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 $split-1]]
    if {$inst eq "NULL" || [set pin [$inst findITerm [string range $name $split+1 end]]] eq "NULL"} {
        error "scan: no port or block pin $name"
    }
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create $block "scan_start_[llength [$block getNets]]"]
    }
    return [$pin getNet]
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc scan_ports {base} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$base\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
            lappend names [list $bit [$bterm getName]]
        }
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $names] { lappend ordered [lindex $entry 1] }
    if {![llength $ordered]} {
        error "scan: no ports $base\[*\]"
    }
    return $ordered
}

# Register clock pins at each corner: the count and the least, mean and
# greatest latency in ns, each midway between early and late arrival. With
# behind_pin set, the arrival at the port's one load is taken off, which
# holds the driving cell that sign-off puts at the port: from there on, the
# tile's registers see what the top gives them behind the pin.
proc check_outline_utilization {cell_area core_area limit} {
    set share [expr {$cell_area / $core_area}]
    if {$share > $limit} {
        error [format "floorplan: cells take %.1f%% of the held outline, over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
    }
    return [format "floorplan: held outline, cells take %.1f%% of its core" [expr {100 * $share}]]
}

proc clock_latencies {clock {behind_pin 0}} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set offsets {}
    if {$behind_pin} {
        set net [[ord::get_db_block] findNet $clock]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
            error "clock: the port $clock must drive exactly one pin"
        }
        set load [lindex [$net getITerms] 0]
        set name "[string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]"
        set offsets [dict get [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise] $clock]
    }
    set values {}
    dict for {pin corners} $latencies {
        dict for {corner time} $corners {
            if {[dict exists $offsets $corner]} {
                set time [expr {$time - [dict get $offsets $corner]}]
            }
            dict lappend values $corner [sta::time_sta_ui $time]
        }
    }
    if {![dict size $values]} {
        error "clock: $clock reaches no register"
    }
    set figures {}
    dict for {corner times} $values {
        set times [lsort -real $times]
        dict set figures $corner [list [llength $times] [lindex $times 0] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
    }
    return $figures
}

# Leaves of a clock whose earliest register leads the latest arrival by more
# than spread (ns, slow corner) get buffers in front of them, each adding
# about step, as long as the leaf's own latest register stays behind the
# latest. The latest is the clock's latest register unless given. The new
# buffers sit on the leaf and wait for legalization. Returns the number of
# leaves delayed and the latest arrival used.
proc delay_early_leaves {clock latest spread buffer step prefix} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set times_of_leaf {}
    set registers_latest 0.0
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        set time [sta::time_sta_ui [dict get $corners slow]]
        set registers_latest [expr {max($registers_latest, $time)}]
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        dict lappend times_of_leaf [$driver getInst] $time
    }
    if {$latest eq ""} {
        set latest $registers_latest
    }
    set delayed 0
    dict for {leaf times} $times_of_leaf {
        set earliest [tcl::mathfunc::min {*}$times]
        set count [expr {int(ceil(($latest - $earliest - $spread) / $step))}]
        while {$count > 0 && [tcl::mathfunc::max {*}$times] + $count * $step > $latest} {
            incr count -1
        }
        if {$count <= 0} continue
        lassign [$leaf getLocation] x y
        for {set stage 0} {$stage < $count} {incr stage} {
            insert_buffer -buffer_cell $buffer -load_pins [get_pins "[$leaf getName]/A"] \
                -location [list [expr {$x / $units}] [expr {$y / $units}]] \
                -buffer_name ${prefix}_${delayed}_$stage -net_name ${prefix}_${delayed}_$stage
        }
        incr delayed
    }
    return [list $delayed $latest]
}

# Slow arrival of a clock at the one pin that its port drives
proc clock_port_offset {clock} {
    set port_load [lindex [[[ord::get_db_block] findNet $clock] getITerms] 0]
    set port_pin [sta::find_pin "[string map {\\ {}} [[$port_load getInst] getName]]/[[$port_load getMTerm] getName]"]
    return [dict get [::clock_arrival::at_vertex [lindex [$port_pin vertices] 0] rise] $clock slow]
}

# Useful skew at a routed stage: a clock leaf whose registers capture a
# failing setup path gets buffers in front of it, when the paths that those
# registers launch have the slack to give. The delay covers the worst
# capture's shortfall plus margin, but leaves margin on every launch and
# keeps the leaf's registers at most latest_limit behind the clock pin
# (slow corner). Only leaves that drive register clock pins alone count.
# Hold is repaired afterwards. Returns the number of leaves delayed.
proc delay_capture_leaves {clock latest_limit buffer step prefix {margin 0.05}} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    sta::worst_slack_cmd max
    set offset [clock_port_offset $clock]
    set leaves {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set registers {}
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            # Leaves that reach a hard block are left alone: a tile's
            # registers lie the tile's own insertion behind its clock pin,
            # which latest would miss
            if {[[[$load getInst] getMaster] isBlock]} {
                set registers {}
                break
            }
            set pin [sta::find_pin "[string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]"]
            if {$pin eq "" || $pin eq "NULL" || ![get_property $pin is_register_clock]} {
                set registers {}
                break
            }
            lappend registers [list [$load getInst] $pin]
        }
        if {![llength $registers]} continue
        set capture 1e9
        set launch 1e9
        set latest 0.0
        foreach entry $registers {
            lassign $entry register clock_pin
            # A leaf of another clock (the top's ring_clk) is left alone
            set pin_arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
            if {![dict exists $pin_arrivals $clock]} {
                set capture 1e9
                break
            }
            set arrival [dict get $pin_arrivals $clock slow]
            set latest [expr {max($latest, [sta::time_sta_ui [expr {$arrival - $offset}]])}]
            foreach term [$register getITerms] {
                if {[[$term getMTerm] getSigType] in {POWER GROUND CLOCK} || [[$term getMTerm] getName] eq [get_property $clock_pin lib_pin_name]} continue
                set pin [sta::find_pin "[string map {\\ {}} [$register getName]]/[[$term getMTerm] getName]"]
                if {$pin eq "" || $pin eq "NULL"} continue
                set slack [get_property $pin slack_max]
                if {$slack eq "" || $slack eq "INF"} continue
                if {[$term isOutputSignal]} {
                    set launch [expr {min($launch, $slack)}]
                } else {
                    set capture [expr {min($capture, $slack)}]
                }
            }
        }
        if {$capture >= 0} continue
        # Enough whole steps to lift the capture slack to the margin, as
        # far as the leaf's own launch slack and the latest limit allow. A
        # floor of the smallest of the three left t17's last nine endpoints
        # (capture -0.079 ns, 0.129 ns wanted against a step of 0.13 ns)
        # with no buffer at all.
        set wanted [expr {int(ceil((-$capture + $margin) / $step - 1e-6))}]
        set room [expr {int(floor(min($launch - $margin, $latest_limit - $latest) / $step))}]
        set count [expr {min($wanted, $room)}]
        if {$count <= 0} continue
        dict set leaves $inst [list $count $capture $launch $latest]
    }
    set delayed 0
    dict for {leaf figures} $leaves {
        lassign $figures count capture launch latest
        puts [format "clock: %s: capture %.3f, launch %.3f, latest %.3f ns behind the pin, %d buffers" \
            [$leaf getName] $capture $launch $latest $count]
        lassign [$leaf getLocation] x y
        for {set stage 0} {$stage < $count} {incr stage} {
            insert_buffer -buffer_cell $buffer -load_pins [get_pins "[string map {\\ {}} [$leaf getName]]/A"] \
                -location [list [expr {$x / $units}] [expr {$y / $units}]] \
                -buffer_name ${prefix}_${delayed}_$stage -net_name ${prefix}_${delayed}_$stage
        }
        incr delayed
    }
    return $delayed
}

# Useful skew for single registers, where their leaf cannot move as a whole
# because its other registers launch paths without room. A register that
# captures a failing setup path at slow gets chain buffers in front of its
# own clock pin, as many as its launch slack and latest_limit allow.
# Returns the number of registers delayed.
proc delay_capture_registers {clock latest_limit buffer step prefix {margin 0.05}} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    sta::worst_slack_cmd max
    set offset [clock_port_offset $clock]
    set registers {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
        set end [sta::sta_to_db_pin [$path_end pin]]
        if {$end in {"" NULL}} continue
        set inst [$end getInst]
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        dict set registers $inst 1
    }
    set delayed 0
    foreach register [dict keys $registers] {
        set name [string map {\\ {}} [$register getName]]
        set capture 1e9
        set launch 1e9
        set clock_pin ""
        foreach term [$register getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [sta::find_pin "$name/[[$term getMTerm] getName]"]
            if {$pin eq "" || $pin eq "NULL"} continue
            if {[get_property $pin is_register_clock]} {
                set clock_pin $pin
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF"} continue
            if {[$term isOutputSignal]} {
                set launch [expr {min($launch, $slack)}]
            } else {
                set capture [expr {min($capture, $slack)}]
            }
        }
        if {$clock_pin eq "" || $capture >= 0} continue
        set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
        if {![dict exists $arrivals $clock]} continue
        set latest [sta::time_sta_ui [expr {[dict get $arrivals $clock slow] - $offset}]]
        set wanted [expr {int(ceil((-$capture + $margin) / $step - 1e-6))}]
        set room [expr {int(floor(min($launch - $margin, $latest_limit - $latest) / $step))}]
        set count [expr {min($wanted, $room)}]
        puts [format "clock: %s: capture %.3f, launch %.3f, %.3f ns behind the pin, %d of %d buffers" \
            $name $capture $launch $latest [expr {max($count, 0)}] $wanted]
        if {$count <= 0} continue
        lassign [$register getLocation] x y
        for {set stage 0} {$stage < $count} {incr stage} {
            insert_buffer -buffer_cell $buffer -load_pins $clock_pin \
                -location [list [expr {$x / $units}] [expr {$y / $units}]] \
                -buffer_name ${prefix}_${delayed}_$stage -net_name ${prefix}_${delayed}_$stage
        }
        incr delayed
    }
    return $delayed
}

proc report_clock_tree {stage} {
    global build_dir
    set report $build_dir/reports/${stage}_clock.rpt
    tee -quiet -file $report {report_clock_latency -scenes slow -digits 3}
    tee -quiet -append -file $report {report_clock_latency -scenes fast -digits 3}
    tee -quiet -append -file $report {report_clock_skew -setup -scenes slow -digits 3}
    tee -quiet -append -file $report {report_clock_skew -hold -scenes fast -digits 3}
    set channel [open $report a]
    foreach {behind_pin from} {0 "from the source" 1 "behind the clock pin"} {
        dict for {corner figures} [clock_latencies clk $behind_pin] {
            lassign $figures count low mean high
            puts $channel [format "%s: %d registers, latency %s %.3f min %.3f mean %.3f max, spread %.3f ns" \
                $corner $count $from $low $mean $high [expr {$high - $low}]]
        }
    }
    close $channel
    puts [exec cat $report]
}

# The tree must sit inside the plan's insertion window with its spread
# under the skew limit at the slow corner, and no clock net may drive more
# than 8 pins.
# The window counts from the clock pin, where the top delivers the clock.
proc check_clock_tree {window skew_limit} {
    lassign [dict get [clock_latencies clk 1] slow] count low mean high
    set faults {}
    if {$low < [lindex $window 0] || $high > [lindex $window 1]} {
        lappend faults [format "latency %.3f to %.3f ns lies outside %s" $low $high $window]
    }
    if {$high - $low > $skew_limit} {
        lappend faults [format "spread %.3f ns exceeds %.3f" [expr {$high - $low}] $skew_limit]
    }
    lassign [wide_clock_nets] widest wide
    puts "clock: $count registers, widest clock net drives $widest pins"
    set faults [concat $faults $wide]
    if {[llength $faults]} {
        error "clock: [join [lrange $faults 0 9] {; }]"
    }
}

# The most pins any clock net drives, and each net over 8. Antenna diodes
# are not counted as loads, as in check_fanout: antenna repair put 20 and 18
# diodes on two ring-clock leaves of the top (t6), which drive 5 and 7
# registers and buffers.
proc wide_clock_nets {} {
    set widest 0
    set wide {}
    set diodes 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set pins 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
                incr diodes
            } else {
                incr pins
            }
        }
        set loads [expr {$pins + [llength [$net getBTerms]] - 1}]
        if {$loads > 8} {
            lappend wide "[$net getName] drives $loads pins"
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts "clock: $diodes antenna diodes on clock nets, not counted as loads"
    return [list $widest $wide]
}

# The tree builder leaves the root net of a small gated branch unclustered:
# on the gated tile such nets drove 16 and 32 registers against the kit's
# fanout limit of 8. Each clock net over the limit gets its loads cut into
# groups of neighbours, by halving the longer side, and a buffer at the
# middle of each group.
proc split_wide_clock_nets {limit buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set added 0
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] || [[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
            lassign [[$pin getInst] getLocation] x y
            lappend loads [list $pin $x $y]
        }
        if {[llength $loads] + [llength [$net getBTerms]] - 1 <= $limit} continue
        foreach group [neighbour_groups $loads $limit] {
            set xs [lmap load $group { lindex $load 1 }]
            set ys [lmap load $group { lindex $load 2 }]
            set inst [odb::dbInst_create $block $master clk_split_buffer_$added]
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setPlacementStatus PLACED
            set branch [odb::dbNet_create $block clk_split_net_$added]
            $branch setSigType CLOCK
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $branch
            foreach load $group {
                set pin [lindex $load 0]
                $pin disconnect
                $pin connect $branch
            }
            incr added
        }
        lappend nets $net
    }
    puts "clock: $added buffers split clock nets over $limit loads"
    return $added
}

proc neighbour_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [neighbour_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [neighbour_groups [lrange $sorted $half end] $limit]]
}

# Global route on the level's layers and adjustments, which must leave no
# overflow
proc global_route_stage {stage} {
    global min_routing_layer max_routing_layer layer_adjustments clock_routing_layers
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    if {[info exists clock_routing_layers]} {
        set_routing_layers -clock $clock_routing_layers
    }
    dict for {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    tee -variable messages {global_route -congestion_iterations 30 -allow_congestion -verbose}
    check_overflow $messages $stage
}

# Global route must leave no overflow. Its final table ends with a Total
# line whose last field is the overflow; a run without that line fails too.
# On overflow the database keeps the router's congestion markers for the
# viewer, and the log gets where they lie.
proc check_overflow {messages stage} {
    global build_dir
    if {![regexp -line {^Total\s+.*\s(\d+)\s*$} $messages line overflow]} {
        error "routing: no overflow total in the global route's report"
    }
    if {$overflow > 0} {
        if {[catch {
            write_db $build_dir/${stage}_failed.odb
            report_congestion $build_dir/reports/${stage}_congestion.rpt
        } message]} {
            puts "routing: no congestion markers ($message)"
        }
        error "routing: global route overflows by $overflow tracks, see $build_dir/reports/${stage}_congestion.rpt"
    }
    puts "routing: global route without overflow"
}

# Congested edges by 100 um square and direction, worst first
proc report_congestion {report} {
    set block [ord::get_db_block]
    set category [$block findMarkerCategory "Global route"]
    if {$category eq "NULL"} {
        error "no marker category 'Global route'"
    }
    $category writeTR $report
    set squares {}
    foreach group [$category getMarkerCategories] {
        set direction [lindex [$group getName] 0]
        foreach marker [$group getMarkers] {
            set box [$marker getBBox]
            set x [expr {int([$box xMin] / [$block getDbUnitsPerMicron] / 100) * 100}]
            set y [expr {int([$box yMin] / [$block getDbUnitsPerMicron] / 100) * 100}]
            regexp {overflow:(-?\d+)} [$marker getComment] -> excess
            dict incr squares "$direction $x $y" $excess
        }
    }
    set ranked {}
    dict for {key excess} $squares { lappend ranked [list {*}$key $excess] }
    puts "routing: overflow by square (direction, x and y of its corner in um, tracks)"
    foreach entry [lrange [lsort -integer -decreasing -index 3 $ranked] 0 39] {
        puts "  $entry"
    }
}

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# The detailed router must end without violations. A failed database is kept
# beside the stage's name for the viewer.
proc check_router_violations {stage} {
    global build_dir
    set violations [drt::detailed_route_num_drvs]
    puts "routing: $violations violations after detailed route"
    if {$violations > 0} {
        write_db $build_dir/${stage}_failed.odb
        error "routing: $violations violations remain, see $build_dir/reports/${stage}_drc.rpt"
    }
}

# Each instance's master and origin and each net's pin count, to find what a
# repair changed
proc routing_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    }
    set nets {}
    foreach net [$block getNets] {
        dict set nets [$net getName] [llength [$net getITerms]]
    }
    return [list $cells $nets]
}

proc touched_nets {before} {
    lassign $before cells pins
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
        if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
            dict set touched $name $net
        }
    }
    set signal {}
    dict for {name net} $touched {
        if {[$net getSigType] ni {POWER GROUND}} { lappend signal $net }
    }
    return $signal
}

# Parasitics of a routed stage, written as its SPEF and read back. The
# database must be written first, since extraction drops the router's patches.
proc extract_stage {stage} {
    global build_dir rcx_rules
    define_process_corner -ext_model_index 0 $rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$stage.spef
    read_stage_parasitics $stage
}

# A nominal SPEF scaled as sign-off scales its own, by the unit of
# capacitance in the header, with resistance as extracted
proc write_scaled_spef {nominal scale scaled} {
    exec sed -e "1,20s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $scaled
    if {[exec head -20 $scaled | grep -c "^\\*C_UNIT $scale PF\$"] != 1} {
        error "parasitics: no unit of capacitance to scale in $nominal"
    }
}

# A stage's SPEF at each corner. stage.typical.spef is the nominal file.
proc read_stage_parasitics {stage} {
    global build_dir capacitance_scale
    set nominal $build_dir/$stage.spef
    file delete $build_dir/$stage.typical.spef
    file link -symbolic $build_dir/$stage.typical.spef [file tail $nominal]
    dict for {corner scale} $capacitance_scale {
        set scaled $build_dir/$stage.$corner.spef
        write_scaled_spef $nominal $scale $scaled
        read_spef -corner $corner $scaled
    }
}

# Antenna repair after detailed route. Each round reroutes the diodes' nets,
# so the check runs again. The margin also gives a diode to nets just under
# the limit, since a diode that legalization moves away may not cover its
# net. A database that still breaks the rule is kept for the viewer.
#
# From the third round on, the pins still in violation get a diode of their
# own in the nearest free space instead. On b21's top one scan input
# (broadcast_last into a bank controller's read_address flop, Metal2 ratio
# 223 against 200) kept its violation through five rounds: the repair's
# legalizer put each new diode 34 to 57 um down the same column, where the
# router joined it above Metal2, though gaps of 1.9 and 4.3 um lay 7 to 10
# um from the flop.
proc repair_antenna_rounds {stage router_options} {
    global build_dir antenna_diode
    set round 0
    while {[check_antennas -report_file [set report $build_dir/reports/${stage}_antenna_$round.rpt]] > 0} {
        if {[incr round] > 5} {
            write_db $build_dir/${stage}_failed.odb
            error "routing: antenna violations remain after five repair rounds"
        }
        if {$round >= 3} {
            place_diodes_at_pins [violated_antenna_pins $report]
        } else {
            repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
        }
        if {$stage eq "eco"} {
            clear_guide_congestion
        }
        detailed_route {*}$router_options
    }
}

# The pins that a check_antennas report marks VIOLATED, as {net inst pin}.
# A report that counts violations and yields no pin stops the flow.
proc violated_antenna_pins {report} {
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set pins {}
    set net ""
    set pin ""
    foreach line $lines {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst term]} {
            set pin [list $net $inst $term]
        } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "antenna: no violated pin read from $report"
    }
    return $pins
}

# A diode for each pin, in the free row space nearest the pin's cell, within
# 30 um; its net is routed again from the incremental global route.
proc place_diodes_at_pins {pins} {
    global antenna_diode
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_diode]
    set width [$master getWidth]
    set reach [expr {30 * [$block getDbUnitsPerMicron]}]
    global_route -start_incremental
    set placed 0
    foreach pin $pins {
        lassign $pin net_name inst_name term
        set inst [$block findInst $inst_name]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            error "antenna: $inst_name or $net_name not in the block"
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {[$box yMin]}]
        set near {}
        foreach other [$block getInsts] {
            set obox [$other getBBox]
            if {[$obox xMax] > $cx - $reach && [$obox xMin] < $cx + $reach && [$obox yMax] > $cy - $reach && [$obox yMin] < $cy + 2 * $reach} {
                lappend near [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
            }
        }
        foreach blockage [$block getBlockages] {
            set obox [$blockage getBBox]
            lappend near [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
        }
        set best {}
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            set y [$rbox yMin]
            if {abs($y - $cy) > $reach || [$rbox xMax] < $cx - $reach || [$rbox xMin] > $cx + $reach} continue
            set site [[$row getSite] getWidth]
            set low [expr {max([$rbox xMin], $cx - $reach)}]
            set high [expr {min([$rbox xMax], $cx + $reach)}]
            # Cells of the row inside the window, in x order
            set spans {}
            foreach obox $near {
                lassign $obox x0 y0 x1 y1
                if {$y0 < $y + [$rbox dy] && $y1 > $y && $x1 > $low && $x0 < $high} {
                    lappend spans [list $x0 $x1]
                }
            }
            set free $low
            foreach span [concat [lsort -integer -index 0 $spans] [list [list $high $high]]] {
                lassign $span start end
                # The gap [free, start), snapped to the row's sites
                set x [expr {[$rbox xMin] + (($free - [$rbox xMin] + $site - 1) / $site) * $site}]
                if {$x + $width <= $start} {
                    set right [expr {$start - $width - (($start - $width - [$rbox xMin]) % $site)}]
                    set at [expr {min(max($cx - $width / 2, $x), $right)}]
                    set at [expr {$at - (($at - [$rbox xMin]) % $site)}]
                    if {$at < $x} { set at $x }
                    set distance [expr {abs($at + $width / 2 - $cx) + abs($y - $cy)}]
                    if {![llength $best] || $distance < [lindex $best 0]} {
                        set best [list $distance $at $y [$row getOrient]]
                    }
                }
                set free [expr {max($free, $end)}]
            }
        }
        if {![llength $best]} {
            error "antenna: no free space for a diode within 30 um of $inst_name"
        }
        lassign $best distance x y orient
        set diode [odb::dbInst_create $block $master "ANTENNA_PIN_[incr placed]_[llength [$block getInsts]]"]
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus FIRM
        [$diode findITerm A] connect $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts [format "antenna: diode for %s/%s at %.1f um" $inst_name $term [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
    }
    global_route -end_incremental -allow_congestion
    global_connect
}

# The ECO's incremental global route allows congestion, and antenna repair
# then marks the guides of congested cells, which the detailed router
# refuses (DRT-0352): on p15 and t11 the ECO stopped so in its first antenna
# round, after the detailed route of the same guides had passed. The marks
# are taken off, and the router's own violations still stop the stage
# (check_router_violations).
proc clear_guide_congestion {} {
    set marked {}
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                lappend marked [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                    [$guide isConnectedToTerm] [$guide isJumper] $guide]
            }
        }
    }
    foreach entry $marked {
        lassign $entry net layer via_layer box to_term jumper guide
        odb::dbGuide_destroy $guide
        set new [odb::dbGuide_create $net $layer $via_layer $box 0]
        $new setIsConnectedToTerm $to_term
        $new setIsJumper $jumper
    }
    puts "routing: congestion marks taken off [llength $marked] guides"
}

# Detailed route and antenna repair
proc route_stage {} {
    global build_dir min_routing_layer max_routing_layer router_iterations
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set router_options [list -droute_end_iter $router_iterations -output_drc $build_dir/reports/route_drc.rpt -verbose 1]
    detailed_route {*}$router_options

    repair_antenna_rounds route $router_options

    check_router_violations route
    check_placement
    global_connect
    check_supplies route
    save_stage route
    extract_stage route
}

# A buffer move builds each net's tree from its global route, and the
# diodes that antenna repair adds after detailed routing have none, so the
# move stopped on them with RSZ-0074 (route found to 1 of 3 pins). Nets with
# a diode are left to sizing: they are held untouched while setup is
# repaired, and the list is returned for release.
proc protect_diode_nets {} {
    set protected {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} continue
        foreach pin [$net getITerms] {
            if {[[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                $net setDoNotTouch 1
                lappend protected $net
                break
            }
        }
    }
    puts "eco: [llength $protected] nets with antenna diodes held for setup repair"
    return $protected
}

# Legalize after an ECO's repair with every cell that the repair left alone
# locked, so that only new and resized cells move. On p15 a plain
# legalization moved cells all over the tile (18,502 um in all, up to
# 61.6 um), and with their nets the reroute grew to 6,363 nets, which
# congested it.
proc legalize_changed_cells {before} {
    set cells [lindex $before 0]
    set block [ord::get_db_block]
    set locked {}
    set changed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend changed $inst
        }
    }
    puts "eco: [llength $locked] unchanged cells held in place"
    set failed [catch {detailed_placement} message]
    # On p16's second round one resized flop found no room among the held
    # cells (DPL-0036). Legalizing with every cell free then moved cells
    # across the tile, and the reroute of their nets detoured a scan enable
    # net to 517 fF. So the held cells in the 20 um bins around each changed
    # cell are freed first, and all cells only if that fails too.
    if {$failed} {
        set released [release_near_cells $locked $changed 20.0]
        puts "eco: legalization with held cells failed ($message), again with $released held cells near the changed ones free"
        set failed [catch {detailed_placement} message]
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        puts "eco: legalization failed again ($message), with all cells free"
        detailed_placement
    }
}

# Frees the held cells that lie in a bin of size um, or a neighbouring one,
# of a changed cell. Returns their number.
proc release_near_cells {locked changed size} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set bins {}
    foreach inst $changed {
        lassign [$inst getLocation] x y
        set bx [expr {int($x / $units / $size)}]
        set by [expr {int($y / $units / $size)}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                dict set bins [expr {$bx + $dx}],[expr {$by + $dy}] 1
            }
        }
    }
    set released 0
    foreach inst $locked {
        lassign [$inst getLocation] x y
        if {[dict exists $bins [expr {int($x / $units / $size)}],[expr {int($y / $units / $size)}]]} {
            $inst setPlacementStatus PLACED
            incr released
        }
    }
    return $released
}

# Post-route repair against the extracted parasitics, with a level's own
# repair script after hold repair and its clock changes before any repair.
# A level that sets eco_design_margins gets slew and capacitance repair
# first, with those margins in percent. A second round starts from the
# first one's database and parasitics (from eco). Nets on a new, resized or
# moved cell lose their wires, since the old ones no longer meet its pins,
# and nothing is rerouted when repair changed nothing.
# Endpoints that hold repair leaves under margin at fast (RSZ-0064) get a
# delay cell in front of their data pin, where the pin's setup slack at slow
# has room for it. Returns the number of pins delayed.
proc delay_hold_endpoints {margin cell setup_room prefix} {
    set count 0
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
        set pin [$path_end pin]
        if {[$pin is_top_level_port]} continue
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup < $setup_room} {
            puts [format "hold: %s left, setup slack %.3f ns" [get_full_name $pin] $setup]
            continue
        }
        dict set pins [get_full_name $pin] 1
    }
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach name [dict keys $pins] {
        lassign [[[sta::sta_to_db_pin [sta::find_pin $name]] getInst] getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        incr count
    }
    puts "hold: $count endpoints got a delay cell"
    return $count
}

proc eco_stage {{repair {}} {clock {}} {from route}} {
    global build_dir min_routing_layer max_routing_layer router_iterations repair_setup_at_eco hold_delay_cells hold_margin
    read_stage_parasitics $from
    # The port budgets count from the register nearest the mean clock
    # arrival, which load_stage chose without wires.
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    if {[info exists ::clock_routing_layers]} {
        set_routing_layers -clock $::clock_routing_layers
    }
    set before [routing_snapshot]
    global_route -start_incremental
    uplevel #0 $clock
    # ECO_SKEW_ONLY=1 takes a round that moves clock leaves and repairs hold
    # alone: on t17 a fourth round's slew buffers and pin swaps read
    # +0.017 ns on their estimated wires and -0.117 ns once routed.
    set skew_only [expr {[info exists ::env(ECO_SKEW_ONLY)] && $::env(ECO_SKEW_ONLY)}]
    if {$skew_only} {
        puts "eco: clock leaves and hold only (ECO_SKEW_ONLY)"
    }
    if {[info exists ::eco_design_margins] && !$skew_only} {
        # A level may repair slew against a tighter limit of its own here
        # (eco_max_transition, ns), which is then handed back to the
        # Liberty's own limits: the design's limit counts only where it is
        # the tighter one.
        if {[info exists ::eco_max_transition]} {
            set_max_transition $::eco_max_transition [current_design]
        }
        # A level may also keep its weakest buffers out of this repair
        # (eco_design_dont_use), whose new wires are only estimated here.
        if {[info exists ::eco_design_dont_use]} {
            set_dont_use $::eco_design_dont_use
        }
        repair_design -slew_margin [dict get $::eco_design_margins slew] -cap_margin [dict get $::eco_design_margins cap]
        if {[info exists ::eco_design_dont_use]} {
            unset_dont_use $::eco_design_dont_use
        }
        if {[info exists ::eco_max_transition]} {
            set_max_transition 100 [current_design]
        }
    }
    if {$repair_setup_at_eco && !$skew_only} {
        # Sizing first with every net free, then buffering with the diode
        # nets held. Held nets also keep their drivers' sizes: on t12 a
        # buf_1 that slew repair had put on 183 fF of a scan net stayed so
        # and set sign-off's worst setup path (-0.798 ns).
        set sequence [split [expr {[info exists ::eco_setup_sequence] ? $::eco_setup_sequence : "sizeup,swap,buffer"}] ,]
        set sizing [lsearch -all -inline -not -exact $sequence buffer]
        if {[llength $sizing]} {
            repair_timing -setup -setup_margin 0.0 -max_passes 4 -sequence [join $sizing ,]
        }
        if {"buffer" in $sequence} {
            set protected [protect_diode_nets]
            repair_timing -setup -setup_margin 0.0 -max_passes 4 -sequence buffer
            foreach net $protected { $net setDoNotTouch 0 }
        }
    }
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin
    uplevel #0 $repair
    set_dont_use $hold_delay_cells
    legalize_changed_cells $before

    set touched [touched_nets $before]
    puts "eco: [llength $touched] nets to reroute"
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # On p15 the incremental route of 6,363 touched nets stopped on GRT-0232
    # (congestion too high) with the tile routed around them. The detailed
    # router settles such local overflow, and its violations stop the stage.
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/eco_congestion.rpt
    if {[llength $touched]} {
        set router_options [list -droute_end_iter $router_iterations -output_drc $build_dir/reports/eco_drc.rpt -verbose 1]
        detailed_route {*}$router_options
        repair_antenna_rounds eco $router_options
        check_router_violations eco
    }
    check_placement
    global_connect
    check_supplies eco
    save_stage eco
    extract_stage eco
}

# Drivers of the pins that are still over their slew or capacitance limit,
# where they are buffers or inverters, go one size up. repair_design judges
# a net by its own wire estimate, so it left an SRAM data pin of t12 at
# 0.668 ns against 0.595 ns in three rounds, behind a buf_1 whose 200 um
# wire had been extracted at 75 fF. Returns the number of cells resized.
proc upsize_over_limit_drivers {} {
    set resized {}
    foreach corner {slow fast} {
        tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -violators -digits 3 -scenes $corner]
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                set cell_name [get_full_name $cell]
                if {$cell_name in $resized} continue
                if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [get_property $cell ref_name] -> kind size]} continue
                set larger [lsearch -inline -integer -sorted -bisect {1 2 4 8 16} [expr {$size * 2}]]
                if {$larger eq "" || $larger <= $size} continue
                replace_cell $cell_name sg13g2_${kind}_$larger
                lappend resized $cell_name
            }
        }
    }
    puts "eco: [llength $resized] drivers one size up for slew or capacitance"
    return [llength $resized]
}

# No pin over its slew or capacitance limit at either corner. Fanout is left
# to check_fanout, which does not count antenna diodes.
# Output limits that the timer leaves out. The kit's SRAM views give
# max_capacitance on each output bus (A_DOUT and B_DOUT, 0.064 pF at slow),
# not on its pins, and OpenSTA applies none of it, while sign-off does: on
# t15 an A_DOUT pin drove 64.65 fF, 212 um of wire to its read register,
# which the flow's check passed. Returns {master {bus limit ...} ...} from
# each macro's Liberty at the given corner.
proc macro_bus_cap_limits {corner} {
    global macro_names
    set limits {}
    foreach name $macro_names {
        set views [macro_views $name]
        if {![dict exists $views $corner]} continue
        set channel [open [dict get $views $corner]]
        set text [read $channel]
        close $channel
        foreach {-> bus body} [regexp -all -inline {bus\(\s*(\w+)\s*\)\s*\{([^\{\}]*)} $text] {
            if {[regexp {direction\s*:\s*output} $body] && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $body -> limit]} {
                dict set limits $name $bus $limit
            }
        }
    }
    return $limits
}

# Macro output pins whose net is over that limit at slow, as {pin cap limit}
# with the capacitances in pF
proc macro_output_overloads {} {
    set over {}
    set limits [macro_bus_cap_limits slow]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $limits $master]} continue
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal] || [set net [$pin getNet]] eq "NULL"} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            regexp {^([^\[]+)} [[$pin getMTerm] getName] -> bus
            if {![dict exists $limits $master $bus]} continue
            set limit [dict get $limits $master $bus]
            set name [string map {\\ {}} [$net getName]]
            tee -quiet -variable text [list report_net -digits 5 -scene slow $name]
            if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
                error "electrical: no capacitance read for $name"
            }
            if {$high > $limit} {
                lappend over [list $pin $high $limit]
            }
        }
    }
    return $over
}

proc check_electrical {stage} {
    global build_dir
    set report $build_dir/reports/${stage}_electrical.rpt
    set over {}
    foreach corner {slow fast} {
        tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -violators -digits 3 -scenes $corner]
        set channel [open $report [expr {$corner eq "slow" ? "w" : "a"}]]
        puts $channel "$corner corner\n$text"
        close $channel
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
                lappend over "$pin $slack ($corner)"
            } elseif {[regexp {VIOLATED} $line]} {
                error "electrical: unread line in $report: $line"
            }
        }
    }
    foreach item [macro_output_overloads] {
        lassign $item pin cap limit
        lappend over [format "%s/%s %.3f (slow, bus limit %.3f pF)" [[$pin getInst] getName] [[$pin getMTerm] getName] [expr {$limit - $cap}] $limit]
    }
    if {[llength $over]} {
        error "electrical: [llength $over] pins over their slew or capacitance limit, first [join [lrange $over 0 4] {, }]"
    }
    puts "electrical: no pin over its slew or capacitance limit"
}

# Fill, final checks, and the final database, netlists, DEF and SPEF. Plain
# fill only: the kit's decap cells break M1.b when placed after routing.
proc finish_stage {} {
    global build_dir filler_cells
    filler_placement $filler_cells
    check_placement
    global_connect
    check_supplies final

    if {![design_is_routed]} {
        error "routing: the final database has unrouted nets"
    }
    if {[check_antennas -report_file $build_dir/reports/final_antenna.rpt] > 0} {
        error "routing: antenna violations in the final database"
    }

    write_db $build_dir/final.odb
    write_verilog $build_dir/final.v
    write_verilog -include_pwr_gnd $build_dir/final_pg.v
    write_def $build_dir/final.def
    extract_stage final
}
