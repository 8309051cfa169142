Tile p17 and top t14: an ECO that keeps the reroute local
==========================================================

p16, the tile of the frozen RTL (c1d30ce), was routed with no violation
at -1.103 ns, but its ECO did not finish (tile p16 record). This record
finds why its first round made the tile slower, changes the tile's ECO,
takes p16's routed database through it to a final database, GDS and views
(p17), and runs the top's ECO from t9's routed database on those tile
views (t14). Flow commit 64879de; the runs used copies of that tree.

Why p16's ECO lost time
-----------------------

The first round's database (the copy kept from p16's ECO) was timed
again with its own extracted wires at sign-off's scaling: -2.154 ns, where
the route had read -1.103 ns. The worst paths ran through repair buffers
on long nets: ``wire95139`` (buf_1) drove 316 fF with 2.0 ns of slew to
one load, and a hold buffer on ``westward_in_entry[57]`` drove 256 fF.

Each net's extracted capacitance was compared with what its pins' bounding
box would give (0.2 fF/um plus 4 fF a pin). 163 nets exceeded that by more
than 50 fF, and the 40 worst all lay on the east side of the tile between
y = 1540 and 1990 um, where the side registers (``in_conv_q[1]``,
``in_entry_q[1]``) meet the east chain pins: two-pin nets of 110 to 250 um
between their pins had 0.25 to 0.3 pF, five to seven times their length.
On the route's own SPEF the same region held fewer such nets
(``in_conv_q[1][32]``: 0.183 pF at route, 0.267 pF after the round). The
round had put in 751 repair buffers (slew to 1.0 ns), 157 hold buffers
and 1,061 resized cells, and rerouted 5,948 nets with congestion allowed;
in that crowded region the incremental route detoured.

The change (64879de)
--------------------

- The tile's ECO repairs slew and capacitance to the Liberty's limits
  with its margins (20% and 25%), not to 1.0 ns, and repairs setup by
  sizing alone, without buffers.
- When the legalization with unchanged cells held fails (p16's second
  round, DPL-0036 on one resized flop), the held cells in 20 um bins
  around each changed cell are freed first, and all cells only if that
  fails too.

p17: the tile's ECO from p16's route
------------------------------------

``openroad -threads 10`` on ten cores, the tile's ``eco.tcl`` from p16's
``route.odb``:

=========================== ============ ============ ============
figure                      round 1      round 2      round 3
=========================== ============ ============ ============
capture leaves delayed      75           --           --
slew and cap. buffers       46           14           4
cells sized up (setup)      1,055        384          199
hold buffers                125          8            0
nets rerouted               3,367        1,104        561
router violations           0            0            0
setup at the round's start  -0.984       -0.760       -0.788 ns
=========================== ============ ============ ============

A round's start is timed on the previous round's extracted wires, after
its own clock and slew steps (round 1: after the useful skew and the 46
buffers, on the route's wires). The third round ran because the second
left one fan-out buffer 0.006 ns over its slew limit. The last round's
repair estimate was -0.788 ns. The ECO took 2 h 39 min, most of it in
the three antenna reroutes of each round.

On p17's final database, the flow's timer at sign-off's scaling read
setup -0.831 ns, TNS -48.640 ns at slow (from -1.103 and -121.831 at
route), hold +0.159 ns at slow and -0.039 ns at fast, and no pin over a
slew or capacitance limit. Finish, GDS and views took 12 minutes.

Sign-off on p17 (``signoff run signoff/qrd_tile.toml --only
electrical,slack,clocks -j 8``, checkout of 64879de)::

    FAIL  electrical   19 of 20 items passed, 516 s
            fail pending/*: nothing fails under the pending row qrd_tile:electrical: remove the row
    OPEN  slack        33 of 36 items passed, 517 s
            fail setup/func/slow_1p08V_125C: -0.83052 ns, u_vectoring.g_loop_load[4].y_select_value[1]$_DFF_P_/Q
                 to u_vectoring.g_loop_load[0].state_value[53]$_DFF_P_/D; 223 of 29898 endpoints miss, by 48.64 ns in all
            fail hold/func/fast_1p32V_m40C: -0.028213 ns, eastward_in_entry[58] to in_entry_q[0][58]$_DFF_P_/D; 2 of 29898 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.028213 ns, the same path

Every slew, capacitance and fanout limit is met, so the tile's electrical
pending row goes. The worst setup paths are the vectoring cell's loop:
from the fifth loop stage's ``y_select_value`` through 38 gates (the
select, an add of the rotated pair, the sign test and the next stage's
operand select) into the first stage's ``state_value``, all cells of the
smallest sizes with short wires, so neither sizing nor buffering moves it
much; it needs a shorter loop in the RTL, which is frozen. The hold miss
is one input path that the ECO's hold repair left in each round
(RSZ-0064).

t14: the top's ECO on p16's routed views
----------------------------------------

The top's ECO ran from t9's routed database (b935ed8 RTL, whose top
equals c1d30ce's) with the tile views of p16's routed database, written
while p17 was in its ECO, on four cores (``-threads 4``), 2 h 48 min for
three rounds.

- The clock step delayed 254 early leaves against the domain's latest
  register at 5.048 ns (t10: 37 on p15's tree-stage views, whose tile
  registers sat earlier), trimmed the tile pins (read 1.815 to 2.076 ns),
  and put two chain buffers in front of the test clock mux's A1.
- Round 1: 960 slew and capacitance buffers, 68 cells sized for setup,
  935 + 29 hold buffers at 0.09 ns of margin, 5,575 nets rerouted. Round
  2 (25 pins over a limit): 145 buffers, 116 hold buffers, 1,138 nets.
  Round 3 (2 pins over): 49 buffers, one driver upsized, 381 nets. Each
  reroute ended with no router violation.
- Each round's start on the previous round's wires read -0.536, -0.431
  and -0.503 ns at ``issue_slot``, and each round's sizing brought that to
  -0.12 to -0.14 ns on its estimate.

On t14's final database (p16's routed views), the flow's timer read setup
-0.981 ns, TNS -15.007 ns at slow, hold +0.188 ns at slow and +0.090 ns at
fast, no pin over a slew or capacitance limit, and no clock net over 8
pins. The worst path is the top's reset synchronizer
``u_clk_reset.stages[1]`` into tile 0's ``rst_n``, through two buf_1 on
132 and 165 fF (0.83 and 1.04 ns of slew) against the tile model's
1.253 ns of setup at that pin; then tile 4's ``scan_out[13]`` into the
``SCD`` of ``g_tile[0].u_factor_i.data_q[22]`` across the row (-0.832 ns,
a buf_1 on 267 fF among the repeaters), and ``queue_first`` into
``issue_slot`` (-0.473 ns).

Sign-off on t14 (``signoff run signoff/qrd_top.toml --only
electrical,clocks,slack -j 6``, checkout of 8f7b6ca, p17's final views in
``build/qrd_tile``)::

    FAIL  electrical   19 of 20 items passed, 97 s
            fail pending/*: nothing fails under the pending row qrd_top:electrical: remove the row
    OPEN  slack        34 of 36 items passed, 97 s
            fail setup/func/slow_1p08V_125C: -0.96922 ns, u_clk_reset.stages[1]$_DFF_PN0_/Q to g_tile[0].u_tile/rst_n;
                 69 of 19385 endpoints miss, by 14.03 ns in all
            fail output_hold/shift/fast_1p32V_m40C: -0.0117 ns, u_ring_node.output_data[3]$_DFF_P_/Q to ring_out_data[3]; 1 of 94 endpoints miss
    OPEN  clocks       11 of 13 items passed, 184 s
            fail slew/func/typ_1p20V_25C: 192.17 ps (at most 150), u_feeder.broadcast_elem1[22]$_DFF_P_/CLK; 9 of 7886 pins over
            fail slew/shift/typ_1p20V_25C: the same 9 pins

An earlier start of this run stopped at once on a full disk (``OSError
28``), as did the first start of the tile's whole run; old build folders
were removed and both were started again.

Against t12, the functional hold at fast (-0.024 ns there) and the
shift-mode hold (-0.062 ns) now pass, with the 0.09 ns hold margin and
the constraints read again on the extracted wires; the shift-mode port
skew (1.274 ns against 1.2) passes with the two chain buffers before the
test clock mux's A1, and the output hold at ``ring_out_data[3]`` in that
mode went from -0.101 to -0.012 ns. Every electrical limit is met, so the
top's electrical pending row goes. The clock slew at typical is worse
(192.2 ps on 9 pins against 169.8 ps on 8): the registers behind the
feeder's leaves sit at the far end of leaf nets driven by one buf_16 (on
t12 a 0.237 pF leaf net read 0.097 ns at its driver and 0.205 ns at its
far pin at slow), and no step of the flow splits such a leaf. The worst
setup path moved to tile 0's ``rst_n``: the top's reset tree reaches the
tile through repair buffers of the smallest size on long wires, and the
tile model asks 1.25 ns of setup at that pin. The views that the ECO
repaired against were p16's routed ones; sign-off reads p17's.

Whole sign-off runs
-------------------

``signoff run signoff/qrd_tile.toml -j 6 --record`` on p17 (checkout of
227413f, six cores, 87 minutes)::

    OPEN  slack        33 of 36 items passed   (setup -0.831 ns, hold -0.028 ns, as above)
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN qrd_tile (not signed off): 26 passed; open: mutants, slack;
            not applicable: frozen, macros, rebuilt, levels, faults, record

DRC (0 violations), LVS, equivalence, the RTL checks, gate-level
simulation (24 of 24), crossings, electrical, clocks (latency 2.585 ns,
skew 0.486 ns at slow, clock slew 121 ps at typical), IR drop (0.186%,
2.24 mV), power (127.9 mW at typical, every pin annotated), routing and
the rest passed. The control mutants met their bar (16 of 20); over all
modules the draw caught 25 of 30, one short of 85%, with the survivors
argued in the verification document's Known gaps. It wrote its figures to
``runs/signoff.csv``.

The first start of the top's whole run was ended by the out-of-memory
killer 16 minutes in, while the tile's run (its DRC decks and gate-level
simulations) and a clean-clone CI run shared the machine; the CI run's
compiles were ended first. The top's run was started again once the
tile's had finished.

``signoff run signoff/qrd_top.toml -j 11 --record`` on t14 (checkout of
f8b5a24, p17's final views and whole run in ``build/qrd_tile`` and
``build/signoff/qrd_tile``, started 03:42 UTC) had these verdicts when
this record was written; it was then stopped in its DRC, 68 minutes in,
at the end of the session, so it has no verdict and wrote no figures::

    PASS  lock, design, size, structure, parasitics, crossings, placement, electrical (19 of 19),
          equiv, grid, corners, antenna, bench, constrained, exceptions, sdc, macros, coverage,
          power (4 of 4), routing, gatesim (24 of 24), ir, lvs (12 of 12), mutants (2 of 2)
    OPEN  slack        34 of 36 items passed   (as in the --only run above)
    OPEN  clocks       11 of 13 items passed   (clock slew at typical, as above)
    FAIL  rtl          5 of 6 items passed
            fail registers: 1063 of 8766 registers' next states differ from the RTL: u_bank_controller.busy[0],
                 u_bank_controller.busy[10], ... and 1058 more
            note: 512 registers of the RTL have no partner: u_bank_controller.g_bank[4].buffer[41], ... and 507 more

The ``rtl`` check had passed on the frozen pass (t6, 46ff98d), before the
packed factor bank. Its failing registers all lie in the bank
controller's two-dimensional ``busy`` and ``buffer`` arrays and what they
feed, and sign-off's ``equiv`` check passed on the same netlist; why the
names do not pair was not worked out in this session, and the item is
listed in ``signoff/pending`` as ``qrd_top:rtl``. The top's mutants met
both bars in this run. Its power and IR figures went into no report,
since the run was stopped before it wrote one.
