Habanera-QRD integration notes
==============================

Habanera-QRD reaches the receive ASIC as one hard block, ``qrd_top``, of
7079.52 x 3541.86 um. Five copies of the hardened tile ``qrd_tile``
(1357.92 x 2721.60 um) are abutted in one row along its north edge, and
below them sit the 18 SRAMs and the top's own logic: the window buffer and
feeder, the factor bank controller, the signature and cancel front end and
the register ring node. The ASIC carries four of these blocks, and each is
placed whole. The ports, transfers and registers are specified in the
interface specification, and the design itself in the specification.

The figures below come from the final databases of the frozen RTL
c1d30ce (clock-gated, with the packed factor bank): the tile p18 and the
top t20 on p18's views (tile p18 record, top t20 record), with t20's whole
run, the release runs of both (release runs record) and the own checks on
the pair. The power split below comes from t16's release run, on p17, and
says so. Where a figure comes from another run, that
run is named; the port budgets' figures at
the pins are still the frozen pass's (RTL 46ff98d, tile p11, top t6,
frozen-pass record). The ring node's test-mode change (bdc3b23) and the
tile models on sign-off's cell Liberty and capacitance scaling (3524838)
came after these layouts: t20 does not hold the change, and p18's views
and the hierarchy figures below were written on the former library and
scaling. Neither has been rebuilt through sign-off yet (ring node and
rebuild record). The block is not signed off, and what is still open
is listed at the end.

Ports
-----

Every signal pin is a 0.8 x 0.2 um shape at the die edge, on Metal3 on the
west and east edges and on Metal4 on the north and south edges, with pins
3.36 um apart. ``scan_in`` is the exception. It keeps the tile's 1.68 um
tracks, because each bit faces the same bit of the west tile's ``scan_in``.
The positions are those of the block's LEF, in um from its lower left
corner.

A port delay counts from the mean clock arrival at the top's own registers,
not from the clock pin. For an input with a budget of 3.7 ns the data must
reach the pin at most 3.7 ns after that mean edge, and for an output with
3.7 ns the chip has 3.7 ns from the pin to its own register before the next
mean edge. The minimum is 0 ns everywhere. An input may change no earlier
than the mean edge, and the chip's path from an output pin must not need
any hold time after it.

====== ======================================= ===== ========== ============ ============ =======================
edge   ports                                   dir   clock      input (ns)   output (ns)  position (um)
====== ======================================= ===== ========== ============ ============ =======================
west   ``snap_tdata[63:0]``, ``snap_tvalid``,  in    clk        0.0 to 3.0                y 158.34 to 383.46
       ``snap_tlast``, ``snap_tid``
west   ``snap_tready``                         out   clk                     0.0 to 3.0   in the same row
west   ``scan_in[15:0]``                       in    clk        0.0 to 3.7                y 1823.64 to 1848.84
east   ``sig_data[31:0]``, ``sig_valid``       in    clk        0.0 to 3.7                y 45.78 to 156.66
east   ``sig_ready``                           out   clk                     0.0 to 3.7   in the same row
east   ``cancel_data[31:0]``,                  in    clk        0.0 to 3.7                y 160.02 to 270.90
       ``cancel_valid``
east   ``cancel_ready``                        out   clk                     0.0 to 3.7   in the same row
east   ``weight_tdata[63:0]``,                 out   clk                     0.0 to 3.7   y 274.26 to 496.02
       ``weight_tvalid``, ``weight_tlast``
east   ``weight_tready``                       in    clk        0.0 to 3.7                in the same row
north  ``ring_in_data[7:0]``,                  in    ring_clk   0.0 to 20.0               x 3506.40 to 3533.28
       ``ring_in_valid``
north  ``ring_rst_n``, ``ring_clk``,           in    none                                 x 3536.64 to 3546.72
       ``clk``, ``rst_n``
north  ``ring_out_data[7:0]``,                 out   ring_clk                0.0 to 20.0  x 3550.08 to 3576.96
       ``ring_out_valid``
south  ``scan_en``, ``test_mode``              in    clk        0.0 to 3.7                x 3511.20, 3514.56
south  ``scan_out[15:0]``                      out   clk                     0.0 to 3.7   x 3517.92 to 3568.32
====== ======================================= ===== ========== ============ ============ =======================

``clk`` is at x 3543.36 and ``ring_clk`` at x 3540.00. The budgets of the
stream, request, weight and ring ports are the specification's. Those of the
scan and test ports are the block's own, the same as the request ports. In
shift mode every port is timed against clk with 0 to 20 ns each way, half
of the 40 ns period, the ring ports included.

What the chip must deliver
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets hold for the drivers and loads that sign-off assumed. The slews
and loads at the pins are read from the path reports of the top's whole
run, which list only the ports on its worst paths.

==================================== ============================================ =================================
item                                 what sign-off assumed                        at the pins in the top's run
==================================== ============================================ =================================
drive of every input but the clocks  ``sg13g2_buf_2`` or stronger                 51 to 73 ps at slow (13 to 18 fF),
                                                                                  23 to 48 ps at typical (6 to 19 fF)
drive of ``clk``                     ``sg13g2_buf_8`` or stronger                 36 ps at slow, 23 ps at typical,
                                                                                  16 ps at fast (21 to 23 fF)
drive of ``ring_clk``                ``sg13g2_buf_8`` or stronger                 30 ps at slow, 19 ps at typical,
                                                                                  13 ps at fast (12 fF)
load on every output                 at most 20 fF                                an output buffer at every port
clk, pin to the mean register edge   the budgets count from it                    3.980 ns slow, 2.550 ns typical,
                                                                                  1.774 ns fast
ring_clk, pin to the mean edge       the budgets count from it                    3.306 ns slow, 2.002 ns typical,
                                                                                  1.257 ns fast
==================================== ============================================ =================================

The chip's clock tree therefore sees the ``clk`` pin as one sink with about
4.0 ns behind it at the slow corner. To give the block its budgets, the
chip's registers that talk to the block should see the same edge as the
block's mean register, so the ``clk`` pin is reached about 3.98 ns (slow)
ahead of them. Any difference between the two edges comes out of the 3.0
and 3.7 ns budgets. The port registers themselves lay within 0.272 ns of
the mean at slow on t6 (sign-off allows 0.5 ns). The flow's finish stage
puts the latest register, tiles' included, 5.029 ns behind the pin on
t20's final wires, 0.726 ns after the earliest. Flat, with the tiles' own
trees, the latest is 5.027 ns behind the pin and the tiles' earliest
registers 4.182 ns, 0.845 ns apart, which misses the plan's 0.8 ns (``make
check-clock-plan`` on p18 with t20; p17 with t16 read 5.022 and
0.711 ns).

Clocks and resets
-----------------

========== ============================ ======== ==================================================
clock      frequency                    period   notes
========== ============================ ======== ==================================================
clk        134.4 MHz                    7.44 ns  tiles, feeder, banks, front end and SRAMs
ring_clk   20 MHz, asynchronous to clk  50 ns    register ring node only, idle in shift mode
clk, shift 25 MHz                       40 ns    every flop, the ring domain's included
========== ============================ ======== ==================================================

Both clocks were timed with 0.22 ns of setup and 0.05 ns of hold
uncertainty and 5% derates on cells and nets. Only the register ring
crosses between the domains, by toggle handshakes with held data, so no
phase relation between clk and ring_clk is needed.

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring domain. Both are
active low and asserted asynchronously, and each is released through a
two-stage synchronizer inside the block, so the chip may release them at any
time. Inside the block their paths are bounded by one clk period from the
pin, with no hold check. The minimum length of each reset, what each does
alone and when the block takes traffic again are given in the interface
specification (Resets). In shift mode the chip must hold both resets high.
Test mode bypasses the synchronizers, so a reset asserted in test mode acts
straight from its pin.

Scan and test
-------------

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held low,
and sign-off times the functional mode with ``scan_en`` and ``test_mode`` at
0. For a shift the chip sets both to 1, holds ``rst_n`` and ``ring_rst_n``
high and runs ``clk`` at 25 MHz. ``ring_clk`` may stay idle, because test
mode clocks the ring domain from clk through a clock mux
(``qrd_test_clock_mux``). Every flop of the block then shifts on clk, and
no chain needs a lockup latch. ``scan_en``, ``test_mode`` and the resets are
buffered nets and are never on a chain.

There are 16 chains. Chain ``k`` enters at ``scan_in[k]`` on the west edge,
passes through tiles 0 to 4 on bit ``k`` of their scan ports, then through
the top's own flops, and leaves at ``scan_out[k]`` on the south edge. No
chain is inverted.

Every one of the 82,078 flops, 7,883 of the top and 14,839 in each tile,
lies on exactly one chain, and the chains hold 5,127 to 5,133 flops. A full
load takes 5,133 shift cycles, 205.3 us at 25 MHz. ``make check-scan
LEVEL=qrd_top`` (``scripts/check_scan.py``, Verilator) shifted a pattern
through every chain of the routed t20 with its five routed p18 tiles, and
each came out intact (370 s on one core; t17 the same in 344 s).

Only the functional and shift modes are timed. A capture with
``test_mode`` high and ``scan_en`` low has not been timed, and the SRAMs are
on no chain.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.20 V typical (1.08 V
slow, 1.32 V fast). Its pins are the top's TopMetal1 and TopMetal2 ring and
straps, and sign-off fed each net at its 48 TopMetal2 pin shapes. The LEF
blocks every layer up to TopMetal2 over the whole outline, so no chip wiring
can cross the block. The block keeps every TopMetal2 line narrower than 5 um.
A chip strap wider than that which runs beside the block's TopMetal2 ring for
more than 50 um must keep 5 um from it (the kit's TM2.bR).

======= ========================================== ========== ========= ======================
level   grid                                       width      pitch     joined to
======= ========================================== ========== ========= ======================
top     TopMetal1 and TopMetal2 ring, 2 um apart   4.8 um     ring      the chip
top     TopMetal1 straps (north to south)          4.8 um     75.6 um   the ring, the tiles
top     TopMetal2 straps (east to west)            4.8 um     75.6 um   the ring, TopMetal1
top     Metal5 straps over each SRAM               2.4 um     24 um     SRAM Metal4 pins,
                                                                        TopMetal1
top     Metal1 rails                               0.44 um    one row   TopMetal1
tile    Metal5 straps (east to west), the pins     2.4 um     48 um     the top's TopMetal1
tile    Metal4 straps                              1.8 um     48 um     Metal5, Metal1
tile    Metal1 rails                               0.44 um    one row   Metal4
======= ========================================== ========== ========= ======================

The static drop of each level was measured by sign-off with ideal
supplies at its own pins, the tile's by p18's release run and the top's
by t20's whole run. The top's figure takes the tiles as their views
give them, so it is an estimate. The specification allows 3% a rail, shared
as 1.5% for each level. The two levels add up to 0.249% on VDD and
0.354% on VSS.

=============== ======================== ======================== ==========================
level           VDD                      VSS                      fed at
=============== ======================== ======================== ==========================
tile (p18)      0.092% (1.11 mV)         0.186% (2.24 mV)         56 (VDD) and 57 (VSS)
                                                                  Metal5 pin shapes
top (t20)       0.157% (1.89 mV)         0.168% (2.01 mV)         47 (VDD) and 48 (VSS)
                                                                  TopMetal2 pin shapes
                                                                  (estimate)
sum             0.249%                   0.354%                   against 3% a rail
=============== ======================== ======================== ==========================

The chip's own grid up to the block's pins is not part of these figures.

The power at typical (1.20 V, 25 C) comes from the workload run of the
testbench on the final netlists (``+test=workload``, 280,537 ns), with the
activity of every pin annotated at both levels (100% of 177,596 pins at
the top). The power records before and after clock gating say how the
figure is made. The split below is summed from the top run's instance
list (t16's release run), before t17 and t20. t20's runs read 78.48 mW
for the top's own cells and SRAMs (t16: 77.1 mW), because the tile's run
they found has no power figure; with p18's 127.9 mW for each tile (p18's
release run) the block draws about 718 mW, a sum made by hand.

=============================== ============
part                            mW
=============================== ============
top's own cells                 48.5
10 factor memories              26.7
8 window memories               1.9
5 tiles at 127.9 mW each        639.5
block                           716.6
=============================== ============

That is about 0.60 A at 1.20 V, against 1,169.3 mW before clock gating
(frozen pass). Sign-off counts every tile at the 127.9 mW of the tile's
own run, although tiles 0 and 1 hold five rows each and tiles 2 to 4 two
each. A figure for each position has not been made.

Memories
--------

==================================== =============================== ===== ==================================
instances                            macro                           count use
==================================== =============================== ===== ==================================
``u_window_buffer.g_bank[b].u_sram`` RM_IHPSG13_1P_256x32_c2_bm_bist 8     snapshot windows, 32-bit words
``g_tile[t].u_factor_i``,            RM_IHPSG13_2P_256x32_c2_bm_bist 10    factor bank of tile ``t``, packed
``g_tile[t].u_factor_q``                                                   32-bit words, read on port A and
                                                                           written with a bit mask on port B
==================================== =============================== ===== ==================================

Each instance above is a wrapper, and the macro is its ``u_macro``.

The wrappers (``qrd_sram_1p_wrapper``, ``qrd_sram_2p_wrapper``) register
the address, write data and read data, and tie every other macro pin:

============================================= ============ ==================================================
pins                                          tied to      because
============================================= ============ ==================================================
``A_BIST_EN``, ``B_BIST_EN``                  0            the functional ports are always selected
``*_BIST_CLK``, ``*_BIST_MEN``,               0            unused while BIST is off
``*_BIST_WEN``, ``*_BIST_REN``,
``*_BIST_ADDR``, ``*_BIST_DIN``,
``*_BIST_BM``
``A_DLY``, ``B_DLY``                          1            as the datasheet requires
factor memory port A: ``A_WEN``, ``A_REN``,   0, 1, 0, 0   read only
``A_BM``, ``A_DIN``
factor memory port B: ``B_WEN``, ``B_REN``    1, 0         write only, and ``B_DOUT`` is left open
============================================= ============ ==================================================

The BIST pins are tied inside the block and are not ports, and the SRAMs
sit on no scan chain. A chip memory test has no access to them, and giving
it one would need new wrappers and a new layout.

The tile
--------

The tile matters to the chip only through the top's netlist, which
instantiates ``qrd_tile`` five times. Chip timing needs either the tile's
netlist and SPEF or its Liberty models.

The tiles abut in index order from west to east with no channel between
them, and the top ties each ``tile_index``. Abutment relies on these rules
of the tile layout:

* The eastward chain bus enters on the west edge and leaves on the east edge
  on the same Metal3 tracks, 1.68 um apart (y 1090.74 to 1383.06), and the
  westward bus does the reverse (y 1384.74 to 1677.06). Each bus has 175
  pins on each edge. ``scan_in`` and ``scan_out`` follow the same rule
  (y 1063.86 to 1089.06).
* The touching pins meet edge to edge, and the top's finish stage draws a
  short wire over each pair, so extraction sees those nets.
* Hold across the boundary closes inside the tiles. Each side keeps -0.25 ns
  of minimum budget, so the top puts no buffer between tiles.
* The tile routes on Metal1 to Metal5. TopMetal1 and TopMetal2 over it
  belong to the top's straps and to the ring and clock wires that cross the
  row.
* The factor, broadcast and control pins are on the south edge on Metal2 and
  Metal4, 0.96 um apart (x 1171.20 to 1357.44), and ``clk`` is on Metal4 in
  the middle of the north edge (x 683.52).
* The tile's Metal5 straps are its supply pins, and the top joins them to
  its TopMetal1 straps.

The raw DRC reports of the frozen pass's top (t6) held 1,448 NW.b1
markers along the boundaries between abutted tiles, where the PWell strip
between the NWells of neighbouring tiles was 1.44 um wide against 1.8 um.
The kit's deck finds none of them on the merged top, because both sides of
each seam are one VDD net through the top's grid. The deck cannot tell the
tiles' supplies apart, so the tile's rows now stop 1.44 um inside its side
edges, which leaves 2.28 to 2.4 um of PWell at a seam whatever the nets,
and ``make check-abutment`` holds two abutted tiles to NW.b1 with the
neighbour's wells on another net (tile seam wells record). The top's DRC
passes at sign-off on t20 with the tiles as black boxes that their own run
passed (top t20 record).

``make check-tile-models`` compares the top timed with the tile's Liberty
models against the top timed flat, with both levels' SPEF, at every tile
pin. On the final databases (p18 with t20, top t20 record):

========= ============================================ ==========================================
corner    pin slacks more than 0.22 ns from flat       largest
========= ============================================ ==========================================
slow      485 of 7,952                                 0.815 ns, hold at ``factor_wr_data[8]``
typical   94 of 7,952                                  0.530 ns, hold at ``factor_wr_data[21]``
fast      31 of 7,952                                  0.364 ns, hold at ``factor_wr_data[1]``
========= ============================================ ==========================================

At the chain ports the models read 0.22 to 0.27 ns less setup slack than
flat timing at slow, which is safe for chip timing. At ``factor_wr_data``
the check read up to 0.8 ns more hold slack in the models than flat, but
its figures are OpenSTA's pin slack properties, which differ from the
worst path through the same pin by up to 0.56 ns in both views. By paths,
``factor_wr_data[8]`` reads 1.131 ns in the models and 0.889 ns flat, so
the models are optimistic there by 0.242 ns, just over the 0.22 ns limit
(tile model pin slack record). The check has not yet been rebuilt on
paths. Flat
timing of the top with its five tiles (``make check-flat-timing``) reads
-1.056 ns of setup at slow, the tile's vectoring loop in every tile, and
-0.015 ns of hold at fast inside the tiles, in both modes.

Hand-off views
--------------

``make views`` builds every view of both levels into ``build/``: the GDS of
each level (``make qrd_tile-gds``, ``make qrd_top-gds``) and the views
folders (``make qrd_tile-views``, ``make qrd_top-views``). The top takes
the tile's views and GDS from ``TILE_BUILD`` (``build/qrd_tile`` unless
set). Nothing built is committed.

=============================== ============================================ ================================ ========== =========
view                            file in ``build/``                           made by                          corner     mode
=============================== ============================================ ================================ ========== =========
GDS, tile                       ``qrd_tile/final.gds``                       ``make qrd_tile-gds``            all        all
                                                                             (KLayout ``def2stream.py``)
GDS, top with tiles and         ``qrd_top/final.gds``, copied to             ``make qrd_top-gds``,            all        all
memories                        ``qrd_top/views/qrd_top.gds``                ``make qrd_top-views``
LEF, tile                       ``qrd_tile/views/qrd_tile.lef``              ``make qrd_tile-views``          all        all
                                                                             (``flow/qrd_tile/views.tcl``)
LEF, top, with the TopMetal1    ``qrd_top/views/qrd_top.lef``                ``make qrd_top-views``           all        all
and TopMetal2 supply pins                                                    (``flow/qrd_top/views.tcl``)
netlist without fill and        ``qrd_tile/views/qrd_tile.v``,               each level's ``-views``          all        all
diodes                          ``qrd_top/views/qrd_top.v``
netlist with every physical     ``qrd_tile/views/qrd_tile_pg.v``,            each level's ``-views``          all        all
cell and the supplies           ``qrd_top/views/qrd_top_pg.v``
SPEF, tile                      ``qrd_tile/views/qrd_tile_{corner}.spef``    ``make qrd_tile-views``          slow,      all
                                                                                                              typical,
                                                                                                              fast
SPEF, top                       ``qrd_top/views/qrd_top_{corner}.spef``      ``make qrd_top-views``           slow,      all
                                                                                                              typical,
                                                                                                              fast
SDC, tile, as the flow used it  ``qrd_tile/views/qrd_tile_func.sdc``,        ``make qrd_tile-views``          all        func,
                                ``qrd_tile/views/qrd_tile_shift.sdc``                                                    shift
SDC, tile, as the models and    ``qrd_tile/views/qrd_tile_models.sdc``       ``make qrd_tile-views``          all        func
the top's timing take it        (the functional SDC without its
                                driving cells)
SDC, top, as the flow used it   ``qrd_top/views/qrd_top_func.sdc``,          ``make qrd_top-views``           all        func,
                                ``qrd_top/views/qrd_top_shift.sdc``                                                      shift
Liberty, tile                   ``qrd_tile/views/qrd_tile_slow.lib``         ``make qrd_tile-views``          slow       func,
                                                                             (``flow/qrd_tile/model.tcl``,    1.08 V,    shift
                                                                             ``scripts/tile_liberty.py``)     125 C
Liberty, tile                   ``qrd_tile/views/qrd_tile_typical.lib``      ``make qrd_tile-views``          typical    func,
                                                                                                              1.20 V,    shift
                                                                                                              25 C
Liberty, tile                   ``qrd_tile/views/qrd_tile_fast.lib``         ``make qrd_tile-views``          fast       func,
                                                                                                              1.32 V,    shift
                                                                                                              -40 C
=============================== ============================================ ================================ ========== =========

Each Liberty corner is written in an OpenROAD session of its own with only
that corner loaded, since with several corners loaded every model takes
the slow corner's clock-to-output. ``write_timing_model`` gives the clock
arcs, with the built tree's insertion, and the output arcs as tables over
the load. ``scripts/tile_liberty.py`` then adds each input's setup and
hold as tables over the input slew (0.02 to 2.5 ns, seven points), timed
in the same session with one slew at a time at every input, and each
input's slew budget as its ``max_transition``. The models are written
with ``scan_en`` and ``test_mode`` free, so they hold the arcs of both
modes.

The flow extracts each level once, with the kit's one extraction model.
The slow and fast SPEF scale its capacitance by 1.12 and 0.88 in the unit
of the header and keep its resistance, as sign-off scales its own
extraction, and each Liberty corner is timed on its own SPEF with the cell
Liberty that sign-off reads. Sign-off extracts afresh and does not read
these files.

The top's GDS merges the standard cells, the kit's SRAM layouts and the
tile's GDS. When ``TILE_BUILD`` has no ``final.gds``, the tile stays an empty
cell and make says so. The SRAM layouts leave their bit-cell kit's edge and
corner cells empty, as the kit ships them.

Open items
----------

Each item stands in ``signoff/pending`` with its figure and cause, and the
README's table of targets gives the rest.

* Top levels: the tile's own run does not pass (``qrd_top:levels``).
* Tile setup at slow: -0.832 ns on the vectoring cell's loop
  (``qrd_tile:slack``); hold is met.
* Flat timing: -1.056 ns of setup at slow and -0.015 ns of hold at fast
  (``check-flat-timing``).
* Tile models against flat timing: see The tile (``check-tile-models``).
* Tile insertion: 2.307 to 2.795 ns, over the window of 2.0 to 2.7 ns at
  its top, and the flat domain skew 0.845 ns against 0.8
  (``check-clock-plan``).
* No layout of the present RTL (bdc3b23 on) and of the present models
  (3524838 on) has been through sign-off, and the three hierarchy checks
  above have not run on sign-off's library and scaling.
