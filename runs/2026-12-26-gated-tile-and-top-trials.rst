Clock-gated tile and top: placement and clock-tree trials
=========================================================

The tile with clock gating throughout and the packed bank's slot count
(892962f RTL) went through synthesis, placement and its tree as p13, with
the flow timing as sign-off times (Liberty of sign-off, capacitance x1.12
at slow). The top of the same RTL went through synthesis, placement and
its trees as t7, on the former tile's views (p11), to judge the top's new
logic and its trees before the tile is final.

Tile, p13
---------

Synthesis gave 164,140 cells, 159,362 of logic and 14,975 flops, 94.5% of
them behind 237 clock gates (`make check-clock-gating`). The outline came
out at 1365.60 x 2736.72 um (3.737 mm2, under the 3.8 mm2 goal), with rows
1.44 um inside the side edges; utilization was 62.0% at the floorplan and
67.0% placed (195,759 instances).

Placement read -0.855 ns (TNS -7.75 ns) at slow. The worst paths were the
angle rotators' last stage, a 28-gate carry chain and saturation test into
the select of every output bit, whose last gate (an o21ai_1, the kit's only
size) took 1.79 ns on its wire; then chain inputs through a tap mux into the
z line's first register (-0.585 ns) and the norm result into the side
entry registers (-0.445 ns).

The tree stage first stopped on its own fanout check::

    Error: cts.tcl, 59 clock: clknet_0_history_clk drives 32 pins;
    clknet_0_u_rotation.u_phase.g_load\[3\].u_gate.gated_clk drives 16 pins; ...

The builder leaves the root net of a small gated branch unclustered. Such
nets are now cut into groups of eight neighbours behind a buffer each
(76 buffers). The gated tree then needed no delay chain at the pin:

=============================== ==============================================
figure (slow, placement wires)  p13 tree
=============================== ==============================================
registers behind the clock pin  2.193 to 2.581 ns, mean 2.434 ns
spread                          0.389 ns (limit 0.5)
widest clock net                8 pins
setup after the first repair    -0.977 ns, TNS -235.2 ns, 122 endpoints
                                (-1.038 ns before it, 886 endpoints)
=============================== ==============================================

Repair could not move the rotator paths, so we stopped p13 in its tree
stage and changed the RTL at the cause (27cc508): the compensation stage
now finishes the add below the saturation field and registers whether the
field fits for either carry in, so the last stage picks from registers (6
gates, from 28, on the synthesized tile), and the chain inputs go straight
to their bus registers.

p14 took that RTL (27cc508, 159,806 cells, 14,841 flops) into placement.
It read -1.880 ns before its first repair round and -0.653 ns after it,
with TNS -362.7 ns on 1,421 endpoints, all at the rotators' stage 0. The
second change had ORed the bus registers, which sit at the tile's east and
west edges, into the rotators' z operand, so a wire across the tile now
ended in rotator stage 0, where p13 had the picked tap in one register
beside the rotators. We took that change back (b935ed8) and stopped p14 in
its second round; the chain input path into ``z_line_early`` (-0.585 ns
at p13's placement) stays open.

p15 carries b935ed8 (161,888 cells, 14,839 flops, outline 1357.92 x
2721.60 um). Its placement read -0.595 ns, TNS -2.473 ns at slow on 14
endpoints (62.0% at the floorplan, 67.2% placed, 194,146 instances). The
rotators' last stage no longer appears; the worst path is the chain input
into ``z_line_early`` that the second change had aimed at.

Its placement is pictured in ``qrd_tile_p15_place.png`` (cells under the
power grid; made by ``scripts/layout_picture.py`` from a DEF of
``place.odb``). Its tree split 86 gated roots and needed no delay chain: registers 2.195 to
2.662 ns behind the clock pin at slow (mean 2.427 ns, spread 0.467 ns).
After the tree the port budgets count from the mean arrival, and the
first repair round read -0.900 ns (591 endpoints), again on the chain
inputs into ``z_line_early``: that path, not the rotators, now sets the
tile's miss, and it needs the tap pick moved out of the port's budget
without the wire that the taken-back change put into rotator stage 0.
The stage ended at -0.916 ns, TNS -11.835 ns at slow (65 endpoints before
its last round), with hold +0.019 ns at fast after 355 hold buffers and
200,079 instances; its database is the start of the next stage.

Top, t7
-------

Synthesis of the top (tiles and SRAMs as black boxes) gave 32,596 cells,
30,383 of logic, 7,885 flops and 146 clock gates, 95.0% of the flops
gated. The packed bank's per-tile read and write words take about 12,000
of those cells, which puts the top over its 28,000 ceiling (pending).

Placement read -0.477 ns at slow on four endpoints, from the front end's
``queue_first`` through about 30 gates to itself and to the bank
controller's ``reject_count``; the window buffer to feeder path of t6 no
longer misses.

The tree stage stopped twice on the domain's spread::

    Error: cts.tcl, 254 clock: spread 0.903 ns exceeds 0.8

The latest registers were the packed bank's registers of tile 0's bank,
behind the buffers that the new far-sink step gives registers more than
200 um from their leaf (133 such groups over both clocks), and the
earliest were tile 3's memory wrapper registers. The far-sink step was
meant for the ring domain, whose leaves reached 1.4 mm on t6, so it now
applies to ring_clk's leaves only. With that and the gated branches
balanced by level, the tree met the plan:

=============================== =============== ==============
figure (slow, placement wires)  first tree      final tree
=============================== =============== ==============
top registers                   3.852 to 4.756  3.979 to 4.613
SRAM clock pins                 4.126 to 4.609  4.250 to 4.583
tile registers (p11 views)      4.141 to 4.526  4.141 to 4.526
spread                          0.904 ns        0.635 ns
=============================== =============== ==============

A buffer chain before early leaves was tried in between (118 leaves) and
left the spread at 0.900 ns, since the late registers set it; it is not
kept.

After the tree and its repair, t7 read -0.871 ns at slow (hold +0.026 ns at
fast), all on the bank controller's ``reject_count`` bits, whose increment
waits on the front end's ``queue_first`` through about 30 gates. The
counter's event was registered next in the top's RTL (a5548e1), with the
window buffer's snapshot count and the front end's queue loop (9d2b6a7).

Global route of t7 (still 892962f) ended without overflow, with 31 diodes
from antenna repair and 54,685 instances. It read -0.902 ns (TNS -62.7 ns)
at slow and -0.059 ns of hold at fast; besides the paths above, the clk
reset synchronizer's output now misses recovery by up to 0.462 ns at the
front end's square accumulators, across the top's width.

t8 took the top of the frozen RTL (1bd5672: the registered reject count,
the snapshot count on the registered carrier and the queue's next order
picked last) into placement on the same p11 views: 32,596 cells, 30,366
of logic, 7,886 flops. Its placement met setup at slow (WNS 0.000 ns, TNS
0, against -0.477 ns on t7); the closest paths now run from
``queue_first`` to the bank controller's ``issue_slot``.

Its tree stage stopped on the domain's spread, though, with the far-sink
step already limited to the ring domain::

    Error: cts.tcl, 257 clock: spread 1.244 ns exceeds 0.8

Top registers came out at 3.729 to 4.973 ns and SRAM clock pins at 4.038
to 4.946 ns, against 3.979 to 4.613 ns and 4.250 to 4.583 ns on t7, so the
builder's balance across the 7 mm row moves by several tenths between
nearly equal netlists. That is not yet diagnosed.

Not checked
-----------

Neither database was routed. The top ran on the former tile's views, so
its tile pins and their insertion will move with the new tile. The ring
domain's clock slew is not measured before routing.
