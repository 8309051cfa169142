Release runs
============

``signoff run --release`` applies the release bars, under which an open
item fails. Each level had one on its final database of the day, from a
checkout of its own (``build/`` linked to the databases), one release run
at a time, beside ECO rounds and own checks on other cores.

The tile, p17
-------------

``signoff run signoff/qrd_tile.toml --release -j 12`` on p17 (c1d30ce RTL,
checkout of ebb2f33, whose tile sign-off inputs equal those of the later
commits),
4,448 s::

    FAIL  mutants   1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    FAIL  slack
          fail setup/func/slow_1p08V_125C: -0.83052 ns, u_vectoring.g_loop_load[4].y_select_value[1]
               to u_vectoring.g_loop_load[0].state_value ...
          fail hold/func/fast_1p32V_m40C: -0.028213 ns, eastward_in_entry[58] to in_entry_q[0][58]; 2 of 29898
          fail hold/shift/fast_1p32V_m40C: the same
    PASS  lvs (1,666 s), drc (1,689 s), power 127.89 mW (4,109 s), ir (4,448 s),
          routing, gatesim 24 of 24, equiv, rtl, coverage, clocks, electrical,
          crossings, structure, record 16 of 16, ...
    SIGNOFF FAIL qrd_tile (not signed off): 27 passed; failed: mutants, slack;
          not applicable: frozen, macros, rebuilt, levels, faults

The figures equal those of p17's whole run (SIGNOFF OPEN, tile p17 and top
t14 record): the two failures are the rows ``qrd_tile:slack`` and
``qrd_tile:mutants`` of signoff/pending.

The top, t15
------------

A first release run on t14 stopped at once: a release compares its
figures with runs/signoff.csv, whose top rows still came from t6, and
sign-off wants the record written in a run of its own. A recording run
(``--only bench,size,placement,exceptions,slack,power,routing,constrained
--record``) wrote t14's figures; the release run that followed was stopped
after its first checks, since t15 was then under way and replaces t14.
t15's own recording run is in the top t15 and t16 record.

``signoff run signoff/qrd_top.toml --release -j 11`` on t15 with p17's
views and p17's release run as the tile's whole run (checkout of 437cc27),
2,009 s::

    FAIL  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: g_tile[3].u_factor_i.u_macro/A_DOUT[9] 64.65 fF (at most 64)
          fail capacitance/shift/slow_1p08V_125C: the same pin
    FAIL  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.54884 ns, g_tile[4].u_tile/scan_out[13] to
               g_tile[0].u_factor_i.data_q[22]$_DFF_P_/SCD; 68 of 19385 endpoints miss, by 10.96 ns in all
    FAIL  clocks       11 of 13 items passed
          fail slew/func/typ_1p20V_25C: 176.3 ps (at most 150), u_feeder.read1_valid$_DFF_PN0_/CLK; 1 of 7886
          fail slew/shift/typ_1p20V_25C: the same pin
    FAIL  rtl          5 of 6 items passed
          fail registers: 1063 of 8766 registers' next states differ from the RTL
    FAIL  levels       0 of 1 items passed
          fail qrd_tile: build/signoff/qrd_tile/report.json says FAIL
    PASS  drc (2,009 s; the kit's extra rules are not run above 10,000 cells, density
          not checked), lvs (1,633 s), mutants (2,001 s), ir (1,124 s), power 716.57 mW,
          gatesim 24 of 24, routing, equiv, crossings, structure, macros, grid,
          placement, antenna, coverage, bench, sdc, exceptions, constrained, corners,
          parasitics, size, design, lock, goals 3 of 3, record 18 of 18
    SIGNOFF FAIL qrd_top (not signed off): 26 passed; failed: rtl, slack, clocks,
          electrical, levels; not applicable: frozen, rebuilt, faults

The top, t16
------------

t16 replaced t15 once its sixth ECO round had cleared the electrical and
clock slew items (top t15 and t16 record). ``signoff run
signoff/qrd_top.toml --release -j 11`` on t16 (checkout of fb14985, with
t16's recorded figures), 1,772 s::

    FAIL  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.54374 ns (at least 0), u_front_end.queue_first$_DFF_PN0_/Q
               to u_bank_controller.issue_slot[1]$_DFFE_PN0P_/D; 84 of 19385 endpoints miss, by 16.5 ns in all
    FAIL  rtl          5 of 6 items passed
          fail registers: 1063 of 8766 registers' next states differ from the RTL
    FAIL  levels       0 of 1 items passed
          fail qrd_tile: build/signoff/qrd_tile/report.json says FAIL
    PASS  electrical, clocks, drc (1,772 s), lvs (1,396 s), mutants (1,668 s),
          ir (VDD 0.19575 %, 2.35 mV; VSS 0.19283 %, 2.31 mV), power 716.6 mW
          (100 % of 177,622 pins annotated), gatesim 24 of 24, routing, equiv,
          crossings, structure, macros, grid, placement, antenna, coverage, bench,
          sdc, exceptions, constrained, corners, parasitics, size, design, lock,
          goals 3 of 3, record 18 of 18
    SIGNOFF FAIL qrd_top (not signed off): 28 passed; failed: rtl, slack, levels;
          not applicable: frozen, rebuilt, faults

The causes (t15 and t16): ``rtl``, Yosys's FSM pass in the synthesis of t9's netlist
(top rtl register pairing record); ``slack``, ``clocks`` and ``electrical``,
the top t15 and t16 record; ``levels``, the tile's own run above. The top's DRC,
never finished before (t14's whole run was stopped in it after 68 minutes
while other runs shared the machine), passes.

p18 and t20
-----------

Both levels' final databases of this pass were run again with
``--release``, the tile first, each on seven cores beside the other.

``signoff run signoff/qrd_tile.toml --release -j 6`` on p18 (c40ea5d
checkout, cores 0 to 6), 2,804 s::

    FAIL  slack        setup/func/slow_1p08V_125C: -0.83215 ns, u_vectoring.g_loop_load[4].y_select_value[1]
          to u_vectoring.g_loop_load[0].state_value[53]; 219 of 29898 endpoints
    PASS  mutants      26 of 30 caught, control 16 of 20; drc (590 rules, the extra ones left out
          at a release of over 10,000 cells), lvs, gatesim 24 of 24, power 127.9 mW, ir (VDD 0.092 %,
          VSS 0.186 %), electrical, clocks, equiv, rtl and 19 more, record 16 of 16
    SIGNOFF FAIL qrd_tile (not signed off): 28 passed; failed: slack

``signoff run signoff/qrd_top.toml --release -j 7`` on t20 (0d8e080
checkout, with t20's recorded figures, cores 8 to 14), about 33 minutes::

    FAIL  levels       qrd_tile: so_p18_record/report.json says PARTIAL
    PASS  slack        setup +0.004 ns, hold +0.090 ns; drc (the extra rules left out), lvs,
          mutants 27 of 30 and 15 of 20, gatesim 24 of 24, rtl, equiv, electrical, clocks,
          ir (VDD 0.157 %, VSS 0.168 %), power 78.48 mW and 20 more, record 18 of 18
    SIGNOFF FAIL qrd_top (not signed off): 30 passed; failed: levels

The top's one failure is the tile's: ``levels`` reads the tile's run that
matches the GDS, here p18's recording run, which left checks out, and p18
misses setup in every run. The top's power counts the tiles only as their
run states it; that run has no power figure, so 78.48 mW is the top's own
cells and SRAMs. With p18's 127.9 mW for each of the five tiles the block
draws about 718 mW at typical (a sum made here, not by sign-off; t16's
release run, which found p17's whole run, read 716.6 mW).
