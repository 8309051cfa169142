Top placement with the tile abstract
====================================

``qrd_top`` went through synthesis, floorplan, power grid and placement for
the first time, with the RTL of b9825b9 and the flow as committed with this
record, on one thread. The tile came in as its abstract LEF and Liberty
views, written by ``flow/qrd_tile/views.tcl`` from the trial tile's placed
database (1272 x 2548 um, the same ports as the present tile RTL), and as
the trial tile netlist for the black box at synthesis. The stages were run
one by one (``BUILD_DIR=build/qrd_top openroad ... flow/qrd_top/STAGE.tcl``),
because make would have rebuilt the tile from its RTL first.

.. image:: qrd_top_place.png
   :alt: qrd_top after placement (6400 x 3243 um)

Figures
-------

Timing is with ideal clocks and placement parasitics, before any tree or
hold repair. The committed functional SDC, read alone with ``scan_en`` and
``test_mode`` held low, gives the same slack as the flow.

=========================== ==============================================
item                        value
=========================== ==============================================
synthesized top             19,852 logic cells and 5,137 flops (1,757
                            buffers and 2 ties besides), 5 tiles and
                            18 SRAMs as macros
outline                     6400.32 x 3243.24 um, width over height 1.97
placed instances            35,158 (7,528 tie cells for unused resets),
                            0.593 mm2 of cells
placed utilization          21.3% of the core outside the macros
setup WNS / TNS, slow       -2.676 ns / -147.1 ns, 82 endpoints
setup WNS, fast             +1.289 ns
hold WNS, slow / fast       -0.660 / -0.268 ns (SRAM write data)
shift mode, slow            setup +15.58 ns at 40 ns
scan                        16 chains through the 5 tiles, then 321 or
                            322 top flops each
=========================== ==============================================

``scripts/check_floorplan.tcl`` passes all 17 of its top checks on the
placed database, and ``signoff run signoff/qrd_top.toml --early
build/qrd_top/place.odb`` passes sdc, constrained and exceptions in both
modes (SIGNOFF PARTIAL). ``scripts/flush_chains.sh`` shifts a random stream
through every chain of the placed netlist in Icarus, with cell models from
the kit's Liberty and each tile passing its chains straight through::

    chain 15: 322 flops
    PASS 16 chains, 5137 flops, 321 to 322 a chain

A damaged copy (``scripts/damage_floorplan.tcl``) fails both checks: the
floorplan check on the moved ``scan_in[0]`` and on chain 0 ending on
``u_clk_reset.stages[0]``, and the flush on the flop whose scan enable was
cut (``FAIL chain 15: scan_out never repeats scan_in``).

Causes and fixes
----------------

The first floorplan stopped in the constraint check with 433 register clock
pins on two clocks. These were the ring domain's flops behind the new test
clock mux. OpenSTA's clock network does not follow case analysis, so clk
reached them through the mux even with ``test_mode`` held at 0. The
functional SDC now disables the mux's clk input arc, and the check passes.

The floorplan check then found three east pins on the south edge. The 135
signature, cancel and weight pins span 450 um at their 3.36 um pitch, and
centred on a band of 149 um the row began below the core. A row now starts
at the core's edge when it is longer than its band.

The flow leaves ``scan_en`` and ``test_mode`` free at the functional period.
At the top that made the worst paths ones that no sign-off mode has:

::

    test_mode (in) ... ring_out_valid (out)      -19.926  (reset bypass, output delay 20 ns)
    scan_en (in) ... g_tile[4].u_tile            -3.255   (3.7 ns port against the tile's 3.0 ns pin)
    test_mode (in) ... owned[1]/RESET_B          -0.686   (recovery through the reset bypass)

Repair spent its passes on them. Placement now bounds both ports by the
40 ns shift period and cuts the raw resets from the outputs, which the
bypass only joins in test mode.

Last, the logic band came out at 149.1 um against its floor of 151.2 um,
because the core's south edge snaps up to a whole row (22.68 um) and the
outline did not count that. The stack now does, which made the die 3.78 um
taller.

============================= ============ ============ ===========================
run                           WNS slow     TNS slow     worst path
============================= ============ ============ ===========================
first placement               -19.926      -326.5       test_mode to ring_out_valid
test ports bounded by 40 ns   -17.490      -454.7       ring_rst_n to ring_out_valid
raw resets cut from outputs   -3.062       -193.5       front end squaring step
south margin on whole rows    -2.676       -147.1       front end squaring step
============================= ============ ============ ===========================

Read with the functional SDC alone, the first placement had -2.007 ns on the
squaring path, so timing-driven placement moves that path by about 1 ns from
run to run. Repair that may insert buffers (eight passes, on the third run's
floorplan) gave -2.861 ns and -218.4 ns, no clear gain, and the flow keeps
its sequence without them.

What is left
------------

63 of the 82 failing endpoints are ``u_front_end.square``. One cycle takes
the weight shifted by its exponent, its magnitude, a four-bit digit of it,
the 32 x 4 product and the 63-bit accumulation::

    u_front_end.square[62]$_DFFE_PN0P_/D    6.88    9.55   -2.68 (VIOLATED)

A register on the magnitude, which is constant over the eight digit steps,
would take the shifter and the negation out of the loop. The other misses
are the bank controller's ``reject_count`` (down to -0.90 ns), the front
end's ``square_imaginary`` (-0.94 ns) and a few result-control registers
within 0.16 ns. These changes are in ``qrd_front_end`` and
``qrd_bank_controller`` and were not made here.

Hold misses only at the factor and window SRAM data inputs, which want
0.40 ns (fast) and 0.96 ns (slow) after the clock against a direct register
drive. This is for hold repair after the clock tree.

The bench still passes all 12 runs with the clock mux
(``signoff run signoff/qrd_top.toml --only lock,design,bench``). The mutant
run on the same RTL catches 27 of 30 and 13 of 20 control mutants, which
fails the control bar of 14. One new survivor is the clock mux's select
stuck at 0, because no bench run raises ``test_mode``. It needs a bench run
in test mode, which was not written here.

Not run: clock tree, routing, hold repair, IR drop and the whole sign-off.
The tile views come from the trial tile, so the tile pins' timing is not
that of the present tile. The flush does not pass through the tiles' own
chains, and neither it nor the top's floorplan check is in CI, which does
not place the top.

Second placement, with the present tile
---------------------------------------

The top was placed again at 06974a6 with views written from the fourth tile
placement of the tile placement record (a5ad934 RTL, 1330.56 x 2664.90 um,
``VIEW_STAGE=place``), on two threads. The wider and taller tile gives an
outline of 6693.12 x 3360.42 um (1.99:1).

============================= ===============================================
item                          value
============================= ===============================================
placed instances              34,486, 0.590 mm2 of cells
setup WNS / TNS, slow         -5.924 ns / -271.1 ns
failing endpoints             62 in ``u_front_end.square`` (to -5.924),
                              3 in ``weight_tdata`` (-0.363), one each in
                              ``reject_count`` (-0.104) and ``weight_norm``
setup WNS, fast               +1.339 ns
hold WNS, slow / fast         -0.590 / -0.243 ns (SRAM data inputs, no tree)
============================= ===============================================

Everything but the squaring step is now within 0.4 ns. The squaring step
got worse by 3.2 ns: its cone spreads along the 152 um logic band, and the
worst path crosses 71 cells, 29 of them buffers that placement inserted.
The register on the magnitude remains the fix, and it is not made yet.
