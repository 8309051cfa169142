# Habanera-QRD

Habanera-QRD is a 16-element inverse-QR-RLS spatial interference canceller
for a gateway receive ASIC, on IHP SG13G2 at 134.4 MHz. For each window of
64 snapshots it builds the inverse Cholesky factor of the spatial covariance
by CORDIC Givens rotations, removes decoded packets from it by rank-one
downdates, and returns unnormalized weight vectors with their squared norms.
A tile partition (`qrd_tile`: projection lane, vectoring cell, rotation cell,
chain ports) is arrayed in one row under the top (`qrd_top`: window buffer
and snapshot feeder, factor bank controller, signature and cancel front end,
register ring, 20 SRAMs).

LAYOUT_PICTURE

**Status: not signed off.** STATUS_TEXT

## Targets and measured results

TARGET_TABLE

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` counts), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: sources and benches of both levels, tile flow through placement, early sign-off, floorplan check |
| `python3 -m pytest -q model/test_model.py` | model self-checks |
| `python3 tests/unit/run_units.py` | unit tests of the rotation cell, projection lane and norm16 against the model |
| `python3 model/gen_vectors.py` | regenerates the bench scenarios in `tests/cases/` |
| `python3 model/schedule.py --package` | regenerates the array schedule `rtl/qrd_sched_pkg.sv` |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make signoff` | full runs (layouts to GDS are not built yet, see below) |

The test command is `bash .ci/run`.

## Documents

- `doc/specification.rst`: the design, number formats, schedule, clocks, floorplan and budgets
- `doc/interface.rst`: ports, transfers, register ring and ordering rules
- `doc/verification.rst`: vector files, testbench runs and rules
- `doc/accuracy.rst`: the fixed-point accuracy study
- `doc/design_review.rst`: review findings, fixes and covering runs
- `runs/`: run table and run records
