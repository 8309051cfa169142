Tile control pipelining
=======================

The trial placement failed by 6.96 ns on the tile's control: the slot cycle
counter, the schedule tables indexed by ``tile_index``, the history of issued
operations and the per-row data muxes all sat in one cycle, and the worst
path began at ``tile_index`` with a 4.4 ns input delay.

Fix
---

``tile_index`` now loads a one-hot tile code and each position's row and base
address into registers every cycle. The slot cycle is a one-hot counter, and
all 14 events of cycle ``n+1`` are decoded in cycle ``n`` and registered. The
chain send flags, bus side choices, delay-line taps and the first read
address of a burst are registered a cycle early. The downdate check picks its
incoming sum a cycle before the norm event and compares against the floor
beside the subtract, using ``g - t < FLOOR`` as "``g - t`` negative, or
``g - t - FLOOR`` negative" with a carry-save sum. Rounding of the result
words is a shift and a round-up bit. No port or event cycle moved.

Checks
------

The bench runs workload, downdate, overwrite, boundary, reset_clk and ring
passed with the new tile, and a monitor of every tile output on every cycle
gave identical logs for the old and new tile in all six (99k to 190k lines
each). The new rounding was compared with the old over 400k values, and the
floor identity over 300k cases, with no mismatch.

Timing after synthesis, OpenSTA at the slow corner with pre-placement buffer
repair and no wire load:

======================================= ==================== ===============
worst slack into the tile's registers   before               after
======================================= ==================== ===============
all                                     -3.393 (3,435 ends)  +1.249 (none)
chain outputs ``out_*``                 -3.393               +1.598
``factor_rd_addr``                      -3.007               +5.824
vectoring inputs                        -1.955               +4.382
running check sum                       -3.261               +1.827
======================================= ==================== ===============

With the change the bench still passed (``signoff run --only lock,design,bench``,
16 of 16 items), but the mutant check failed on control logic: 13 of 20
caught against at least 14, with new survivors in the front end's
``weight_tvalid`` handshake term and in the tile's lane enable, token reset
and pass-1 select. The change is therefore not in the RTL yet. It waits for
bench tests that catch those mutants.

The cost is about 300 flops (11,746 to 12,043). Not yet run: placement with
the new tile. The trial placement added about 3.5 ns on the old worst path,
and the new worst paths keep 1.2 to 1.6 ns, so placement still has to show
the result. The slot-start signal drives about 290 loads and needs good
buffering.
