Tile of c1d30ce through its tree (p16)
======================================

p16 is the tile of c1d30ce, whose chain inputs join the z tap pick in its
last gate, built by the flow of this commit on 3 threads with the outline
held at p15's. It was taken through placement, the tree and global route
to judge the RTL change and the tree's new step. It has not been routed.

Synthesis and floorplan
-----------------------

=============================== ==================== ====================
figure                          p15 (b935ed8)        p16 (c1d30ce)
=============================== ==================== ====================
cells                           161,888              158,279
flops, clock gates              14,839, 237          14,839, 237
outline (um)                    1357.92 x 2721.60    1357.92 x 2721.60,
                                                     held
cells over the core             62.0%                61.2%
=============================== ==================== ====================

Keeping ``z_line_local`` whole also gave synthesis a smaller tap pick, 3,609
fewer cells in all. ``scripts/check_clock_gating.py`` on p16's netlist:
14,019 of 14,839 flops gated (94.5%), as on p15, CLOCK GATING PASS.

Timing at slow
--------------

=============================== ==================== ====================
stage                           p15                  p16
=============================== ==================== ====================
first placement repair round    -0.720 ns, chain     -0.355 ns, vectoring
                                inputs               cell
placement                       -0.595 ns, TNS       -0.485 ns, TNS
                                -2.473 ns            -8.726 ns
tree stage                      -0.916 ns, TNS       -0.544 ns, TNS
                                -11.835 ns           -23.457 ns
hold after the tree, fast       +0.019 ns            +0.018 ns
global route, no overflow       -1.215 ns, TNS       -1.363 ns, TNS
                                -1,602.5 ns          -1,642.9 ns
hold at global route, fast      -0.171 ns            -0.177 ns
=============================== ==================== ====================

No path from a chain input is among the worst any more. The tree stage's
worst paths now run inside the vectoring cell's loop, from
``g_loop_load[4].y_select_value`` to ``g_loop_load[0].state_value``,
through about 40 gates. Their launch registers sit 0.26 ns behind their
capture registers on two gated branches of the tree, and one
``sg13g2_nand3_1`` drives 53 fF there (0.655 ns). p15's tree stage read
-0.257 ns at the worst endpoint of that loop, so the loop lost about 0.3 ns
between two runs of nearly equal netlists, as the tile's placed figures
have done before (tile mapping record), and the TNS grew with it.

The tree
--------

The tree check stopped the first tree stage of p16::

    slow: 14839 registers, latency behind the clock pin 2.183 min 2.439 mean 2.692 max, spread 0.509 ns
    Error: cts.tcl, 60 clock: spread 0.509 ns exceeds 0.500

The latest registers (2.716 ns from the source) were the stage registers of
one angle rotator behind its load gate, whose root the split step had given
two ``sg13g2_buf_8`` after the builder balanced it. The earliest (2.210 ns)
were 26 free registers of the broadcast inputs. The tree stage now delays
any leaf whose earliest register leads the latest by more than 0.45 ns,
with as many ``sg13g2_buf_8`` in front of its buffer as the excess needs,
and never past the latest. On p16 18 leaves were delayed::

    clock: 18 early leaves delayed, latest register at 2.719 ns
    slow: 14839 registers, latency behind the clock pin 2.238 min 2.442 mean 2.692 max, spread 0.454 ns

This is on the tree's Metal4 estimate; no routed tile has measured it yet.

Global route reads setup about 0.5 ns worse than the tree stage on both
tiles, as it did on p11, whose routed and extracted tile then came back to
within 0.03 ns of its tree stage. Its worst paths at global route are the
same vectoring loop.

Route
-----

p16 was routed from its global route at f442795 (``openroad -threads 10``
on ten cores, 1 h 15 min to the end of the router's 18 iterations, then
three antenna rounds of 73, 7 and 1 nets with 128 diodes, 0 router and 0
antenna violations). On its extracted wires it read -1.103 ns, TNS
-121.831 ns at slow and -0.131 ns of hold at fast, against p15's -0.920 ns
and -89.823 ns. The two worst paths run from the pick select registers
into ``lane_w_im`` through an a221oi_1 that drives 185 fF of routed wire
with 3.6 ns of slew, which the Liberty's 2.5 ns limit does not flag at
the placement estimate::

     2    0.185    3.605    2.339    9.466 ^ _267584_/Y (sg13g2_a221oi_1)

The rest are the side registers' ``conv_value`` from ``running_prev``
(-0.714 ns), the vectoring loop into ``g_loop_load[0].state_value``
(-0.688 ns) and the norm unit into ``conv_value`` (-0.583 ns). The chain
inputs into ``z_line_early``, p15's worst, no longer lead.

ECO
---

The ECO repairs slew to 1.0 ns, which buffers the first kind, then puts
useful skew on the leaves of failing captures where their launches have
slack and the clock window has room (``delay_capture_leaves``: 75 leaves
with 88 ``sg13g2_buf_8``, 29 of them in the side registers' gated trees,
21 in the rotators' load gates and 8 behind the vectoring cell's value
gate; the window's upper end at 2.67 ns allowed the worst captures only
one or two buffers), then sizes and buffers for setup and repairs hold. Its first run
stopped at a pin swap onto a held diode net (ODB-0373), so the tile's
setup repair runs without pin swaps. The second run's first round found
886 slew violations (751 buffers, 538 cells resized), took setup from
-1.254 to -0.544 ns on its estimate, left hold at -0.038 ns (RSZ-0064),
and rerouted 5,948 nets with the unchanged cells held. Its second round
stopped in legalization, where a resized flop found no room among the held
cells (DPL-0036), and was run again from the first round's database with
the fallback to free cells (2,200 nets rerouted).

That second round ended with 136 pins over their slew limit, the worst a
scan enable fan-out buffer (``fanout87344``, a buf_1) whose eight loads lie
within 300 um of it but whose rerouted net carries 517 fF of wire (3.49 ns
of slew at its output). Its loads include the flop that the held
legalization could not place, so the net was rerouted after the free
fallback, through the congestion that the incremental global route had
been allowed to leave. The third round then stopped in setup repair on
``ODB-0372 Attempt to disconnect iterm _267536_/A2 of dont_touch net
net95727``: that run began before 5480aff and still held the diode nets
during sizing, and the resizer's pin swaps touch held nets although the
sequence names no swaps. So p16 has no ECO database, no final database
and no views. The first round's database was kept for the next attempt.

Not run
-------

p16's ECO with 5480aff's sizing on every net, its finish, GDS, views,
mutants and whole run were not run in this session.
