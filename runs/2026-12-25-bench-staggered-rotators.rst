Bench tests for the staggered rotators' survivors
=================================================

Since the rotators take their direction bits stage by stage (slot of 29
cycles), the mutant check fails on control logic with 13 of 20 caught
against at least 14. The draw over all modules passes with 27 of 30. We
looked at every survivor for an effect at the ports and added one test.
The RTL and the draw were not changed.

Cause
-----

Three control survivors are new with the staggered rotators, and all three
write direction bits that never reach a rotator:

* Phase pair 1 of tile 1 is also sent in pass 1. Its bits are final after
  pass 0, so the row's register is rewritten with the same value five
  cycles later.
* Angle pair 12 of tile 2 is sent without the loop stage's valid bit. Stage
  4 holds a pass 2 angle step with its valid bit low only after a clk reset
  or at power-up, and every operation rewrites its pairs before its rotator
  reads them.
* In tile 0, every row's angle pair 4 is also written into row 2. Row 2
  holds that pair for seven cycles, and the other rows of tile 0 send theirs
  11 to 26 cycles after it starts, modulo the slot. The schedule fixes
  these offsets for every operation kind, so no order of operations at the
  ports moves a write into the span.

We still tried the last one at the ports, because its pair holds a
hyperbolic-only position (8). A circular update writes 0 there in every
row, so a stray write can only differ next to a downdate. No run had a
downdate in a slot next to an update, because the generator held back
every request while any update was outstanding.

The four older control survivors (the lane enable, the ``token_valid``
reset, ``broadcast_first`` and the ring crossing's resend) were read again
against the current RTL and keep their reasons. Three survivors of the
draw over all modules are out of reach as well. The vectoring cell's low saturation needs a
rounded value below ``-2^36``, which a 41-bit sum shifted by four cannot
give. The inverted bit 21 of tile 1's held running sum flips again in every
held cycle and is read after 2 or 4 cycles. The ``ROW_IN_WEST`` lookup only
matters for a late tap of zero, which no row has.

Fix
---

The generator now holds back a request only while updates of its own
carrier are outstanding. The other carrier's updates never touch the
request's slot, so the result still cannot depend on timing. A new model
test checks both sides of the rule, and it fails on the old generator.
The ``downdate`` run then streams a window of carrier 1 while five cancels
and a signature of carrier 0 are served, and ends with a signature of each
carrier. A copy of the RTL with a print in the bank controller showed the
slot sequence of the run with seed 5. Four of the five downdate rotations
ran two slots or less from an update, for example::

    .U.U.UDU.U.U.
    .U.U.UHU.U.U.

(``U`` update, ``D`` downdate projection, ``H`` downdate rotation.)

The run passes, so the block gives the model's results for this mix, but
it catches none of the survivors. Each survivor was also played on the new
``downdate`` run with the mutant check's bench binary
(``+signoff_mutant=N``), with ``BENCH PASS`` every time.

Results
-------

Mutants from ``signoff run signoff/qrd_top.toml --only mutants -j 4``, the
run times from ``--only lock,design,bench``:

============================== ============== ===============
figure                         4cab428        07559c6
============================== ============== ===============
mutants, all modules           27 of 30       27 of 30
mutants, control logic         13 of 20       13 of 20
survivors                      10             10
``downdate`` run, one core     191 us, 3.5 s  281 us, 5.1 s
all twelve runs together       32.6 s         37.5 s, 34.3 s
============================== ============== ===============

The 4cab428 mutant figures are those of the earlier run that listed the
survivors, on the same RTL and draw, and were not repeated. The two
bench totals are two runs at different machine load (the second on
08644e1, which changes only documents), so the margin to the 40 s limit is
small. ``--only lock,design,bench`` passes for ``qrd_top`` and
``qrd_tile``.

Not caught
----------

The control figure stays one short of its bar, and the mutant check still
fails. Every control survivor is either equivalent at the ports or changes
only timing that the interface leaves open, so no port test can close the
gap. The verification document lists the reasons under Known gaps. Line
and branch coverage were not run again.
