Top ECO: clock spread, slew and the reroute (t10 to t12)
=========================================================

t9, the top of the frozen RTL on p15's tree-stage views, was routed and
went through its ECO, but its finish stage stopped on the clk domain's
spread of 0.818 ns against 0.8 on the extracted wires (gated pass record).
Each trial below starts again from t9's routed database (``route.odb``,
``openroad -threads 4`` on four cores) and keeps the same tile views, so
that only the ECO differs. The trials ran on working copies of the flow
as it grew: t10 had the early-leaf step and the held legalization of
58c4b80, t11 also its slew limit, and t12 all of 58c4b80, with its third
and fourth rounds run by hand as 9c1dfe5 now runs them.

Spread
------

After routing, the top's own registers spread from 4.150 to 4.968 ns at
slow, the SRAM clock pins from 4.487 to 4.866 ns and the tile registers
from 4.325 to 4.908 ns. The early end was a set of register leaves, not
the tiles or the memories. The tile's tree stage already had a step for
this (early leaves get buffers in front of them as long as their own latest
register stays behind the latest), so we moved it into the common flow as
``delay_early_leaves`` and let the top's ECO call it first, against the
domain's latest arrival and a spread of 0.65 ns (``eco_clock_spread``), on
the same extracted wires. On t10 it put chain buffers in front of 37
leaves, and after the two rounds the domain read 0.638 ns.

Reroute
-------

The legalization after repair used to move every cell it liked. On p15
that moved cells all over the tile (18,502 um in all) and the reroute grew
to 6,363 nets, which congested it. Cells that the repair left alone are
now locked during legalization (``legalize_changed_cells``). The top's
first round then rerouted 891 nets where t9 had rerouted 1,932.

Slew
----

t10's worst path (-0.447 ns) ran from the window buffer's
``read0_bank_delay[2][0]`` to the feeder's ``broadcast_elem0[25]``
through a buf_1 on 208 fF (1.311 ns of slew) and an a221oi_1 on 98 fF
(1.956 ns of slew, 1.633 ns of delay)::

     4    0.208    1.311    0.979    6.301 ^ wire37193/X (sg13g2_buf_1)
     1    0.098    1.956    1.633    9.630 ^ _32759_/Y (sg13g2_a221oi_1)

The Liberty allows 2.5 ns at slow, so repair_design left both alone, and
setup repair could not buffer them because nets with antenna diodes are
held for sizing alone. On t10's ECO database 1,934 pins read over 1.0 ns
and 184 over 1.5 ns. From t11 on, the ECO repairs slew against 1.0 ns
(``eco_max_transition``), which it then hands back to the Liberty's limits.

t11 found 1,039 slew violations, inserted 903 buffers and rerouted 3,903
nets, and stopped in its first antenna round on ``DRT-0352 Input route
guides are congested``, as p15's ECO had. The incremental global route
allows congestion, and antenna repair marks the guides of congested cells,
which the detailed router refuses, although the detailed route of the same
guides had just passed. t12 takes the marks off before each antenna reroute
(``clear_guide_congestion``, 1,485 and 35 guides in its first round), and
the router's own violations still stop the stage. t12's rounds then routed
with no violation.

Electrical repair in rounds
---------------------------

Two rounds left one window memory data pin over its limit on t12
(``u_window_buffer.g_bank[2].u_sram.u_macro/A_DIN[4]``, 0.668 ns against
0.595 ns), behind a buf_1 that the first round had put on 200 um of wire,
extracted at 75 fF. A third round of repair_design did not change it, since
repair_design judges a net by its own wire estimate. A fourth round took
the drivers of what was still over one size up
(``upsize_over_limit_drivers``, one driver), and then no pin was over.
The ECO now runs up to three rounds until no pin is over, and the third
takes the remaining drivers one size up (9c1dfe5). t12 reached that state
in four rounds because the upsizing came in only at its fourth.

Figures
-------

The flow's timer at sign-off's capacitance scaling, on the extracted wires
of each ECO's last round:

========================== ============ ======= ============= ====
figure                     t9 (2f6c6b8) t10     t12, 4 rounds unit
========================== ============ ======= ============= ====
func setup, slow           -0.554       -0.447  -0.307        ns
worst func endpoint        feeder       feeder  issue_slot
setup TNS, slow            -6.176       -4.846  -5.861        ns
hold, fast                 +0.029       +0.030  +0.030        ns
clk spread, slow           0.818        0.638   0.739         ns
latest register, slow      4.968        4.947   5.004         ns
pins over a limit          0            0       0
nets rerouted, first round 1,932        891     3,903
finish stage               stopped      not run passed
========================== ============ ======= ============= ====

t12's slack of -0.798 ns in its report is a scan path, tile 4's
``scan_out[13]`` into the ``SCD`` pin of ``g_tile[0].u_factor_i.data_q[22]``
across the whole row. The flow times the shift paths at the functional
clock, since it leaves ``scan_en`` free so that they get hold repair, and
in sign-off's shift mode the period is 40 ns. Its TNS above includes those
paths. The worst functional path is the front end's ``queue_first`` into
the bank controller's ``issue_slot[1]`` (37 gates), which the repair
reached from -0.623 ns in the first round.

t12 has a final database (301,382 instances with fill) and is the first top
of the clock-gated RTL to get one, but it stands on p15's tree-stage views,
not on a routed tile of the frozen RTL, so it is a trial. Its GDS, views
and a whole sign-off run were not made.

Sign-off on t12
---------------

``signoff run signoff/qrd_top.toml --only slack,electrical,clocks,parasitics
-j 4`` on t12's final database, with build/qrd_tile pointing at p15's
tree-stage views, from a checkout of 9c1dfe5::

    FAIL  electrical   19 of 20 items passed, 102 s
            fail pending/*: nothing fails under the pending row qrd_top:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 103 s
    OPEN  slack        30 of 36 items passed, 103 s
            fail setup/func/slow_1p08V_125C: -0.79786 ns, g_tile[4].u_tile/scan_out[13] to g_tile[0].u_factor_i.data_q[22]$_DFF_P_/SCD; 47 of 19385 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.023704 ns, sig_data[0] to u_front_end.g_port[0].data[0]$_DFF_P_/D; 33 of 18769 endpoints miss
            fail output_hold/shift/fast_1p32V_m40C: -0.10128 ns, u_ring_node.output_data[3]$_DFF_P_/Q to ring_out_data[3]; 8 of 94 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.06166 ns, sig_data[0] to u_front_end.g_port[0].data[0]$_DFF_P_/D; 54 of 19377 endpoints miss
    OPEN  clocks       10 of 13 items passed, 171 s
            fail slew/func/typ_1p20V_25C: 169.77 ps (at most 150), u_feeder.read1_valid$_DFF_PN0_/CLK; 8 of 7886 pins over
            fail port_skew/shift/slow_1p08V_125C/clk: 1.2735 ns (at most 1.2), u_ring_node.input_data[3]$_DFF_P_/CLK at 3.229, mean 4.503; 22 of 436 port registers over

Sign-off times the scan paths in the functional mode too, so the flow's
-0.798 ns was sign-off's as well. The path's buf_1 sat on a net with an
antenna diode, and setup repair held such nets and with them their
drivers' sizes. The ECO now sizes on every net first and holds the diode
nets only for buffering (5480aff). Sign-off also read the functional setup
of -0.307 ns as the flow did, and no pin over an electrical limit.

Hold differs. The flow read +0.030 ns at fast on the ``sig_data`` inputs,
sign-off -0.024 ns. The port budgets count from the register nearest the
mean clock arrival, and the flow, with both corners in one session, takes
one register for both, while sign-off takes one a corner. The top now
repairs hold with 0.09 ns of margin, and the ECO reads the constraints
again once the extracted wires are in, so that the register is chosen on
them. The clock slew at typical (eight registers behind one leaf of the
feeder) and the ring node's port skew in the shift mode were not worked on.

t13: the answers on t9 again
----------------------------

t13 ran the ECO of 5480aff from t9's routed database, on the same views.
Sizing on every net first, then buffering with the diode nets held, took
the first round from -0.578 to 0.000 ns on the repair's estimate, where
t12's first round had stopped at -0.052 ns, and with 0.09 ns of hold margin
the first round added 907 and 89 hold buffers (t12: 265 and 47) and
rerouted 5,227 nets. Its rounds left 17 and then 2 pins over their limits
(two ``wire`` buffers' outputs 0.040 and 0.036 ns over a capacitance
limit, which the third round's upsizing could not take further), and each
round's start, on the previous round's extracted wires, read -0.401 and
-0.363 ns at ``issue_slot``, with the scan path into tile 0's factor
registers no longer among the worst. Its third round was stopped in its
antenna reroute at the end of this session, so t13 has no final figures and was not timed
by sign-off.
