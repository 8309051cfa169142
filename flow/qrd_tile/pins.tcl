# qrd_tile pins
# Chain and scan buses cross the tile from west to east on matching tracks, so
# that abutted tiles meet pin to pin. Bank, broadcast and control pins sit on
# the south edge above the corridor, clk in the middle of the north edge.

proc bus_pins {patterns} {
    set names {}
    foreach pattern $patterns {
        set bus {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            regexp {^(.*?)(?:\[([0-9]+)\])?$} $name -> base bit
            if {$bit eq ""} { set bit -1 }
            regsub {^(eastward|westward)_(in|out)_|^scan_(in|out)$} $base {} field
            lappend bus [list $field $bit $name]
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 $bus]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}

set west [bus_pins {scan_in* eastward_in_* westward_out_*}]
set east [bus_pins {scan_out* eastward_out_* westward_in_*}]
if {[llength $west] != [llength $east] || [llength $west] == 0} {
    error "pins: [llength $west] west and [llength $east] east pins"
}
set span [expr {([llength $west] - 1) * $side_pin_pitch}]
set y [snap_up [expr {($die_height - $span) / 2}] $track_y]
foreach west_pin $west east_pin $east {
    place_pin -pin_name $west_pin -layer $side_pin_layer -location [list 0.4 $y] -pin_size {0.8 0.2}
    place_pin -pin_name $east_pin -layer $side_pin_layer -location [list [expr {$die_width - 0.4}] $y] -pin_size {0.8 0.2}
    set y [expr {$y + $side_pin_pitch}]
}

set south [bus_pins {rst_n scan_en test_mode tile_index* broadcast_* factor_rd_data* factor_rd_en factor_rd_addr* factor_wr_*}]
set x [expr {floor(($die_width - $south_pin_end) / $track_x) * $track_x - ([llength $south] - 1) * $south_pin_pitch}]
set index 0
foreach pin $south {
    set layer [lindex $south_pin_layers [expr {$index % [llength $south_pin_layers]}]]
    place_pin -pin_name $pin -layer $layer -location [list $x 0.4] -pin_size {0.2 0.8}
    set x [expr {$x + $south_pin_pitch}]
    incr index
}

set x [expr {floor($die_width / 2 / $track_x) * $track_x}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $x [expr {$die_height - 0.4}]] -pin_size {0.4 0.8}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced { }]"
}
