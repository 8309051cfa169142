# Floorplan and scan check of a placed database against the flow's settings
# openroad -no_init -exit scripts/check_floorplan.tcl, with LEVEL (qrd_tile or
# qrd_top) and DATABASE in the environment. Prints one line a check and exits
# non-zero if any fails.

set level $::env(LEVEL)
source flow/$level/setup.tcl
read_db $::env(DATABASE)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    global units
    return [expr {$value / $units}]
}

# Pins: edge, layer and centre of each signal pin
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set edge inside
            if {[$box xMin] <= [$die xMin]} { set edge west }
            if {[$box xMax] >= [$die xMax]} { set edge east }
            if {[$box yMin] <= [$die yMin]} { set edge south }
            if {[$box yMax] >= [$die yMax]} { set edge north }
            dict set pins [$bterm getName] [list $edge [[$box getTechLayer] getName] $x $y]
        }
    }
}

proc pins_matching {pattern} {
    global pins
    return [lsort -dictionary [lsearch -all -inline -glob [dict keys $pins] $pattern]]
}

proc check_side {patterns edge} {
    global pins
    set wrong {}
    set count 0
    foreach pattern $patterns {
        foreach name [pins_matching $pattern] {
            incr count
            if {[lindex [dict get $pins $name] 0] ne $edge} { lappend wrong $name }
        }
    }
    verdict "pins $edge" [expr {$count > 0 && ![llength $wrong]}] "$count pins of [join $patterns { }], [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

proc placed_area {} {
    global block
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# Layers: no signal pin and no supply shape above the level's top layer
proc check_layers {top_layer supply_layers} {
    global block pins
    set tech [ord::get_db_tech]
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    set high {}
    dict for {name pin} $pins {
        if {[[$tech findLayer [lindex $pin 1]] getRoutingLevel] > $limit} { lappend high $name }
    }
    verdict "pin layers" [expr {![llength $high]}] "signal pins up to $top_layer, [llength $high] above"
    set supply {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] { lappend supply [[$box getTechLayer] getName] }
            }
        }
    }
    set supply [lsort -unique $supply]
    verdict "supply pin layers" [expr {[llength $supply] && [lsort $supply] eq [lsort $supply_layers]}] "supply pins on [join $supply { }], wanted [join $supply_layers { }]"
}

# Chains: from each scan_in bit through SCD and Q to the same bit of scan_out.
# Repair may have put buffers on any link, so each link is followed through
# them, and a hardened block's scan_in bit is followed out of its scan_out bit.
proc reach {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            set name [[$pin getMTerm] getName]
            if {$name eq "SCD" && [string match sg13g2_sdf* $master]} { lappend flops $inst }
            if {$name eq "A" && [string match sg13g2_buf* $master]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $name -> bit]} {
                set out [[$inst findITerm "scan_out\[$bit\]"] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
    }
    return [list $flops $ports]
}

proc check_chains {{no_end {}}} {
    global block
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
    }
    set lengths {}
    set broken {}
    set barred {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
        set net [$bterm getNet]
        set length 0
        set end ""
        set last ""
        while {$net ne "NULL" && $length <= [dict size $flops]} {
            lassign [reach $net] next ports
            if {[llength $next] == 1} {
                set inst [lindex $next 0]
                dict incr flops [$inst getName]
                incr length
                set last [$inst getName]
                set net [[$inst findITerm Q] getNet]
            } else {
                if {[llength $next] > 1} { lappend broken "scan_in\[$bit\] forks" }
                set end $ports
                set net "NULL"
            }
        }
        set others [lsearch -all -inline -regexp $end {^scan_out\[}]
        if {$others ne [list "scan_out\[$bit\]"]} { lappend broken "scan_in\[$bit\] ends at '[join $end ,]'" }
        foreach pattern $no_end {
            if {[regexp $pattern $last]} { lappend barred $last }
        }
        lappend lengths $length
    }
    set orphans 0
    set repeated 0
    dict for {name hits} $flops {
        if {$hits == 0} { incr orphans }
        if {$hits > 1} { incr repeated }
    }
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
    verdict "chains" [expr {[llength $lengths] == 16 && ![llength $broken]}] "[llength $lengths] chains, [llength $broken] broken [lrange $broken 0 3]"
    verdict "chain coverage" [expr {[dict size $flops] > 0 && $orphans == 0 && $repeated == 0}] "[dict size $flops] scan flops, $orphans on no chain, $repeated on two"
    if {[llength $no_end]} {
        verdict "chain ends" [expr {![llength $barred]}] "[llength $barred] chains end on a synchronizer stage [lrange $barred 0 3]"
    }
    verdict "chain balance" [expr {$spread >= 0 && $spread <= 1 && [tcl::mathfunc::min {*}$lengths] > 0}] "lengths [lsort -integer -unique $lengths]"
    set plain 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { incr plain }
    }
    verdict "scan flops" [expr {$plain == 0}] "$plain plain flops left"
}

set cell_area [placed_area]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
set placed [expr {$cell_area / ($core_area - $macro_area)}]

if {$level eq "qrd_tile"} {
    # Outline and utilization
    set ratio [expr {$die_height / $die_width}]
    verdict "aspect" [expr {abs($ratio - 2.0) <= 0.2}] "height over width [format %.2f $ratio], plan 2.0"
    verdict "width" [expr {$die_width >= $min_width}] "[format %.2f $die_width] um, at least [format %.2f $min_width] for the factor pair and corridor"
    verdict "target utilization" [expr {$utilization == 0.62}] "flow setting $utilization, plan 0.62"
    verdict "placed utilization" [expr {$placed >= 0.55 && $placed <= 0.78}] "[format %.3f $placed] after repair, 0.55 to 0.78 routes"
    verdict "keep-outs" [expr {[llength [$block getBlockages]] == 0 && [llength [$block getObstructions]] == 0}] "no placement blockage or obstruction in the tile"

    # Pin sides and matching tracks
    check_side {eastward_in_* westward_out_* scan_in*} west
    check_side {eastward_out_* westward_in_* scan_out*} east
    check_side {factor_* broadcast_* rst_n tile_index* scan_en test_mode} south
    check_side {clk} north
    set mismatched {}
    foreach {from to} {eastward_in_ eastward_out_ westward_out_ westward_in_ scan_in scan_out} {
        foreach name [pins_matching ${from}*] {
            set partner $to[string range $name [string length $from] end]
            if {![dict exists $pins $partner] || abs([lindex [dict get $pins $name] 3] - [lindex [dict get $pins $partner] 3]) > 0.001
                || [lindex [dict get $pins $name] 1] ne [lindex [dict get $pins $partner] 1]} {
                lappend mismatched $name
            }
        }
    }
    verdict "matching tracks" [expr {![llength $mismatched]}] "[llength $mismatched] west pins without an east partner on the same track [lrange $mismatched 0 4]"
    set clock_x [lindex [dict get $pins clk] 2]
    verdict "clock pin" [expr {abs($clock_x - $die_width / 2) <= 1.0}] "clk at x [format %.2f $clock_x] of [format %.2f $die_width]"

    check_layers $max_routing_layer Metal5
    verdict "routing layers" [expr {$min_routing_layer eq "Metal2" && $max_routing_layer eq "Metal5"}] "flow routes $min_routing_layer to $max_routing_layer, plan Metal1 to Metal5"
    check_chains
} else {
    # Outline
    set ratio [expr {$die_width / $die_height}]
    verdict "aspect" [expr {abs($ratio - 2.0) <= 0.3}] "width over height [format %.2f $ratio], plan 2.0"
    verdict "placed utilization" [expr {$placed <= 0.75}] "[format %.3f $placed] of the core outside macros"

    # Macros: tile row abutted after the west end channel, factor pairs under each tile
    set tiles {}
    set memories {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "qrd_tile"} {
            regexp $tile_index_pattern [$inst getName] -> index
            dict set tiles $index $inst
        } elseif {$master eq $factor_memory} {
            regexp $tile_index_pattern [$inst getName] -> index
            regexp $factor_half_pattern [$inst getName] -> half
            dict set memories $index $half $inst
        }
    }
    set faults {}
    set tile_width 0
    dict for {index tile} $tiles {
        set box [$tile getBBox]
        set tile_width [um [$box getDX]]
        if {[$tile getOrient] ne "R0"} { lappend faults "tile $index is [$tile getOrient]" }
        if {abs([um [$box xMin]] - [um [$core xMin]] - $row_end_channel - $index * $tile_width) > 0.001} { lappend faults "tile $index not abutted in order" }
        if {abs([um [$box yMax]] - ($die_height - $north_strip)) > $row_height} { lappend faults "tile $index not below the north strip" }
        set i [dict get $memories $index i]
        set q [dict get $memories $index q]
        if {[$i getOrient] ne "R0" || [$q getOrient] ne "MX"} { lappend faults "factor pair $index is [$i getOrient]/[$q getOrient]" }
        if {[[$i getBBox] xMin] != [$box xMin] || [[$q getBBox] xMin] != [$box xMin]} { lappend faults "factor pair $index not flush to the tile's west side" }
        if {abs([um [expr {[$box yMin] - [[$i getBBox] yMax]}]] - $routing_channel) > 0.001} { lappend faults "routing channel under tile $index" }
        if {abs([um [expr {[[$i getBBox] yMin] - [[$q getBBox] yMax]}]] - $bank_channel) > 0.001} { lappend faults "bank channel of pair $index" }
        if {[um [expr {[$box xMax] - [[$i getBBox] xMax]}]] < 50.0} { lappend faults "corridor east of pair $index under 50 um" }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $window_memory && [$inst getOrient] ne "MX"} { lappend faults "[$inst getName] is [$inst getOrient]" }
    }
    verdict "macros" [expr {[dict size $tiles] > 0 && ![llength $faults]}] "[dict size $tiles] tiles, [llength $faults] faults [lrange $faults 0 3]"

    # Keep-outs: the routing channel and the memory halos hold no cell
    set blocked {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend blocked [[$blockage getBBox] xMin] [[$blockage getBBox] yMin] [[$blockage getBBox] xMax] [[$blockage getBBox] yMax] }
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach {x0 y0 x1 y1} $blocked {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { incr intruders; break }
        }
    }
    verdict "keep-outs" [expr {[llength $blocked] >= 4 && $intruders == 0}] "[expr {[llength $blocked] / 4}] hard blockages, $intruders cells inside them"

    check_side {snap_*} west
    check_side {sig_* cancel_* weight_*} east
    check_side {clk ring_clk rst_n ring_rst_n ring_in_* ring_out_*} north
    check_side {scan_in*} west
    check_side {scan_en scan_out* test_mode} south
    set west_tile [dict get $tiles [lindex [lsort -integer [dict keys $tiles]] 0]]
    set astray {}
    foreach name [pins_matching scan_in*] {
        set box [[$west_tile findITerm $name] getBBox]
        if {abs([lindex [dict get $pins $name] 3] - [um [expr {([$box yMin] + [$box yMax]) / 2}]]) > 0.001} { lappend astray $name }
    }
    verdict "scan_in tracks" [expr {![llength $astray]}] "[llength $astray] scan_in pins off the west tile's scan_in track [lrange $astray 0 4]"
    check_layers TopMetal2 {TopMetal1 TopMetal2}
    check_chains $synchronizer_stages
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
