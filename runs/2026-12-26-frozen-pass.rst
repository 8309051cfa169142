Both levels on the frozen RTL: ECO, GDS, views and whole runs
=============================================================

The tile of 46ff98d RTL (the freeze), routed in p11 with the 063a013 flow
(tile mapping record), was taken through its ECO, fill, GDS and hand-off
views. The top was synthesized afresh on the same RTL (t6) and taken from
the floorplan to GDS on those views. Stages were started by hand from the
saved databases, not by make, because make would have rebuilt the tile
from synthesis after the shared setup changed; each command is the one that
make gives for the stage::

    BUILD_DIR=build/p11/qrd_tile taskset -c 0-9 openroad -no_init -exit -threads 10 flow/qrd_tile/eco.tcl
    BUILD_DIR=build/t6/qrd_top TILE_BUILD=build/p11/qrd_tile taskset -c 10-14 \
        openroad -no_init -exit -threads 5 flow/qrd_top/eco.tcl

Tile ECO
--------

The first attempt stopped in its first setup move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_246908_/Y'
    and net '_020742_' at grid (932400, 2379600): found route to 1 pins, expected 3

The buffer move rebuilds a net's tree from its global routes, and the
diodes that antenna repair adds after detailed routing have none. The
tile's ECO now only resizes and swaps pins (``eco_setup_sequence`` in the
tile setup, 68c2a42). The second pass showed the other limit of an ECO on
this tile: the first round's 364 resized cells and 403 pin swaps touched
2,393 nets, and their reroute undid part of the gain. The worst path then
ended in one ``o21ai_1`` driving 78 fF with a slew of 1.19 ns. A second
round on the first round's own extracted wires (66f1701) touched 402 nets.
It was run from the first round's saved database, with the tail of
``flow/qrd_tile/eco.tcl``; the committed script runs both rounds in one
session, which has not been run.

Slow corner setup, fast corner hold, flow's timer on extracted parasitics
(ns):

======================== ========= ========= ========= ========== ======== ======
point                    setup WNS setup TNS hold fast cells      nets     diodes
                                                       resized    rerouted added
======================== ========= ========= ========= ========== ======== ======
routed, before the ECO   -0.474    -47.7     -0.143    --         --       --
round 1, before reroute  -0.322    -1.3      +0.032    364, and   --       --
                                                       20 hold
round 1, rerouted        -0.562    -17.7     -0.020    --         2,393    55
round 2, before reroute  -0.412    -0.8      +0.039    81, and    --       --
                                                       1 hold
round 2, rerouted        -0.501    -11.5     +0.039    --         402      1
final (fill)             -0.501    -11.5     +0.039    --         --       --
======================== ========= ========= ========= ========== ======== ======

The worst endpoint throughout is ``u_rotation.u_angle_re.y_stage[0][30]``,
the sum of the rotator's first micro-rotation stage, 36 gates from the
``x_minor_negate`` register. The next endpoints read -0.20 ns and less,
in the vectoring cell's stage and angle-pair registers.

The final tile's clock tree on extracted wires (flow's check at
``finish``): 14,873 registers, latency 1.777 to 2.024 ns at slow (spread
0.247 ns) and 0.880 to 1.028 ns at fast. The tree estimate after CTS was
2.108 to 2.461 ns, so the plan's window of 2.0 to 2.7 ns is missed at its
lower edge on the extracted wires.

Tile electrical repair (trial)
------------------------------

The whole tile run (below) found 5 pins over the slew limit at slow, all
on one ``nor4_1`` driving a 436 um net to four loads, and one over
capacitance, the port buffer ``input84732`` (``buf_1``) driving 1 mm from
the west edge to ``in_conv_q[0][59]``. The flow's own timer read the same
net at 2.536 ns against 2.507. Nothing repaired slew or capacitance after
placement. The tile's ECO now repairs them with the top's margins (slew
20%, capacitance 25%) and checks every pin at both corners (ba92c98).

That repair was tried once as a third round on a copy of the final ECO
database, with ``repair_design`` ahead of the round's sizing: it found 7
slew, 7 fanout and 5 capacitance violations at those margins, resized 7
cells and put 15 buffers on 13 nets. Sizing then read -0.405 ns before the
reroute of 361 nets. The out-of-memory killer ended the trial (raised to be
the first it takes) in the third antenna round, while the top's sign-off
shared the machine, so its routed result and its electrical check were
never seen. The judged tile is the two-round ECO without this repair.

.. image:: qrd_tile_final.png
   :alt: qrd_tile final layout (1368 x 2741 um)

Tile views
----------

``make qrd_tile-views`` wrote the abstract LEF, netlist, SPEF, SDC and the
three Liberty models, each corner in a session of its own, from the SDC
without its driving cells. The models' input setup and hold constraints
are scalar (``rise_constraint(scalar)``): they do not depend on the slew
at the tile pin, while flat timing sees the slew of the top's long
broadcast wires there. That fits the tile-model mismatch of the first
pass, in which the inputs read better setup slack in the models; it has
not been tested by writing models at another input slew.

Top (t6)
--------

The top of 46ff98d RTL was synthesized afresh with the tile's synthesized
netlist as its black box (21,106 cells: 19,803 logic cells, 5,301 flops,
1,301 buffers; 394,853 um2). Floorplan, power grid, placement, clock tree,
global and detailed route ran on run-time tile views written from the
routed tile before its ECO (``VIEW_STAGE=route``, in a folder of their own);
the ECO and everything after it ran on the final tile views. The outline
follows the tile: 7079.52 x 3541.86 um. The rows are cut 4.8 um clear of
every macro in x (e7419e6), the first run with that floorplan.

Placement and the tree now repair setup in the shared legalized rounds with
buffers (68c2a42), as the tile does. The second pass had repaired the top
without new buffers, and its ``snap_tid`` paths, with 3 mm of wire from
the west edge to the window buffer, missed by 0.439 ns at sign-off. Here
they no longer lead the list after the tree.

Flow's timer; slow corner setup, hold at the corner named (ns):

============== ========= ========= ============ ============ ========= =====================
stage          setup WNS setup TNS hold slow    hold fast    instances note
============== ========= ========= ============ ============ ========= =====================
placement      +0.003    0         -0.566       -0.441       33,641    before the tree
clock tree     -0.312    -2.028    +0.048       +0.030       36,017    latency 4.325 ns,
                                                                       spread 0.560 ns
global route   -0.558    -34.771   +0.002       -0.050       38,088    0 overflow
detailed route -0.676    -16.808   -0.274       -0.091       38,202    0 violations, 114
                                                                       diodes; 32 min on 5
                                                                       threads
ECO            -0.332    -3.108    +0.020       -0.004       38,383    one round, 807 nets
                                                                       rerouted, 18 diodes
final (fill)   -0.332    -3.108    +0.020       -0.004       302,616   flow's electrical
                                                                       check: no pin over
============== ========= ========= ============ ============ ========= =====================

Detailed route's slow hold miss was at the factor memories' ``B_DIN`` pins
(-0.27 ns); the ECO's hold repair took 84 + 10 cells. Its setup repair
resized 42 cells and swapped 14 pins, and read -0.118 ns before the
reroute; the worst endpoints after it are ``u_bank_controller.issue_slot``
and the window memories' read registers ``u_window_buffer.g_bank[*].u_sram.data_q``.

Clock at the final database, slow corner (flow's check): registers 3.703
to 4.170 ns, memories 3.856 to 4.131 ns, tile clock pins 2.281 to 2.377 ns
(0.096 ns apart), registers inside the tiles 3.933 to 4.320 ns; latency
4.320 ns and spread 0.617 ns against 5.9 and 0.8.

The first finish stopped on its own clock check::

    clock: clknet_5_10__leaf_ring_domain_clk_regs drives 26 pins;
    clknet_5_24__leaf_ring_domain_clk_regs drives 24 pins

Antenna repair had put 20 and 18 diodes on those two ring-clock leaves,
which drive 5 and 7 registers and buffers. The check counted diodes as
loads; it now leaves them out, as the fanout check does, and prints their
number (38 on clock nets). The finish was then run again.

.. image:: qrd_top_final.png
   :alt: qrd_top final layout (7080 x 3542 um)

Whole tile run
--------------

``signoff run signoff/qrd_tile.toml -j 4 --record`` on p11 (5,010 s). A
first attempt at ``-j 8`` was ended by the out-of-memory killer at 583 s,
which took sign-off's own process (16 GB) while the top's ECO and the
tile's ECO trial shared the machine; its orphaned tools were stopped and
the run was started again at ``-j 4``.

============ ======= ===============================================================
check        verdict figure
============ ======= ===============================================================
drc, lvs     PASS    0 violations; 9 of 9 LVS items
equiv, rtl   PASS    equivalence 5 of 5; rtl's own items 6 of 6 (1 of 45,397 compare
                     points on 20,000 random cycles, norm_total[63])
gatesim      PASS    2 of 2
ir, power    PASS    0.123% (1.479 mV); 216.0 mW typical, 80.7 mW of it clock
slack        OPEN    setup -0.560 ns at slow, 175 of 29,729 endpoints, TNS -13.88 ns;
                     hold least +0.017 ns (fast), both modes
electrical   OPEN    5 slew pins (2.744 ns against 2.507) and 1 capacitance pin (335.3
                     fF against 300) at slow, both modes
mutants      OPEN    all 25 of 30 (83.3%, at least 85%); control 75%, over its bar;
                     the proof of the survivors was ended by the out-of-memory killer
size         OPEN    161,328 logic cells against 51,000
clocks       PASS    latency 2.003 ns, skew 0.259 ns, slew 70 ps
rtl, record  FAIL    only the pending rows qrd_tile:rtl and qrd_tile:record, with
                     nothing left under them; both rows are removed since
============ ======= ===============================================================

Verdict: ``SIGNOFF FAIL qrd_tile (not signed off): 22 passed; failed: rtl,
record; open: mutants, size, slack, electrical``. The register pairing that
failed rtl on the first pass is answered by 33c7f09: every register pairs
now. The run wrote its figures to ``runs/signoff.csv``.

Own checks
----------

``make check-tile-models``, ``check-flat-timing``, ``check-clock-plan`` and
``check-utilization`` on the final netlists and SPEF of both levels, run
beside the top's whole run. The first model run's typical session was
ended by the out-of-memory killer (its processes were raised to be the
first taken) while the top's mutant proof held 19 GB; it was run again.

=========================== ============================================== =======
check                       figure                                         verdict
=========================== ============================================== =======
parasitics, flat            0 loaded drivers without, 0 partial            PASS
root to register, slow      4.300 ns (at most 5.9)                         PASS
domain skew, slow           0.597 ns (at most 0.8)                         PASS
tile clock pins, slow       2.361 to 2.462 ns, 0.101 ns apart (at most     PASS
                            0.3)
tile insertion, slow        1.591 to 1.838 ns behind the pin in every      FAIL
                            tile (window 2.0 to 2.7)
flat setup, func slow       -0.501 ns, TNS -59.967 ns (the tile's rotator  FAIL
                            path, five times)
flat hold, func slow / fast +0.020 / -0.004 ns                             FAIL
flat setup, func fast       +3.942 ns                                      PASS
flat shift, slow / fast     setup +31.783 / +36.429 ns; hold +0.020 /      FAIL
                            -0.004 ns
tile models, slow           2,872 of 7,968 off by more than 0.22 ns,       FAIL
                            largest 0.621 ns
tile models, typical / fast 670 and 121 of 7,968, largest 0.434 and 0.311  FAIL
                            ns
tile utilization            61.9% at the floorplan (target 62); 67.2%      PASS
                            placed
=========================== ============================================== =======

Flat timing here reads the flow's nominal extraction of each level, so its
slow setup (-0.501 ns) is the tile's own worst path without sign-off's
1.12 scaling of capacitance (-0.560 ns there). The scan shift simulation of
the top through the routed netlists was not run again; its 40-minute
time-out stopped it on the first pass.

Whole top run
-------------

``signoff run signoff/qrd_top.toml -j 4 --record`` on t6, started once
the tile's run had ended, so that the top counts it.

============ ======= ===============================================================
check        verdict figure
============ ======= ===============================================================
lvs, routing PASS    12 of 12 LVS items; 4 of 4 routing items
equiv, rtl   PASS    6 of 6 each
gatesim      PASS    24 of 24
bench,       PASS    16 of 16; coverage 3 of 3
coverage
ir, power    PASS    2 of 2; 4 of 4 (each tile counts with its own run's 216 mW)
macros       PASS    15 of 15
slack        OPEN    setup -0.672 ns at slow, 87 of 13,701 endpoints, TNS -13.95 ns;
                     hold -0.023 ns at fast (2 factor memory B_DIN pins); shift hold
                     -0.223 ns at slow and -0.070 ns at typical from ring_in_data[1]
electrical   OPEN    1 slew pin (window memory A_DIN[27], 0.641 ns against 0.595) and
                     3 capacitance pins (315 fF against 300; window memory A_DOUT at
                     66.5 fF against 64) at slow
clocks       FAIL    clock slew 277 ps against 150 at typical on 6 of 5,301 pins, the
                     ring-clock registers u_ring_node.input_data[*]
mutants      OPEN    control 12 of 20 (60%, at least 70); the proof of the survivors
                     was ended by the out-of-memory killer
============ ======= ===============================================================

The endpoints that miss setup, grouped by start and end (slow corner):

=== ===================================================================================
 20 ``u_window_buffer.read0_bank_delay`` to ``u_feeder.request_word``
 15 ``u_window_buffer.pool`` to the window memories' ``data_q``
 13 window memory ``A_DOUT`` to ``read_data``
  9 factor memory ``A_DOUT`` to ``read_data`` (Q factor memories)
 19 ``u_front_end.queue_first`` to the bank controller's ``timer``, ``busy``,
    ``issue_slot`` and others
 11 others, each with a handful of endpoints
=== ===================================================================================

The worst path runs from a ``sdfrbpq_1`` driving 75 fF through a
``nand2_1`` on 45 fF and a run of ``buf_1`` fan-out buffers, so it is a
cone that repair left at small sizes; the flow's timer read it at -0.332 ns
on nominal extraction, where sign-off scales capacitance by 1.12 at slow.
No ``snap_tid`` path misses any more.

Of the ring-clock registers over the clock slew limit, ``input_data[1]``,
``[4]`` and ``[5]`` hang on the two leaves with 20 and 18 antenna diodes,
but the worst, ``input_data[3]``, hangs on a leaf without one, so the
diodes do not explain it alone; the cause has not been found. The flow
checks clock-net fanout at the finish, not clock-pin slew.

The run ended (4,863 s)::

    SIGNOFF FAIL qrd_top (not signed off): 24 passed; failed: drc, clocks;
    open: mutants, slack, electrical, levels

- drc failed only on its pending row: all of its own items passed, and
  the row is removed. Sign-off notes that it leaves the tiles and the
  kit's memories as black boxes (the tile's own run passed DRC) and that
  density was not checked. The decks' raw reports under the run's folder
  still hold 1,448 NW.b1 markers, 362 at each boundary between abutted
  tiles, where the PWell strip between the NWells of neighbouring tiles is
  1.44 um wide against 1.8 um for NWells of different nets, and 54 M3.d,
  M4.d and M5.d markers within a few um of those boundaries. Whether the
  NW.b1 markers are real, with the same VDD on both sides, has not been
  settled; they are listed in the README's weaknesses.
- clocks: 6 ring-clock pins over the clock slew limit (above).
- levels: open, because the tile's run failed (only on its two stale rows
  among its failures).
- record: the run's 16 figures were written to ``runs/signoff.csv``.
- IR 0.341% (4.092 mV) with ideal supplies at the 48 TopMetal2 pin shapes
  of each rail; power 1,169 mW typical with each tile at its run's 216 mW.
- Clock (sign-off's figures): latency 4.017 ns, skew 0.751 ns, port skew
  0.504 ns.
