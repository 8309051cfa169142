Ring node in test mode, sign-off's library in the tile models, and the rebuild b21
==================================================================================

Ring node
---------

In test mode the reset synchronizers pass ``ring_rst_n`` straight through,
so the ring node leaves reset at the first edge after the release. The
node's byte pipeline has no reset, and it relied on the synchronizer's two
extra edges to drop a byte taken in the last cycles of a reset: the byte
sat in ``output_valid`` while the reset was still low, and
``byte_dropped`` and ``frame_broken`` took it and the rest of its frame
out. Without those edges a byte taken at the last edge of the reset left
the node, and a write that it started was made at its sixth byte. The
interface says that bytes arriving while the ring domain is in reset are
dropped.

The fix (bdc3b23) adds one register, ``input_dropped``. In test mode a byte
taken while the ring reset is low sets it, the frame's later bytes keep it,
and a marked byte enters neither the output register nor the write. With
``test_mode`` low it stays low, so functional mode is unchanged. The other
port inputs were read for the same cause and do not have it:
``snap_tready``, ``sig_ready`` and ``cancel_ready`` are registers reset to
0, ``weight_tvalid`` is reset, and the ring crossing ignores its
synchronizers by a settle counter and the other side's reset copy.

The bench (dc4cf14) now offers ring bytes up to the last edge before the
release in both modes, and twelve ring resets a mode in ``reset_ring``
end, at three release points, on random bytes, on a write header alone, on
a write of 0 to ``CONTROL`` that starts at the last edge, or with the next
frame at the first edge after the release (verification document, Runs).
On a scratch copy of the node before the fix the run fails in test mode::

    BENCH FAIL ring frame 48 cut short after 1 bytes (at 133670.8 ns, event 1127)

and a copy of the bench that carries on past a failure showed every
test-mode header and write case failing at all three release points, for
example ``ring frame 55: expected 000000030440, got 0000000004c0`` (the
write was made, and ``CONTROL`` read 0). On the fixed node all twelve runs
pass: ``signoff run signoff/qrd_top.toml --only bench``, 16 of 16 items,
195 s. A node that also dropped the byte at the first edge after the
release fails the next-frame case, and the bench damage case for bytes in
a ring reset is still caught.

=============================== ======================== ======================
figure                          before (c1d30ce)         after
=============================== ======================== ======================
``reset_ring``, simulated       121 us                   149 us
the twelve runs, simulated      2,435 us                 2,449 us
top mutants, all and control    27 of 30, 15 of 20       27 of 30, 15 of 20
                                                         (f3982ea, old bench,
                                                         1,487 s)
top flops (synthesis)           7,883 (t17)              7,884 (b21)
=============================== ======================== ======================

The twelve runs took 65.2 s in sign-off's bench item, against the 40 s
they are meant to fit, with three layout runs on the machine. Not done: no
case aims at a lone byte taken one edge before the last edge, which the
old node also let out in test mode (random bytes hit it). Only
``reset_ring`` runs the last-edge cases. The new runs have not been
simulated on a netlist. In the clean-clone CI run of b027e11 (20 of 20
steps, 31 minutes on 7 cores) the top's mutants read the same 27 of 30
and 15 of 20 with the new bench, and branch coverage fell from 542 to 541
of 547: the node's saturated byte position (``input_position`` at 7) is no
longer reached, since the bench's ring byte runs are at most six long.

Library and scaling of the tile models and hierarchy checks
-----------------------------------------------------------

The flow times every stage on the flow's copy of the kit's cell Liberty,
which sign-off reads, and scales capacitance alone by the header's unit.
The tile's model stage (``flow/qrd_tile/model.tcl``) and the hierarchy
checks' sessions (``scripts/timing_session.tcl``, with the estimate in
``scripts/check_hierarchy.py``) read the kit's newer release instead, up to
2% slower a cell (flow parasitics record), and both levels' views wrote the
slow and fast SPEF with ``adjust_rc`` scaling resistance as well. 3524838
moves all of them to the flow's copy and writes the views' slow and fast
SPEF from the nominal one by the header's unit (``write_scaled_spef``,
shared with the stage parasitics). The small hierarchy case passes as
before, and the placed tile's early views (b21e) were written with the new
model stage.

Before and after:

========================== ============================= =====================
check                      p18 with t20, former library  sign-off's library
========================== ============================= =====================
flat setup, slow           -1.056 ns                     not run
flat hold, fast            -0.015 ns                     not run
tile models off by 0.22 ns 485, 94 and 31 of 7,952       not run
tile registers behind pin  2.307 to 2.795 ns             not run
flat clk domain skew       0.845 ns                      not run
========================== ============================= =====================

The after column needs a routed tile and top, which b21 has not reached.

Rebuild b21
-----------

The build folder that held p18 and t20 is not on this machine, so both
levels are built again with make from 3524838 in one build folder (b21):
the tile on 8 threads (cores 0 to 7) through its views in one make run,
the top on 6 threads (cores 8 to 13). The top's floorplan and placement ran
on early views of the placed tile (``TILE_VIEWS=place``, b21e). Those views
carry the placed tile's abstract, which lacks the routed tile's
obstructions, so the top's stages from the floorplan on must be run again
on the final views before its route.

=================== ================================ ==================================
stage               b21                              earlier
=================== ================================ ==================================
tile synthesis      158,279 cells, 14,839 flops,     p16 (c1d30ce)
                    237 gates, 275 s
tile placement      -0.485 ns, TNS -8.726 ns         p16: -0.485 ns, TNS -8.726 ns
tile clock tree     -0.544 ns, TNS -23.457 ns;       p16: -0.544 ns, TNS -23.457 ns
                    registers 2.238 to 2.692 ns
                    behind the pin at slow
tile global route   no overflow; -1.363 ns, TNS      p16: the same
                    -1,643 ns, hold -0.177 ns fast
tile detailed route 0 violations, antenna rounds     p16: the same
                    of 73, 7 and 1 nets; -1.103 ns,
                    TNS -121.831 ns, hold -0.131 ns
                    fast (1 h 25 min on 14 threads
                    with its antenna rounds)
top synthesis       32,707 cells, 7,884 flops,       t17: 32,609 cells, 7,883 flops
                    146 gates
top placement       +0.005 ns at slow                --
(early tile views)
=================== ================================ ==================================

The tile's placement and tree repeat p16's exactly, so the tile's RTL,
flow and thread count give the same database. From global route on, the
tile's make runs on 14 threads (cores 0 to 13), where p16's route ran on
ten, and global and detailed route still gave p16's figures.

The tile's ECO (about 3.5 hours on p17 and p18) could not end within this
working session, so it was stopped once the route was saved, and the
routed tile's views were written in b21r for the top's floorplan,
placement, tree and route, as for t9 to t17. The top's earlier placement
on the placed tile's views is replaced by that run. Neither had ended when
this record was written. The tile's ECO, finish and views, the top's ECO
on the final views, both sign-off runs and the hierarchy checks are still
to run. Because make rebuilds by date, the top's stages must be run with
``-o`` for the tile's final views once they exist, or make starts the top
again from its floorplan. Its later stages are those of the
flow of 3524838, whose ECO ends with the hold round that made p18 from
p17. The top's gate-level reset check (``RESET PASS qrd_top``, 675 s) and
its clock gating check pass on b21's synthesis; the tile's were not run
again, since its synthesis and placement give p16's figures.
