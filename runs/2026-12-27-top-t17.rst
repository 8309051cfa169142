Top t17: a top from the -nofsm synthesis, with useful skew
==========================================================

t14 to t16 kept t9's synthesized top, in which Yosys's FSM pass had
recoded two state machines one-hot, so sign-off's ``rtl`` check failed on
every routed top since (top rtl register pairing record). t17 is the top
built anew from the flow's ``-nofsm`` synthesis of the c1d30ce RTL, on
p17's final tile views (``build/qrd_tile`` linked to p17), with 8 threads
on cores 0 to 7. The flow changes below came from its own stops and from
the paths that t16 left.

Useful skew, tried on t16
-------------------------

Every failing setup path of t16 at sign-off was the bank controller's
issue decision: the front end's head search from ``queue_first`` into
``issue_slot``, ``issue_kind``, ``busy``, ``timer`` and ``reserved``,
about 30 gates. The capture registers sit behind the issue and state
clock gates, whose leaves reached them about 0.5 ns before
``queue_first``'s own clock, while the paths those registers launch had
0.4 to 1.2 ns to spare. The tile's ECO already delays such capture leaves
within its clock window (``delay_capture_leaves``); the top's ECO now does
it in every round, up to the clk domain's latest register less 0.05 ns,
so the domain's spread does not grow.

One such round on a copy of t16's ECO database (``ECO_FIRST_ROUND=7``,
p17's views, 4 threads) delayed 12 leaves by 1 to 4 buffers:

=================== ============ ============
t16                 before       after
=================== ============ ============
setup WNS, slow     -0.544       -0.363
setup TNS, slow     -16.5        -3.3
hold WNS, fast      +0.061       +0.072
=================== ============ ============

(flow timer on the round's extracted wires, sign-off's scaling; before is
the sign-off figure, which the flow's timer matched to the picosecond on
that database.)

Stops on the way
----------------

- Tree: the domain ended 0.814 ns wide against 0.8, from top registers at
  4.062 ns to tile registers at 4.876 ns; p17's views put the tile's own
  registers 2.308 to 2.793 ns behind its pin. The tree stage now delays
  leaves whose earliest register leads the domain's latest by more than
  0.7 ns (57 leaves, spread 0.752 ns).
- Global route: the routed wires widened the domain to 0.834 ns (an SRAM
  clock pin 0.11 ns later, the earliest register 0.09 ns later). The stage
  now delays early leaves again on the routed wires before its repair and
  checks the domain after it (239 leaves, 0.726 ns).
- ECO, first try: its first round took tile 2's clock pin for a register
  leaf and would have put 0.52 ns in front of it, past the tile pins' own
  window of 0.3 ns, because a tile's registers lie its insertion behind
  the pin. Stopped; leaves that reach a hard block are now left alone.
- ECO, second try: the first round read -0.402 ns with 8 pins over their
  slew or capacitance limit (SRAM ``B_DIN`` pins of tiles 2 and 3 at
  slow); the second stopped when it named a macro output buffer as the
  first round had, and make removed the ECO database. Names now count on
  from those taken. The third try ran the ECO stage outside make
  (``ECO_LAST_ROUND=4``, for time), so that a stop would keep the last
  round's database, and then make's finish, GDS and views stages.

ECO and sign-off
----------------

The third try took three rounds, on p17's views, from the routed
database's -0.659 ns (TNS -7.603 ns) and -0.163 ns of hold at fast:

===== ==================== ========== ============ =========================
round capture leaves       nets       setup after  why the next round
      delayed              rerouted   (slow, ns)
===== ==================== ========== ============ =========================
1     12 (and 124 early    4,432      -0.402       8 pins over slew or
      leaves, 18 SRAM                              capacitance, SRAM B_DIN
      outputs buffered)                            of tiles 2 and 3
2     14                   610        above -0.3   2 pins over slew
3     0                    106        -0.079       none: setup above the
                                                   floor of -0.3
===== ==================== ========== ============ =========================

Each reroute ended with 0 router and 0 antenna violations. The clk domain
ends 0.725 ns wide with its latest register 5.029 ns behind the pin at
slow. Between the ECO and the finish stage the tile's build was linked to
p18, whose views differ from p17's only at the two delayed inputs, so the
GDS holds p18's layout and sign-off reads p18's views.

The whole run (``signoff run signoff/qrd_top.toml -j 8 --record``, 8e6cd37
checkout, cores 0 to 7) read setup -0.079 ns at slow on 9 of 19,379
endpoints (TNS -0.386 ns), ``queue_first`` into the bank controller's
``reserved[6]``, the flow's figure to the picosecond, with hold met in
both modes. Its mutants (the top's bench with ``single_carrier``'s new
ties), LVS, equiv, gate-level simulation, electrical, clocks, IR (0.152%
VDD, 0.168% VSS) and 17 more checks passed. Its DRC had not ended when
the session's end stopped the run: one part of the kit's deck was still
running after 72 minutes (t16's whole DRC took under 15), so t17 has no
DRC verdict, and the run wrote no record. Its ``rtl`` check passed every item and failed only on the
stale pending row, which then went; ``signoff run --only rtl`` on a24e1ef
passed. The scan shift through t17 with five p18 tiles passes
(``scripts/check_scan.py``, 82,078 of 82,078 flops on 16 chains, 344 s).

A fourth round, taken up on a copy of t17's ECO database with the setup
floor at 0 (``ECO_FIRST_ROUND=4``, ``ECO_SETUP_FLOOR=0``), put 4 buffers
and one resize into 59 nets for slew and swapped pins on 15 cells for
setup, which read +0.017 ns on its estimated wires and -0.117 ns once its
11 nets were rerouted and extracted. It was not kept. The paths
left are the same head search, about 30 gates from ``queue_first``, now a
few tens of picoseconds short; the next step is in the RTL or in a repair
that sees extracted wires.
