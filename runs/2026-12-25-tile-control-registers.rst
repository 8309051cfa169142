Tile control registers
======================

After the datapath changes of the RTL timing record the tile placed at
-1.154 ns (a88fdef). Its clock tree, which had been left unrecorded, came
out at -1.262 ns with TNS -186.1 ns, hold +0.031 ns at the fast corner and
register latencies of 2.078 to 2.454 ns (spread 0.376 ns). The worst paths
of that placement no longer sat in the adders themselves. They started at
control registers, a select or a direction bit that fans out to a whole
datapath word, and spent 1.1 to 2.1 ns in a decode and a buffer tree (IHP's
fan-out limit of 8 makes a 144-load net three levels deep) before the first
adder gate.

Changes
-------

Every change keeps the latencies and is bit-exact in the unit tests
(``tests/unit/run_units.py``, 9 of 9) and in the bench (16 of 16, one
update every 29 cycles).

- The tile picks the bus z tap a cycle early from the chain input, like the
  other taps, so the angle rotators' z operand comes straight from a
  register (c428afe). The old path spent 2.14 ns in the bus-tap select.
- The angle rotators take their direction bits and mode a cycle early and
  hold each step's negate, enable and minor-term controls decoded, one
  register for the x side and one for the y side of each rotator (94b255e,
  4c4d968).
- The phase rotator does the same, with an add and a subtract control for
  each operand, and the tile passes its quadrant, bit and mode picks
  through unregistered (6c137eb).
- The vectoring cell takes its step a cycle early into its own entry
  register, each stage's first slot reads its operand selects from
  registers of its own (one register a 35-bit operand word, where each
  configuration bit drove about 145 loads), and the quadrant turn is folded
  into the first micro-rotation (763a256 to 72fcc8a).
- The projection lane registers its radix-4 Booth digit controls instead of
  the raw multiplier bits, and the tile picks the lane operands with one-hot
  selects registered a token stage ahead (b098966 to d731f58).

Synthesis merges registers of equal input, even across the two angle
rotators once the tile is flattened. Holding the second rotator's controls
inverted did not keep them apart: with one input bit, a step's negate and
minor-term registers of the two rotators hold the same function, and the
placement of 94b255e showed one register feeding 144 XOR gates through a
1.4 ns tree (-1.070 ns). The angle rotators' control registers therefore
carry a keep attribute on their ``always_ff`` blocks, which the synthesis
front end honours. The phase rotator, the lane and the vectoring cell still
rely on inverted or differently decoded copies, and nothing checks that
synthesis keeps those apart.

The tile floorplan now counts the tie cells that the tie repair adds after
the core is sized (d61e42b). ``make check-utilization`` on the c428afe
netlist read 62.0% at the floorplan, where 64.9% was measured before. The
outline grows with it, to 1381.44 x 2766.96 um at 46ff98d.

Results
-------

Placement of each commit with ``make BUILD=build/pN qrd_tile-place
THREADS=5``, slow corner, placement parasitics. Runs from p5 on have the
new core sizing (p5 is 94b255e RTL with the d61e42b floorplan).

======== ======== ========== ========== ============ =========================== ======================================
run      commit   WNS (ns)   TNS (ns)   instances    cell area in core (mm2)     worst group
======== ======== ========== ========== ============ =========================== ======================================
p3       a88fdef  -1.154     -143.6     217,620      2.621 in 3.519              angle rotator stage 0 (bus z tap)
p3 tree  a88fdef  -1.262     -186.1     221,638      2.769 in 3.519              (clock tree)
p4       c428afe  -0.940     -131.9     219,425      2.645 in 3.569              angle rotator stage 1 (mode decode)
p5       94b255e  -1.070     -104.1     211,635      2.592 in 3.763              angle rotators (merged controls)
p6       4c4d968  -0.914     -100.0     204,247      2.544 in 3.743              vectoring ``stage_q``
p7       074765b  -0.567     -21.8      203,601      2.553 in 3.807              vectoring ``stage_q``
p8       46ff98d  -0.897     -211.0     209,150      2.593 in 3.735              vectoring ``out_value``
p8 tree  46ff98d  -1.106     -207.4     213,061      2.740 in 3.735              (clock tree)
======== ======== ========== ========== ============ =========================== ======================================

Worst slack by register group (ns):

=============================== ======== ======== ======== ========
group                           p4       p6       p7       p8
=============================== ======== ======== ======== ========
angle rotators, stage registers -0.940   -0.627   -0.420   -0.871
vectoring ``stage_q``           -0.482   -0.914   -0.567   -0.859
vectoring ``out_value``         -0.206   -0.087   -0.036   -0.897
lane ``product_re_1 / _im_1``   -0.496   -0.627   -0.428   -0.680
phase rotator, stage registers  -0.381   -0.531   -0.324   -0.806
norm16 ``out_term``             -0.050   -0.309   -0.299   -0.385
=============================== ======== ======== ======== ========

The last change, the lane's registered Booth digits (p8), took the lane's
products from -0.428 to -0.680 ns, and every other group lost 0.3 to 0.9 ns
with it although their RTL did not change. The vectoring cell's
``out_value`` path, for instance, went from -0.036 ns at p7 to -0.897 ns at p8:
it is the same rounding and saturation logic, mapped by ABC as a chain of
``nand4`` and ``nor3`` gates 7.2 ns deep. Each change re-maps the whole
flattened tile, and the area-oriented mapping script rebuilds adders and
incrementers as ripple chains or not from run to run, so group figures move
by several tenths of a nanosecond between runs of nearly equal netlists.
They rank changes only roughly, and the tile's WNS is not a stable figure
at this level.

Outcome
-------

The best placement of this series is p7 at -0.567 ns, TNS -21.8 ns, and the
present RTL (p8) reads -0.897 ns, TNS -211.0 ns. Both miss the target of
about -0.37 ns, so RTL freeze is not declared. The next step is the
mapping rather than more control registers: the remaining paths are the
adders and incrementers themselves, a micro-rotation pair or a rounding
step in one cycle, and their depth depends on how ABC maps them. Not
tried here: a delay-oriented mapping of the arithmetic only, and prefix
adders written out in RTL so that the mapping keeps their depth.

The clock tree of p8 (``flow/qrd_tile/cts.tcl`` on its placement, two
threads) put the registers 2.102 to 2.405 ns behind the clock pin at the
slow corner (spread 0.303 ns, inside the window of 2.0 to 2.7 ns and 0.5 ns)
and 1.185 to 1.439 ns at the fast corner. Setup read -1.106 ns, TNS
-207.4 ns, and hold +0.030 ns at the fast corner after the tree's repair.

The layout picture ``qrd_tile_cts.png`` shows this database, made with
``scripts/layout_picture.py`` from its DEF. Its global route
(``flow/qrd_tile/grt.tcl``, five threads) ended with no
overflow, where the clock tree of 08a92b3 overflowed by 913 tracks in the
north-east corner of the smaller core. Metal2 is 71.6% used, Metal3 41.0%,
Metal4 38.0% and Metal5 4.6%. Antenna repair inserted 570 diodes. Setup on
the global-route parasitics read -1.974 ns, TNS -1,875 ns, and hold
-0.065 ns at the fast corner, before any repair at this stage. Detailed
routing of this database was not started: at the first pass it took 3 h 46
min on six threads.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          679002        486302           71.62%             0 /  0 /  0
    Metal3          798471        327484           41.01%             0 /  0 /  0
    Metal4          799395        303848           38.01%             0 /  0 /  0
    Metal5          902475         41195            4.56%             0 /  0 /  0
    Total          3179343       1158829           36.45%             0 /  0 /  0

The copies were counted in the synthesized netlist of p8 afterwards: the
lane keeps all 32 ``one_held``, 32 ``two_held`` and 64 ``negate_held``
registers, and the phase rotator its four control registers in each of 21
micro-rotations, so none of those merged. The vectoring cell's copies were
not counted in the tile; in its unit synthesis one pair (the turned
quadrant's select) merges. The clock tree was built on p3 and p8 only.