Tile placement with the pipelined control
=========================================

These runs placed the tile after its schedule decode was registered a cycle
ahead (the change held back in the control pipelining record). Each ran
``make qrd_tile-place`` on 4 threads at the slow corner with timing-driven
placement and setup repair. The last run also has the 29-cycle slot with
staggered direction bits.

First run: control fixed, datapath left
---------------------------------------

The floorplan first stopped on 22 unconstrained endpoints: ``tile_index``
now only loads the position registers, and its ``set_max_delay`` without a
clock left them untimed. It is now timed like ``rst_n`` (0 to 3.0 ns), with
no exception. The run then placed at -2.566 ns, against -3.382 ns before.
The worst paths were no longer in the sequencing but in front of and inside
the arithmetic::

    u_rotation.u_angle_im.y_stage   -2.566   296 endpoints
    u_lane.product_im_1             -1.902    32
    u_norm.out_term                 -1.800    53
    u_vectoring.out_value           -1.657    32
    u_rotation.u_angle_im.y_out     -1.387    23
    u_rotation.u_phase.y_stage      -1.204   137
    out_conv                        -1.145   128

The first angle stage started 3.4 ns late: the operation kind of the token
was decoded into the rotator's mode and fanned out through a ``buf_16``
tree before the first micro-rotation. The lane's product stage lost 2.4 ns
the same way to its pass 2 decode and operand mux. The rounding stages
(``y_out``) were ripple incrementers, and 1,441 of the endpoints were scan
enable pins, which the flow timed at the functional clock because it
released ``scan_en`` from its case analysis.

Second run: ABC mapping for delay
---------------------------------

We tried ABC's ``&nf`` mapper against a 5.04 ns target. It synthesized
116,742 cells instead of 155,746, and the rounding stages improved, but the
adders of the micro-rotations became chains of ``a221oi``/``o21ai`` cells:
WNS -3.094 ns. A unit run of the angle rotator showed that a delay target
written as ``{D}`` in a script file is never substituted, and that
``map -D`` at 5.04 or 4.0 ns gives the same netlist as no target, so the
target did nothing. The flow now uses the kit's area script without its
``buffer -c`` step (ABC's buffers were removed at the floorplan anyway).

Third run: registered decodes, no ABC buffers
---------------------------------------------

The angle mode, the z tap and the own-entry flag are registered from the
token one stage ahead, and setup repair keeps ``scan_en`` and ``test_mode``
at 0 as sign-off does. The hold of the scan chains is left to the clock tree
stage, in the shift mode.

============================ ========== ========== ========== =========
run                          first      second     third      fourth
============================ ========== ========== ========== =========
synthesized cells            318,646    116,853    152,708    see below
logic cells                  155,746    116,742    152,597
outline (um)                 1274.9 x   1230.2 x   1267.7 x
                             2555.3     2464.6     2540.2
placed instances             225,773    178,502    220,099
cell area (mm2), core        2.564,     2.368,     2.529,
                             3.243      3.018      3.206
setup WNS, slow (ns)         -2.566     -3.094     -2.351
setup TNS, slow (ns)         -2,121     -1,753     -1,586
hold WNS, fast, no tree (ns) -0.200     -0.203     -0.201
============================ ========== ========== ========== =========

After the third run the worst stages were the angle rotator's first stage
(-2.35 ns, now through the 6-to-1 mux of the row's direction bits, which
the staggered directions replace with registers), the lane product
(-1.98 ns, the decode that the fourth run removes), the vectoring loop and
norm16's squaring (-1.5 ns each) and the phase stages (-0.88 ns).

Not run: clock tree, routing. The fourth run's figures are in the runs
table.
