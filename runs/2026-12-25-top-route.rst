Top level from placement to GDS
===============================

``qrd_top`` was taken from placement through the clock tree, global and
detailed route, ECO and fill to a GDS, with the stages written for it in
``flow/qrd_top`` (``cts``, ``grt``, ``route``, ``eco``, ``finish``,
``views``). The RTL is that of 06974a6. The tile came in as the views that
``flow/qrd_tile/views.tcl`` wrote from the present tile's placed database
(a5ad934 RTL, 1330.56 x 2664.90 um). Each stage was started by hand on 4
threads, because make would have rebuilt the tile from synthesis first. The
flow was that of 40d0edb for the clock tree, 743c780 for global route,
21f1889 for detailed route and efcf7a5 for the ECO and finish::

    BUILD_DIR=build/qrd_top REPAIR_SETUP_AT_CTS=0 taskset -c 6-9 \
        openroad -no_init -exit -threads 4 flow/qrd_top/cts.tcl

Setup was not repaired. The front end's squaring step misses by about
5 ns and is being changed in the RTL, so repair there would only cost time.

.. image:: qrd_top_route.png
   :alt: qrd_top after routing (6895 x 3447 um)

The tile views and its insertion
--------------------------------

A view written from a placed tile has an ideal clock inside, so its clk
arcs leave out the tile's own tree and its clk pin carries the load of all
14,287 clock pins (42.4 pF). The flow reads a run-time copy of each view
(``tile_view`` in ``flow/qrd_top/setup.tcl``): the clk arcs move by the mean
insertion of the tile's tree (2.230 ns slow, 1.254 ns fast, from the tile
clock tree record), the clock tree paths take its least and greatest
latency, the clk pin gets the input of the tile's root buffer, and every
pin gets a fanout load of 1, which ``write_timing_model`` leaves out. A view
from a routed tile keeps its own arcs and only gains the fanout load.

Placement: the test controls
----------------------------

``repair_design`` and ``buffer_ports`` skip nets under case analysis, and the
functional SDC holds ``scan_en`` and ``test_mode`` at 0. In the placed
database of 06974a6 ``scan_en`` drove 5,210 pins straight from its port and
``test_mode`` 11. Placement now frees both around port buffering and
electrical repair, and ``check_fanout`` stops the stage on any signal net
over 8 pins. On the old database it fails as it should::

    fanout: 5 nets drive more than 8 pins, first _00006_ (37), scan_en (5210), test_mode (11), net24705 (9), net24658 (9)

The two nets of 9 pins are reset nets with a tile's ``rst_n`` among their
loads: the tile's view gives its pins no fanout load, so repair counted them
as nothing. The run-time view gives them 1. In the final database
``scan_en`` is a tree of 944 buffers, 11 levels deep, and ``test_mode`` one
of 5, with no net over 8 pins. Placement gave every port a buffer (179 from
``buffer_ports``). Neither signal is registered.

Floorplan: end channels
-----------------------

The first global route overflowed by 16,537 tracks, all but 419 of them
within 700 um of the west and east edges at the height of the chain pins, and almost all
on the loop-back nets (``g_tile[0].eastward_in[*]`` and ``eastward[*]``)::

    Horizontal 0 1800 302
    Vertical 0 1600 279
    Horizontal 6600 2000 211

The chain buses turn back at both ends of the row, from the end tile's
output pins to its input pins on the same edge, 175 nets a bus and about
300 um each. The tile row filled the core from edge to edge, so these nets
had only the 20 um margin, or TopMetal1 and TopMetal2 over the tile, whose
coarse tracks could not take them. The floorplan now leaves a channel of
100.8 um at each end of the row, with rows for the diodes. The outline
becomes 6894.72 x 3447.36 um (2:1), and global route has no overflow.

Clock tree
----------

A root buffer at the clk pin feeds two trunks. One runs along the north
strip to the five tile clk pins. The other crosses the middle tile on
TopMetal1 and feeds the tree of the top's registers and clock gates from the
corridor east of its factor pair. The tree builder balances all branches,
the tile pins with the insertion from the view. Then the early tile
branches get buffers until the pins are within 0.06 ns of each other, and
the crossing gets buffers until the middle of the top's arrivals meets the
middle of the tiles' registers. The stage then checks the latest register
against 5.9 ns, the domain's spread against 0.8 ns and the tile pins
against 0.3 ns (``check_clk_domain``). It stopped one trial whose balance
step overshot, at a spread of 0.806 ns.

The builder gives macros a tree of their own, which spread the SRAM clock
pins over 0.72 ns. They are hung on the register tree's leaves instead, and
one that still came late was moved a level up. The test clock mux is kept
off clk while the trees are built, since the builder would follow clk
through it into the ring domain, and joins the crossing's end after.

Latencies are taken midway between early and late arrival. The tiles'
registers are the pin plus the view's insertion (2.075 to 2.333 ns slow,
1.160 to 1.366 ns fast):

============================ ========= ========= ========= ========= =========
figure (slow corner, ns)     tree      global    routed,   final     plan
                             estimate  route     extracted
============================ ========= ========= ========= ========= =========
top registers                3.52-4.12 3.42-4.09 3.43-3.91 3.46-3.95
SRAM clock pins              3.68-4.20 3.60-4.17 3.54-3.98 3.58-4.02
tile clk pins                1.62-1.68 1.59-1.71 1.37-1.71 1.37-1.72 0.3 apart
tiles' registers             3.70-4.01 3.67-4.04 3.44-4.05 3.44-4.05
latest register (latency)    4.202     4.170     4.045     4.049     5.9
spread of the clk domain     0.683     0.750     0.617     0.608     0.8
============================ ========= ========= ========= ========= =========

At the fast corner the spread was 0.497, 0.613, 0.556 and 0.548 ns. The
tree has no clock net over 8 pins. The tile pins, which the tree balanced
to 0.06 ns on the placement estimate, came out 0.344 ns apart once extracted, over the
plan's 0.3 ns (0.350 ns in the final database, which stops the finish
stage's check after it has written its outputs). Their branches run 1.3 to
2.7 mm along the north strip, and the estimate took every clock wire as
Metal5. Trimming the branches again on global-route parasitics is the next
step. The TopMetal1 crossing (``clk_crossing``, 2,699 um of TopMetal1) and
the ring clock's own crossing (2,669 um) are routed as planned, and the
chain loop-backs use only Metal2 to Metal4 in the end channels (by a count
of the wires in ``final.def``).

With the global router's own layer choice the clock nets took long Metal2
and Metal3 legs, and the spread grew to 1.009 ns with the tile pins 0.377 ns
apart. Clock nets are now routed on Metal4 and above, as the tree was
balanced for.

Hold
----

Hold is repaired in both modes. The shift SDC cannot be read in the same
session as the functional one: it times the ring ports against clk, and
OpenSTA cannot move a delay with a reference pin to another clock. The
shift mode is set on the functional constraints instead (case analysis 1 on
the test controls and resets, the mux's clk arc enabled). A separate session
with ``constraints/qrd_top_shift.sdc`` alone read the same hold slack after
the tree (-0.053 ns fast).

The 1,464 nets between abutted tiles are marked dont_touch, because the top
cannot buffer them. Repair leaves some tile input pins short (RSZ-0064),
though their paths have over 5 ns of setup slack, for example::

    g_tile[2].u_tile/broadcast_elem1[10]   -0.123 ns hold, fast   +5.881 ns setup, slow

At the fast corner the tiles' registers come about 0.3 ns after the top's,
because the tile's insertion scales from slow to fast by 0.56 and the top's
tree by 0.46. Each such pin now gets a delay cell (``delay_tile_inputs``).
The database routed here was made before that step was added at global
route. In the ECO hold repair added 50 buffers and left no tile input pin
to it.

Global route and antennas
-------------------------

Before global route every tile input and every gate that a tile drives
gets an ``sg13g2_antennanp`` beside it (1,560 diodes; legalization moved
them 26.9 um at most). Global route used 12.7% of the resources with no
overflow, 5.29 m of wire::

    Metal2          755876        111524           14.75%             0 /  0 /  0
    Metal3         1078083        297602           27.60%             0 /  0 /  0
    Metal5         1381289        175359           12.70%             0 /  0 /  0
    TopMetal1       462869          9488            2.05%             0 /  0 /  0

A first global route with the tile's layer adjustments (0.65 on Metal2, 0.5
on Metal3) had no overflow either, but read -0.649 ns of setup at the fast
corner: the address of a factor SRAM detoured through its bank channel to
x = 3852 um, 2.5 ns of wire behind a ``buf_4``, and the SRAM's setup at that
slew is 4.7 ns. With lighter adjustments, and slew and hold repair on the
routed wires (32 buffers), fast setup is +1.778 ns. Antenna repair then took
221 violations to none with 266 jumpers and 17 diodes.

Detailed route
--------------

The detailed router converged to no violations in 8 iterations (17,027
after the first). The antenna check then found 50 nets, and three rounds of
repair and reroute left one net over the limit of 200 (ratios of 245 and
264 on the last two).
The stage stopped, without a database, after three rounds. It now allows
five rounds, repairs with a 10% margin and keeps a failed database. The
rerun needed three rounds (50, 8 and 1 nets, then none), 49 minutes in
all. Wire
length is 4.56 m with 256,790 vias, 70 mm of it on TopMetal1 (the crossings
of the tile row) and 6.7 mm on TopMetal2.

Results
-------

The ECO rerouted 446 nets, and one round of antenna repair left none. Slack
is on the extracted parasitics of the ECO stage, which fill does not
change.

============================== =================== =====================
figure                         placement (06974a6  final (this run)
                               database)
============================== =================== =====================
outline                        6693.12 x 3360.42   6894.72 x 3447.36 um
instances                      34,486              39,590 and 249,191
                                                   fillers
cell area                      0.590 mm2           0.685 mm2 in 23.3 mm2
``scan_en`` pins on one net    5,210               at most 8 (944 buffers,
                                                   11 levels)
global route overflow          16,537 (first try)  0
setup WNS / TNS, slow          -5.924 / -271.1 ns  -5.058 / -262.0 ns
setup WNS, fast                +1.339 ns           +1.871 ns
hold WNS, slow / fast          -0.590 / -0.243 ns  -0.026 / -0.045 ns
clock latency, slow            ideal               4.049 ns (plan 5.9)
clk domain spread, slow        ideal               0.608 ns (plan 0.8)
tile clk pins apart, slow      ideal               0.350 ns (plan 0.3)
router violations              --                  0
antenna violations             --                  0
============================== =================== =====================

The setup misses are the front end's squaring step as before. Before the
ECO, hold missed by -0.118 ns slow at an SRAM data input and by -0.060 ns
fast. What is left (-0.045 ns fast) is on the chain pins between abutted
tiles (``g_tile[3].u_tile``), which the top cannot buffer and which depend
on the tile's views.

The GDS (``make qrd_top-gds`` recipe, run by hand) merges the kit's cells
and both SRAMs. The tile has no GDS yet, so it stays an empty cell and the
GDS is incomplete. The kit's SRAM layouts leave their bit-cell kit's edge and
corner cells empty as well. ``flow/qrd_top/views.tcl`` wrote the abstract
LEF, both netlists, the SPEF, both SDC files and the GDS to
``build/qrd_top/views``. The kit's extraction rules have one model, so one
SPEF serves every corner.

What failed or was not checked
------------------------------

- The first ECO stopped: its reroute left 4 nets over the antenna ratio (up
  to 445 against 200), and the stage had no repair rounds after its route.
  It now has them, and the second run needed one.
- The chain buffers' nets in this database shared their instances' names,
  so its netlists up to the route stage declare 9 names twice and the shift flush of the netlist
  after the tree did not compile. Those nets were renamed by hand in the
  routed database before the ECO, and their parasitics were then not read
  from ``route.spef``. The tree now names them apart, and every stage stops
  on a shared name (``check_names``; it fails on the database after the
  tree). The flush was not run again.
- The tile clk pins are 0.350 ns apart after extraction, over 0.3 ns.
- 35 input ports lead first into a ``dlygate4sd3_1`` that hold repair put
  there. Whether sign-off counts it as a port buffer was not checked.
- Hold: -0.026 ns slow and -0.045 ns fast remain (see Results).
- The tile views are those of the placed tile with its tree's insertion
  folded in. The tile's internal skew, its I/O timing and its routed clock
  will differ.
- Not run: ``signoff run`` on the top (it needs the routed tile), IR drop,
  the strict antenna deck, DRC and LVS of the GDS. ``signoff run
  signoff/qrd_top.toml --early build/qrd_top/place.odb`` passed sdc,
  constrained and exceptions (SIGNOFF PARTIAL).
- Run times on 4 threads: clock tree 7 minutes, global route 5 (pin access
  reused), detailed route with antenna repair 49, ECO 18, finish 2.
