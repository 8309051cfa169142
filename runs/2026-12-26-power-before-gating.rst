Power and activity before clock gating
======================================

These are the power figures of the frozen pass, as the power check of the
two whole sign-off runs gave them on 2026-12-26 (frozen-pass record). The
tile run was ``signoff run signoff/qrd_tile.toml -j 4 --record`` on p11 with
the ECO of 66f1701, and the top run the same on t6 (flow ba92c98), both on
RTL 46ff98d. Their outputs were in ``build/signoff/qrd_tile/`` and
``build/signoff/qrd_top/``, which the next run of each level empties, so the
lines that matter are copied below.

They are the figures before clock gating. The tile holds no clock gate, and
the top holds 37 ``sg13g2_slgcp_1`` in the front end and the ring crossing
only (counted in the t6 final netlist). The tile's clock network alone takes
80.7 of its 216.0 mW.

How the figure is made
----------------------

The power check (``signoff help layout``, power) runs the testbench's
workload on the final netlist and takes the activity of every pin from it.
In these runs the workload ran in Verilator without cell delays, with clk
at 7.44 ns and ring_clk at 50 ns, the periods that the func mode signs off.
It ran for 272,687 ns and passed in both runs::

    qrd_tb workload: seed 1, clk 7.440 ns, ring_clk 50.000 ns, 5 tiles
    qrd_tb workload: 190 weight beats, 10 results and 13 ring frames matched, 0 resets
    qrd_tb workload: 224 updates in the steady state, one every 29.00 cycles (C = 29)
    BENCH PASS

OpenROAD then read the final database, the SPEF that sign-off extracted at
typical, the drivers and loads of the SDC and the typical Liberty files
(1.20 V, 25 C: the kit's cells and SRAMs), set the activity and summed the
power of each instance. At the top each tile counts with the power of the
tile's own run, not from its Liberty model. Glitches are not counted,
because the activity comes from a run without delays.

The power items of the two reports (``report.json``)::

    qrd_tile  power/annotated   pass  100 % (at least 95), of 621228 pins
    qrd_tile  power/total       pass  216 mW on the run test=workload, mode func, corner typ_1p20V_25C
    qrd_top   power/annotated   pass  100 % (at least 95), of 118758 pins
    qrd_top   power/total       pass  1169 mW on the run test=workload, mode func, corner typ_1p20V_25C
    qrd_top   note: each qrd_tile counts with the 216 mW of its own run

The pins with no activity from the workload are listed by each run in
``power/unannotated.txt``, and both lists are empty.

Figures
-------

Sign-off's figures, typical corner (mW unless given):

====================== =================== ===================
figure                 qrd_tile (p11)      qrd_top (t6)
====================== =================== ===================
power                  216.0               1,169.3
clock                  80.7                22.6
sequential             96.1                18.9
combinational          39.2                12.4
macros                 0                   1,115.4
internal               155.5               68.3
switching              60.5                20.9
leakage                0.035               0.012
workload               272,687 ns          272,687 ns
energy                 58,903 nJ           318,857 nJ
annotated pins         100% of 621,228     100% of 118,758
power check time       3,844 s             914 s
====================== =================== ===================

At the top, clock, sequential and combinational cover the top's own cells
(53.9 mW together), and the macros are the SRAMs and the five tiles.
Internal, switching and leakage there cover the top's cells and the SRAMs
(89.3 mW), but not the tiles. Summed from the top run's
``power/instances.tsv``, the 1,169.3 mW split into:

============================ ==========
part                         mW
============================ ==========
top's own cells              53.9
10 factor memories           32.3
8 window memories            3.1
5 tiles at 216.0 mW          1,080.0
============================ ==========

Not checked
-----------

The power is judged at typical only, on one workload seed. The tile run
simulated the whole bench, with all five tiles in the netlist, and reports
one figure. The top counts each tile at that figure, although tiles 0 and 1
hold five rows each and tiles 2 to 4 two each, so a figure for each
position has not been made. The top's IR drop (0.341%) was computed at this
power.
