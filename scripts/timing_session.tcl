# One corner and mode of the top with its tiles, flat or by the tiles' models (SESSION_* from scripts/check_hierarchy.py)

proc setting {name {default ""}} {
    if {[info exists ::env(SESSION_$name)]} { return $::env(SESSION_$name) }
    if {$default ne ""} { return $default }
    error "session: SESSION_$name is not set"
}

set corner [setting CORNER]
set out [setting OUT]
set top [setting TOP]
set tile [setting TILE]
set view [setting VIEW]
set clock [setting CLOCK clk]
set memories [setting MEMORIES " "]
file mkdir $out

# Libraries of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set suffixes {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
    typical {stdcell typ_1p20V_25C sram typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $suffixes $corner]} {
    error "session: no corner $corner"
}
# Cells from the flow's copy of the kit's Liberty, which sign-off reads
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $suffixes $corner stdcell].lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_[dict get $suffixes $corner sram].lib
}
if {$view eq "model"} {
    read_liberty [setting TILE_LIB]
}

# Netlists
read_verilog [setting TOP_NETLIST]
if {$view eq "flat"} {
    read_verilog [setting TILE_NETLIST]
}
link_design $top

set tiles {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $tile} { lappend tiles $inst }
}
if {![llength $tiles]} {
    error "session: $top has no instance of $tile"
}

set start [clock seconds]
proc progress {step} {
    puts "session: $step after [expr {[clock seconds] - $::start}] s"
}
progress linked

# Parasitics
read_spef [setting TOP_SPEF]
if {$view eq "flat"} {
    foreach inst $tiles {
        read_spef -path [get_full_name $inst] [setting TILE_SPEF]
    }
}
progress "parasitics read"

# Constraints, with clocks propagated through the built trees
# Port budgets count from the mean arrival at the top's own registers, and
# the timer would take that mean over the tiles' registers here. Port paths
# are left to the top's own run, so only paths between registers and
# memories count in this session. The SDC is read as before the tree, which
# gives port delays the bare clock and skips measuring the mean (two passes
# over every register of the flat design).
set ::clock_tree_built 0
sta::redirect_string_begin
read_sdc [setting SDC]
set messages [sta::redirect_string_end]
puts $messages
if {[regexp -line {^.*(not found|matches nothing|no .* matched).*$} $messages line]} {
    error "session: constraints: $line"
}
set_propagated_clock [all_clocks]
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
progress "constraints read"

# Parasitics must cover every driver that has a load. Outputs left open,
# such as the clock tree's dummy loads and unread memory outputs, have no
# wires to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $out/annotation.rpt w]
puts $channel $annotation
close $channel
file delete $out/summary.txt
proc record {line} {
    set channel [open $::out/summary.txt a]
    puts $channel $line
    close $channel
}

proc driver_loads {driver} {
    set net [$driver net]
    if {$net eq "NULL" || $net eq ""} { return {} }
    set iterator [$net connected_pin_iterator]
    set loads {}
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other eq $driver || [$other is_hierarchical]} continue
        set direction [get_property $other direction]
        if {[$other is_top_level_port] ? $direction eq "output" : $direction eq "input"} {
            lappend loads [expr {[$other is_top_level_port] ? "" : [get_full_name $other]}]
        }
    }
    $iterator finish
    return $loads
}

proc loaded {driver} {
    return [expr {[llength [driver_loads $driver]] > 0}]
}

# The report lists each driver on a line indented by one space; in the
# partial section, each driver's unannotated loads follow, indented by two.
# A driver in one tile whose missing loads all sit in other tiles is a chain
# pin abutted to its neighbour's: the top has no wire there to extract, so
# it is counted apart as abutted. With the tiles as models such a net has no
# parasitics at all and is listed as unannotated. Any other missing load
# counts as unannotated or partial.
proc tile_of {name} {
    if {[regexp {^(g_tile\\?\[\d+\\?\])\.} $name -> tile]} { return [string map {\\ {}} $tile] }
    return ""
}
proc close_driver {} {
    global kind driver_name driver_loads counts abutted
    if {$driver_name eq ""} return
    set driver [sta::find_pin $driver_name]
    if {$driver eq "NULL" || $driver eq ""} { error "session: no pin $driver_name from the annotation report" }
    set class $kind
    if {$kind eq "unannotated"} { set driver_loads [driver_loads $driver] }
    if {$kind eq "partial" && ![llength $driver_loads]} { error "session: partial driver $driver_name lists no load" }
    if {[llength $driver_loads]} {
        set home [tile_of $driver_name]
        set across [expr {$home ne ""}]
        foreach load $driver_loads {
            set there [tile_of $load]
            if {$there eq "" || $there eq $home} { set across 0 }
        }
        if {$across} {
            set class abutted
            lappend abutted $driver
        }
    }
    if {$class ne "abutted" && ![loaded $driver]} { set class ${kind}_open }
    incr counts($class)
    set driver_name ""
    set driver_loads {}
}
set kind ""
set driver_name ""
set driver_loads {}
set counts(abutted) 0
set abutted {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count heading]} {
        close_driver
        set kind [expr {$heading eq "unannotated" ? "unannotated" : "partial"}]
        set counts($kind) 0
        set counts(${kind}_open) 0
        set listed($kind) $count
        set drivers($kind) 0
    } elseif {[string trim $line] ne ""} {
        if {$kind eq ""} { error "session: unparsed annotation line '$line'" }
        set name [string map {\\\[ \[ \\\] \]} [string trim $line]]
        if {[regexp {^ [^ ]} $line]} {
            close_driver
            set driver_name $name
            incr drivers($kind)
        } elseif {$kind eq "partial" && [regexp {^  [^ ]} $line]} {
            if {$driver_name eq ""} { error "session: load before any driver: '$line'" }
            lappend driver_loads $name
        } else {
            error "session: unparsed annotation line '$line'"
        }
    }
}
close_driver
foreach kind {unannotated partial} {
    if {![info exists counts($kind)]} {
        error "session: no '$kind' line in the parasitic annotation report"
    }
    if {$drivers($kind) != $listed($kind)} {
        error "session: the annotation report lists $drivers($kind) $kind drivers of $listed($kind)"
    }
    record "${kind}_drivers $counts($kind)"
    record "${kind}_open_drivers $counts(${kind}_open)"
}
record "abutted_drivers $counts(abutted)"

# Capacitance in pF of the net on each port of a SPEF file, by port name.
# A port that no net lists as *P is left out. The name map of a tile holds
# every net and instance, so only the entries that a port or a port net
# needs are kept, read in a second pass over the map.
proc spef_port_caps {path} {
    # Bytes, not text, as the file is plain ASCII and this reads a third faster
    set channel [open $path]
    fconfigure $channel -translation binary
    set section ""
    set scale ""
    set found {}
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set section D_NET
            set net [split $line]
        } elseif {$section eq "D_NET"} {
            if {[string match {\*P *} $line]} { lappend found [lindex [split $line] 1] $net }
        } elseif {[regexp {^\*([A-Z_]+)} $line -> section]} {
            if {$section eq "NAME_MAP"} {
                set map [tell $channel]
            } elseif {$section eq "PORTS"} {
                set ports {}
            } elseif {$section eq "C_UNIT"} {
                if {![regexp {^\*C_UNIT +(\S+) +(PF|FF) *$} $line -> value unit] || ![string is double -strict $value]} {
                    error "session: $path: unparsed line '$line'"
                }
                set scale [expr {$unit eq "PF" ? $value : $value * 1e-3}]
            }
        } elseif {[string trim $line] eq "" || [string match //* $line]} {
            continue
        } elseif {$section eq "NAME_MAP"} {
            if {![regexp {^\*\d+ +\S+} $line]} { error "session: $path: unparsed line '$line'" }
        } elseif {$section eq "PORTS"} {
            if {![regexp {^(\S+) +[IOB]( |$)} $line -> port]} { error "session: $path: unparsed line '$line'" }
            lappend ports $port
        }
    }
    if {$scale eq ""} { error "session: $path has no *C_UNIT line" }
    if {![info exists ports]} { error "session: $path has no *PORTS section" }

    foreach token [concat $ports {*}[lmap {port net} $found {list $port [lindex $net 1]}]] {
        if {[string match {\*[0-9]*} $token]} { set names($token) "" }
    }
    if {[array size names] && [info exists map]} {
        seek $channel $map
        while {[gets $channel line] >= 0 && ![regexp {^\*[A-Z]} $line]} {
            if {[regexp {^(\*\d+) +(\S+)} $line -> index name] && [info exists names($index)]} { set names($index) $name }
        }
    }
    close $channel
    foreach {index name} [array get names] {
        if {$name eq ""} { error "session: $path: $index is not in the name map" }
    }

    set listed {}
    foreach port $ports {
        if {[info exists names($port)]} { set port $names($port) }
        dict set listed [regsub -all {\\(.)} $port {\1}] 1
    }
    set caps {}
    foreach {port net} $found {
        if {[info exists names($port)]} { set port $names($port) }
        set port [regsub -all {\\(.)} $port {\1}]
        lassign $net - name cap
        if {[info exists names($name)]} { set name $names($name) }
        if {![dict exists $listed $port]} { error "session: $path: port $port of net $name is not in *PORTS" }
        if {![string is double -strict $cap]} { error "session: $path: net $name has capacitance '$cap'" }
        if {[dict exists $caps $port]} { error "session: $path: port $port is on two nets" }
        dict set caps $port [expr {$cap * $scale}]
    }
    return $caps
}

proc inside_pins {pin} {
    set net [sta::find_net [get_full_name $pin]]
    if {$net eq "NULL" || $net eq ""} { return {} }
    set pins {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_hierarchical]} { lappend pins $other }
    }
    $iterator finish
    return $pins
}

# An abutted net has no top wire, and the timer leaves the far tile's port
# net out of the driver's load. Such a net gets the wire of the port nets of
# all its tile pins as one lumped load instead, since set_load on a net
# takes precedence over its parasitics.
if {$view eq "flat"} {
    if {[llength $abutted]} { set port_caps [spef_port_caps [setting TILE_SPEF]] }
    foreach driver $abutted {
        set load 0.0
        set iterator [[$driver net] connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![$pin is_hierarchical] || [get_property [$pin instance] ref_name] ne $tile} continue
            set port [$pin port_name]
            if {[dict exists $port_caps $port]} {
                set load [expr {$load + [dict get $port_caps $port]}]
            } elseif {[llength [inside_pins $pin]]} {
                error "session: abutted pin [get_full_name $pin] of [get_full_name [$pin net]] has no port net"
            }
        }
        $iterator finish
        set_load [sta::capacitance_sta_ui [expr {$load * 1e-12}]] [$driver net]
    }
    record "abutted_nets_lumped [llength $abutted]"
    progress "abutted nets lumped"
}

# Worst and total negative slack
foreach {side name} {max setup min hold} {
    record [format "%s_wns_ns %.4f" $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    record [format "%s_tns_ns %.4f" $name [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
progress "slack found"
record "tiles [llength $tiles]"
record "view $view"
record "corner $corner"
report_checks -path_delay max -group_path_count 5 -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold.rpt

# Worst slack through each tile pin, taken on the far side of the pin: an
# input at its loads in the tile (the model's own pin), an output at its
# loads outside the tile. An input's loads come from the net that bears the
# port's name inside the tile, since the flat net can enter the same tile
# again through an output (the chain's loop at the east end of the row).
proc far_loads {pin inside} {
    if {$inside} {
        set net [sta::find_net [get_full_name $pin]]
        if {$net eq "NULL" || $net eq ""} { return {} }
        set iterator [$net pin_iterator]
    } else {
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} { return {} }
        set iterator [$net connected_pin_iterator]
    }
    set prefix "[get_full_name [$pin instance]]/"
    set loads {}
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_hierarchical] || [$other is_top_level_port]} continue
        if {[get_property $other direction] ne "input"} continue
        set within [string equal -length [string length $prefix] $prefix [get_full_name $other]]
        if {$within == $inside} { lappend loads $other }
    }
    $iterator finish
    return $loads
}

proc worst {pins property} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} { lappend values $value }
    }
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "INF"}]
}

progress "paths reported"

# Slack inside the design needs a second pass over all of it, as long as the
# first at full size, so the tile pin table is written only when asked for.
if {[setting PORTS 0]} {
    set channel [open $out/ports.tsv w]
    puts $channel "pin\tdirection\tloads\tsetup_slack_ns\thold_slack_ns"
    foreach inst $tiles {
        foreach pin [get_pins -of_objects $inst] {
            set direction [get_property $pin direction]
            if {$direction eq "input" && $view eq "model"} {
                set loads [list $pin]
            } else {
                set loads [far_loads $pin [expr {$direction eq "input"}]]
            }
            puts $channel [join [list [get_full_name $pin] $direction [llength $loads] [worst $loads slack_max] [worst $loads slack_min]] "\t"]
        }
    }
    close $channel
    progress "tile pins reported"
}

# Clock arrival, midway between early and late, at each register of the
# clock and at each tile's clock pin (its first loads inside the tile)
if {$view eq "flat"} {
    set channel [open $out/clock.tsv w]
    puts $channel "kind\tpin\tearly_ns\tlate_ns"
    set clock_object [get_clocks $clock]
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[get_property [$pin instance] ref_name] in $memories} continue
        puts $channel [join [list register [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
    }
    foreach inst $tiles {
        set pin [sta::find_pin "[get_full_name $inst]/$clock"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "session: [get_full_name $inst] has no pin $clock"
        }
        set loads [far_loads $pin 1]
        if {![llength $loads]} {
            error "session: [get_full_name $pin] reaches nothing inside the tile"
        }
        set early {}
        set late {}
        foreach load $loads {
            lappend early [get_property $load arrival_min_rise]
            lappend late [get_property $load arrival_max_rise]
        }
        puts $channel [join [list tile_pin [get_full_name $pin] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late]] "\t"]
    }
    close $channel
}

progress done
record "end"
