Tile trial: first synthesis and placement at 7.44 ns
====================================================

The tile RTL as it stood at 20:07, a state shortly before its last bench
fixes (committed together as e345afa), went through ``make qrd_tile-place``: yosys synthesis (flat, Brent-Kung
adders, ABC area script), buffer removal and scan swap at the floorplan,
the Metal4/Metal5 grid, timing-driven global placement, chain stitching,
repair and legalization, on 8 threads.

Figures
-------

=========================== ====================================
item                        value
=========================== ====================================
synthesized cells           156,909 logic cells, 11,746 flops
                            (163,826 ABC buffers removed at the
                            floorplan), 1.83 mm2 of logic
outline                     1272.00 x 2547.72 um (1:2.0), core
                            3.23 mm2 at 62% for the scan netlist
placed instances            231,596 (11,552 tie cells for the
                            flops' unused resets), 2.61 mm2
setup WNS / TNS, slow       -6.955 ns / -16,748 ns, 6,072 endpoints
setup WNS, fast             -1.300 ns
hold WNS, slow / fast       -0.056 / -0.201 ns (before any tree)
=========================== ====================================

Diagnosis
---------

The failing endpoints are the tile's own control: chain output registers
(``out_kind``, ``out_conv``, ``out_entry``, ``out_flag``), the bank read
address, the vectoring cell's input and the 64-bit running check sum::

    out_kind[0][1]$_DFFE_PP_/D     6.88   13.84   -6.95 (VIOLATED)
    factor_rd_addr[7]$_DFF_P_/D    6.87   13.67   -6.80 (VIOLATED)
    vec_x[9]$_DFF_P_/D             6.85   13.48   -6.63 (VIOLATED)
    out_flag[0][0]$_DFFE_PP_/D     6.88   13.39   -6.50 (VIOLATED)

The worst path starts at ``tile_index``, which this run still gave an input
delay of 4.4 ns, and runs through the decode of the schedule tables, the
history of issued operations and the per-row data muxes in one cycle. Timing
repair then strung 30 ``rebuffer`` cells along it (about 3.5 ns). The
arithmetic units themselves closed alone at two micro-rotations a stage.

Second placement
----------------

With ``tile_index`` bounded by two periods instead of a 4.4 ns input delay,
and repair not allowed to insert new buffers, the same netlist placed at
setup WNS -3.382 ns, TNS -2,671 ns with 3,353 failing endpoints at the slow
corner (fast corner +2.07 ns), 229,786 instances and 2.60 mm2 of cells, in
25.8 minutes. Timing-driven placement added 21% of area, so the placed
utilization is 0.81, above the 0.78 that the floorplan check allows. The
worst path now runs from the tile's control muxes into the angle rotator's
first stage (``token_data[16][7]`` to ``u_rotation.u_angle_re.y_stage[0][33]``,
10.24 ns against 6.85 ns), followed by the projection lane's product stage
(-1.97 ns), the vectoring cell (-1.69 ns) and the chain outputs (about
-1.5 ns).

Fix that follows
----------------

``tile_index`` is a strap tied in the top, so the constraints now give it no
input delay and bound its paths by two periods. The sequencing decode is to
be registered a cycle ahead (per-row constants from ``tile_index`` in
registers, event words looked up for the next cycle), which leaves every
event at its scheduled cycle. The tile is also 4.6 times its planned size
(see the units record); the rotator study gives the next reduction.

Not run: clock tree, routing, and any timing after placement.
