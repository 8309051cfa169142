# Habanera-QRD

Habanera-QRD is a 16-element inverse-QR-RLS spatial interference canceller
for a gateway receive ASIC, on IHP SG13G2 at 134.4 MHz. For each window of
64 snapshots it builds the inverse Cholesky factor of the spatial covariance
by CORDIC Givens rotations, removes decoded packets from it by rank-one
downdates, and returns unnormalized weight vectors with their squared norms.
A tile partition (`qrd_tile`: projection lane, vectoring cell, rotation cell,
chain ports) is arrayed in one row under the top (`qrd_top`: window buffer
and snapshot feeder, factor bank controller, signature and cancel front end,
register ring, and the SRAMs: 8 window memories and two factor memories a tile, 18 at five tiles).

![qrd_tile after placement (1331 x 2665 um)](runs/qrd_tile_place.png)

**Status: not signed off.** The specification, the bit-exact model, the full
RTL of both levels and the self-checking testbench are done, and the
testbench passes bit-exactly on all twelve runs with one update every 29
cycles at five tiles. A first full pass of 57edff0 RTL reached GDS at both
levels: the tile routed with no router or antenna violation, and the top
routed around the placed tile's views. A whole sign-off run on the first
pass tile was started and had not finished at this commit: design, bench,
placement and antenna passed, size is open, and structure failed on 30
unread tile inputs; the rest (timing in both modes, gate-level simulation,
DRC, LVS, IR drop) were still running. A second pass of the top (fb21811
RTL, with the first pass's routed tile views) reached GDS and views. Its
partial sign-off run passes parasitics, routing, clocks, structure and
crossings, fails electrical on 12 pins at slow and 3 at typical, and
misses setup by 0.439 ns and shift-mode hold by 0.016 ns at slow. A whole
run of the top has not been made, and `make signoff` has not been run end
to end. The tile's datapath has
since been restructured at equal latency, which brought its placed setup
WNS from -2.107 ns to -1.154 ns, still outside the target of about
-0.37 ns. RTL freeze is not declared, because the tile's timing still needs
RTL work. Open items stand in `signoff/pending`.

## Targets and measured results

Figures name the commit of their inputs and the run that gave them (records
in `runs/`). "Not run" means that no run has measured it yet. The first
full pass is the tile of 57edff0 RTL from the tile route record and the top
of the same RTL from the top route record.

| target | specification | measured | commit, run |
|---|---|---|---|
| bench, bit-exact against the model | every run passes | 12 of 12 runs pass | a88fdef, `signoff run --only lock,design,bench`, CI |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 12 of 20 (miss, listed below) | a88fdef, `signoff run --only mutants` in CI |
| line and branch coverage | 90% each, from freeze | 99.49% of lines, 99.09% of branches | b3e3e3e, `signoff run --only coverage` |
| tiles | 5 or 6, nearest 116,000 placed cells | 5 | c94b0b9, units and schedule record |
| cycles per update, both carriers | 24 at six tiles, 29 at five | 29 | a88fdef, bench workload |
| one carrier alone | 2C | 58 = 2C | a88fdef, bench single_carrier |
| tile cells | 17,000 planned, 34,000 ceiling | 162,319 synthesized logic cells, 14,430 flops (miss) | a88fdef, RTL timing record |
| top cells of its own | 14,000 planned | 19,911 logic cells, 5,301 flops (tiles and SRAMs as black boxes; over the plan, under the 28,000 ceiling) | fb21811, top second pass record |
| tile outline | about 1:2 | 1330.6 x 2664.9 um (1:2.0) | a5ad934, tile placement record |
| tile utilization | 62% | 64.9% at the floorplan with the tie cells (miss), 74.5% placed | a5ad934 floorplan, `make check-utilization`; a88fdef placement |
| tile placed WNS, slow corner | within about 5% (-0.37 ns) | -1.154 ns, TNS -143.6 ns (miss) | a88fdef, RTL timing record |
| tile setup after the tree, slow | within about 5% (-0.37 ns) | -1.821 ns, TNS -414.5 ns (miss) | 08a92b3 RTL with the kit's mapping script, RTL timing record |
| tile hold, fast corner | 50 ps uncertainty, met | +0.031 ns after the tree; -0.030 ns after detailed route on the chain outputs (first full pass, no ECO) | RTL timing record; tile route record |
| tile clock latency and skew | 2.0 to 2.7 ns, 0.5 ns | 2.121 to 2.433 ns, spread 0.312 ns (placement estimate); 1.784 to 2.028 ns, spread 0.245 ns on extracted wires (first full pass, under the window) | RTL timing record; tile route record |
| tile global route | no overflow | 0 overflow (first full pass); 913 tracks of overflow in the north-east corner (08a92b3 RTL, miss) | tile route record; RTL timing record |
| tile detailed route | no violation | 0 router and 0 antenna violations, 95 diodes | first full pass, tile route record |
| tile setup after route, slow | met | -7.747 ns, TNS -2,191 ns (57edff0 RTL; the old rounding increment) | first full pass, tile route record |
| root to flop, domain skew | 5.9 ns, 0.8 ns | 4.316 ns, 0.660 ns; tile clock pins 0.118 ns apart against 0.3 | 8324eed flow on fb21811 RTL, top second pass record |
| static IR drop | 1.5% tile, 1.5% top | not measured yet (the whole runs had not reached it) | |
| tile models against flat timing | within 0.22 ns | not run on routed views (the check exists: `make check-tile-models`; the clock plan check stopped on the first-pass databases at its annotation-report parser) | tile route record |
| top outline | about 2:1 | 6894.72 x 3447.36 um (2:1, with chain loop-back channels at both ends of the row) | 9599b47 flow, top route record |
| top setup WNS, slow corner | met | -0.439 ns, TNS -4.69 ns at sign-off (miss; `snap_tid` to the window buffer's accept flags), -0.255 ns on the flow's final database | 8324eed flow on fb21811 RTL, top second pass record |
| top hold | met | functional met at every corner; shift mode -0.016 ns at slow on one chain link (miss) | 8324eed flow on fb21811 RTL, top second pass record |
| top detailed route | no violation | 0 router and 0 antenna violations, no shorts at sign-off | 8324eed flow on fb21811 RTL, top second pass record |
| top electrical limits | within the Liberty limits | 12 capacitance and 1 slew pins over at slow, 3 capacitance at typical, none at fast (miss) | 8324eed flow on fb21811 RTL, top second pass record |
| top parasitics | every loaded net extracted | every loaded net, the 1,464 chain nets between abutted tiles included | 8324eed flow on fb21811 RTL, top second pass record |
| control outputs after reset, gate level | readies and valids low in reset, never unknown | known from the first clk edge after assertion, both levels | 42ab1a5, `make check-reset` |
| scan chains, tile | 16, every flop on one | 16 chains of 892 or 893 flops, all 14,287 flops, shift intact (netlist after the clock tree) | ab48dcd flow on a5ad934 placement, `make check-scan` |
| scan chains, top | 16 through the tile row and the top's flops | 16 chains of 321 or 322 top flops, flush intact (tiles passed through) | 8647f45, top placement |
| factor windows waiting a carrier | four beside the building one | three (four slots a carrier at five tiles, a listed miss) | 4977c14, bench boundary |

The control mutants miss their bar by two. The eight control survivors and
three others are listed in `signoff/pending`. The tool's proofs of
equivalence on the survivors were stopped by the out-of-memory killer in
the CI run, so none of them was proved equivalent there. The ring clock
mux's select, a survivor before, is now caught by the test-mode segment of
the `reset_ring` run.

Known weaknesses: the unit testbench of the top (`tests/unit/top/run.sh`)
is stale and does not build (its file list lacks the test clock mux, and
with it added the resets phase fails), and it is not in CI.
`circular_position()` is written twice (angle rotator and vectoring cell).
The schedule search is not repeatable bit for bit, so the committed tables
are judged by `--check`. The reset check runs on netlists with zero delay,
because Icarus cannot read the RTL.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` counts), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash scripts/test.sh` | the CI checks: model and unit tests, own checks on small cases, sources, benches and mutants, tile flow through global placement, early sign-off, floorplan check, flow checks on bad input |
| `python3 -m pytest -q model/test_model.py` | model self-checks |
| `python3 tests/unit/run_units.py` | unit tests of the rotation cell, projection lane and norm16 against the model |
| `python3 model/gen_vectors.py` | regenerates the bench scenarios in `tests/cases/` |
| `python3 model/schedule.py --package` | regenerates the array schedule `rtl/qrd_sched_pkg.sv` |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make qrd_tile-cts`, `-grt`, `-route`, `-eco` | the tile's clock tree, global route with antenna repair, detailed route, and post-route repair |
| `make qrd_tile-finish`, `make qrd_tile-gds` | fill, the final database, netlists, DEF and SPEF, and the GDS |
| `make views` | the tile's abstract LEF, Liberty at slow, typical and fast, netlist, SPEF and SDC (`TILE_VIEWS=place` for early ones) |
| `make qrd_top-cts`, `-grt`, `-route`, `-eco`, `-finish`, `-gds`, `-views` | the same stages for the top, with the tile's views and GDS from `TILE_BUILD` |
| `make qrd_tile-signoff`, `make qrd_top-signoff` | whole sign-off runs on the final layouts |
| `make signoff` | both levels from the sources to GDS, a whole sign-off run on each, then the own checks below |
| `make check-flat-timing`, `check-tile-models`, `check-clock-plan`, `check-utilization` | own checks after layout: flat timing of the top with its tiles, the tile's Liberty views against flat timing, the clock plan through the tiles, tile utilization |
| `bash scripts/flush_chains.sh` | shift flush of the top's chains on its placed netlist |
| `make check-reset` | four-state reset simulation of both synthesized netlists |
| `make check-scan LEVEL=qrd_tile NETLIST=build/qrd_tile/place.v` | scan shift simulation through every chain of a stitched netlist |
| `make check-reset-damage`, `make check-scan-damage` | the same checks on damaged copies, which must fail |

The test command is `bash scripts/test.sh`, which `.ci/run` calls after
installing what it needs.

## Documents

- `doc/specification.rst`: the design, number formats, schedule, clocks, floorplan and budgets
- `doc/interface.rst`: ports, transfers, register ring and ordering rules
- `doc/verification.rst`: vector files, testbench runs and rules, gate-level reset and scan checks
- `doc/accuracy.rst`: the fixed-point accuracy study
- `doc/design_review.rst`: review findings, fixes and covering runs
- `runs/`: run table and run records
