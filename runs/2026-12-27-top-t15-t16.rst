Top t15 and t16: three more ECO rounds on t14
=============================================

t15 is t14's final state (t9's routed top of b935ed8, whose top RTL equals
c1d30ce's, through the three ECO rounds of 64879de on p16's routed tile
views) with two further rounds of the top's ECO, run on the saved ECO
database with ``ECO_FIRST_ROUND`` (be76c77, 437cc27), again on p16's
routed tile views, and then the finish, the GDS with p17's tile GDS and
the views on p17's views, as t14 was. Each round took 48 to 49 minutes on
3 threads. Neither reroute left a router or antenna violation.

Why
---

At sign-off t14 read -0.969 ns of setup at slow, from the reset
synchronizer ``u_clk_reset.stages[1]`` into tile 0's ``rst_n`` through
``wire39238`` (buf_1 on 132 fF) and ``load_slew39237`` (buf_1 on 165 fF),
both put in by the third round's slew repair. That round's setup repair had
ended at -0.142 ns on its estimate of those wires; the extracted wires of
its reroute read -0.981 ns, and the ECO stopped because no pin was over its
electrical limit. Its clock slew at typical was 192 ps against 150 on 9
registers behind two leaves of ``u_feeder.element_clk`` whose buf_16 sat
about 1 mm from their four registers each (0.24 pF of wire, 0.238 ns at
slow). Its shift-mode output hold at ``ring_out_data[3]`` was -0.012 ns:
the flow's session times the ring ports against ``ring_clk`` and cannot see
that check.

Changes (flow)
--------------

- Rounds go on while the extracted setup at slow is below -0.3 ns or a
  clock net that drives registers alone reaches one over 0.17 ns at slow
  (five rounds at most).
- Such a clock net gets a buffer at the centre of its registers
  (``split_far_clock_leaves``).
- Each ring output gets a delay cell in front of its port buffer
  (``delay_ring_outputs``), as the ring inputs have had since t6.

Rounds
------

==================== ============================ =========================================
step                 flow, slow, extracted wires  worst path
==================== ============================ =========================================
t14 final            -0.981 ns                    reset synchronizer to tile 0 ``rst_n``
round 4 repair       -0.078 ns (estimate)         ``issue_slot[1]``
round 4 extracted    -0.630 ns, TNS -15.22 ns     ``rst_n`` again: ``load_slew39237`` now
                                                  buf_8, but the round's slew repair put a
                                                  new buf_1 (``wire39304``) on 153 fF
round 5 repair       -0.066 ns (estimate)         ``issue_slot[1]``; 3 leaves split, 9 ring
                                                  outputs delayed
round 5 extracted    -0.535 ns, TNS -10.95 ns     tile 4 ``scan_out[13]`` to tile 0's factor
                                                  ``SCD``: a new buf_1 (``wire39339``) on
                                                  149 fF among buf_2 cells on 87 to 157 fF
==================== ============================ =========================================

The loop then stopped at its last round with setup below the floor, left
to sign-off. Each round's repair reads about -0.08 ns on its estimated
wires, and its reroute comes out 0.4 to 0.9 ns worse, each time on a net
whose new buf_1 from the slew repair drives 150 fF or more of wire that
its estimate had put far lower. Setup repair then sizes it in the next
round, and the slew repair of that round puts in the next one. Keeping
buf_1 out of the ECO's slew repair is the next step; it has not been run.

Sign-off
--------

``signoff run signoff/qrd_top.toml --only
bench,size,placement,exceptions,slack,power,routing,constrained,electrical,clocks
--record -j 8`` on t15 with p17's final views (checkout of 437cc27)::

    FAIL  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
               g_tile[3].u_factor_i.u_macro/A_DOUT[9] 64.65 fF (at most 64)
          fail capacitance/shift/slow_1p08V_125C: the same pin
    OPEN  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.54884 ns, g_tile[4].u_tile/scan_out[13]
               to g_tile[0].u_factor_i.data_q[22]$_DFF_P_/SCD; 68 of 19385 endpoints
               miss, by 10.96 ns in all
    OPEN  clocks       11 of 13 items passed
          fail slew/func/typ_1p20V_25C: 176.3 ps (at most 150),
               u_feeder.read1_valid$_DFF_PN0_/CLK; 1 of 7886 pins over
          fail slew/shift/typ_1p20V_25C: the same pin
    PASS  size, placement, bench, constrained, exceptions, power, routing
    figures: synth_cells=32596 cell_area_um2=1.0465e+06 wire_length_um=5.4454e+06
             power_mw=716.57 setup_slack_ns=-0.54884 hold_slack_ns=0.060811

================================= ==================== ====================
figure at sign-off                t14                  t15
================================= ==================== ====================
func setup, slow                  -0.969 ns (69 ends)  -0.549 ns (68 ends)
TNS                               -14.03 ns            -10.96 ns
hold, every mode and corner       -0.012 ns (shift     +0.061 ns (met)
                                  output, fast)
clock slew at typical             192.2 ps, 9 pins     176.3 ps, 1 pin
electrical                        met                  1 pin, 64.65 fF
                                                       against 64
power at typical                  716.58 mW            716.57 mW
================================= ==================== ====================

The reset path now meets; the worst is the scan link from tile 4 back
across the row (5.6 mm) into tile 0's factor memory wrapper, then
``queue_first`` into ``issue_slot`` (-0.452 ns on the flow's timer). The
clock slew pin left, ``u_feeder.read1_valid``, hangs on
``clknet_4_6_0_clk_core_regs`` beside that net's leaf buffers, so the
split, which takes nets that drive registers alone, left it.

The capacitance pin is new. ``A_DOUT[9]`` drives 212 um of wire to its
read register (62.0 fF of wire, 2.6 fF of pin). The SRAM's Liberty gives
``max_capacitance : 0.064`` on the ``A_DOUT`` bus, not on each pin, and
OpenSTA applies none of it: the flow's check passed the pin, and
``set_max_capacitance`` on the pins changed nothing. The flow's electrical
check now reads the bus limits from the macros' Liberty and fails on
t15's final database with this pin (5fe3750), and the top's ECO buffers
such a pin at the macro. That repair has been run once in a scratch
session on t15 (one buffer put in), not through a reroute.

t16: a sixth round
------------------

Three changes of the flow (bde0434) answer what t15 left, and t16 is t15's
ECO database through one more round (``ECO_FIRST_ROUND=6``, 8 threads,
about 15 minutes), then the finish, GDS and views as before:

- The slew repair of the top's ECO starts from buf_2
  (``eco_design_dont_use``): each round's worst extracted path had run
  through a new buf_1 on about 150 fF of routed wire.
- The clock leaf split takes the far register pins of any clock net, not
  only of nets that drive registers alone.
- The electrical check reads the macros' bus-level ``max_capacitance``
  (5fe3750), and the ECO buffers a macro output that is over it.

The round started on three reasons (``eco6.log``)::

    eco: round 6 (electrical: 1 pins over their slew or capacitance limit, first
         g_tile\[3\].u_factor_i.u_macro/A_DOUT[9] -0.001 (slow, bus limit 0.064 pF);
         setup -0.535 ns at slow, below -0.30; 1 clock leaves over 0.17 ns at a register)

It split ``clknet_4_6_0_clk_core_regs`` for ``u_feeder.read1_valid`` (0.213
ns at slow), buffered ``A_DOUT[9]``, resized 9 cells and put 6 buffers on
59 nets for slew and capacitance, sized 3 cells for setup, and rerouted 45
nets with no router or antenna violation. On its extracted wires the flow
read -0.544 ns, TNS -16.50 ns, hold +0.082 ns at fast, no pin over a limit,
and the loop stopped at its last round with setup below the floor.

``signoff run signoff/qrd_top.toml --only
bench,size,placement,exceptions,slack,power,routing,constrained,electrical,clocks
--record -j 8`` on t16 (checkout of 2646366)::

    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row qrd_top:electrical: remove the row
    OPEN  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.54374 ns, u_front_end.queue_first$_DFF_PN0_/Q to
               u_bank_controller.issue_slot[1]$_DFFE_PN0P_/D; 84 of 19385 endpoints miss, by 16.5 ns in all
    FAIL  clocks       13 of 14 items passed
          fail pending/*: nothing fails under the pending row qrd_top:clocks: remove the row
    PASS  size, placement, bench, constrained, exceptions, power (716.59 mW), routing

Every electrical and clock item passes, so both rows left signoff/pending.

================================= ==================== ==================== ====================
figure at sign-off                t14                  t15                  t16
================================= ==================== ==================== ====================
func setup, slow                  -0.969 ns (69 ends)  -0.549 ns (68 ends)  -0.544 ns (84 ends)
TNS                               -14.03 ns            -10.96 ns            -16.5 ns
worst path                        reset synchronizer   scan link from tile  ``queue_first`` to
                                  to tile 0 ``rst_n``  4 to tile 0          ``issue_slot[1]``
hold, every mode and corner       -0.012 ns            +0.061 ns            +0.061 ns
clock slew at typical             192.2 ps, 9 pins     176.3 ps, 1 pin      met
electrical                        met                  1 pin, 64.65 fF      met
power at typical                  716.58 mW            716.57 mW            716.59 mW
================================= ==================== ==================== ====================

What is left of setup is the front end's head search (``queue_first``)
into the bank controller's ``issue_slot`` and ``issue_kind``. Its repair
reached -0.08 ns on estimated wires in each of rounds 4 to 6 and read
-0.45 to -0.54 ns once extracted; sizing alone has not closed it in six
rounds. The RTL change of b935ed8 had shortened this loop from 3.636 to
3.067 ns on the synthesized top without wires.
