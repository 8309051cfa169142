Tile mapping and placement repair
=================================

The tile of 46ff98d placed at -0.897 ns, TNS -211.0 ns (p8, tile control
registers record), and its worst groups all sat between -0.4 and -0.9 ns.
The paths were 30 to 40 gates deep, most of them the smallest size of
their cell (``nand2_1``, ``nand3_1``, ``xnor2_1`` at 0.3 to 1.0 ns each with
their loads), with ten repair buffers on the way.

Diagnosis
---------

ABC's log of the p8 synthesis reads, after mapping::

    WireLoad = "200k"  Gates = 146767  Area = 1265863.12  Delay = 3144971.00 ps

The mapping script's sizing steps (``stime -c``, ``buffer -c``, ``upsize -c``,
``dnsize -c``) time the network with the library's wire-load model, which
for a design of this size gives each unbuffered fan-out hundreds of
femtofarads. Its critical path was therefore 3.1 us, through nets that the
floorplan buffers anyway; ``upsize`` worked on that path and ``dnsize``
down-sized every gate that was not on it. Even after ``buffer -c`` (165,666
buffers, 312,586 gates) the wire-load delay stayed at 529 ns.

Synthesis variants
------------------

Each is the 46ff98d tile with the flow's synthesis (``flow/common/synth.tcl``)
and another ABC script; the mapping step (``strash; dch; map -B 0.9``) is the
same in all but v3.

==== ============================================= =========== ============ ===============
run  ABC steps after mapping                       logic cells logic area   ABC delay,
                                                               (mm2)        no wire loads
==== ============================================= =========== ============ ===============
v0   ``stime -c; buffer -c; upsize -c; dnsize -c`` 161,500     1.994        19.66 ns
     (the flow's script until now)
v2   ``buffer -N 8; upsize -D 5000;                161,500     1.992        5.22 ns
     dnsize -D 5000``, no wire loads
v3   as v2, with ``map -r`` (no area recovery)     336,966     3.250        4.98 ns
v4   as v2, with the five units mapped each        182,433     2.146        2.88 to 4.93 ns
     on their own (hierarchy kept to the           (14,905                  by unit
     rotators, the vectoring cell, the lane        flops)
     and norm16, flattened after ABC)
==== ============================================= =========== ============ ===============

``map -D 5000`` has no effect (ABC: "Cannot meet the target required times
(5000.00). Continue anyway."), and a target of 4,500 ps in the sizing steps
gave a netlist identical to v2's. v3 doubles the cells and v4 adds 13% of
them and 7.7% of the area, so neither was placed.

Placement and repair
--------------------

Placements use ``flow/qrd_tile/place.tcl`` on 3 to 8 threads; the repair
trials load a saved placement and run the named repair, then
``detailed_placement``. Slow corner, placement parasitics.

========================================== =========== ========== ============== ===========
run                                        WNS (ns)    TNS (ns)   cell area in   note
                                                                  core (mm2)
========================================== =========== ========== ============== ===========
p8: v0 netlist, flow repair (4 passes,     -0.897      -211.0     2.593 in 3.735 tile control
no new buffers)                                                                  registers
                                                                                 record
r1: p8 and a repair without a pass limit   -0.643      -77.4      2.604          912 s
r2: p8 and a repair with new buffers       -0.626      -143.5     2.597          -0.426 before
(at most 3%)                                                                     legalizing
r3: r2 and a second such round             -0.522      -102.6     2.605
s5v2: v2 netlist, flow repair              -0.531      -37.3      2.511 in 3.733
r4: s5v2 and two rounds as r2, each        -0.353,     -2.8,      2.518          -0.142 and
legalized                                  then -0.201 then -1.0                 -0.170 before
                                                                                 legalizing
p9: d0f6b3c flow from synthesis (v2        -0.208      -0.737     2.526 in 3.733 8 threads
script, port buffers, two rounds)
========================================== =========== ========== ============== ===========

The sizing is most of the gain: with the same mapping, v2's netlist placed
0.37 ns better than v0's in 3% less area, and the same two repair rounds
that took v0's placement to -0.522 ns took v2's to -0.201 ns. Each round
loses about 0.2 ns when its new buffers and upsized cells are legalized,
which the second round recovers.

p9 is the flow as committed at d0f6b3c, run with
``make BUILD=build/p9 THREADS=8 CPUS=0-7 qrd_tile-place``. It also buffers
every port (427 input and 432 output buffers), which the tile's electrical
sign-off asked for (``port_buffers``: 104 ports met logic directly on the
first full pass)::

    setup_wns_slow_ns -0.208
    setup_tns_slow_ns -0.737
    hold_wns_slow_ns 0.036
    setup_wns_fast_ns 1.785
    hold_wns_fast_ns -0.163
    instances 202216
    cell_area_um2 2525922
    core_area_um2 3733415

``make check-utilization`` on p9::

    stage         cells      cells um2  of which ties       core um2 utilization
    floorplan    176012        2313180         105322        3733415    62.0%
    placed       202216        2525922         105206        3733415    67.7%
    PASS floorplan utilization: 62.0%, target 62% within 1.0 points

Groups of endpoints that still miss on p9 (worst slack in ns, endpoints)::

    u_rotation.u_angle_re.y_out      -0.208   8
    u_lane.product_re_1              -0.177   1
    u_rotation.u_phase.y_stage       -0.034   5
    u_norm.out_term                  -0.007   3
    u_rotation.u_angle_re.y_stage    -0.005   1
    u_vectoring.stage_q              -0.005   1

Hold at the fast corner (-0.163 ns) is repaired after the clock tree, as
before. The synthesized figures are those of p8 (161,500 logic cells,
14,873 flops), since the mapping is the same.

Register arrays mapped first (p10)
----------------------------------

The whole tile run on the first pass could not pair the register arrays'
registers with the RTL's, because synthesis had widened their words (see
the first-pass sign-off record). From 33c7f09 synthesis maps register
arrays to registers before that can happen. The same RTL then synthesized
to 161,328 logic cells (ABC 5.08 ns), and placed with
``make BUILD=build/p10 THREADS=5 CPUS=8-11,14 qrd_tile-place``::

    setup_wns_slow_ns -0.356
    setup_tns_slow_ns -2.071
    hold_wns_fast_ns -0.162
    instances 199979
    cell_area_um2 2508018
    core_area_um2 3732103

with 61.9% at the floorplan and 67.2% placed (``scripts/check_utilization.tcl``).
The groups that still miss::

    u_rotation.u_angle_re.x_out      -0.356   2
    u_rotation.u_angle_re.y_stage    -0.303   9
    u_vectoring.g_angle_pair.source  -0.022   4
    u_vectoring.done                 -0.012   1
    u_rotation.u_phase.y_stage       -0.002   1

The netlist is nearly the same, yet the worst group moved from the angle
rotator's ``y_out`` to its ``x_out``, and WNS from -0.208 to -0.356 ns. The
second repair round left -0.241 ns before legalizing, against -0.170 ns on
p9. Both placements are within the target, but the margin depends on the
draw of the mapping.

Rebuffer chains (p10 clock tree)
--------------------------------

The clock tree of p10 (``flow/qrd_tile/cts.tcl`` at 1ecdeb6, two repair
rounds with new buffers) read -0.583 ns before repair and -0.522 ns after
the first round, but -2.084 ns once that round was legalized, and ended at
-1.063 ns, TNS -10.2 ns. Its worst path ran from
``u_angle_re.x_high_sum[0]`` through 44 buffers named ``rebuffer*``, each a
``buf_1`` or ``buf_2`` with one load, about 5 ns in all::

     1    0.003    0.040    0.134    2.884 ^ rebuffer91071/X (sg13g2_buf_1)
     1    0.008    0.071    0.194    4.134 ^ rebuffer91025/X (sg13g2_buf_1)
     ...
     1    0.006    0.101    0.122    8.955 v _240906_/Y (sg13g2_xnor2_1)
     1    0.071    1.079    0.908    9.863 ^ _240907_/Y (sg13g2_o21ai_1)
                                    -1.063   slack (VIOLATED)

Setup repair with new buffers strings such chains on side paths, and
legalizing spreads them out. Counted in the databases, p10's placement held
988 rebuffer cells with three runs of 10 or more (up to 39), and its tree
1,792 with nine (up to 44). Taking out every run of three or more, then one
round of repair without new buffers, gave:

=========================== ============== ================= ===============
database                    as saved (ns)  runs taken out    then a round
                                           (cells, ns)       without (ns)
=========================== ============== ================= ===============
p10 placement               -0.356         205, -0.317       -0.290, TNS -0.3
p10 clock tree              -1.063         424, -0.541       -0.500, TNS -1.0
=========================== ============== ================= ===============

The shared repair (``repair_setup_rounds``, 063a013) now takes out such
runs after each buffered round and ends with a round without new buffers.
The placement of that flow from p10's netlist (p11,
``make BUILD=build/p11 THREADS=6 CPUS=6-8,12-14 qrd_tile-place``) took out
185 and then 69 chained cells and read::

    setup_wns_slow_ns -0.301
    setup_tns_slow_ns -0.332
    hold_wns_fast_ns -0.162
    instances 199783
    cell_area_um2 2506664
    core_area_um2 3732103

Only ``u_rotation.u_angle_re.y_stage`` still misses (two endpoints), and no
run of rebuffer cells is longer than two.

Its clock tree (``make BUILD=build/p11 THREADS=8 CPUS=0-7 qrd_tile-grt``,
tree stage) took out 214 and then 56 chained cells in its repair and
ended at::

    setup_wns_slow_ns -0.448
    setup_tns_slow_ns -1.591
    hold_wns_slow_ns 0.264
    hold_wns_fast_ns 0.018
    instances 204058
    cell_area_um2 2652355

with the registers 2.108 to 2.461 ns behind the clock pin at slow (spread
0.354 ns) and 1.186 to 1.492 ns at fast. The tree of p8, with the former
sizing and repair, read -1.106 ns, TNS -207.4 ns. The hold repair's last
legalization still moved a cell by 158.8 um.

Its global route (same command, ``grt`` stage) ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          678623        433394           63.86%             0 /  0 /  0
    Metal3          794284        395798           49.83%             0 /  0 /  0
    Metal4          799016        168524           21.09%             0 /  0 /  0
    Metal5          897700         58457            6.51%             0 /  0 /  0
    Total          3169623       1056173           33.32%             0 /  0 /  0

Antenna repair inserted 148 and then 8 diodes and left no violation. On the
global-route parasitics setup read -0.998 ns, TNS -1,379 ns at slow and
hold -0.273 ns at fast, before the repair that follows detailed routing.
Detailed routing (``make BUILD=build/p11 THREADS=14 CPUS=0-13
qrd_tile-route``) took 67 minutes. The router ended with no violation after
its first pass (88,638 violations after iteration 0), and two rounds of
antenna repair added 69 diodes and left no antenna violation. Wire length
is 7.82 m with 1.31 million vias. On the extracted parasitics, before the
ECO stage's repair::

    setup_wns_slow_ns -0.474
    setup_tns_slow_ns -47.724
    hold_wns_slow_ns 0.070
    hold_wns_fast_ns -0.143
    instances 204283
    cell_area_um2 2653580

The first full pass read -7.747 ns at the same point. The ECO, finish, GDS
and views of this database were not run.

Outcome
-------

The tile's placed WNS at the slow corner, -0.208 ns (p9), -0.356 ns (p10)
and -0.301 ns, TNS -0.332 ns (p11, the present flow), is within the target
of about -0.37 ns, with the RTL of 46ff98d unchanged. The clock-tree stage
now repairs setup in the same two rounds (1ecdeb6). Not measured here: the
clock tree, routing and sign-off of this netlist, and the top with it. The
hierarchical mapping (v4) was not placed, so whether its per-unit delay
targets would help is unknown.
