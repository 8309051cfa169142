Rebuild b22, the top's clock spread, and abutted nets in flat timing
====================================================================

b21's build folder, with its finished tile and the top after its ECO, was
not kept on the machine that these runs used. Both levels are therefore
built again with make as b22, from the same RTL and tile flow as b21
(bdc3b23 RTL, 3524838 views and checks, 278e3be antenna rounds). Two things
changed in the present head. The top's ECO now works on the clk domain's
spread as well as on setup, since b21's top ended its two ECO rounds with
the domain spread over 0.854 ns at slow against the finish stage's limit
of 0.8 ns. And the flat hierarchy check now counts the far tile's port
net on the nets where two tiles meet pin to pin, which it had left out.

The top's clock spread
----------------------

The finish stage holds the clk domain to 0.8 ns between its earliest and
latest register at slow, the tiles' registers and the SRAM clock pins
counted. After b21's ECO the latest registers were the top's own, behind
clock gates and delay buffers that the tree stage had put in front of
early leaves, and no round of the ECO looked at the spread.

From 7892883 each round's clock step also does two things after the leaf
moves that t19 and t20 used:

- ``advance_late_subtrees`` finds the top's registers and SRAMs that arrive
  more than 0.75 ns (the limit less 0.05 ns) after the domain's earliest.
  For each, the lowest buffer or clock gate above it whose whole subtree
  holds only registers and SRAMs of clk takes its clock from a net up to a
  few buffers higher. The advance is kept within the setup slack into the
  subtree's sinks less 0.05 ns, and no sink is moved before the domain's
  earliest. The new connection stays within 150 um of the bypassed buffer
  and within the fanout limit of 8.
- ``delay_capture_registers`` gives a register that still captures a
  failing setup path chain buffers of its own, where its leaf cannot move
  as a whole because its other registers launch paths without room.

The ECO's round loop also goes on while the spread is over the limit.

Flat timing of abutted nets
---------------------------

Where two tiles meet pin to pin (the chain buses), the top has no wire,
and its SPEF holds no net. In the flat session the driver's parasitics
come from its own tile's SPEF and end at its port, and the timer left the
far tile's port net out of the driver's load. The models count that net in
their input pin capacitance, so the flat view read chain outputs early
against the models: on b21, tile 2's ``eastward_out_entry[50]`` read
3.492 ns of setup slack flat and 1.816 ns in the model at slow.

From f27eef9 the flat session sets each such net's load to the total
capacitance of the port nets on both sides, read from the tile's SPEF
(``spef_port_caps``), and records the count as ``abutted_nets_lumped``. A
used tile port with no port net in the SPEF stops the session. On the
small case, the path through the abutted pin at slow:

=================== ============ ============ ================ =======
figure              flat before  flat after   zero-length wire model
=================== ============ ============ ================ =======
setup slack (ns)    6.409        6.370        6.371            6.424
hold slack (ns)     0.487        0.516        0.516            0.501
=================== ============ ============ ================ =======

The zero-length wire column joins the two port nets into one network by a
top net of 1 mOhm, which is the flat answer for that net. The lumped load
keeps no resistance of the driving tile's port net. The damaged case
(``timing-abutted-unlisted``, a tile SPEF with the far port's ``*P`` entry
taken out) stops with::

    session: abutted pin g_tile[1].u_tile/data_in of link has no port net

b22
---

The tile runs on 8 threads (cores 0 to 7) to its clock tree and on 14 for
its routes, as b21 did. The top's stages from the floorplan run on the
routed tile's views (``VIEW_STAGE=route`` in a folder of their own, b22r)
on 7 threads (cores 8 to 14), beside the tile's ECO on 8 (cores 0 to 7).
The top took 20 minutes from its floorplan to its global route.

=================== ================================ ================================
stage               b22                              b21
=================== ================================ ================================
tile synthesis      158,279 cells, 14,839 flops      the same
tile placement      -0.485 ns, TNS -8.726 ns         the same
tile clock tree     -0.544 ns, TNS -23.457 ns;       the same
                    hold +0.018 ns fast
tile global route   -1.363 ns, TNS -1,642.9 ns;      the same
                    hold -0.177 ns fast
tile detailed route 0 violations, antenna rounds     0 violations, antenna rounds
                    of 73, 7 and 1 nets, the last    of 73, 7 and 1 nets;
                    with two placed diodes (8.6 and  -1.103 ns, TNS -121.831 ns,
                    4.1 um); -1.103 ns, TNS          hold -0.131 ns fast
                    -121.647 ns, hold -0.131 ns
                    fast (2 h 7 min on 14 threads)
top synthesis       32,707 cells, 7,884 flops,       the same
                    146 gates
top placement       +0.009 ns, 47,947 instances      the same
top clock tree      -0.261 ns, TNS -1.141 ns;        the same
                    hold +0.083 ns fast
top global route    -0.823 ns, TNS -22.03 ns; hold   the same
                    -0.006 ns fast; no overflow
top detailed route  0 violations, antenna rounds     the same (on 5 threads)
                    of 85, 9 and 3 nets; -0.596 ns,
                    TNS -9.771 ns, hold -0.073 ns
                    fast; clk domain spread
                    1.036 ns at slow (89 min on 7
                    threads)
=================== ================================ ================================

The tile's route differs from b21's from its third antenna round on: b21's
tile was routed before the flow placed its own diodes beside the pins that
repair had left (278e3be), and b22's third round put two there, for the
gate of a rotation cell's clock gate and for a buffer input.

The new clock steps ran once outside the flow on a copy of the top's tree
database, with a limit of 0.3 ns so that they had work to do. The
subtree moves ran without error, about one move in 20 s, nearly all of it
the timer's update after each move (59 subtrees moved in the first 20
minutes). Run alone on the same database, the register delays gave 98
registers one chain buffer each (for example ``u_window_buffer.accepted[4]``,
capture -0.009 ns with 5.029 ns of launch slack). Each sink's leaf is now tried once in a call, and a subtree's
figures are kept until the next move. That session's placement estimate was not the tree stage's
(registers at 6.0 to 7.0 ns against 3.9 to 4.7 ns there), so its figures
say nothing of the layout, and the steps are judged on the ECO's rounds.

The top's ECO round 1 ran the new steps on the route's extraction, with
the domain at 4.441 to 5.255 ns (spread 0.814 ns) and the subtree limit at
5.191 ns. It moved 15 subtrees and delayed 20 capture registers. Thirteen
of the moves were the bank 3 buffer's leaf buffers (4 sinks each), each
put above one or two buffers of its own gated tree and advanced by 0.16
to 0.51 ns. One was a 194-sink subtree (``clkbuf_leaf_11_clk_core``),
moved above ``delaybuf_31_clk`` and advanced by 0.348 ns. The first
bypass that reached the wanted advance was taken, and every bypass here
gave far more than the 0.064 ns wanted. After its reroute (4,584 nets,
antenna rounds of 109, 3 and 1 nets, 0 violations), the round read::

    eco: round 2 (electrical: 15 pins over their slew or capacitance limit, ...;
    setup -3.613 ns at slow, below -0.30; clk domain spread 1.240 ns at slow,
    over 0.8; 1 clock leaves over 0.17 ns at a register)

b21's first round, without these steps, had needed a second round only for
one SRAM output 0.003 ns over its limit, and ended at -0.182 ns. The new
steps made the first round much worse, and the cause is not yet found.
The advances were estimated on the old wires, with zero wire to the new
connection. The moved inputs add load to the upper nets, and the
whole-subtree advances exceed what was wanted, which is a likely part of
it. The second round had started when this was written, and the tile was
in its ECO's first round. The tile's ECO, finish and views, the top's ECO,
finish, GDS and views, both levels' sign-off runs, the scan shift through
the routed top and the three hierarchy checks have not run on b22.
