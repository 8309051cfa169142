Tile datapath timing changes
============================

After the clock tree of the present tile (tile clock tree record) the worst
register groups at the slow corner were the angle rotator's rounding stage
(-3.88 ns), the lane's products (-2.31 ns), the angle rotator's compensation
sum (-2.16 ns), norm16's squaring (-1.90 ns), the micro-rotation stages of
the rotators and the vectoring cell (-1.6 to -1.9 ns) and the tile's norm
word (-1.56 ns). Each unit was changed at equal latency, so the schedule and
the vectors stay as they are. Every change passes the unit tests
(``tests/unit/run_units.py``) and both benches bit-exactly.

Unit figures
------------

Each unit was synthesized alone with the flow's mapping script, placed at
62% with timing-driven placement and repair, and timed on the placement
estimate at the slow corner. Repeat runs of unchanged logic moved by about
0.1 ns, and the unit figures are 1.2 to 3 ns kinder than the same logic in
the tile, so they rank changes rather than predict the tile.

======================================= ============ ============ =========================
group (worst slack, ns)                 before       after        change
======================================= ============ ============ =========================
angle rotator ``x_out`` (re / im)       -0.285 /     +0.151 /     rounding bias inside the
                                        -0.456       +0.747       compensation sum, ties
                                                                  cleared, no increment
angle rotator stages (worst)            -0.849       -0.260       one mode register per
                                                                  compensation, stage 0
                                                                  selects after the adder
lane ``product_re_1`` / ``_im_1``       -0.768 /     -0.331 /     Booth radix-4 rows and a
                                        -0.798       -0.259       six-level carry-save tree
norm16 ``out_term``                     -1.383       -0.076       one carry-save tree for
                                                                  both squares
vectoring ``out_value``                 -1.116       -0.049       fixed-mode compensations,
                                                                  rounding ahead of the
                                                                  increment
vectoring ``stage_q`` (worst stage)     -0.501       -0.176       one-hot slot configuration
                                                                  a stage ahead
======================================= ============ ============ =========================

The tile's own registers changed too. The lane's delay-line pick and the z
tap are one-hot selects registered from the same token stage (the worst
``lane_w_re`` and ``z_select`` paths spent 3 to 4 ns in a decrement, a
decode and buffers). The norm word keeps its exponent one-hot as well, and
the second stage picks the 44-bit window with an AND-OR and increments 44
bits, where it shifted 64 bits and searched the guard and sticky bits by a
variable index.

Synthesized size fell by about 9,800 cells in the lane and the tile's
selects, 1,200 in norm16 and 3,500 in the rotation cell, and rose by 111
flops in the rotators and 25 in the vectoring cell.
These are unit synthesis counts. The flat tile synthesized to 158,536
logic cells with the same script (612 fewer than before), so most of the
units' savings do not show once the tile is mapped as one network.

Other findings
--------------

The chain ports of the earlier group table were read without
``::clock_tree_built``, which counted the launch clock's 2.4 ns against the
3.9 ns output budget. Read as the stage reads them, every chain port and
``scan_out`` passes after the tree (+1.14 to +2.06 ns). The ``scan_out``
pins sit together at 1026 to 1051 um on the east edge while the chains end
in bands over the whole height, so a chain's last buffer can drive up to
1.56 mm of wire.

Yosys merges duplicated registers even with ``keep``, so a register copy
that should cut fan-out has to be stored inverted. The direction bits that
each rotator stage reads still drive about 150 operand gates each.

Mapping script
--------------

The mapping script's sizing steps (``stime -c``, ``upsize -c``,
``dnsize -c``) use the library's wire-load model. Without the ``buffer -c``
step that we had dropped, they read unbuffered fan-outs of thousands of
pins, and on the flat tile ABC reported a critical delay of 12.3 us. Area
recovery and down-sizing were then free on every other cone, and
incrementers came out as ripples of minimum-size gates. Two placements of
the same RTL (08a92b3 tile with the merged unit changes), each on 2 threads
with the present flow, compared the scripts::

    make BUILD=build/p2a THREADS=2 CPUS=10-11 qrd_tile-place
    ABC_SCRIPT=build/abc/stock.script make BUILD=build/p2b THREADS=2 CPUS=12-13 qrd_tile-place

=============================== ================ ================
item                            without buffer   kit's script
=============================== ================ ================
logic cells, synthesized        158,536          158,536
placed instances                224,532          218,572
cell area, core (mm2)           2.692, 3.471     2.625, 3.468
setup WNS, slow (ns)            -1.751           -1.837
setup TNS, slow (ns)            -881             -322
=============================== ================ ================

The kit's script, buffering included, is back in the flow, since the
floorplan removes its buffers anyway. After its clock tree the second
placement read WNS -1.821 ns and TNS -415 ns, with latency 2.121 to 2.433 ns
(spread 0.312 ns) and hold +0.031 ns fast after 1,193 hold cells. Its
global route overflowed by 913 tracks, all in the north-east corner
(x 1000 to 1300 um, y 1700 to 2665 um), and was not taken further.

z tap one cycle early
---------------------

On that placement the worst path ran from the one-hot z select through the
AND-OR of the taps (2.2 ns with its buffers) into the first angle stage's
two micro-rotations, where a weak final gate drove 66 fF with a 1.0 ns
slew. The z line shifts every cycle, so each tap past the bus register is
now picked a cycle early from the place behind it and registered, and only
the bus tap stays in the cycle (522f666).

Placement of the present RTL
----------------------------

::

    make BUILD=build/p3 THREADS=4 CPUS=10-13 qrd_tile-place     # at a88fdef

=============================== ============= =============
item                            a5ad934       a88fdef
=============================== ============= =============
logic cells, synthesized        159,148       162,319
flops                           14,287        14,430
placed instances                229,151       217,620
cell area, core (mm2)           2.752, 3.531  2.621, 3.519
setup WNS, slow (ns)            -2.107        -1.154
setup TNS, slow (ns)            -1,542        -143.6
failing endpoints after repair  --            580
=============================== ============= =============

The worst paths are still the angle rotators' first stage (``y_stage[0]``),
now from the registered z into two micro-rotations. The reset's recovery
check, -0.29 ns on the earlier placement, passes by 0.32 ns. The target of
about -0.37 ns is not reached.
