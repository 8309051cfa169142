Rotator area and timing study
=============================

The rotation cell measured about 87,400 cells at two micro-rotations a stage,
against a whole-tile ceiling of 34,000. We tried three ways to shrink it,
each synthesized with the project's steps, scan flops swapped in and
OpenROAD repair at the slow corner (no placement, so no wire loads).

Adder mapping (angle rotator, 36 bits, 28 positions, two a stage)
-----------------------------------------------------------------

================================================ =============== =============
variant                                          cells           slack (ns)
================================================ =============== =============
Brent-Kung, area script (current)                35,559          +0.044
Sklansky / Han-Carlson                           39,954 / 39,535 +0.50 / +0.03
Kogge-Stone                                      83,775          -2.35
speed script                                     42,380          -2.46
area script without ``buffer -c`` and resizing   27,531          +0.001
================================================ =============== =============

ABC's buffering adds about 8,100 buffers that OpenROAD's repair does not
need, so dropping it saves 22.6% at equal slack. Placement will add some
buffering back.

Narrower words and fewer micro-rotations
----------------------------------------

For any downdate that leaves ``P' <= 64 I`` the gain vector satisfies
``|z_k|^2 <= P'_kk < 64``, so the angle rotator does not need the range of
``8 / gamma``. Three negative-index steps reach a ratio of ``1 - 6.6e-5``,
enough for the floor's ``1 - 4.9e-4``. With 20 circular steps, three
negative-index steps (25 hyperbolic positions), a 29-bit phase rotator and a
31-bit angle rotator, the accuracy study gives:

======================== ============== ==================== ===================
model                    update w error after 30 dB cancel    cancels accepted
======================== ============== ==================== ===================
current                  3.3e-4         1.2e-2               16 / 16, repeat 0
20 circular, 3 negative  3.4e-4         8.3e-3               16 / 16, repeat 0
======================== ============== ==================== ===================

That variant synthesizes to 20,137 cells (angle) and 14,195 (phase) with the
unbuffered script, about 54,500 for the rotation cell, with latencies 11 and
15.

Carry-save micro-rotations
--------------------------

A redundant form with each component truncated on its own was made bit-exact
with a Python model (400 vectors a rotator), but each component pair needs a
fold of its top bits, and the sign bit then fans out to every extension bit
of the next operand. A micro-rotation measured 1.8 ns, so about three fit a
stage, and doubled registers made it larger (angle rotator 37,510 cells,
-5.14 ns at six a stage).

Outcome
-------

None of the options reaches 20,000 cells for the rotation cell. The best is
the narrower variant with the unbuffered script (about 54,500). It fits the
row loop in two slots at five tiles only if the rotators take their
direction bits stage by stage as the vectoring cell produces them (51 of 58
cycles); without that the loop is 67 cycles. This is the next change to the
arithmetic, to be made with the model, the vectors and the accuracy document
together. Nothing of it is in the RTL yet.
