Unit timing, sizing and the slot length
=======================================

What was run
------------

Each rotator, the projection lane and norm16 were synthesized alone with the
project's yosys steps and timed with OpenROAD (repair, no placement) at the
slow corner with a 7.44 ns clock, 0.22 ns of uncertainty, 5% derates and scan
flops. The vectoring cell was synthesized alone. ``model/schedule.py`` then
searched row offsets with the measured latencies.

Diagnosis
---------

The flow's first synthesis script let the generic ``abc -fast`` turn every
adder into a ripple chain of about 0.2 ns a bit, and not even one
micro-rotation a stage closed (angle rotator, one a stage: -2.35 ns). With
``-noabc`` in the ``fine:`` step the default Brent-Kung adders stay, and one
36-bit micro-rotation takes about 3 ns, so two fit a stage:

================================== ======== ====== ===========
unit, micro-rotations a stage      cells    flops  worst slack
================================== ======== ====== ===========
angle rotator, 4                   21,586   738    -12.6 ns
angle rotator, 2 (``-noabc``)      35,559   1,354  +0.04 ns
angle rotator, 3 (``-noabc``)      34,666   993    -2.36 ns
phase rotator, 2 (``-noabc``)      16,270   865    +1.71 ns
projection lane (``-noabc``)       19,303   315    -0.27 ns
norm16 (``-noabc``)                6,684    138    +0.17 ns
vectoring cell (loop, 2 a stage)   11,061   --     not timed
================================== ======== ====== ===========

The unit latencies became 12 (phase rotator), 16 (angle rotator), 12 and 17
(vectoring phase and angle steps). A row then needs ``52 + r`` cycles from its
rotation through its projection to its next vectoring, against two slots
between updates of one factor:

===== ==== ============= ==== ========
tiles C    row 16 needs  2C   short by
===== ==== ============= ==== ========
5     29   68            58   10
6     24   68            48   20
===== ==== ============= ==== ========

Decisions
---------

The units alone come to about 130,000 cells a tile, far above the planned
17,000, so by the sizing rule (placed total nearest 116,000) NUM_TILES is 5.
The search proved C = 34 infeasible at five tiles and found a checked table at
C = 36, which is what the RTL uses. The throughput is then one update every
36 cycles with both carriers queued, against 29: a listed miss. The size
ceiling of the tile (34,000 cells, 51,000 synthesized) is missed by about 2.5
times.

What was not checked: placed timing of any unit, and the tile as a whole
(its RTL was not yet written when these figures were taken).
