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
cycles at five tiles. Both levels have been placed at the full clock with
the current RTL, the top with the tile's placed views, and neither meets its
placed timing target. The flow's stages after placement (clock tree, global
and detailed route, ECO, fill, GDS and views) exist. The present tile has
its clock tree and a global route without overflow. No detailed route, GDS
of a routed layout or whole sign-off run exists yet, and RTL freeze has not
been declared. Open items stand in `signoff/pending`.

## Targets and measured results

Figures name the commit of their inputs and the run that gave them (records
in `runs/`). "Not run" means that no run has measured it yet. The trial
placement is the tile placed from e345afa RTL, used to try the later flow
stages.

| target | specification | measured | commit, run |
|---|---|---|---|
| bench, bit-exact against the model | every run passes | 12 of 12 runs pass | 81a05be (qrd_top) and ab48dcd (qrd_tile), `signoff run --only lock,design,bench` |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 13 of 20 (miss, listed below) | ab48dcd, `signoff run --only mutants` in CI |
| tiles | 5 or 6, nearest 116,000 placed cells | 5 | c94b0b9, units and schedule record |
| cycles per update, both carriers | 24 at six tiles, 29 at five | 29 | 81a05be, bench workload |
| one carrier alone | 2C | 58 = 2C | 81a05be, bench single_carrier |
| tile cells | 17,000 planned, 34,000 ceiling | 159,148 synthesized logic cells, 14,287 flops (miss) | a5ad934, tile placement record |
| top cells of its own | 14,000 planned | 19,852 logic cells, 5,137 flops (tiles and SRAMs as black boxes; over the plan, under the 28,000 ceiling) | b9825b9, top placement |
| tile outline | about 1:2 | 1330.6 x 2664.9 um (1:2.0) | a5ad934, tile placement record |
| tile utilization | 62% | 62% at the floorplan, 78% placed with ties and repair | a5ad934, tile placement record |
| tile placed WNS, slow corner | within about 5% (-0.37 ns) | -2.107 ns, TNS -1,542 ns (miss) | a5ad934, tile placement record |
| tile hold, fast corner | 50 ps uncertainty, met | +0.030 ns fast, +0.182 ns slow after the tree (placement estimate) | ab48dcd flow on a5ad934 placement, tile clock tree record |
| tile clock latency and skew | 2.0 to 2.7 ns, 0.5 ns | 2.075 to 2.333 ns, spread 0.258 ns (slow, placement estimate) | ab48dcd flow on a5ad934 placement, tile clock tree record |
| tile setup WNS after the tree, slow | within about 5% (-0.37 ns) | -3.877 ns, TNS -1,884 ns (miss) | ab48dcd flow on a5ad934 placement, tile clock tree record |
| tile global route | no overflow | 0 overflow, Metal2 at 67% of its capacity | ab48dcd flow on a5ad934 placement, tile clock tree record |
| root to flop, domain skew | 5.9 ns, 0.8 ns | not run | |
| static IR drop | 1.5% tile, 1.5% top | not run | |
| tile models against flat timing | within 0.22 ns | not run | |
| top outline | about 2:1 | 6693.12 x 3360.42 um (1.99:1) | 06974a6, top placement (second) |
| top placed WNS, slow corner | met | -5.924 ns, TNS -271.1 ns (miss; the front end's squaring step, all else within 0.4 ns) | 06974a6, top placement (second) |
| control outputs after reset, gate level | readies and valids low in reset, never unknown | known from the first clk edge after assertion, both levels | 42ab1a5, `make check-reset` |
| scan chains, tile | 16, every flop on one | 16 chains of 892 or 893 flops, all 14,287 flops, shift intact (netlist after the clock tree) | ab48dcd flow on a5ad934 placement, `make check-scan` |
| scan chains, top | 16 through the tile row and the top's flops | 16 chains of 321 or 322 top flops, flush intact (tiles passed through) | 8647f45, top placement |
| factor windows waiting a carrier | four beside the building one | three (four slots a carrier at five tiles, a listed miss) | 4977c14, bench boundary |

The control mutants miss their bar by one. Seven control survivors change
no output, or only timing that the interface leaves open, and no sequence at
the ports reaches them (the verification document gives each reason under
Known gaps): tile 0's `token_valid` reset, tile 2's pass-1 lane enable, the
feeder's first-update flag phase, the ring crossing's resend condition, and
three in the staggered direction path. The ring clock mux's select stuck at
0 also survives, because no bench run raises `test_mode`; a test-mode run is
still to be written.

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
| `make qrd_tile-signoff`, `make signoff` | full sign-off runs on the final layouts |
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
