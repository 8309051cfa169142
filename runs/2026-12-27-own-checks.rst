Own checks on p17 with t15 and t16
==================================

The project's own checks across the hierarchy and the scan shift through
the routed top, on p17 (tile) with t15 (top), from a checkout of 437cc27,
and again with t16, the final top, from a checkout of fb14985, each with
``build/`` linked to both databases. The tables give t15's figures; t16's
follow at the end. The hierarchy checks read both
levels' final netlists and each corner's SPEF (``final.{corner}.spef``),
one flat session of the top with its five tiles at a time (single-threaded
``sta``, cores 8 to 11, then 11 to 14); they ran in the order of ``make
signoff``: ``make check-tile-models``, ``check-flat-timing``,
``check-clock-plan``. These replace the frozen pass's figures (p11, t6) in
signoff/pending.

Tile models against flat timing (``make check-tile-models``)
------------------------------------------------------------

============ ======================================= =====================================
corner       pin slacks more than 0.22 ns from flat  largest difference
============ ======================================= =====================================
slow         484 of 7,946                            0.805 ns, hold at
                                                     ``g_tile[0]`` ``factor_wr_data[8]``
                                                     (flat 0.888, model 1.693)
typical      87 of 7,946                             0.517 ns, hold at ``factor_wr_data[37]``
                                                     (flat 0.625, model 1.142)
fast         35 of 7,946                             0.362 ns, hold at ``factor_wr_data[8]``
                                                     (flat 0.326, model 0.688)
============ ======================================= =====================================

The check fails at every corner (the frozen pass's models read 149, 4 and
0 with the views of the tile models record, on p11 and t6). Two kinds
lead the printed lists: setup at the chain inputs and outputs
(``eastward_in_entry``, ``eastward_out_entry``), where the model reads
0.22 to 0.27 ns less slack than flat timing, as on p11; and hold at
``factor_wr_data``, where the model reads up to 0.8 ns more slack than
flat timing, which p11 did not show. Both are positive in flat timing
there; the cause of the hold difference has not been looked into.

Flat timing (``make check-flat-timing``)
----------------------------------------

====== ====== ========== ============ ========= =========
mode   corner setup WNS  setup TNS    hold WNS  hold TNS
====== ====== ========== ============ ========= =========
func   slow   -1.057     -2,022.642   +0.093    0
func   fast   +3.960     0            -0.015    -0.812
shift  slow   +30.700    0            +0.093    0
shift  fast   +36.505    0            -0.015    -0.814
====== ====== ========== ============ ========= =========

Setup at slow is the tile's vectoring loop in every tile
(``u_vectoring.g_loop_load[4].y_select_value[1]`` to
``g_loop_load[0].state_value[64]``), 0.23 ns worse than the tile's own
sign-off reads it (-0.831 ns). Hold at fast is inside the tiles, from
``bcast_elem0_q[11]`` into ``g_vectoring_row[3].g_parity[1].element_value[11]``,
which the tile's own sign-off meets. Both fail the check.

Clock plan (``make check-clock-plan``), slow
--------------------------------------------

- 81,614 registers on ``clk``, 4.311 to 5.022 ns behind the root: root to
  register 5.022 ns (at most 5.9, met), domain skew 0.711 ns (at most
  0.8, met).
- The five tile clock pins at 2.003 to 2.085 ns (spread at most 0.3, met).
- Each tile's 14,839 registers 2.308 to 2.793 ns behind its pin, against
  the window of 2.0 to 2.7 ns with a spread of at most 0.5 (spread 0.485
  ns; the top 0.093 ns over the window, miss). The tile's ECO delays
  capture leaves to 0.03 ns under the window's end on its own extracted
  wires (the tile p17 record); flat with the top's parasitics they read
  later.

Scan shift through the routed top (``make check-scan LEVEL=qrd_top``)
---------------------------------------------------------------------

``python3 scripts/check_scan.py qrd_top build/qrd_top/final.v
build/qrd_tile/final.v`` on cores 12 to 14::

    verilator: 15495 shift cycles in 405 s, compilation included
    16 chains, 5127 to 5133 flops, 82081 of 82081 flops
    SCAN PASS qrd_top in 414 s

Every flop of the top and its five tiles sits on one of the 16 chains, and
a pattern shifts through each intact. The frozen pass's top (t6 on p11)
had 79,666 flops on chains of 4,976 to 4,982.

With t16
--------

The same four checks on p17 with t16 (``make check-tile-models``,
``check-flat-timing``, ``check-clock-plan`` on cores 11 and 12, ``make
check-scan LEVEL=qrd_top`` on cores 13 and 14), beside t16's release run:

- Tile models: 487 (slow), 87 (typical) and 35 (fast) of 7,946 pin slacks
  more than 0.22 ns from flat timing, largest 0.805, 0.516 and 0.362 ns,
  all hold at ``factor_wr_data`` (fail).
- Flat timing: func setup -1.057 ns, TNS -2,034.051 ns at slow; hold
  -0.015 ns at fast in both modes (TNS -0.812 and -0.814 ns); shift setup
  and every hold at slow met (fail).
- Clock plan: the same figures as with t15, root to register 5.022 ns,
  domain skew 0.711 ns, tile pins 2.003 to 2.085 ns (met), each tile's
  registers 2.308 to 2.793 ns behind its pin (fail).
- Scan: ``SCAN PASS qrd_top in 355 s``, 16 chains of 5,127 to 5,133 flops,
  82,081 of 82,081 flops.

The sixth ECO round changed too little of the top to move these figures.
