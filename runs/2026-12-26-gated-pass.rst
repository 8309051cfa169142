First routed pass of the clock-gated tile and top (p15, t9)
===========================================================

p15 is the tile of b935ed8 and t9 the top of the same RTL on p15's views
written from its tree stage. Both were routed in this session, on 8
threads (tile) and 4 threads (top), and the top went through its ECO; the
tile's ECO stopped (below). Each stage ran the flow as committed when it
started: the tile's global and detailed route that of 1974f06, its
ECO 2f6c6b8's, and the top's stages afba759's. The figures are
the flow's own, which time with sign-off's
Liberty and capacitance scaling on the extracted wires of each stage. No
whole sign-off run was made of either, so none of these figures is
sign-off's.

Tile (p15)
----------

========================== ============== ============= ============= ============
stage                      setup slow     TNS slow      hold slow     hold fast
========================== ============== ============= ============= ============
tree                       -0.916         -11.835       +0.122        +0.019
global route               -1.215         -1,602.5      -0.074        -0.171
detailed route, extracted  -0.920         -89.823       +0.065        -0.099
========================== ============== ============= ============= ============

The ECO did not finish. Its first round sized 524 cells up, swapped pins on
654, added 39 buffers for slew and capacitance and 319 for hold (the
repair read -0.734 ns, TNS -243.5 ns and hold +0.030 ns before rerouting),
and so touched 6,363 nets. The incremental global route then stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

p11's ECO, on the ungated tile, had routed. With the incremental route
allowed to leave congestion to the detailed router (2f6c6b8), the detailed
route of the touched nets reached 0 violations, but the first antenna
round's reroute (114 pins) refused the congested guides::

    [ERROR DRT-0352] Input route guides are congested.

So p15 has no ECO database, final database, GDS or views, and the top's
ECO used p15's tree-stage views. Setup repair on 768 endpoints made most
of the touched nets (524 resized cells and 654 pin swaps against 358 new
buffers). Either the ECO touches fewer nets of a routed tile or the tile
leaves more routing room; which one is open.

Detailed routing and extraction took 3 hours 17 minutes on 8 threads. The
router needed 44 iterations, the last 27 of them on two stubborn
violations, and then three antenna rounds (82, 8 and 1 pins), each a new
detailed route of the whole tile, before it reached 0 violations and 0
antenna pins.
The routed tile's worst paths are still the chain inputs into
``z_line_early`` (``westward_in_entry[37]``, -0.920 ns), which c1d30ce
changes (chain input tap record, p16 record), then the norm unit into the
chain side registers (-0.576 ns) and the vectoring cell's loop (-0.532 ns).

Top (t9)
--------

========================== ============== ============= ============= ============
stage                      setup slow     TNS slow      hold slow     hold fast
========================== ============== ============= ============= ============
tree                       -0.421         -3.190        +0.038        +0.027
global route               -0.806         -96.504       +0.060        +0.020
detailed route, extracted  -0.837         -18.327       -0.171        -0.099
ECO (two rounds)           -0.554         -6.176        +0.070        +0.029
========================== ============== ============= ============= ============

Detailed routing ended with 0 violations and 0 antenna pins. The ECO's first
round left a window memory's ``A_MEN`` 0.086 ns over its slew limit, and
its second round left no pin over a slew or capacitance limit. The worst
path after the ECO is the one of the frozen pass, from
``u_window_buffer.read0_bank_delay[2][0]`` to the feeder's
``broadcast_elem0`` (-0.554 ns), then ``u_front_end.queue_first`` into the
bank controller's ``issue_slot`` (-0.289 ns).

The clk domain on the ECO's extracted wires, slow corner:

======================== ===================
sinks                    ns
======================== ===================
top registers            4.150 to 4.968
SRAM clock pins          4.487 to 4.866
tile clk pins            2.018 to 2.090
tile registers           4.325 to 4.908
spread                   0.818 (limit 0.8)
======================== ===================

The spread of 0.615 ns at the tree stage and 0.658 ns at global route came
out 0.818 ns on extracted wires, 18 ps over the limit, and the finish
stage's clock check stopped t9 there::

    Error: finish.tcl, 12 clock: spread 0.818 ns exceeds 0.8

The ECO trims the tile clk pins on extracted wires but nothing else of the
tree, so t9 has no final database or GDS. The routed top after its ECO is
pictured in ``qrd_top_t9_eco.png`` (power grid over the five tile
abstracts and the SRAM row).

Not run
-------

Neither level had a whole sign-off run, so power after clock gating, the
ring-clock slew at the top, DRC, LVS and the model, flat timing and clock
plan checks on this pass are still to be measured. The tile's views used by
the top's ECO were those of p15's tree stage.
