Tile placement trial: the vectoring loop's registers in a region
=================================================================

p18 spreads the vectoring loop's 1,170 stage registers over 570 by 770 um,
and its worst routed path is about 2 ns longer than the cell's own without
wires (vectoring speculative slot record). To judge at placement how much
of that is the spread, the tile's place stage was run again on p16's
floorplan and grid (the same c1d30ce RTL as p18) with the registers held
in a 400 by 400 um region around their former centre
(``TILE_LOOP_REGION="182 283 582 683"``, a356f37, 8 threads on cores 0 to
7). Only registers keep their names in the flattened tile, so the loop's
logic was left to follow them.

========================================= ============ ==============
placement, slow, estimated wires          p16          with region
========================================= ============ ==============
before the first repair round             -1.689 ns    -2.586 ns
                                          (side path)  (loop stage 2)
after the first round                     -0.355 ns    -1.191 ns
after the second round (TNS)              -0.306 ns    -1.083 ns
                                          (-131.1)     (-428.8)
worst endpoint after the second round     loop stage 0 ``g_side[1]``
wire length after the first legalization  6.35 m       6.74 m
========================================= ============ ==============

The region made both the loop and the tile's other paths worse: the loop
went from behind the side paths to the worst endpoint before repair, and
the wire length grew by 6%. The run was stopped in its third repair pass,
once its figures had decided the trial, so it has no saved database. The
option stays in the flow for further trials, unset by default. Holding
the registers alone pulls the loop's logic after them from every side; a
next trial would need the loop's logic named (the hierarchical synthesis
keeps module names) or a different layout of the loop, not a fence on its
registers.
