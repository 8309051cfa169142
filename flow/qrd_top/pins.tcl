# qrd_top pins
# Snapshots enter on the west edge and requests and weights use the east
# edge, both level with the logic band. Ring and clocks take the north edge,
# clk in its middle. scan_in faces the west tile's own scan_in pins, and the
# other test ports use the gap between the middle window memories.

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            regexp {^(.*?)(?:\[([0-9]+)\])?$} $name -> base bit
            if {$bit eq ""} { set bit -1 }
            lappend group [list $base $bit $name]
        }
        foreach entry [lsort -integer -index 1 [lsort -index 0 $group]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}

# A row longer than its band starts at the core's edge rather than below it.
proc place_row {names edge middle} {
    global die_width die_height pin_pitch pin_layer_horizontal pin_layer_vertical track_x track_y core_x core_y
    set span [expr {([llength $names] - 1) * $pin_pitch}]
    if {$edge in {west east}} {
        set position [expr {round(max($middle - $span / 2, $core_y) / $track_y) * $track_y}]
    } else {
        set position [expr {round(max($middle - $span / 2, $core_x) / $track_x) * $track_x}]
    }
    foreach name $names {
        switch $edge {
            west { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0.4 $position] -pin_size {0.8 0.2} }
            east { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$die_width - 0.4}] $position] -pin_size {0.8 0.2} }
            north { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position [expr {$die_height - 0.4}]] -pin_size {0.2 0.8} }
            south { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position 0.4] -pin_size {0.2 0.8} }
        }
        set position [expr {$position + $pin_pitch}]
    }
}

set band_middle [expr {($core_y + $window_height + $logic_top) / 2}]
place_row [port_names {snap_*}] west $band_middle
place_row [port_names {sig_* cancel_* weight_*}] east $band_middle

# clk sits in the middle of the north edge, between the ring's own pins.
set ring [port_names {ring_in_* ring_rst_n ring_clk}]
set clocks [port_names {clk rst_n ring_out_*}]
place_row [concat $ring $clocks] north [expr {$die_width / 2 + ([llength $ring] - [llength $clocks] + 1) * $pin_pitch / 2}]
place_row [port_names {scan_en test_mode scan_out*}] south [expr {$die_width / 2}]

set west_tile [dict get $tiles [lindex [lsort -integer [dict keys $tiles]] 0]]
foreach name [port_names {scan_in*}] {
    set box [[$west_tile findITerm $name] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0.4 $y] -pin_size {0.8 0.2}
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced { }]"
}
