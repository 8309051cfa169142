Tile models against flat timing: the slew at the pin and the tile's derates
===========================================================================

The frozen pass left the tile's Liberty models 2,872 (slow), 670 (typical)
and 121 (fast) of 7,968 pin slacks away from flat timing by more than
0.22 ns. This record finds the cause on one pin, changes how the models are
written, and runs the model check again on the same layouts: the p11 tile
and the t6 top, with new views written from them into a build folder of
their own. Nothing was routed again.

Cause, on one pin
-----------------

The largest miss was the setup slack through ``broadcast_elem1[28]`` of
tile 4 at slow: 3.279 ns flat, 3.900 ns with the model. Flat timing
(OpenSTA 3.1 on both final netlists and the flow's nominal SPEF, functional
SDC of the top) shows a top ``sg13g2_buf_4`` driving 0.744 pF of broadcast
wire, so the slew at the tile's first cell, a hold delay cell, is 1.757 ns::

     Cap     Slew    Delay     Time   Description
     0.744   1.097   0.642    5.437 ^ place23231/X (sg13g2_buf_4)
             1.757   0.762    6.198 ^ g_tile[4].u_tile/hold91051/A (sg13g2_dlygate4sd3_1)
     0.012   0.110   1.106    7.304 ^ g_tile[4].u_tile/hold91051/X (sg13g2_dlygate4sd3_1)

The models were written from the SDC without its driving cells, and nothing
else set a slew, so every input was modelled at 0 ns. ``write_timing_model``
writes setup and hold as single values, measured at whatever slew the
constraints give (``makeScalarCheckModel`` in OpenSTA's
``MakeTimingModel.cc``); only its output arcs are tables, over the load.

The tile alone (OpenROAD on ``final.odb`` and ``final.spef``, slow corner,
the models' SDC) was then timed from that pin with two input transitions, and
a model was written at each:

================================ ============ ============
tile alone, slow                 slew 0       slew 1.75 ns
================================ ============ ============
delay cell, fall                 0.653 ns     1.251 ns
pin to register D                0.883 ns     1.481 ns
model setup, rise / fall         -0.641 /     -0.179 /
                                 -0.612 ns    -0.043 ns
model hold, rise / fall          0.771 /      0.309 /
                                 0.772 ns     0.203 ns
================================ ============ ============

A copy of the p11 slow model with only this pin's four values replaced by
tables over 0 and 1.75 ns was read by the model check's own session (top
netlist and SPEF, slow):

====== ============== ============== ============== ============== ============== ==============
tile   setup flat     setup model    setup table    hold flat      hold model     hold table
====== ============== ============== ============== ============== ============== ==============
0      3.091          3.582          3.309          2.517          2.312          2.593
1      3.213          3.688          3.427          2.412          2.229          2.490
2      4.435          4.776          4.652          1.397          1.351          1.477
3      3.474          4.054          3.659          2.305          1.972          2.416
4      3.279          3.900          3.436          2.482          2.097          2.630
====== ============== ============== ============== ============== ============== ==============

The slew accounts for most of the miss in both directions. What remains,
0.16 to 0.22 ns optimistic in setup and 0.08 to 0.15 ns optimistic in hold,
is the tile's on-chip variation. ``write_timing_model`` sets the SDC's
derates aside while it measures, and at the top a setup or hold value is a
check, which the top's cell and net derates do not touch. Flat timing puts
5% on every cell and wire inside the tile, against the data and the tile's
own clock tree at once, about 0.05 x (1.48 + 1.74) = 0.16 ns on this pin.

Fix
---

Each corner's model is written in a session of its own
(``flow/qrd_tile/model.tcl``, started by ``flow/qrd_tile/views.tcl``). It
keeps ``write_timing_model`` for the pins, the clock-to-output arcs (tables
over the load) and the clock tree paths. Setup and hold are then measured
again with the SDC's derates on: every input gets a zero delay and, in
turn, each slew of 0.02, 0.10, 0.25, 0.50, 0.90, 1.50 and 2.50 ns, and an
input's setup value is the period less its worst setup slack, its hold
value the negated worst hold slack, with the uncertainty left to the top.
Without derates this gives exactly the tool's own values: at a 0.5 ns slew
all 1,858 setup and hold values agreed within 11 fs. With derates they move
by 0 to 0.440 ns (median 0.167 ns). ``scripts/tile_liberty.py`` joins the
two into the model, as tables over ``constrained_pin_transition``. Inputs
that drive nothing read a slack of 0 rather than infinity and are left
without arcs, as the tool leaves them.

The tile's SDC now names what the top delivers. Its loads are those the
top presented at slow (110 fF on chain and scan outputs, 180 fF on the bank
outputs), and a slew budget is set on the inputs that the top drives over
long wires (1.0 ns on ``broadcast_*``, ``factor_rd_data``, ``rst_n``,
``scan_en`` and ``test_mode``) and on ``clk`` (0.35 ns). Sign-off needs a
driving cell on every input (an early run without them failed
``sdc:driver/func`` on 123 inputs), and a driving cell overrides a transition
in OpenSTA, so the budgets act only where the driving cells are stripped:
in the models, where each becomes the pin's ``max_transition``, and the
clock's sets the tile's insertion. The early sign-off run on the new SDC
passed ``sdc`` (20 of 20 items).

Tile timing with the new SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The p11 final database timed as the flow times it (both corners, nominal
extraction), with the old and the new functional SDC:

========================== ============ ============
figure (ns)                old SDC      new SDC
========================== ============ ============
setup WNS / TNS, slow      -0.501 /     -0.501 /
                           -11.503      -11.503
setup WNS, fast            +1.938       +1.919
hold WNS, slow / fast      +0.274 /     +0.274 /
                           +0.039       +0.039
worst chain output setup   +1.253       +0.791
worst bank output setup    +1.364       +0.633
worst broadcast input      +1.104       +1.104
========================== ============ ============

The transitions change nothing there, as expected. The larger loads take
up to 0.73 ns from the output ports' slack, which stays positive.

Results
-------

``check-tile-models`` with the p11 models is the frozen pass's run, again
here on the flow's nominal SPEF. The new models are written from each
corner's scaled SPEF (the views' ``qrd_tile_{corner}.spef``, resistance and
capacitance times 1.12 at slow and 0.88 at fast), so they were checked with
both levels' views SPEF at each corner. The old models were also run
against those same flat sessions:

============================== ========== ========== ==========
pin slacks off by over 0.22 ns slow       typical    fast
============================== ========== ========== ==========
p11 models, nominal SPEF       2,872      670        121
p11 models, corner SPEF        3,760      670        349
new models, corner SPEF        149        4          0
largest, new models            0.410      0.288      0.206
============================== ========== ========== ==========

Every remaining miss is pessimistic: the model reads less slack than flat
timing. At slow 134 of the 149 are chain setup slacks (0.22 to 0.37 ns), 12
are chain hold slacks and 3 are bank outputs of tile 2. Flat sessions of
their own (same netlists, SPEF and SDC) show three effects:

- A model's input pin is one lumped capacitance. Where the tile's port
  buffer sits far from its pin, that is up to 358 fF (``eastward_in_entry[37]``),
  and the neighbour's ``sg13g2_buf_1`` output buffer drives 0.400 pF with a
  slew of 2.52 ns at the far end, over the kit's 2.5 ns. The driver and the
  setup table then see the whole load at the pin, without the wire between.
- On the loop-backs at the row's ends a path leaves and re-enters one tile.
  Flat timing removes the common part of that tile's clock tree, 0.392 ns on
  tile 0's ``eastward_in_entry[37]``, where the model, which ends at its
  clock pin, removes 0.270 ns. Flat slack there is 1.831 ns against
  1.601 ns in the model.
- The largest miss, ``factor_wr_data[21]`` of tile 2 at 0.410 ns, is partly
  in the check. It reads the pin slack property of the pin's loads, 3.653 ns
  at ``place23104/A``, while ``report_checks`` through that pin in the same
  kind of session gives 3.363 ns for the worst path, 0.120 ns from the
  model's 3.243 ns. How many other pins read this way was not examined.

t6 delivers more than the new budgets. In the top with the p11 models, 184
of the 630 budgeted tile input pins exceed 1.0 ns at slow (44 at typical,
19 at fast), up to 1.82 ns. The top's sign-off reads each Liberty pin's
limit in its electrical check, so on these views it would fail there until
the top is repaired to them (not run). The clock pins are within 0.35 ns
(0.306 ns at slow).

Views
-----

``make views`` (with the Makefile lines that are still to be applied) was
run on the p11 and t6 databases into ``build/`` with the GDS targets held
old (``make -o``). The tile's views took 6 min 13 s on two cores, 1 min
25 s of it for the extraction and three SPEF files and about 1 min 35 s for
each corner's model, in 2.3 GB at most. The top's took 18 s. The flat
sessions of the model check took 12.3 GB each.

Not checked
-----------

The models' clock-to-output arcs still take the clock's slew from the
budget (0.35 ns) at every corner, while t6 delivers 0.306, 0.203 and
0.135 ns. Nothing has checked that the top's repair keeps its tile pins
under the new ``max_transition``, because the top has not been rebuilt.
The extraction corners scale one nominal model by 12% and were not
derived from the kit. The models cover the paths of both modes, as before,
but only the functional mode was compared with flat timing.
