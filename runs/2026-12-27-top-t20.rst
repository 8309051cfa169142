Top t20: setup met by useful skew at both ends of the issue paths
=================================================================

t17 missed setup at slow by 0.079 ns on 9 endpoints, every one of them
launched by the front end's ``queue_first`` and captured in the bank
controller (``reserved[6]``, ``busy[31]``). Twenty more endpoints from the
same register lay within 0.06 ns. Two things kept the ECO's useful skew
from closing them:

- The capture side: one chain buffer is 0.13 ns, and the rule took the
  floor of the wanted delay (0.079 ns plus the 0.05 ns margin, 0.129 ns),
  so the leaf got no buffer at all. The count now takes the whole steps
  that the capture slack wants, within the leaf's launch slack and the
  latest limit (be553e1).
- The launch side: ``queue_first`` was clocked 4.839 ns behind the pin,
  about 0.4 ns after its capture registers, while its own inputs had
  1.026 ns to spare. A register that starts failing paths and has input
  slack to give now takes its clock from an earlier tree buffer through a
  buffer of its own (``advance_launch_registers``, 9d6843d to cf77c73). The
  new buffer is taken to cost what the bypassed buffer took, and the
  register may not move earlier than the domain's earliest register where
  the spread is already past 0.65 ns, nor past its input slack less 0.05 ns.

The ECO rounds were taken up on copies of t17's ECO database with
``ECO_SKEW_ONLY=1`` (a new switch: clock leaves and hold repair only),
since t17's fourth round of slew buffers and pin swaps had read
+0.017 ns estimated and -0.117 ns routed. The flow's figures are on each
round's own extracted wires. t19's round ran the flow of 8acd102, t20's
that of cf77c73.

====== ======================================================= ====== ===========
round  clock changes                                           nets   setup, slow
====== ======================================================= ====== ===========
t19    ``queue_first`` from ``clkbuf_3_5_3_clk_core_regs``     8      -0.068
       through two buffers (0.160 ns earlier, estimated), one
       capture leaf one buffer later, one hold buffer
t20    ``phase[1]`` from ``clkbuf_3_0_3_clk_core_regs``        9      +0.004
       (0.185 ns earlier, estimated), one capture leaf one
       buffer later, two hold buffers
====== ======================================================= ====== ===========

Both rounds were run outside make on a copy of the previous database,
then make's finish and GDS stages with the ECO database held as made::

    BUILD_DIR=build/qrd_top TILE_BUILD=build/qrd_tile ECO_FIRST_ROUND=4 \
        ECO_SETUP_FLOOR=0 ECO_LAST_ROUND=4 ECO_SKEW_ONLY=1 \
        taskset -c 8-14 openroad -no_init -exit -threads 7 flow/qrd_top/eco.tcl
    # t20: the same on t19's database with ECO_FIRST_ROUND=5 ECO_LAST_ROUND=5, 4 threads
    make -o build/qrd_top/eco.odb -o build/qrd_tile/final.gds qrd_top-finish qrd_top-gds
    make -o build/qrd_top/eco.odb -o build/qrd_tile/final.gds \
        -o build/qrd_tile/views/qrd_tile.lef qrd_top-views

A fresh ``make qrd_top-eco`` runs its rounds with the setup floor of
-0.3 ns and its sizing repairs, and has not been run with this flow.

The first tries of t19 were stopped at their first lines: one chose
``queue_first``'s own leaf net, where a new buffer would have cost the
0.304 ns of the split buffer it replaced, and one found no level within
the register's room until chain buffers could take whole steps back.
``phase[1]`` was first missed because its bracketed name was looked up
without escapes. Each round took about 25 minutes, most of it in the
router's passes over the whole top.

Sign-off
--------

``signoff run signoff/qrd_top.toml --only slack`` on t19 (cores 12 to 14)
read -0.068 ns, ``phase[1]`` into the feeder's fetch clock gate, with
``queue_first``'s paths now at +0.043 ns and ``sig_valid`` into
``owned[0]`` at -0.017 ns. On t20 (cores 8 to 14) every item passed and
the run failed only on the stale ``qrd_top:slack`` row, which then went:

======== =========== ========== ============ ===========
t20      func setup  func hold  shift setup  shift hold
======== =========== ========== ============ ===========
slow     +0.004      +0.141     +14.470      +0.141
typical  +1.438      +0.111     +16.513      +0.111
fast     +2.139      +0.090     +17.640      +0.090
======== =========== ========== ============ ===========

The worst setup path is now tile 2's factor memory ``A_DOUT[8]`` into its
read register. The clk domain keeps its spread (0.726 ns at slow, latest
register 5.029 ns behind the pin).

t17's record run and its DRC
----------------------------

t17's whole run was taken again with ``--record`` (``signoff run
signoff/qrd_top.toml -j 8 --record``, f92c2b3 checkout, cores 0 to 7),
since last time's had been stopped in its DRC. It ended SIGNOFF OPEN with
28 checks passed and slack (-0.079 ns) and levels open. Its DRC passed
(3 of 3 items, done 5,052 s into the run; the deck ran about
71 minutes, most of it in its first extra part on one thread). The deck's report still lists 41 markers of the
extra rules, 24 of M3.d, 10 of M4.d and 7 of M5.d (minimum metal area,
0.144 um2). Each is a router patch inside a tile near its edge pins, where
sign-off's copy of the layout keeps the tile's own wires but not its vias.
Sign-off reads the tile as a black box that its own run (p18) passed, so
markers inside its outline do not count. In the merged GDS the same
patches with their via pads measure 0.1459 um2 and more. A re-check of
the markers on the merged GDS was written while the run went on, on the
reading that the tool was wrong; once the DRC's verdict showed the
black-box rule, the re-check and three 'tool:' rows that had been added
for it were taken out again (41e9279).

Own checks on t20 with p18
--------------------------

``make check-tile-models check-flat-timing check-clock-plan`` on the final
netlists and SPEF (41e9279 checkout, cores 0 to 6, about 40 minutes), and
``scripts/check_scan.py`` on one core:

================================ ================================ =============
check                            t20 with p18                     p17 with t16
================================ ================================ =============
flat setup, func, slow           -1.056 ns (vectoring loop)       -1.057 ns
flat hold, fast, both modes      -0.015 ns (inside the tiles)     -0.015 ns
tile pin slacks off by 0.22 ns   485, 94, 31 of 7,952             487, 87, 35
tile registers behind the pin    2.307 to 2.795 ns                2.308 to 2.793
domain skew, flat                0.845 ns                         0.711 ns
root to register                 5.027 ns                         5.022 ns
scan shift, 16 chains            82,078 of 82,078 flops, 370 s    the same
================================ ================================ =============

The domain skew now fails the plan's 0.8 ns. Its earliest register is in
tile 3 (4.182 ns): t20's tile clock pins sit at 1.875 to 1.992 ns
against t16's 2.003 to 2.085 ns (t17's ECO began from 1.809 to 1.929 ns
on its own timer), while the flow's own domain
figure, which takes the tiles' insertion from their views, reads 4.303 ns
there and 0.726 ns of spread. Sign-off's clocks check counts only the
top's own registers and passes. The launch-end skew of t19 and t20 moved
two top registers no earlier than 4.35 ns and did not set either end.

t20's whole run follows in the run table.
