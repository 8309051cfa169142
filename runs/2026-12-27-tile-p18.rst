Tile p18: the last hold misses by delay cells
=============================================

p17 missed hold at fast by 0.028 ns on two endpoints, both from
``eastward_in_entry[58]`` into ``in_entry_q[0][58]``, in both modes. The
ECO's ``repair_timing -hold`` had left them in every round (RSZ-0064): it
inserted a buffer and the endpoint stayed at -0.028 ns. The tile's ECO now
ends with a round of its own for such endpoints: each data pin still
under 0.01 ns of hold slack at fast gets a ``sg13g2_dlygate4sd3_1`` in
front of it, where its setup slack at slow is over 1.5 ns, and only the
touched nets are rerouted, without setup repair.

p18 is p17's ECO database through that round alone (``ECO_FIRST_ROUND=2``,
7 threads on cores 8 to 14, 725ddfe), then the finish, GDS and views of
the same commit. Two delay cells went in, six nets were rerouted, and the
antenna repair that follows added diodes for two nets. The round took 68
minutes, nearly all of it in the router's passes over the whole tile.

================== ======== ========
flow's timer       p17      p18
================== ======== ========
setup WNS, slow    -0.831   -0.832
setup TNS, slow    -48.640  -48.174
hold WNS, slow     +0.159   +0.161
hold WNS, fast     -0.029   +0.019
================== ======== ========

At sign-off (``signoff run signoff/qrd_tile.toml --only
slack,electrical,clocks,equiv,drc,lvs --record -j 7``, 0f0c9eb checkout,
cores 8 to 14) DRC, LVS, equiv, electrical and clocks pass, and slack
passes 35 of its 36 items: hold is met at every corner in both modes
(+0.019 ns at fast), and setup at slow reads -0.832 ns on 219 of 29,898
endpoints (TNS -48.17 ns), the vectoring cell's loop from
``g_loop_load[4].y_select_value`` to ``g_loop_load[0].state_value``, which
the hold round does not touch. The DRC took 4,345 s of the run. The
mutants, gate-level simulation, IR and power were not run again on p18;
the change is two delay cells and six nets.
