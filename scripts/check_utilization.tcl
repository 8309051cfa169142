# Utilization at the floorplan against its target, and after placement
# FLOORPLAN=X.odb PLACED=Y.odb TARGET_PCT=62 openroad -no_init -exit scripts/check_utilization.tcl

# Standard-cell area (fill aside) over the core less its macros. Exit 2 means
# that the check could not run.
proc area_figures {path} {
    if {![file exists $path]} {
        puts "ERROR no database $path"
        exit 2
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        puts "ERROR $path: $message"
        exit 2
    }
    set block [[$db getChip] getBlock]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set tie_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match sg13g2_tie* [$master getName]]} { set tie_area [expr {$tie_area + $area}] }
        }
    }
    if {$cells == 0 || $core_area <= $macro_area} {
        puts "ERROR $path: $cells cells, core [format %.0f $core_area] um2, macros [format %.0f $macro_area] um2"
        exit 2
    }
    return [list $cells $cell_area [expr {$core_area - $macro_area}] $tie_area]
}

foreach name {FLOORPLAN PLACED TARGET_PCT} {
    if {![info exists ::env($name)]} {
        puts "ERROR $name is not set"
        exit 2
    }
}
set target [expr {$::env(TARGET_PCT) / 100.0}]
set tolerance [expr {[info exists ::env(TOLERANCE_PCT)] ? $::env(TOLERANCE_PCT) / 100.0 : 0.01}]

puts [format "%-10s %8s %14s %14s %14s %8s" stage cells "cells um2" "of which ties" "core um2" utilization]
foreach stage {floorplan placed} {
    lassign [area_figures $::env([string toupper $stage])] cells cell_area free_area tie_area
    set utilization($stage) [expr {$cell_area / $free_area}]
    puts [format "%-10s %8d %14.0f %14.0f %14.0f %7.1f%%" $stage $cells $cell_area $tie_area $free_area [expr {100 * $utilization($stage)}]]
}

set floorplan $utilization(floorplan)
if {abs($floorplan - $target) <= $tolerance} {
    puts [format "PASS floorplan utilization: %.1f%%, target %.0f%% within %.1f points" [expr {100 * $floorplan}] [expr {100 * $target}] [expr {100 * $tolerance}]]
} else {
    puts [format "FAIL floorplan utilization: %.1f%%, target %.0f%% within %.1f points" [expr {100 * $floorplan}] [expr {100 * $target}] [expr {100 * $tolerance}]]
    exit 1
}
puts [format "NOTE placed utilization %.1f%%, after buffering, tie cells and repair (the specification sets no bar)" [expr {100 * $utilization(placed)}]]
