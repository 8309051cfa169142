Tile chain inputs into the z tap pick
======================================

The tile of b935ed8 (p15) ended its tree stage at -0.916 ns, TNS
-11.835 ns at slow (sign-off's capacitance scaling, Metal4 clock wire
estimate), and every one of the ten worst paths ran from a chain input port
into ``z_line_early``. This record reads that path on p15's ``cts.odb``,
changes the RTL, and proves the change equivalent. The new RTL has not been
placed yet at the time of writing (p16 was started from it).

Cause
-----

The path from ``eastward_in_entry[37]`` (a port on the tile's west edge,
at y = 1286 um) to ``z_line_early[33]`` near the rotators in the north east,
read again in a session of its own on ``cts.odb``::

     Cap    Slew   Delay    Time   Description
                    3.90    6.85 v input external delay
     0.25   0.07    0.15    7.03 v input81380/X (sg13g2_buf_16)
            0.51    0.27    7.30 v _288617_/A (sg13g2_inv_4)
     0.06   0.63    0.53    7.93 v _288619_/Y (sg13g2_o21ai_1)
     0.05   0.95    0.92    8.88 ^ _288620_/Y (sg13g2_a221oi_1)
     0.15   0.15    0.43    9.32 ^ place74843/X (sg13g2_buf_8)
     0.04   0.60    0.61   10.03 v _288629_/Y (sg13g2_nand3_1)
     0.06   0.08    0.33   10.38 v place74282/X (sg13g2_buf_8)
                           -0.95   slack (VIOLATED)

The three gates of the tap pick sit at (877, 1633), (876, 1935) and
(1203, 2567) um, so the chain term passes every one of them on its way
across 2.4 mm of the tile, and two of them are single-strength complex
gates that the kit has in no larger size. Synthesis had folded the chain
term in first because the OR of the line's taps has no timing of its own
there. The path out of ``z_line_early`` into rotator stage 0 had +0.21 ns,
so moving the capture clock later could not take up the miss.

Change
------

The line's own taps are now ORed into ``z_line_local``, a net that
synthesis keeps whole, and the two chain terms meet it in the last gate
ahead of ``z_line_early`` (c1d30ce). The registers, their clock gates and
the cycle in which each tap is taken are those of b935ed8.

Checks run on c1d30ce
---------------------

================================================ ==========================================
check                                            result
================================================ ==========================================
``signoff run ... --only lock,design,bench``     PASS, bench 15 of 15 items, 90 s
``scripts/check_rtl_equivalence.sh qrd_tile``    104,756 of 104,756 paired cones proved
(b935ed8 against c1d30ce)                        (``equiv_simple -seq 2``), 3 min
``tests/cases/equivalence_bad.sh``               the check fails: 404 cones unproven on a
                                                 copy whose westward term reads the
                                                 eastward input
================================================ ==========================================

The tile's mutants have not been run on c1d30ce. Whether the change closes
the port budget is for p16's placement and tree to show.
