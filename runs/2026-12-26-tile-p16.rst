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

Not run
-------

p16 was not routed in this session, its mutants and whole run were not
run, and its views were not written.
