# A damaged copy of a placed database, for seeing the floorplan check and the
# chain flush fail. DATABASE in, DAMAGED out, and for the top its netlist
# beside it. In a tile, one east chain pin moves two tracks up and one scan
# link is cut. In the top, scan_in[0] moves to the north edge, a reset
# synchronizer's first stage is moved to the end of chain 0, and one flop
# loses its scan enable.
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc move_pin {name dx dy} {
    global block
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x0 [expr {[$box xMin] + $dx}]
    set y0 [expr {[$box yMin] + $dy}]
    set x1 [expr {[$box xMax] + $dx}]
    set y1 [expr {[$box yMax] + $dy}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
}

if {[$block findBTerm eastward_out_valid] ne "NULL"} {
    move_pin eastward_out_valid 0 840
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            [$inst findITerm SCD] disconnect
            break
        }
    }
} else {
    set die [$block getDieArea]
    set box [lindex [[lindex [[$block findBTerm scan_in\[0\]] getBPins] 0] getBoxes] 0]
    move_pin scan_in\[0\] 0 [expr {[$die yMax] - [$box yMax]}]

    # Take the first stage out of its chain, then hang it between the last
    # flop of chain 0 and that chain's output buffer.
    set stage [$block findInst {u_clk_reset.stages\[0\]$_DFF_PN0_}]
    set before [[$stage findITerm SCD] getNet]
    set after [[$stage findITerm Q] getNet]
    foreach pin [$after getITerms] {
        if {[[$pin getMTerm] getName] eq "SCD"} {
            $pin disconnect
            $pin connect $before
        }
    }
    set buffer [$block findInst scan_out_buffer_0]
    set tail [[$buffer findITerm A] getNet]
    [$stage findITerm SCD] disconnect
    [$stage findITerm SCD] connect $tail
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $after

    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && $inst ne $stage} {
            [$inst findITerm SCE] disconnect
            break
        }
    }
    write_verilog [file rootname $::env(DAMAGED)].v
}
write_db $::env(DAMAGED)
