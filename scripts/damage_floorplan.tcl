# A copy of a placed tile with one east chain pin moved two tracks up and one
# scan link cut, for seeing the floorplan check fail. DATABASE in, DAMAGED out.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm eastward_out_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set y0 [expr {[$box yMin] + 840}]
set x1 [$box xMax]
set y1 [expr {[$box yMax] + 840}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1

foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        break
    }
}
write_db $::env(DAMAGED)
