NWell strips between abutted tiles and the TopMetal2 spacing check
==================================================================

The raw DRC reports of the top's whole run on the frozen pass held 1,448
NW.b1 markers, 362 at each of the four boundaries between abutted tiles.
NW.b1 asks for 1.8 um of PWell between NWells of different nets, while NW.b
asks for 0.62 um between NWells of one net. The kit's deck tells them apart
by the nets it traces through the wells' taps and the metal above::

    nw_b1_l1 = nwell_nets.space(nw_b1_value.um, props_ne).polygons
    nw_b1_l2 = nw_b1_pblk.sep(nwell_drw, nw_b1_value.um, without_touching_edges).polygons
    nw_b1 = nw_b1_l1.join(nw_b1_l2).and(pwell)

The cells of the kit's library carry their NWell 0.24 um past their west
and east sides (up to 0.3 um in o21ai_1, nor2b, dlhq_1 and slgcp_1), and
every cell, fill included, has a contacted NWell tap under the VDD rail. The
p11 tile's rows start 0.96 um inside its outline, so its wells end 0.72 um
from the edge, and between two abutted tiles the PWell strip is
0.72 + 0.72 = 1.44 um wide. The kit has no tap or end cells, and whatever
the placer put last ends a row. At the p11 tile's west edge that is a fill
cell in 538 rows, a scan flop in 79, a buffer in 48, a delay cell in 29 and
an antenna diode in 15, among others. Every row pair meets the seam with one
NWell strip, which gives the 362 markers of a boundary.

Diagnosis
---------

The kit's deck, unmodified, was run on flattened clips of the t6 top's
final GDS (``klayout -b -r ihp-sg13g2.drc -rd input=... -rd topcell=...
-rd report=... -rd threads=2``, on cores 12 and 13):

============================================ ============ ====== =======
clip                                         tables       NW.b1  time
============================================ ============ ====== =======
100 x 100 um across tiles 0 and 1, y 2000    all          1      19 s
100 x 100 um across tiles 2 and 3, y 2000    all          1      22 s
100 x 2780 um across tiles 0 and 1           nwell nbulay 0      98 s
100 x 2780 um across tiles 2 and 3           nwell nbulay 0      74 s
the same two without TopVia1                 nwell nbulay 0, 0   70, 77 s
the whole top, unclipped                     nwell nbulay 0      1835 s
============================================ ============ ====== =======

The run on the whole top gave no marker of either table (6.2 GB). The one
marker of each small clip lies on the clip's lower edge
(1487.76 to 1489.2 um, y 2000 to 2001.65), on a piece of NWell that the
clip cut from its taps. Along the whole height of both boundaries the deck
finds the wells of both tiles on one net, so the strips are legal under
NW.b. A KLayout net trace (LayoutToNetlist, kept out of the repository),
with the gates cut out of the diffusion and no substrate connection, finds
the same: both sides are one VDD net, joined only by the top's grid (37
TopMetal2 straps and the Metal1 rails of the top's own rows cross the seam
in the clip), and two nets once TopVia1 is taken out.

The deck's nets join both tiles even without TopVia1. It connects the PWell
to the substrate taps and the contacts to the whole diffusion, gate area
included, so VDD and VSS meet inside every tile and the PWell strip at the
seam joins the tiles' VSS. Its net test therefore says little about the
tiles' supplies.

The markers are not real in the t6 top: both sides are VDD, joined by the
top's grid. They appear wherever the two tiles' wells are not traced to one
net, as a fill-only copy of the tile shows (below).

Row ends
--------

The tile's rows now stop 1.44 um inside its west and east edges, three
sites, while the outline is still sized with the 0.96 um margin, so it stays
1367.52 x 2740.50 um for the p11 cell area. The wells then end 1.2 um from
the edge (1.14 um beside the few wider cells), and the strip between tiles
is 2.28 to 2.4 um, legal for wells of any net.
The core loses two sites a row, 2,624 um2 of 3.73 mm2. The tile's floorplan
and power grid stages were run on the p11 netlist with this change (51 s
and 19 s on two threads)::

    [INFO IFP-0001] Added 723 rows of 2843 site CoreSite.
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 1367.520 2740.500 ) um
    [INFO IFP-0101] Core BBox: (  1.440  3.780 ) ( 1366.080 2736.720 ) um
    [INFO IFP-0104] Effective utilization:                0.592
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

``scripts/check_abutment.py`` places two copies of a block side by side,
runs the kit's deck on a 100 um window over the seam, and counts the markers
within 10 um of it. It also checks NW.b1 between the two copies' wells with
the neighbour taken as another net, because the deck joins the nets of
complete tiles. The fill-only tiles were made with ``initialize_floorplan``
on the p11 outline and ``filler_placement``, and read into KLayout with the
kit's cell layouts (a scratch script, kept out of the repository).

=============================== ============== ========== ============ ======
block                           seam strip     deck NW.b1 other net    result
=============================== ============== ========== ============ ======
p11 tile (final GDS)            1.44 um        0          362          FAIL
fill-only, rows at 0.96 um      1.44 um        362        362          FAIL
fill-only, rows at 1.44 um      2.40 um        0          0            PASS
=============================== ============== ========== ============ ======

The deck's run on the seam of two p11 tiles (all tables, 159 s, 2.0 GB) had
no marker of any rule within 10 um of the seam; its 7,563 other markers lie
on the cut edges of the window. The small case in ``tests/cases`` is a
60 x 83 um fill-only block, which fails with 10 NW.b1 markers at 0.96 um and
passes at 1.44 um.

TopMetal2 spacing
-----------------

The kit's TM2.bR (a recommended rule) asks for 5.0 um between TopMetal2
lines where one line is wider than 5.0 um and the two run side by side for
more than 50 um. In the deck a line is wide where it survives an opening by
2.5 um, parts under IND do not count as wide, and the run is a projection of
at least 50.001 um. ``scripts/check_tm2_spacing.py`` measures the same on a
flattened layout and fails on any violation.

On the t6 top's final GDS it passed in 4.1 s (3.8 s in the check) with
violations 0. The top has 127 merged TopMetal2 polygons and none wider than
5 um: the ring and the straps are 4.8 um wide, and the other shapes are
3.86 um or narrower, so the rule has nothing to measure on this top. The
kit's deck, run on the whole top with its TopMetal2 table alone (127 s,
2.5 GB), also gave no TM2.a, TM2.b or TM2.bR marker. The check guards a
later change to a wider ring or straps. On its generated case it fails
with the one pair that the kit's deck also marks::

    tm2_spacing_case: 12 TopMetal2 polygons, 3 wide parts, violations 1 (under 5.0 um beside lines over 5.0 um for over 50.0 um), 0.0 s
      (17,6;103,10)  space 4.000 um, run 80.00 um
    TM2 SPACING FAIL: violations 1

Not run
-------

The kit's whole deck was not run on the whole top, only its well and
TopMetal2 tables; all its tables ran on the seam windows. No tile with the 1.44 um row ends has been placed
or routed, and no top has been built from one.
