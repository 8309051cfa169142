Vectoring loop: a sign-speculative second slot, judged at synthesis
===================================================================

The tile misses setup by 0.832 ns at slow in the vectoring cell's loop
(tile p18 record). In the worst path the second micro-rotation slot of
loop stage 4 waits for the sign of the first slot's y, its slowest bit,
before any of its operand bits can be inverted, and every loop stage reads
within 0.2 ns of zero. We tried a second slot that adds in both senses
from operands that do not wait for that sign and selects the result by
the sign at the end. Outside the second half of a negative-index step,
each sense also fixes the sign of y, so the x operands take it as a
constant. The arithmetic is unchanged.

The change is on branch ``h17`` (fa73ca5, with the timing script of
5f67c68), not on main: it is judged here at synthesis only, and the tile
and top have not been rebuilt with it.

Checks
------

- ``tests/unit/tile/test_vectoring.py`` (bit-exact against the model):
  3,000 operations pass before and after; its ``--break-one`` run fails as
  it must. A copy with twelve more seeds of 5,000 operations, run from the
  branch's build folder and not committed, also passed.
- A SAT comparison of the six changed slot groups against the old ones,
  with the three select ports carrying the same one-hot configuration as
  the cell wires them, found them equal and failed on two damaged copies.
  Its scripts are not committed, so it is not a project check.

Timing of the cell alone
------------------------

``scripts/vectoring_timing.sh`` on the branch synthesizes
``qrd_vectoring_cell`` alone with the flow's Yosys and ABC scripts and
times it at slow with a 7.44 ns ideal clock, 0.22 ns of uncertainty and no
wires (cores 12 to 14).

=========================================== ========= =========
cell alone, slow, no wires                  0bb5247   fa73ca5
=========================================== ========= =========
worst loop path (ns)                        5.588     5.426
loop stage 4 to stage 0 (ns)                5.365     5.084
entry to loop stage 0 (ns)                  5.509     4.999
worst loop path after sizing to 4.0 ns      5.250     4.945
cells                                       23,005    28,793
area (um2)                                  222,723   265,465
=========================================== ========= =========

Two runs of nearly the same logic differed by 0.1 ns, and with tighter ABC
delay targets the gain vanished (5.141 against 5.151 ns), so the gain is
0.2 to 0.3 ns at best, for 19% more cell area in the cell (about 1.1
points of the tile's utilization).

What it tells us
----------------

The same loop path reads 7.53 ns of data path in the routed tile and
about 5.4 to 5.6 ns in the cell alone without wires, so about 2 ns of the
miss comes from placement and wiring, not from the logic's depth. The
speculative slot alone does not close the tile, and it is not merged. The
next attempt is in the tile's floorplan (the loop's five stages kept
together, for example in a region of their own), measured at placement
against this 7.53 ns, with the speculative slot as a second step if the
placement gain is short.

On p18 the loop's 1,170 stage registers are spread over 570 by 770 um of
the tile (x 97 to 667 um, y 98 to 869 um), and the worst path runs from
``g_loop_load[4].y_select_value[1]`` at (288, 779) to
``g_loop_load[0].state_value[53]`` at (600, 416), as read from p18's final
database with OpenROAD.

A first trial of that kind, the loop's registers alone held in a region,
made placement worse (tile loop region record).
