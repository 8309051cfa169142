Bench tests for the mutant survivors
====================================

With the tile's control pipelining in the RTL (42ab1a5), the mutant check
failed on control logic with 13 of 20 caught against at least 14. Two more
mutants survived in the draw over all modules. We looked at what each
survivor changes at the ports and added tests where the ports show it. The
RTL was not changed.

Cause
-----

Three survivors had an effect at the ports that no scenario reached:

* The window buffer pushed a beat with a framing error into its pool when
  ``beat_error`` was stuck at 0 in the push enable. A snapshot that lacks
  ``snap_tlast`` on beat 7 then still counts as written, and every later
  update of its carrier is off by one. The ``ring`` scenario only had a
  snapshot with ``snap_tlast`` early, whose stray beat is overwritten by the
  next snapshot.
* norm16's upper bound for the real part at exponent 15 was stuck at 1 in
  tile 3 (rows 12 and 15). Only a real part above 2^30 in format A, which
  needs exponent 16, can show it. In the downdate window's factor, even a
  signature of unit-size elements matched to one row gets no projection
  above about 2^27.2.
* The ring side's settle counter wrapped instead of stopping at zero, so the
  status receiver listened one cycle in eight. At 7.44 ns a status round
  trip takes five ``ring_clk`` cycles and meets every phase of the counter
  within 2 us. The registers were therefore still current at every read.

Fix
---

The ``ring`` scenario now sends a second snapshot with a framing error,
``snap_tlast`` low on beat 7, in the middle of carrier 1's stream. The
``downdate`` scenario ends with two cancels on either side of the floor
(0.96 and 1.05 times it) and four signatures that take row 15's projection
to exponent 16 on each axis. The cancel that passes grows row 15 of the
factor until the signatures get there. The ``ring`` run now has clk at
14.3 ns, where the round trip takes six ``ring_clk`` cycles. The handshake
then meets only every other phase of the wrapped counter, and the status
copy can stall for good.

The first test fails the ``UPDATES1`` read with the mutant on, the second
the first weight of the first such signature, and the third a ``SLOT`` read:

::

    BENCH FAIL ring frame 22: expected 000001011440, got 000001021440 (at 381095.3 ns, event 2689)
    BENCH FAIL weight beat 153 (result 8, beat 1): expected 8000000080000000 last 0, got 8000000081dcb000 last 0 (at 153319.8 ns, event 793)
    BENCH FAIL ring frame 17: expected 000100043040, got 000000003040 (at 347595.3 ns, event 2631)

Results
-------

Both at ``signoff run signoff/qrd_top.toml --only mutants -j 4``, with the
coverage from ``--only coverage`` and the run times from
``--only lock,design,bench``:

============================== ============== ===============
figure                         42ab1a5        93e252f
============================== ============== ===============
mutants, all modules           28 of 30       30 of 30
mutants, control logic         13 of 20       14 of 20
survivors                      9              6
line coverage                  99.22%         99.48%
branch coverage                98.35%         98.90%
``downdate`` run               148 us, 2.7 s  183 us, 3.2 s
``ring`` run                   198 us, 3.1 s  387 us, 3.2 s
all twelve runs together       32.8 s         32.3 s
============================== ============== ===============

The run times are wall-clock seconds of the RTL simulation on one core and
vary by about 15% between runs. The tile's own bench (``qrd_tile.toml``)
passes with the same scenarios.

Not caught
----------

Six control mutants still survive. Two are equivalent, the feeder's
``broadcast_first`` load and the front end's ``weight_tvalid`` term. Two
change nothing at the ports, the lane enable of tile 2 and the
``token_valid`` reset of tile 0 (one stage, cleared by its neighbour on the
first clk edge of a reset). Two only change timing, the bank
controller's ``capture_norm_valid`` (every result leaves 12 cycles early)
and the ring crossing's resend condition (a ``CONTROL`` write can wait one
more round trip). The verification document gives the reasons under Known
gaps. The control figure is exactly at its bar, so one more survivor in
control logic would fail the check.
