Tile placement with the pipelined control
=========================================

These runs placed the tile after its schedule decode was registered a cycle
ahead (the change held back in the control pipelining record). Each ran
``make qrd_tile-place`` on 4 threads at the slow corner with timing-driven
placement and setup repair. The fourth run also has the 29-cycle slot with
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
commit                       6c7a7b1    6c7a7b1    4006c36    a5ad934
                             + ABC &nf
synthesized cells            318,646    116,853    152,708    159,240
logic cells                  155,746    116,742    152,597    159,148
flops                        12,043     12,043     12,053     14,287
outline (um)                 1274.9 x   1230.2 x   1267.7 x   1330.6 x
                             2555.3     2464.6     2540.2     2664.9
placed instances             225,773    178,502    220,099    229,151
cell area (mm2), core        2.564,     2.368,     2.529,     2.752,
                             3.243      3.018      3.206      3.531
setup WNS, slow (ns)         -2.566     -3.094     -2.351     -2.107
setup TNS, slow (ns)         -2,121     -1,753     -1,586     -1,542
hold WNS, fast, no tree (ns) -0.200     -0.203     -0.201     -0.201
============================ ========== ========== ========== =========

After the third run the worst stages were the angle rotator's first stage
(-2.35 ns, now through the 6-to-1 mux of the row's direction bits, which
the staggered directions replace with registers), the lane product
(-1.98 ns, the decode that the fourth run removes), the vectoring loop and
norm16's squaring (-1.5 ns each) and the phase stages (-0.88 ns).

Fourth run: staggered directions, registered lane operand
----------------------------------------------------------

The fourth run adds the staggered direction bits (slot of 29 cycles), the
phase mode and first-update flags registered a stage ahead, and the lane's
pass 2 decode and multiplier operand taken from registers. The staggered
directions add 2,234 flops, most of them in the longer z and element delay
lines. The worst stages are now::

    u_lane.product_re_1             -2.107    30 endpoints
    u_rotation.u_angle_re.x_stage   -1.783   273
    u_vectoring.stage_q             -1.669   329
    u_norm.out_term                 -1.628    54
    u_vectoring.out_value           -1.168    32
    u_rotation.u_angle_im.x_sum     -1.135    18
    u_rotation.u_phase.y_stage      -0.891   116

The lane's product now starts from registers, but its two products and
the addend are reduced by a linear carry-save array: twelve XOR levels
(3.5 ns) before the final adder, and the lane alone misses by 0.49 ns at
synthesis with no wires. Yosys's ``-booth`` and ``-arith_tree`` options made
the lane worse (-1.51 and -0.69 ns at synthesis). The angle and vectoring
stages hold two micro-rotations each, which is two 35 to 36 bit adders in
series, and they lose 1.5 to 1.8 ns to placement. This is the risk that the
requirements name for the CORDIC carry chains at 62% utilization, and the
5% target (-0.37 ns) is not met. The remaining options are an explicit
reduction tree in the lane, one micro-rotation in the first angle stages
with a longer rotator, and a placement that keeps each rotator stage
together.

Not run: clock tree and routing of these databases.
