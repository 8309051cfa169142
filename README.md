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

![qrd_top final layout t20 with its five tiles (abstracts) and 18 SRAMs, c1d30ce RTL on the p18 tile (7080 x 3542 um)](runs/qrd_top_t20_final.png)

**Status: not signed off. RTL freeze: declared at c1d30ce** (below).

Two changes since p18 and t20 are in no finished layout. In test mode
the ring node now drops a byte taken at the last edge of a ring reset,
with the rest of its frame, as the interface asks (bdc3b23); the bench's
`reset_ring` checks a header, a write and the next frame at that edge in
both modes and fails on the node before the change. The tile's Liberty
models, both levels' slow and fast SPEF and the hierarchy checks read the
cell Liberty that sign-off reads and scale capacitance alone, as sign-off
does (3524838). The layouts that last finished are the tile p18 (c1d30ce
RTL, 725ddfe flow) and the top t20 (c1d30ce RTL, cf77c73 flow), and every
layout figure below not named b21 or b22 is theirs.

Both levels were built from these commits as b21 (ring node and rebuild
record). Its tile went through its ECO, finish and views: -0.794 ns, TNS
-46.16 ns at slow, hold +0.015 ns at fast, 0 router and 0 antenna
violations (p18: -0.832 ns, +0.019 ns). Its top, on the routed tile's
views, was routed with 0 violations and taken by two ECO rounds to
-0.182 ns at slow and hold +0.044 ns at fast, with the clk domain spread
over 0.854 ns against the finish stage's limit of 0.8 ns. b21's build is
no longer on the machine, and its top's finish, GDS, views and sign-off
never ran. The rebuild b22 builds both levels again from the present
head, whose top ECO also works the domain's spread down (7892883) and
whose flat hierarchy check counts the far tile's port net where two tiles
meet pin to pin (f27eef9); b22 repeats b21's tile figure for figure so
far and is in the tile's ECO and the top's ECO, whose route on the
routed tile's views (-0.596 ns, TNS -9.771 ns at slow, hold -0.073 ns at
fast, clk domain spread 1.036 ns, 0 router and 0 antenna violations)
equals b21's. The top ECO's first round with the new clock steps ended at
-3.613 ns of setup at slow with the spread at 1.240 ns, far worse than
b21's first round without them, so those steps are a miss whose cause is
not yet found (rebuild b22 record). No layout of the present RTL has
been through a whole sign-off run at either level.

The specification, the bit-exact model, the full RTL of both levels and
the self-checking testbench are done, and the testbench passes bit-exactly
on all twelve runs with one update every 29 cycles at five tiles. Clock
gating now covers both levels (94.5% of the tile's flops, 95.0% of the
top's) and the packed factor bank holds the fourth waiting window. The
flow times as sign-off does: the same Liberty and sign-off's capacitance
scaling at every stage, so that the flow's last figures on t20 (+0.004 ns)
and p18 (-0.832 ns) are sign-off's.

The clock-gated RTL has final databases, GDS and views at both levels:
the tile p18 and the top t20 (tile p18 record, top t17 record, top t20
record). p18 is p17 with two delay cells from the tile ECO's hold round
(725ddfe), which meets hold. t17 is the top from the flow's `-nofsm`
synthesis, so that sign-off's `rtl` check passes, built on the tile's
views with the clock domain's early leaves delayed at the tree and at
global route and three ECO rounds that delay the clock leaves of failing
captures (useful skew). t20 is t17 through two more ECO rounds that move
clock leaves only: the launch registers of the last failing paths take
their clock from a higher tree buffer where their own inputs have room,
and failing capture leaves get whole chain-buffer steps. The top meets
timing; the tile does not, so neither level is signed off:

- qrd_top (t20, `signoff run signoff/qrd_top.toml -j 7 --record` on
  41e9279): SIGNOFF OPEN with 29 checks passed, DRC, LVS, equiv, `rtl`,
  gate-level simulation 24 of 24, mutants, slack (setup +0.004 ns, hold
  +0.090 ns), electrical, clocks and IR 0.157% among them. Open: `levels`
  only, which counts the tile's own run. Its release run (`--release`)
  fails on `levels` alone, with 30 checks passed.
- qrd_tile (b21, `signoff run signoff/qrd_tile.toml --only
  slack,electrical,clocks` on 278e3be): SIGNOFF PARTIAL with electrical
  and clocks passed and slack open on setup alone, -0.794 ns at slow in
  the vectoring cell's loop (209 of 29,898 endpoints, TNS -46.16 ns);
  hold met at every corner (+0.017 ns at fast). Its full run had passed
  lock, design, size, structure, bench, antenna, equiv, coverage,
  placement and crossings when the out-of-memory killer stopped it; DRC,
  LVS, mutants, gate-level simulation, IR and power were not run on b21.
- qrd_tile (p18, `signoff run --release`): SIGNOFF FAIL with 28 checks
  passed, DRC, LVS, equiv, mutants (26 of 30 and 16 of 20, with
  `single_carrier`'s norm word ties, 3540bac), gate-level simulation,
  electrical, clocks and hold (+0.019 ns at fast) among them; setup
  -0.832 ns at slow on the vectoring cell's loop is its one failure. A
  sign-speculative second slot for the loop, judged on the cell alone at
  synthesis, gained 0.2 to 0.3 ns for 19% more area there, while the
  routed loop path is about 2 ns longer than the cell's own without wires
  (vectoring speculative slot record; branch `h17`, not merged). Holding
  the loop's registers in a 400 by 400 um region made placement worse
  (-1.083 ns after two repair rounds against p16's -0.306 ns, tile loop
  region record).

On b21, with the final tile and the top at detailed route before its ECO,
the hierarchy checks read flat setup -0.794 ns at slow, the tile's own
figure, tile models off by more than 0.22 ns at 1,254, 848 and 359 of
7,814 pin slacks, and each tile's registers 2.305 to 2.793 ns behind its
pin (ring node and rebuild record); all three checks fail. The models'
difference at the chain outputs came from the flat session, which left
the far tile's port net out of the driver's load where two tiles meet pin
to pin. From f27eef9 the flat view gives those nets both tiles' port nets
as one lumped load, and the checks have not run on a layout since (rebuild
b22 record).
The own checks on p18 with t20 (top t20 record): flat timing reads
-1.056 ns of setup at slow (the tile's loop) and -0.015 ns of hold at fast
inside the tiles; the tile models differ from flat timing by more than
0.22 ns at 485, 94 and 31 of 7,952 pin slacks, figures that rest on
OpenSTA's pin slack properties, which differ from the worst path through a
pin by up to 0.56 ns (tile model pin slack record); the tile's registers
sit 2.307 to 2.795 ns behind its pin against the window of 2.0 to 2.7 ns,
and the flat clk domain spans 0.845 ns against 0.8. The scan shift through
the routed t20 with its five p18 tiles passes (82,078 of 82,078 flops).
`make signoff` has not been run end to end from a clean checkout: the
stages alone take longer than a working session here. CI (`.ci/run` on a
clean clone, empty HOME) passed all 20 steps on f27eef9, with the lumped
load on abutted nets and the top ECO's new clock steps (7892883), at the
lowest priority beside b22's layout runs (its top mutant step took
5,025 s there). Later commits change the top ECO's late-subtree search
(13cffe3), which no CI step runs, records, this README and
signoff/pending.

### RTL freeze

The RTL is frozen again at c1d30ce, after five changes. A review of the
first frozen state (46ff98d) gave reasons for the first two, and the
layouts of the clock-gated tile (p13, p15) and top (t7) for the others.
The first four were frozen at b935ed8, and c1d30ce differs from it only in
the fifth, which is proved equivalent to it:

- Clock gating throughout. The requirements ask for full scan and clock
  gating throughout, but only the front end and the ring crossing had clock
  gates, and the tile none. Every register group that holds its value
  while idle now sits behind `qrd_clock_gate` with its own load condition
  as enable and `scan_en` or `test_mode` as test enable: 94.5% of the
  tile's 14,975 flops behind 237 gates and 95.0% of the top's 7,885 flops
  behind 146 gates, with every ungated group listed with its reason
  (`make check-clock-gating`, specification, Clock gating).
- The packed factor bank (design review R7). At five tiles the bank held
  three waiting windows a carrier, against the four that the requirements
  ask. Entries are now packed four to three 32-bit words with masked
  writes, the bank controller maps slot and entry to word and byte from
  its own tables, and the schedule checker (`schedule.py --check
  --packed`) counts the round trip at the SRAM ports and every word's
  same-cycle read and write. It fits the row loop at C = 29 with no port
  conflict. It costs the top about 12,000 cells, over its ceiling
  (pending).
- The tile's rotators' last stage shortened without a change of latency
  or schedule. p13, on 892962f, read -0.855 ns at placement and -0.977 ns
  after its tree's first repair round there, where a 28-gate carry chain
  and the saturation test ended in the select of every output bit. That
  stage now only picks from registers: the compensation stage finishes
  the add below the saturation field and registers whether the field fits
  for either carry in (6 gates, from 28, on the synthesized tile). A
  second change, the chain inputs straight to their bus registers with
  the bus registers ORed into the rotators' z operand, was taken back: it
  put a wire from the tile's edges into rotator stage 0 (p14 read -0.653
  ns on 1,421 endpoints after its first placement repair, gated tile
  trials record).
- Three top paths shortened. t7 read -0.871 ns after its tree on the bank
  controller's reject counter, whose increment waited on the front end's
  head search through about 30 gates, and -0.556 ns on the window
  buffer's snapshot counters from `snap_tid`. The reject is now registered
  and counted a clk cycle later (the ring sees status copies up to 2 us
  old, so the lag cannot be told apart), and the snapshot count reads the
  registered carrier, which is equal at the counting beat (proved by Yosys).
  The front end's `queue_first` loop (-0.539 ns after the tree) ran from
  the head search through the queue's count logic. The queue now works out
  its next order for both values of `head_pop`, which only picks at the
  end (proved equivalent by Yosys). On the synthesized top at slow without
  wires the loop went from 3.636 to 3.067 ns. No layout has timed it yet.
- The tile's chain inputs join the z tap pick in its last gate (c1d30ce).
  p15, the tile of b935ed8, ended its tree stage at -0.916 ns (TNS
  -11.835 ns) on paths from `eastward_in_entry` on the west edge into
  `z_line_early` near the rotators, through three single-strength gates
  of the tap pick spread over 2.4 mm. The line's own taps are now ORed into
  a kept net first, so the chain terms meet it at the register's input,
  with the same registers and cycles. `scripts/check_rtl_equivalence.sh`
  proves b935ed8 and c1d30ce equivalent (104,756 of 104,756 paired cones)
  and fails on a damaged copy (`tests/cases/equivalence_bad.sh`); the
  bench passes (chain input tap record). p16 of c1d30ce read -0.355 ns
  after its first placement repair round, on the vectoring cell, against
  p15's -0.720 ns on the chain inputs.

Since the freeze the RTL has changed once, in the ring node (bdc3b23),
for the failing test-mode cases of `reset_ring` above; the tile's RTL is
unchanged. Since the freeze, CI runs line and branch coverage on every RTL file of
both levels, and an RTL change needs its reason from a report, a review or
a failing test. The bench (12 runs, bit-exact) and the unit testbenches pass on b935ed8
and c1d30ce, coverage was 1,860 of 1,868 lines (99.57%) and 542 of 547
branches on b935ed8, and both levels' mutants met their bars there
(clean-clone CI run of 1bd5672 and the tile's own run, below). On
c1d30ce the draw changed, and the tile's run caught 25 of 30 over all
modules, one short of its bar, and 16 of 20 in control logic. With
`single_carrier`'s norm word ties (3540bac) it catches 26 of 30, and the
four survivors are argued in the verification document (Known gaps). Netlist-to-RTL equivalence is
sign-off's `equiv` check, which runs in the whole runs.

## Targets and measured results

Figures name the commit of their inputs and the run that gave them (records
in `runs/`). "Not run" means that no run has measured it yet. The first
full pass is the tile of 57edff0 RTL from the tile route record and the top
of the same RTL from the top route record.

| target | specification | measured | commit, run |
|---|---|---|---|
| bench, bit-exact against the model | every run passes | 12 of 12 runs pass with the ring node's change and `reset_ring`'s last-edge cases (sign-off's bench item, 16 of 16 items, 195 s; the twelve runs took 65.2 s beside three layout runs, against the 40 s they are meant to fit). 12 of 12 runs pass at both levels' benches (the tile's plays all twelve), with the packed bank and clock gating | dc4cf14, `signoff run signoff/qrd_top.toml --only bench`; b935ed8 RTL, clean-clone CI run of 1bd5672 (`signoff run --only design,bench`) |
| mutants | 26 of 30 and 14 of 20 caught | top with the last-edge bench: all 27 of 30 and control 15 of 20, the same survivors (met). top on f3982ea (the ring node's change, the bench before the last-edge cases): all 27 of 30 (90%) and control 15 of 20 (75%), the same survivors (met). tile p18 in its release run: all 26 of 30 (86.7%), control 16 of 20 (80%) (met). top t20 in its whole run: all 27 of 30 (90%) and control 15 of 20 (75%), with 3 more proved equivalent in each (met). tile on c1d30ce with the 3540bac bench: all 26 of 30 (86.7%) with 1 more proved equivalent, control 16 of 20 (80%) with 2 more proved equivalent (met; the f2b34f0 bench caught 25 of 30, and `single_carrier`'s norm word ties catch the `norm_round` survivor). top: all 27 of 30 (90%) and control 15 of 20 (75%), with 3 more proved equivalent in each (met); tile: all 26 of 30 (86.7%) with 1 more proved equivalent and control 16 of 20 (80%) with 2 more proved equivalent (met), with the bench playing all twelve runs (25 of 30 on 27cc508 before the `workload` cancel) | top: b027e11, clean-clone CI run, 1,367 s; top: f3982ea, `signoff run signoff/qrd_top.toml --only mutants -j 5`, 1,487 s, PASS; tile: p18 release run (c40ea5d checkout), release runs record; top: t20's whole run (41e9279 checkout, `-j 7`), top t20 record; tile: c1d30ce RTL with the 3540bac bench, `signoff run signoff/qrd_tile.toml --only mutants -j 3`, 941 s, passed (the f2b34f0 bench: `-j 8`, 332 s, FAIL); top: b935ed8 RTL with the f2b34f0 bench, clean-clone CI run of 1bd5672 (`signoff run --only mutants -j 7`, 1,366 s; the same figures on 892962f); tile: b935ed8 RTL with the f2b34f0 bench (1bd5672), `signoff run signoff/qrd_tile.toml --only mutants -j 4`, 636 s, PASS; the same figures on the 27cc508 tile files (962 s) |
| line and branch coverage | 90% each, from freeze | 99.57% of lines, 98.90% of branches (541 of 547) with the ring node's change and the last-edge bench: the node's saturated byte position (`input_position` at 7) is no longer reached, since the bench's ring byte runs are at most six long (met). 99.57% of lines (1,860 of 1,868), 99.09% of branches (542 of 547), in CI from the freeze | b027e11, clean-clone CI run (`signoff run signoff/qrd_top.toml --only lock,design,bench,coverage`); b935ed8 RTL, clean-clone CI run of 1bd5672 (`signoff run signoff/qrd_top.toml --only coverage`) |
| tiles | 5 or 6, nearest 116,000 placed cells | 5 | c94b0b9, units and schedule record |
| cycles per update, both carriers | 24 at six tiles, 29 at five | 29 | a88fdef, bench workload |
| one carrier alone | 2C | 58 = 2C | a88fdef, bench single_carrier |
| tile cells | 334,000 ceiling, twice the frozen tile's 167,052 synthesized cells (the planned 17,000 did not hold for rotators that take one complex rotation a cycle) | 161,888 cells, 157,043 of logic, 14,839 flops, 237 clock gates (met; 164,140 cells on 892962f before the rotator change) | b935ed8 RTL, p15 synthesis; 892962f, p13 |
| top cells of its own | 14,000 planned, 28,000 ceiling | b21 (the ring node's change): 32,707 cells, 30,481 of logic, 7,884 flops, 146 clock gates (miss). t17 (`-nofsm`): 32,609 cells, 30,393 of logic, 7,883 flops, 146 clock gates (miss, as before). 32,596 cells, 30,383 of logic, 7,885 flops, 146 clock gates (miss: the packed factor bank adds about 12,000 cells; 20,521 cells gated without it) | 3524838, b21 synthesis; c1d30ce RTL, t17 synthesis (3e3399e flow); 892962f RTL, t7 synthesis (tiles and SRAMs as black boxes) |
| tile outline | about 1:2; die area at most 3,800,000 um2 | 1357.92 x 2721.60 um, 3,695,683 um2 (met), rows 1.44 um inside the side edges so that abutted tiles keep 2.4 um between their wells; 1365.60 x 2736.72 um on 892962f (p13), 1367.52 x 2740.50 um on 46ff98d | b935ed8 RTL, p15 floorplan; p13; 33c7f09 flow on 46ff98d, tile mapping record |
| tile utilization | 62% | 62.0% at the floorplan, 67.2% placed (194,146 instances); 62.0% and 67.0% on 892962f (p13); 61.9% and 67.2% on 46ff98d | b935ed8 RTL, p15, `make check-utilization`; p13; 33c7f09 flow on 46ff98d (p10) |
| tile placed WNS, slow corner | within about 5% (-0.37 ns) | b21: -0.485 ns, TNS -8.726 ns, p16's figures exactly (the tile's RTL and placement flow are p16's; miss). -0.485 ns, TNS -8.726 ns on c1d30ce (p16, held outline, 61.2% of its core; miss). -0.595 ns, TNS -2.473 ns at sign-off's scaling on the clock-gated tile (miss; chain inputs into `z_line_early`); -0.855 ns on 892962f (p13) before the rotator change. Former frozen RTL, nominal extraction: -0.301 ns, TNS -0.332 ns (met; 063a013 flow, rebuffer chains taken out); -0.356 ns, TNS -2.071 ns with register arrays mapped first (p10); -0.208 ns, TNS -0.737 ns before that change (p9); -0.897 ns, TNS -211.0 ns with the former sizing and repair | 3524838 flow on c1d30ce's tile RTL, b21 placement (8 threads), ring node and rebuild record; c1d30ce RTL, p16 record; 063a013 flow on 46ff98d RTL (p11), 33c7f09 flow (p10), d0f6b3c flow (p9), tile mapping record; 46ff98d (p8), tile control registers record; b935ed8 RTL, p15 placement; p13, gated tile trials record |
| tile setup after the tree, slow | within about 5% (-0.37 ns) | -0.544 ns, TNS -23.457 ns on c1d30ce (p16; vectoring cell's loop, no chain input among the worst; miss). -0.916 ns, TNS -11.835 ns at sign-off's scaling on the clock-gated tile (miss; chain inputs into `z_line_early`; b935ed8, p15). Former frozen RTL, nominal extraction: -0.448 ns, TNS -1.591 ns (miss by 0.08 ns); -1.106 ns, TNS -207.4 ns with the former sizing and repair | c1d30ce RTL, p16 record; 063a013 flow on 46ff98d RTL (p11), tile mapping record; 46ff98d (p8), tile control registers record; p15 tree, gated tile trials record |
| tile hold, fast corner | 50 ps uncertainty, met | p18 at sign-off: met at every corner in both modes, +0.019 ns at fast (met; two delay cells from the ECO's hold round on the two endpoints that p17 missed by 0.028 ns). p17 at sign-off: -0.028 ns at fast on 2 endpoints, `eastward_in_entry[58]` into `in_entry_q[0][58]`, in both modes (miss; the ECO's hold repair left them, RSZ-0064); met at slow. met at every corner in both modes at sign-off, least +0.017 ns at fast; +0.039 ns on the flow's final database; -0.029 ns on the first full pass | p18 (725ddfe ECO round), `signoff run signoff/qrd_tile.toml --only slack,electrical,clocks,equiv,drc,lvs --record -j 7` (0f0c9eb checkout), tile p18 record; p17, tile p17 and top t14 record; 66f1701 ECO on p11, whole tile run, frozen-pass record; first-pass sign-off record |
| tile clock latency and skew | 2.0 to 2.7 ns, 0.5 ns | p17 at sign-off: latency 2.585 ns, skew 0.486 ns at slow, clock slew 121 ps at typical, port registers within 0.273 ns of the mean (met; the clocks check passes). 2.238 to 2.692 ns behind the clock pin, spread 0.454 ns at slow on the Metal4 estimate, after 18 early leaves were delayed (c1d30ce, p16; 0.509 ns before that step). 2.195 to 2.662 ns behind the clock pin, mean 2.427 ns, spread 0.467 ns at slow on the tree's Metal4 wire estimate, clock gates included (b935ed8, p15; 2.193 to 2.581 ns on p13; met at the estimate; the Metal4 estimate read the p11 tree within 0.05 ns of its extracted wires). Former frozen tile: 1.777 to 2.024 ns, spread 0.247 ns on the final tile's extracted wires at slow (flow's check; under the window at its lower edge, miss); sign-off reads latency 2.003 ns and skew 0.259 ns; the tree's estimate was 2.108 to 2.461 ns | p17 whole tile run; p16 record; p11 final, frozen-pass record; whole tile run; tile mapping record; 892962f RTL, p13 tree, gated tile trials record |
| tile global route | no overflow | 0 overflow, 156 antenna diodes, Metal2 63.9% used, setup -0.998 ns and hold -0.273 ns fast on global-route parasitics (p11, 063a013 flow); 0 overflow, 570 diodes, setup -1.974 ns (46ff98d); 0 overflow on the first full pass | tile mapping record; tile control registers record; tile route record |
| tile detailed route | no violation | b21: 0 router and 0 antenna violations after its route and each of its ECO's four reroutes (3,340, 1,045, 651 and 4 nets). p17: 0 router violations after each of its ECO's three reroutes (3,367, 1,104 and 561 nets), 0 antenna violations at the finish. p16 (c1d30ce): 0 router and 0 antenna violations after 18 router iterations and three antenna rounds (73, 7 and 1 nets, 128 diodes). p15: 0 router and 0 antenna violations after 44 router iterations and three antenna rounds; its ECO's reroute stopped (GRT-0232, then DRT-0352). 0 router and 0 antenna violations after the ECO's two rounds, 69 + 56 diodes; DRC and LVS pass at sign-off (p11, 66f1701 ECO); 0 and 0 with 95 diodes on the first full pass | b21, ring node and rebuild record; p17 ECO (64879de flow), tile p17 and top t14 record; p16 route, tile p16 record; p15, gated pass record; frozen-pass record; tile mapping record; tile route record |
| tile setup after route, slow | met | b21 at sign-off: -0.794 ns, 209 of 29,898 endpoints, TNS -46.16 ns (miss; the same vectoring loop). p18 at sign-off: -0.832 ns, 219 of 29,898 endpoints, TNS -48.17 ns (miss; the vectoring loop, unchanged by the hold round). p17 (c1d30ce, p16's route with the 64879de ECO, three rounds) at sign-off: -0.831 ns, 223 of 29,898 endpoints, TNS -48.64 ns (miss; the vectoring cell's loop, 38 gates from `g_loop_load[4].y_select_value` to `g_loop_load[0].state_value`, then the side registers' `conv_value` at -0.677 ns); p16's own ECO read -2.154 ns after its first round's reroute. p16 (c1d30ce) on its routed and extracted wires: -1.103 ns, TNS -121.831 ns (miss; two paths through slews of 3.6 and 2.7 ns into `lane_w_im`, then the side registers' `conv_value` at -0.714 ns and the vectoring loop at -0.688 ns), hold -0.131 ns at fast before the ECO. p15 (b935ed8, clock-gated) on its routed and extracted wires: -0.920 ns, TNS -89.823 ns on the flow's timer at sign-off's scaling (chain inputs into `z_line_early`, which c1d30ce changes; its ECO stopped on congestion). -0.560 ns at sign-off, 175 of 29,729 endpoints, TNS -13.88 ns (miss; one rotator path, the rest -0.20 ns and less); the flow's timer read -0.474 ns before the ECO, -0.562 ns after its first round's reroute and -0.501 ns after the second; -8.493 ns at sign-off on the first full pass | b21 (3524838 flow), `signoff run --only slack,electrical,clocks` on 278e3be, ring node and rebuild record; p18, the same run; p17, `signoff run signoff/qrd_tile.toml --only electrical,slack,clocks` (227413f checkout), tile p17 and top t14 record; p16 route (f442795 flow), tile p16 record; p15, gated pass record; 66f1701 ECO on p11 (46ff98d RTL), whole tile run, frozen-pass record; first-pass sign-off record |
| root to flop, domain skew | 5.9 ns, 0.8 ns | On sign-off's cell Liberty and capacitance scaling (3524838), b21's final tile with b21's top at detailed route, before the top's ECO: root to register 5.257 ns (met), domain skew 1.135 ns from tile 4's `in_conv_q` at 4.122 ns (miss; the top's ECO rounds, which move its clock leaves, had not run on this database), tile clock pins 1.817 to 2.079 ns (met), every tile's registers 2.305 to 2.793 ns behind its pin (over the window's top by 0.093 ns, miss). The figures that follow are on the kit's newer Liberty with resistance scaled too. p18 with t20 on extracted wires: 5.027 ns (met), domain skew 0.845 ns from tile 3's registers at 4.182 ns to the feeder's at 5.027 ns (miss: t20's tile clock pins sit at 1.875 to 1.992 ns, about 0.1 ns earlier than t16's), tile clock pins within 0.117 ns (met); every tile's registers 2.307 to 2.795 ns behind its pin (over the window's top by 0.095 ns, miss). p17 with t16 on extracted wires: 5.022 ns, 0.711 ns, tile clock pins 2.003 to 2.085 ns (met); every tile's registers 2.308 to 2.793 ns behind its pin (over the 2.0 to 2.7 ns window at its top by 0.093 ns, miss). 4.300 ns, 0.597 ns, tile clock pins 2.361 to 2.462 ns (0.101 ns apart) on extracted wires; every tile's registers 1.591 to 1.838 ns behind its pin (under the 2.0 to 2.7 ns window, miss) | b21 tile final and top route, `make check-clock-plan` with the top's route netlist and SPEF (278e3be checkout), ring node and rebuild record; p18 and t20, `make check-clock-plan` (41e9279 checkout), top t20 record; p17 and t16, `make check-clock-plan`, own checks record; frozen pass (t6 top, p11 tile), `make check-clock-plan`, frozen-pass record |
| flow timer against sign-off | the same figures on one database | p11 tile -0.560 ns, TNS -13.884 ns, 5 slew and 1 capacitance pins, as sign-off; t6 top -0.672 ns setup, -0.023 ns hold at fast, as sign-off (met; the flow read -0.501 and -0.332 ns before) | 4244fb4 flow, flow timing record |
| top clock tree | spread 0.8 ns, root to flop 5.9 ns | t20: spread 0.726 ns, latest register 5.029 ns at slow on its final extracted wires (met; the two launch registers moved no earlier than the domain's earliest). t17 (early leaves delayed at the tree, at global route and in the ECO): spread 0.725 ns, latest register 5.029 ns at slow on its final extracted wires (met). t16 (six ECO rounds, four leaves split): spread 0.721 ns, latest register 5.057 ns at slow on its final extracted wires (met). t14 (t9's route, ECO of 64879de on p16's routed views, 254 early leaves delayed): spread 0.717 ns, latest register 5.057 ns at slow on its final extracted wires (met; the finish stage's check passes, no clock net over 8 pins). t12 (t9's routed database, ECO with early leaves delayed): 0.739 ns on its final extracted wires, latest register 5.004 ns (met; the finish stage passes); t10 0.638 ns after two rounds. t9 (b935ed8 RTL on p15's tree-stage views): spread 0.615 ns after the tree and 0.658 ns at global route, latency 4.805 ns (met at the estimates); 0.818 ns on the ECO's extracted wires, which stops the finish stage (miss by 18 ps). t8 on the former views: 1.244 ns before the tree's new steps; t7 (892962f): 0.635 ns | t20, top t20 record; t17, top t17 record; t16, finish stage's clock figures, top t15 and t16 record; t14, tile p17 and top t14 record; t12 and t10, top ECO rounds record; afba759 flow, t9, top clock spread record and gated pass record; 1bd5672, t8; 892962f, t7 |
| static IR drop | 1.5% tile, 1.5% top | top t20: 0.157% (1.89 mV, VDD; VSS 0.168%, 2.01 mV), tiles by their views (estimate; met); with tile p18's 0.092% and 0.186% (its release run), 0.249% on VDD and 0.354% on VSS. top t17: 0.152% (1.82 mV, VDD; VSS 0.168%, 2.01 mV), tiles by their views (estimate; met). top t16: 0.196% (2.35 mV, VDD; VSS 0.193%), supplies ideal at its TopMetal2 pin shapes, the tiles as their views give them (an estimate); with tile p17 0.288% on VDD and 0.379% on VSS. tile p17: 0.186% (2.24 mV, VSS; VDD 0.092%), supplies ideal at its Metal5 pin shapes. tile 0.123% (1.479 mV, supplies ideal at its 57 Metal5 pin shapes); top 0.341% (4.092 mV, supplies ideal at its 48 TopMetal2 pin shapes, the tiles as their views give them: an estimate); sum 0.46% | t20 whole run (`--record`, 41e9279 checkout), p18 release run (c40ea5d checkout); t17 whole run; t16 release run, release runs record; p17 whole tile run; p17 whole tile run; p11 and t6 whole runs, frozen-pass record |
| tile models against flat timing | within 0.22 ns | On sign-off's cell Liberty and capacitance scaling (3524838), b21's final tile views with b21's top at detailed route: 1,254, 848 and 359 of 7,814 pin slacks off by more than 0.22 ns at slow, typical and fast, largest 1.676 ns at slow (setup at tile 2's `eastward_out_entry[50]`, flat 3.492, model 1.816 ns); the models read the chain outputs later than flat timing (setup pessimistic, hold optimistic by 0.2 to 0.4 ns); more than on p18 with t20 (miss); the cause lay in the flat session, which left the far tile's port net out of the load on nets between abutted tiles, mended in the check at f27eef9 and not yet run on a layout (rebuild b22 record). The figures that follow are on the kit's newer Liberty with resistance scaled too. p18 views with t20: 485, 94 and 31 of 7,952 pin slacks off by more than 0.22 ns at slow, typical and fast, largest 0.815 ns (hold at tile 1's `factor_wr_data[8]` by the check's pin slack figures; miss). p17 views with t16: 487, 87 and 35 of 7,946 pin slacks off by more at slow, typical and fast, largest 0.805 ns, hold at `factor_wr_data` read up to 0.8 ns optimistic by the models, chain port setup up to 0.27 ns pessimistic (miss; cause of the hold difference not found). 149, 4 and 0 of 7,968 pin slacks off by more at slow, typical and fast, every one pessimistic, largest 0.410 ns (miss; models with setup and hold tables over the pin's slew and the tile's derates, on the views' SPEF of each corner); 2,872, 670 and 121, largest 0.621 ns, with the frozen pass's models | b21 tile final and top route, `make check-tile-models` with the top's route netlist and SPEF (278e3be checkout), ring node and rebuild record; p18 and t20, `make check-tile-models` (41e9279 checkout), top t20 record; p17 and t16, `make check-tile-models`, own checks record; p11 and t6 views of the tile models record, `make check-tile-models` |
| flat timing across the hierarchy | met, slow and fast, both modes | On sign-off's cell Liberty and capacitance scaling (3524838), b21's final tile with b21's top at detailed route, before the top's ECO: func setup -0.794 ns, TNS -240.671 ns at slow, equal to the tile's own flow figure (p18 with t20 read 0.22 ns worse than the tile's own), +4.103 ns fast; hold +0.139 ns slow, -0.073 ns fast (func) and -0.174 ns fast (shift), equal in func to the top route's own worst hold, which its ECO repairs (miss). The figures that follow are on the kit's newer Liberty with resistance scaled too. p18 with t20: func setup -1.056 ns, TNS -1,969.0 ns at slow (the tile's vectoring loop), +3.959 ns fast; hold +0.067 ns slow, -0.015 ns fast inside the tiles, in both modes (miss). p17 with t16: func setup -1.057 ns, TNS -2,034.1 ns at slow (the tile's vectoring loop in every tile), +3.960 ns fast; hold +0.093 ns slow, -0.015 ns fast inside the tiles, in both modes (miss). func setup -0.501 ns slow (the tile's rotator path), +3.942 ns fast; hold +0.020 ns slow, -0.004 ns fast; shift hold +0.020 and -0.004 ns (miss; -7.747 ns setup on the first pass) | b21 tile final and top route, `make check-flat-timing` with the top's route netlist and SPEF (278e3be checkout), ring node and rebuild record; p18 and t20, `make check-flat-timing` (41e9279 checkout), top t20 record; p17 and t16, `make check-flat-timing`, own checks record; frozen pass, `make check-flat-timing`, frozen-pass record |
| whole sign-off, qrd_top | SIGNOFF PASS | b21: not run (its clock-leaf ECO rounds, finish and GDS are still to run). t20 release run (`--release`): SIGNOFF FAIL, 30 checks passed (slack, DRC, LVS, equiv, `rtl`, gate-level simulation 24 of 24, mutants, electrical, clocks, IR 0.157%, record 18 of 18 among them); failed: `levels` only (the tile's run). t20 whole run (`--record`): SIGNOFF OPEN, 29 passed, `levels` open. t17 whole run: 25 checks passed by the end of LVS (LVS, equiv, gate-level simulation 24 of 24, mutants, electrical, clocks, IR 0.152%, power, routing, macros, coverage, crossings among them); open: slack (setup -0.079 ns); `rtl` passed every item and failed only on its stale pending row (removed; `--only rtl` on a24e1ef passed). Its first run was stopped in its DRC; its record run (f92c2b3 checkout) then read SIGNOFF OPEN with 28 passed, DRC among them, and slack and levels open. t16 release run (`--release`, where an open item fails): SIGNOFF FAIL, 28 checks passed (DRC, LVS, equiv, gate-level simulation 24 of 24, electrical, clocks, IR 0.196%, power 716.6 mW, mutants, routing, crossings among them); failed: slack (setup -0.544 ns), rtl (Yosys's FSM recoding in t9's synthesis, top rtl register pairing record) and levels (the tile's run). t15's release run: SIGNOFF FAIL, 26 passed; failed also electrical and clocks. t14 on p17's views (restarted after an out-of-memory stop; stopped in its DRC at the end of its session, so no verdict): 24 checks passed, LVS, equiv, gate-level simulation 24 of 24, electrical, power, IR, routing, macros, coverage and mutants (met) among them; open: slack (setup -0.969 ns, shift output hold -0.012 ns) and clocks (clock slew 192 ps at typical); failed: rtl (1,063 of 8,766 registers' next states differ, 512 RTL registers without a partner, in the bank controller and front end; the cause, found since, is Yosys's FSM recoding). Before that: SIGNOFF FAIL with 24 checks passed (LVS, equiv, rtl, gate-level simulation 24 of 24, IR 0.341%, power 1,169 mW typical, routing, macros, coverage among them). Failed: clocks (clock slew at 6 ring-clock pins) and drc, on its stale pending row only (its items passed). Open: slack, electrical, mutants, levels | b21, ring node and rebuild record; t20 (cf77c73 flow), `signoff run signoff/qrd_top.toml --release -j 7` (0d8e080 checkout), about 33 minutes, and `-j 7 --record` (41e9279 checkout), release runs record, top t20 record; t17 (8e6cd37 flow), `signoff run signoff/qrd_top.toml -j 8 --record` (8e6cd37 checkout), top t17 record; `--only rtl -j 7` (a24e1ef checkout); t16 (bde0434 flow), `signoff run signoff/qrd_top.toml --release -j 11` (fb14985 checkout), 1,772 s; t15, the same on 437cc27, 2,009 s; release runs record; t14 (64879de flow), `signoff run signoff/qrd_top.toml -j 11 --record` (f8b5a24 checkout), tile p17 and top t14 record; frozen RTL 46ff98d, t6 on the p11 tile, `signoff run signoff/qrd_top.toml -j 4 --record`, 4,863 s, frozen-pass record |
| whole sign-off, qrd_tile | SIGNOFF PASS | b21: not run whole (stopped by the out-of-memory killer after ten passed checks); slack, electrical and clocks alone: SIGNOFF PARTIAL, setup -0.794 ns open, electrical and clocks pass. p18 release run (`--release`): SIGNOFF FAIL, 28 checks passed (mutants 26 of 30 and 16 of 20, DRC, LVS, equiv, `rtl`, gate-level simulation 24 of 24, power 127.9 mW, IR 0.186%, electrical, clocks, hold +0.019 ns, record 16 of 16 among them); failed: slack only (setup -0.832 ns). p18 (no whole run): DRC, LVS, equiv, electrical and clocks pass; slack open on setup alone (-0.832 ns; hold met); mutants meet their bar with the 3540bac bench in a run of their own (26 of 30). p17 release run (`--release`, where an open item fails): SIGNOFF FAIL, 27 checks passed; failed: mutants (25 of 30) and slack (setup -0.831 ns, hold -0.028 ns), the figures of its whole run below. p17: SIGNOFF OPEN, 26 checks passed (DRC 0, LVS, equiv, rtl, gate-level simulation 24 of 24, crossings, electrical, clocks, IR 0.186%, power 127.9 mW typical, routing among them); open: slack (setup -0.831 ns, hold -0.028 ns) and mutants (25 of 30, 83.3% against 85; control 16 of 20 met). Before that: SIGNOFF FAIL with 22 checks passed, DRC, LVS, equiv, gate-level simulation, IR (0.123%, 1.479 mV), power (216.0 mW typical), routing, clocks and crossings among them. Open: size, slack (-0.560 ns), electrical (5 slew and 1 capacitance pins at slow) and mutants (all 25 of 30 against 85%; control passes). Failed: rtl and record, each only on a pending row with nothing under it any more (the rtl check itself passed; the rows are removed) | b21, 278e3be checkout, ring node and rebuild record; p18 (725ddfe flow), `signoff run signoff/qrd_tile.toml --release -j 6` (c40ea5d checkout), 2,804 s, release runs record; p18, `signoff run signoff/qrd_tile.toml --only slack,electrical,clocks,equiv,drc,lvs --record -j 7` (0f0c9eb checkout), tile p18 record; p17, `signoff run signoff/qrd_tile.toml --release -j 12` (ebb2f33 checkout), 4,448 s, release runs record; p17 (c1d30ce RTL, 64879de flow), `signoff run signoff/qrd_tile.toml -j 6 --record` (227413f checkout), 87 min, tile p17 and top t14 record; frozen RTL 46ff98d, p11 with the 66f1701 ECO, `signoff run signoff/qrd_tile.toml -j 4 --record`, 5,010 s, frozen-pass record |
| top outline | about 2:1 | 7079.52 x 3541.86 um (2:1, with chain loop-back channels at both ends of the row) | t6, frozen-pass record |
| top setup WNS, slow corner | met | b21 after two ECO rounds on the routed tile's views: -0.182 ns, TNS -0.314 ns by the flow's timer (miss; its clock-leaf rounds not yet run). t20 in its whole run (p18's views): +0.004 ns, no endpoint misses (met; two ECO rounds on t17's database that move clock leaves only: `queue_first` and the bank controller's `phase[1]` clocked 0.16 and 0.185 ns earlier from higher tree buffers, where their own inputs had 1.0 and 3.9 ns to spare, and two capture leaves one buffer later; t19 after the first of them read -0.068 ns at sign-off, `phase[1]` into the feeder's fetch clock gate). t17 in its whole run (p18's views): -0.079 ns, 9 of 19,379 endpoints, TNS -0.386 ns (miss; `queue_first` into the bank controller's `reserved[6]`, the same head search into the issue decision, after three ECO rounds with useful skew: 12, 14 and 0 capture leaves delayed). A fourth round of sizing read +0.017 ns on its estimated wires and -0.117 ns extracted (not kept). One useful-skew round on t16 took it from -0.544 to -0.363 ns on the flow's timer. t16 at sign-off (p17's final views): -0.544 ns, 84 of 19,385 endpoints, TNS -16.5 ns (miss; the front end's `queue_first` into the bank controller's `issue_slot[1]` and `issue_kind`, which each ECO round's sizing brought to -0.08 ns on estimated wires and which read -0.45 to -0.54 ns once extracted). t15: -0.549 ns, 68 endpoints, TNS -10.96 ns (the scan link from tile 4's `scan_out[13]` across the row into tile 0's factor `SCD`, behind a buf_1 on 149 fF; the reset path of t14 met). t14 at sign-off (`--only slack`, p17's final views): -0.969 ns, 69 of 19,385 endpoints, TNS -14.03 ns (miss; the reset synchronizer `u_clk_reset.stages[1]` into tile 0's `rst_n` through two buf_1 on 132 and 165 fF against the model's 1.25 ns setup there, then tile 4's `scan_out[13]` into tile 0's factor `SCD` and `queue_first` into `issue_slot`). t12 at sign-off (`--only slack`, p15's tree-stage views): -0.798 ns on a scan path from tile 4's `scan_out[13]` to the `SCD` of `g_tile[0].u_factor_i.data_q[22]`, -0.307 ns on `queue_first` into `issue_slot[1]`, the flow's figures exactly (miss). t9 after its ECO: -0.554 ns, TNS -6.176 ns on the flow's timer at sign-off's scaling (miss; window buffer `read0_bank_delay` to the feeder's `broadcast_elem0`, as in the frozen pass); -0.837 ns after detailed route, -0.806 ns at global route, -0.421 ns after the tree. Former frozen RTL at sign-off: -0.672 ns, TNS -13.95 ns, 87 endpoints (t6) | b21, 278e3be flow, ring node and rebuild record; t20 (cf77c73 flow), `signoff run signoff/qrd_top.toml -j 7 --record` (41e9279 checkout), top t20 record; t19 (8acd102 flow), `--only slack` (8acd102 checkout); t17 (8e6cd37 flow), `signoff run signoff/qrd_top.toml -j 8 --record` (8e6cd37 checkout), top t17 record; t16 (bde0434 flow), `signoff run signoff/qrd_top.toml --only bench,size,placement,exceptions,slack,power,routing,constrained,electrical,clocks --record -j 8` (2646366 checkout); t15 (437cc27 flow), the same run on 437cc27; top t15 and t16 record; t14 (64879de flow), `signoff run signoff/qrd_top.toml --only electrical,clocks,slack` (8f7b6ca checkout), tile p17 and top t14 record; t12 (9c1dfe5 flow), top ECO rounds record; t9, gated pass record; t6 (ba92c98 flow, 46ff98d RTL), whole top run, frozen-pass record |
| top hold | met | t20 in its whole run: func and shift hold met at every corner, least +0.090 ns at fast (met). t17 in its whole run: func and shift hold met at every corner (met). t16 and t15 at sign-off: func and shift hold met at every corner, least +0.061 ns (met; each ring output now has a delay cell in front of its port buffer). t14 at sign-off: func and shift hold met at every corner; output hold in the shift mode -0.012 ns at fast on `ring_out_data[3]` (miss, from -0.101 ns on t12). t12 at sign-off: func -0.024 ns at fast on 33 `sig_data` inputs (the flow read +0.030 ns), shift -0.062 ns at fast and output hold -0.101 ns at fast on `ring_out_data[3]` (miss). t9 after its ECO: +0.070 ns at slow, +0.029 ns at fast in func on the flow's timer (met there; the flow repairs shift-mode hold under case analysis, and the ring inputs carry their delay cells, but sign-off has not timed shift mode on t9). Frozen pass at sign-off: functional -0.023 ns at fast on 2 factor memory inputs; shift mode -0.223 ns at slow from `ring_in_data[1]` (miss) | t20, the same run; t17, the same run; t16 and t15, top t15 and t16 record; t14, tile p17 and top t14 record; t12, top ECO rounds record; t9, gated pass record; t6, whole top run, frozen-pass record |
| top detailed route | no violation | b21: 0 router and 0 antenna violations after its route and its two ECO rounds (4,443 and 643 nets), with the antenna rounds' placed diodes of 278e3be. t20: 0 router and 0 antenna violations after each of its two further rounds (8 and 9 nets rerouted). t17: 0 router and 0 antenna violations after each of its three ECO rounds (4,432, 610 and 106 nets rerouted). t16: 0 router and 0 antenna violations after each of the three further ECO rounds (133, 93 and 45 nets rerouted). t14: 0 router violations after each of its ECO's three reroutes (5,575, 1,138 and 381 nets). t12: 0 router and 0 antenna violations after four ECO rounds (3,903, 1,014, 369 and 109 nets rerouted). t9: 0 router and 0 antenna violations after detailed route and the ECO's two reroutes. t6: 0 and 0, 114 + 18 diodes; routing check passes at sign-off | b21 on the routed tile's views, ring node and rebuild record; t20, top t20 record; t17, top t17 record; t16, top t15 and t16 record; t14, tile p17 and top t14 record; t12, top ECO rounds record; t9, gated pass record; t6, frozen-pass record |
| top electrical limits | within the Liberty limits | t20 in its whole run: electrical and clocks pass (met). t17 in its whole run: electrical and clocks pass (met). t16 at sign-off: no pin over a slew, capacitance or fanout limit, and clock slew at typical within 150 ps on every clock pin (met). t15: `A_DOUT[9]` of tile 3's factor memory at 64.65 fF against the SRAM view's 64 fF on its `A_DOUT` bus, which the flow's timer did not apply (miss; the flow's check now reads bus limits), and clock slew 176.3 ps at `u_feeder.read1_valid` (miss). t14 at sign-off (`--only electrical,clocks`, p17's views): no pin over a slew, capacitance or fanout limit (met); the ring node's shift-mode port skew passes (two chain buffers before the test clock mux's A1); clock slew 192.2 ps against 150 at typical on 9 feeder registers (miss). t12 at sign-off (`--only electrical`, p15's tree-stage views): no pin over a slew, capacitance or fanout limit (met there); clock slew 169.8 ps against 150 at typical on 8 registers behind one feeder leaf, and the ring node's port skew 1.274 ns against 1.2 in the shift mode (`--only clocks`, miss). t9 after its ECO's second round: no pin over its slew or capacitance limit on the flow's check at sign-off's scaling (the first round left a window memory `A_MEN` 0.086 ns over). t6 at sign-off: 1 slew pin and 3 capacitance pins at slow; clock slew 277 ps against 150 on 6 ring-clock pins at typical (miss) | t20, the same run; t17, the same run; t16, `signoff run signoff/qrd_top.toml --only bench,size,placement,exceptions,slack,power,routing,constrained,electrical,clocks --record -j 8` (2646366 checkout); t15, the same on 437cc27; top t15 and t16 record; t14, tile p17 and top t14 record; t12, top ECO rounds record; t9, gated pass record; t6, whole top run, frozen-pass record |
| top parasitics | every loaded net extracted | every loaded net, the chain nets between abutted tiles included (parasitics check passes at sign-off) | t6, whole top run, frozen-pass record; 8324eed flow, top second pass record |
| control outputs after reset, gate level | readies and valids low in reset, never unknown | top of b21 with the ring node's change: RESET PASS, control outputs known from cycle 0 for 3,000 cycles after the release (675 s). known from the first clk edge after assertion, both levels | 3524838, b21 synthesis, `python3 scripts/check_reset.py qrd_top` (as `make check-reset` runs it); 42ab1a5, `make check-reset` |
| scan chains, tile | 16, every flop on one | 16 chains of 929 or 930 flops, all 14,873 flops, shift intact (final netlist; 892 or 893 of 14,287 on the first full pass) | p11 final netlist of the frozen pass, `python3 scripts/check_scan.py qrd_tile build/p11/qrd_tile/final.v` (as `make check-scan` runs it), 193 s; first full pass |
| factor windows waiting a carrier | four beside the building one | four (five slots a carrier, packed bank); carrier 0 requested in each by bench boundary, carrier 1's highest slot only by the top unit testbench | a6df2b0, bench boundary, `bash tests/unit/top/run.sh` phase slots |
| scan chains, top | 16 through the tile row and the top's flops | t20 with five p18 tiles: 16 chains of 5,127 to 5,133 flops, 82,078 of 82,078 flops shift intact (`SCAN PASS qrd_top in 370 s`, one core). t17 with five p18 tiles: 16 chains of 5,127 to 5,133 flops, 82,078 of 82,078 flops shift intact (`SCAN PASS qrd_top in 344 s`). t16 with its five p17 tiles: 16 chains of 5,127 to 5,133 flops, all 82,081 flops of the top and its tiles, shift intact (routed netlists, Verilator, 355 s). 16 chains of 4,976 to 4,982 flops, all 79,666 flops of the top and its five tiles, shift intact (routed netlists, Verilator) | t20, `python3 scripts/check_scan.py qrd_top build/qrd_top/final.v build/qrd_tile/final.v` (41e9279 checkout); t17, `python3 scripts/check_scan.py qrd_top build/qrd_top/final.v build/qrd_tile/final.v` (a24e1ef checkout); fb14985, t16 and p17, `make check-scan LEVEL=qrd_top`, own checks record; 8a24c84, t6 top on the p11 tile, `make check-scan LEVEL=qrd_top`, 340 s on 3 cores, scan and clock gating record |
| flops behind a clock gate | at least 90% at each level | top of b21: CLOCK GATING PASS, with the ring node's `input_dropped` listed as a byte pipeline register. tile 94.5% (14,019 of 14,839 flops, 237 gates, b935ed8 in p15; 14,155 of 14,975 on 892962f), top 95.0% (7,487 of 7,885 flops, 146 gates), CLOCK GATING PASS at both levels, with a listed reason for each of the tile's 68 ungated groups (820 flops) and the top's 83 (398 flops) (met); tile 0.0% and top 43.8% (37 gates) on the frozen RTL before its gating | f3982ea, b21 synthesis, `python3 scripts/check_clock_gating.py qrd_top`; 892962f RTL, p13 and t7 synthesis, `make check-clock-gating`; c644638, p11 and t6 synthesized netlists, scan and clock gating record |

On the frozen RTL with the present bench, the top's mutants meet both bars
in the clean-clone CI run (as they did on 892962f): all 27 of 30 and control 15 of
20, with three more proved equivalent in each. One of the tool's yosys
proofs was ended by the out-of-memory killer at 47 GB while a layout run
shared the machine, and the verdict stood without it. The bench's new
signatures for `round_up`'s rounding positions and its reset runs came
from hand-applied survivors (verification document, Known gaps). The five
control survivors left are the ones argued there: tile 0's `token_valid`
without reset, the angle and phase pair valids of the staggered direction
path, the angle pair tag and the ring crossing's `send_needed`. The tile's
own run on 27cc508 caught 25 of 30, one short of its bar. With the
`workload` run's added cancel it catches 26 of 30 (all) and 16 of 20
(control), which meets both bars. The eight survivors left are argued in
the verification document's Known gaps, where each was put by hand into a
scratch copy of the RTL and passed all twelve runs.

Known weaknesses: the bench cannot pick a factor slot, so carrier 1's
highest slot is exercised only by the top's unit testbench (phase `slots`), whose stand-in
tiles do not compute. With clock gating, the enable cones are open in
scan capture (the gates' test enable is `scan_en` or `test_mode`), so scan
cannot test them, and registers that lost their hold mux load every cycle
in test mode until the next reset.
`circular_position()` is written twice (angle rotator and vectoring cell).
The phase rotator, the lane and the vectoring cell keep copies of their
control registers apart by holding them inverted or decoded differently,
and no check in the flow confirms that synthesis keeps them apart (the
angle rotators' own copies merged that way, and now carry a keep
attribute; the lane's and phase rotator's copies were counted intact at
46ff98d). The tile's placed
figures move by several tenths of a nanosecond between runs of nearly equal
netlists, because the whole flattened tile is re-mapped each time (p9 and
p10 of the tile mapping record: -0.208 and -0.356 ns). The tile's own
sign-off plays the top's twelve runs, but no test checks the chain beat
description (valid, kind, slot, row), which no logic reads. The
hierarchy checks count a chain net between two tiles as abutted from the
netlist alone, without reading the top's routing, and time it flat with
both tiles' port nets as one lumped capacitance, without the driving
tile's port-net resistance. With the machine loaded
the bench's twelve runs took 46 s against the 40 s they are meant to fit. With the reset runs and rounding signatures of this pass they simulate 2,303 us (2,212 before) in 37.4 s of CPU time (`signoff run signoff/qrd_top.toml --only lock,design,bench`, sign-off's rtl_simulation_s).
Each ECO round reroutes every net it
touches, and on the tile the first round's reroute took back more than
half of its gain (-0.322 ns before, -0.562 ns after); on t17 a fourth
round read +0.017 ns on its estimated wires and -0.117 ns once extracted.
The top's useful skew leaves out clock leaves that reach a tile or an
SRAM, and it is judged on the flow's timer only, not by a check of its
own. Its launch end (t19, t20) estimates a new buffer's delay
from the buffer it bypasses, and t20's last two rounds were taken up
outside make with `ECO_SKEW_ONLY=1` on copies of the saved database
(`flow/qrd_top/eco.tcl` at 8acd102 for t19 and cf77c73 for t20; the
switches stay in the script, off by default); a
fresh `make qrd_top-eco` runs sizing rounds to its -0.3 ns floor and has
not been run with this flow (top t20 record). The tile model check reads OpenSTA's pin slack properties, which
differ from the worst path through a pin by up to 0.56 ns (tile model
pin slack record), so its counts are not a measure of the models alone. The top up to
detailed route was built on run-time views of the routed tile before its
ECO, and only the ECO and later stages on the final views. Antenna repair
put 38 diodes on the top's clock nets. The raw DRC reports of the top's
whole run held 1,448 NW.b1 markers along the boundaries between abutted
tiles. They are not real in t6: the kit's deck finds no NW.b1 on the whole
merged top or on full-height seam clips, because both sides of each seam
are one VDD net through the top's grid. The deck cannot tell the tiles'
supplies apart, so from 80a7789 on the tile's rows stop 1.44 um inside its
side edges, which leaves 2.28 to 2.4 um of PWell at a seam whatever the
nets, and `make check-abutment` holds two abutted tiles to NW.b1 with the
neighbour's wells on another net (tile seam wells record). The schedule search is not repeatable bit for bit, so the committed tables
are judged by `--check`. The reset check runs on netlists with zero delay,
because Icarus cannot read the RTL. The tile's driving cells override its
slew budgets in its own timing, so only its models and the top see the
slew at a tile pin. A model's input is one lumped capacitance (up to 358 fF
on p11 chain inputs whose port buffer sits far from the pin), and it cannot
see the clock tree behind its clock pin on a path that leaves and re-enters
one tile, so chain pins read up to 0.37 ns pessimistic at slow. t6 delivers
more than 1.0 ns to 184 of the tile's 630 budgeted inputs at slow. The
views' slow and fast SPEF scale one nominal extraction's capacitance by 12%
and keep its resistance, as sign-off scales its own.
The top's new tree steps use distances and tolerances (400 um, 0.1 ns,
0.3 ns) set on t9 alone, its tile pin trimming did not settle in its
three rounds there, and the tile's registers alone take 0.51 ns of the
top's 0.8 ns spread. The tile's early-leaf step is judged on p16's
estimate only. The ECO reroutes every net its repairs touch. It now holds
the cells that the repair left alone while legalizing (falling back to
free cells where a resized cell finds no room) and takes the congestion
marks off its guides before antenna reroutes, so that the detailed
router's own violations decide. On p16's second round that let the
reroute detour a scan enable net through the congestion (517 fF of wire,
136 pins over the slew limit). The flow times
both corners in one session, so its port budgets count from one register
nearest the mean clock arrival at both, while sign-off takes one a corner.
The top's hold margin of 0.09 ns covers the difference measured on t12
(0.054 ns at fast) and nothing more. The useful-skew step of the tile's
ECO and the early-leaf step of the top's work on the extracted wires of
the routed database, and the buffers they add are timed on estimated
wires until the ECO's reroute.
t16 was built by taking up the ECO's rounds on the saved ECO database
(`ECO_FIRST_ROUND`), twice with the flow of the day; a fresh build runs
all its rounds in one stage with the final flow, and that has not been
run. Each ECO round's setup repair reads about -0.08 ns on its estimated
wires and the reroute 0.4 to 0.9 ns worse on the top, so the floor of
-0.3 ns that starts a further round is reached only by chance. The tile's
models read up to 0.8 ns more hold slack at `factor_wr_data` than flat
timing does (p17 with t15), which makes chip timing on them optimistic
there; the cause is not known. The flow's check of macro outputs against
their Liberty's bus-level capacitance limit reads the limit by a regular
expression from the Liberty file; it was seen to fail on t15 and to pass
on t16, and no other view has been tried.

## Release

Release 1.0 has not been made, because the design is not signed off, and
the present RTL (bdc3b23 on) has no layout that has been through sign-off.
`signoff run --release`, which fails on any open item, ran on both final
databases (release runs record). The tile p18 fails on setup alone
(-0.832 ns at slow, the vectoring cell's loop) with 28 checks passed; the
top t20 fails on `levels` alone, which counts the tile's run, with 30
checks passed, setup, hold, DRC, LVS, `rtl` and mutants among them. What
would be released is the state of the targets table: the frozen RTL
(c1d30ce), the flow of cf77c73 (a356f37, which adds an unset placement
trial option, is the last commit that changes code) and the layouts p18 (tile) and t20 (top) with their views.

Open, each with its best figure and cause (signoff/pending and the misses
in the targets table), after at least three different attempts each:

- The tile's setup, -0.832 ns at slow on the vectoring cell's loop.
  Useful skew at the tree, p16's own ECO (slew repair and setup
  buffering), p17's (sizing alone) and a sign-speculative second slot
  judged at synthesis (0.2 to 0.3 ns on the cell alone, not merged) have
  not closed it. The routed loop path is about 2 ns longer than the cell's
  own without wires, and its stage registers spread over 570 by 770 um of
  the tile (vectoring speculative slot record), but a region for those
  registers alone made placement worse, -1.083 against -0.306 ns (tile
  loop region record). The loop's logic would need to be placed with
  them, for which the synthesis must keep its names.
- The top's `levels` check, which counts the tile's own run.
- The own checks on p18 with t20: flat timing (-1.056 ns setup, -0.015 ns
  hold), the tile models against flat timing (485, 94 and 31 pins, whose
  figures rest on OpenSTA's pin slack properties, tile model pin slack
  record), the tile's clock window (2.795 ns against 2.7) and the flat clk
  domain skew (0.845 ns against 0.8).
- `make signoff` from a clean checkout has not been run end to end. Its
  stages ran here one at a time over several sessions: about two hours
  for the tile's route, 2.5 to 3 hours for each level's first ECO rounds
  on 4 to 10 cores, 15 to 45 minutes for each later top round, 68
  minutes for the tile's hold round, and about 33 and 47 minutes for the
  top's and the tile's release runs on 7 and 6 cores. t17 went from
  synthesis to its routed database in under two hours on 8 cores, and its
  three ECO rounds took 1.5 hours; t20's two further rounds took about 25
  minutes each.

A rebuild is `make signoff` from a clean checkout; its run time as one
run is not measured.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` counts), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash scripts/test.sh` | the CI checks: model and unit tests, own checks on small cases, sources, benches, coverage and mutants, tile flow through global placement, early sign-off, floorplan check, flow checks on bad input |
| `python3 -m pytest -q model/test_model.py` | model self-checks |
| `python3 tests/unit/run_units.py` | unit tests of the rotation cell, projection lane and norm16 against the model |
| `python3 model/gen_vectors.py` | regenerates the bench scenarios in `tests/cases/` |
| `python3 model/schedule.py --package` | regenerates the array schedule `rtl/qrd_sched_pkg.sv` |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make qrd_tile-cts`, `-grt`, `-route`, `-eco` | the tile's clock tree, global route with antenna repair, detailed route, and post-route repair |
| `make qrd_tile-finish`, `make qrd_tile-gds` | fill, the final database, netlists, DEF and SPEF, and the GDS |
| `make views` | both levels' GDS, abstract LEF, netlists without and with physical cells and supplies, SPEF at each extraction corner, SDC of both modes, and the tile's Liberty at slow, typical and fast with the SDC it was written from (`TILE_VIEWS=place` for early tile views) |
| `make qrd_top-cts`, `-grt`, `-route`, `-eco`, `-finish`, `-gds`, `-views` | the same stages for the top, with the tile's views and GDS from `TILE_BUILD` |
| `make qrd_tile-signoff`, `make qrd_top-signoff` | whole sign-off runs on the final layouts |
| `make signoff` | both levels from the sources to GDS with their ECOs and views, a whole sign-off run on each with `--record`, the scan shift through the routed top with its tiles, then every own check below |
| `make check-flat-timing`, `check-tile-models`, `check-clock-plan`, `check-utilization` | own checks after layout: flat timing of the top with its tiles, the tile's Liberty views against flat timing, the clock plan through the tiles, tile utilization |
| `bash scripts/flush_chains.sh` | shift flush of the top's chains on its placed netlist |
| `make check-reset` | four-state reset simulation of both synthesized netlists |
| `make check-scan LEVEL=qrd_tile NETLIST=build/qrd_tile/place.v` | scan shift simulation through every chain of a stitched netlist (Verilator); `LEVEL=qrd_top NETLIST="build/qrd_top/final.v build/qrd_tile/final.v"` for the routed top with its tiles |
| `scripts/check_rtl_equivalence.sh LEVEL GOLD_DIR GATE_DIR WORK_DIR` | equivalence of two RTL trees of one level (each with `rtl/` and `designs/`), registers paired by name, by Yosys; `tests/cases/equivalence_bad.sh WORK_DIR` shows it failing on a damaged tile |
| `make check-clock-gating` | share of flops behind a clock gate at both synthesized levels (at least 90%), and every ungated register group with its reason from `doc/ungated_registers.csv` |
| `make check-tm2-spacing`, `make check-abutment` | TopMetal2 spacing beside wide lines (TM2.bR) on the final top's GDS; two tiles abutted, the kit's deck on the seam and NW.b1 against a neighbour on another net (`-case` targets: their bad and good small cases) |
| `make check-bench-damage` | the bench on damaged copies of the RTL, each of which must fail |
| `make check-reset-damage`, `make check-scan-damage` | the same checks on damaged copies, which must fail |

The test command is `bash scripts/test.sh`, which `.ci/run` calls after
installing what it needs. It runs the top's mutants on cores of their own
beside the other steps. On a clean clone of 5aef9c3 with an empty HOME,
pinned to 10 cores beside a sign-off run, it passed 20 of 20 steps in 24
minutes; on b027e11, pinned to 7 cores beside the b21 tile run, in 31
minutes. On a clean clone of 23b85e7 with an empty HOME,
pinned to 12 of the machine's 15 cores, it passed 20 of 20 steps in 23
minutes, of which the mutant lane took 1,403 s (on bde0434, 7 cores
beside an ECO round: 24 minutes; on 5a02175, 3 cores beside two whole
sign-off runs: 48 minutes).

## Documents

- `doc/specification.rst`: the design, number formats, schedule, clocks, floorplan and budgets
- `doc/interface.rst`: ports, transfers, register ring and ordering rules
- `doc/verification.rst`: vector files, testbench runs and rules, gate-level reset and scan checks
- `doc/accuracy.rst`: the fixed-point accuracy study
- `doc/integration.rst`: placing the block in the chip: ports and budgets, clocks and resets, scan, power, memories, the tile's abutment and models, hand-off views
- `doc/design_review.rst`: review findings, fixes and covering runs
- `runs/`: run table and run records; `runs/signoff.csv` is generated: the `signoff` command writes it on a whole run with `--record` (the tile's rows from the whole run on p17, the top's from the frozen pass's run on t6), and its record check compares later runs with it
