Top clock tree: long branch ends, far SRAMs and early gates (t9)
================================================================

The top's clk domain must arrive within 0.8 ns at the slow corner, counting
the top's registers, the SRAM clock pins and the tile's registers behind the
tile clk pins. t9 is the top of the frozen RTL (the synthesized netlist of
t8) floorplanned and placed again on the p15 tile views, whose Liberty
places the tile's registers 2.307 to 2.818 ns behind its clk pin at slow.
Placement read -0.003 ns (TNS -0.004 ns) at slow with 47,880 instances.

On that placement the tree stage of the flow at 7ce1dd6, cut before repair,
stopped on its own check::

    clock: spread 1.100 ns exceeds 0.8

Cause
-----

We measured each clock net of the built tree as the arrival at its driver's
output against the arrival at its loads (``::clock_arrival::at_vertex``,
slow, placement wires with the Metal5 clock estimate), and walked the
latest registers' clock paths stage by stage. The latest registers (bank
3's ``align_entry`` and ``g_tile[3].u_factor_q.write_q``, 4.872 to 4.877 ns
against a median of 4.269 ns) differ from a median register in one stage:

=================================== ============ ======== ========= ==========
stage                               pin box (um) loads    net (ns)  cell (ns)
=================================== ============ ======== ========= ==========
``clkbuf_4_14_0_clk_core_regs``     1,286        5        0.431     0.124
``clkbuf_leaf_28_clk_core_regs``    411          6        0.004     0.350
typical level-4 end and leaf        200 to 450   4 to 8   < 0.02    0.11 to 0.12
=================================== ============ ======== ========= ==========

The long net and the slew it leaves at the next leaf buffer account for
0.66 ns, more than the whole lead of the latest registers over the median.
The builder had hung three leaf buffers on a level-4 branch end 1.1 mm
away, while another end lay 83 to 193 um from them. Two ends near
x = 2.2 mm served nine leaves at 3.1 to 3.7 mm in the same way. Twenty
clock nets, the trunks included, had pin boxes over 1 mm. A repeater on such a wire would save
only the slew part, since the buffer costs about 0.1 ns, so we moved the
loads instead.

Moving the loads brought the registers down to 4.538 ns, but the SRAMs
then set the spread at 5.006 ns. Tile 0's factor pair and window bank 0
lie 0.8 mm west of the last register leaf, and their clock buffers hung on
that leaf's wire. The move up the tree, which the stage makes for a late
SRAM, found the branch end above that leaf full. At the other end of the
domain, three clock gates clocked their registers 0.32 to 0.38 ns ahead of
the mean (the feeder's element gate from 3.888 ns).

Fix
---

Three steps were added to the tree stage (afba759), after the builder:

* Each load of a branch end of the ungated tree moves to the nearest end
  that has room and whose clock arrives within 0.1 ns of its own (38 loads
  moved among 43 ends on t9).
* An SRAM further than 400 um from every leaf with room has its clock
  buffer fed from the nearest branch end above the leaves, through a
  buffer halfway (6 of 18 SRAMs).
* A clock gate whose earliest register leads the mean by more than 0.3 ns
  gets chain buffers in front of its clock pin (three gates, one buffer
  each).

The SRAM taps, far-sink branches in the ring domain only, tile pin
trimming and the balance to the tiles are kept, since the measure showed
none of them as the cause. A cluster diameter of 30 um instead of 60, with
the builder's tree otherwise left as it was, gave a spread of 1.044 ns and
is not used.

===================== ============== ============== ==============
figure (slow, ns)     flow 7ce1dd6   branch ends    afba759
                                     moved only
===================== ============== ============== ==============
top registers         3.814 to 4.913 3.814 to 4.538 4.098 to 4.688
SRAM clock pins       4.185 to 4.600 4.161 to 5.006 4.426 to 4.695
tile registers        4.104 to 4.713 4.104 to 4.713 4.104 to 4.713
spread                1.100          1.192          0.615
===================== ============== ============== ==============

All three columns are from the tree stage cut before repair, on t9's
placement.

Tree stage and global route
---------------------------

The whole tree stage then ran on t9 and passed its checks, and global
route passed its clock check on the routed wires:

===================== ================ ================
figure                tree stage       global route
===================== ================ ================
top registers (slow)  4.098 to 4.688   4.147 to 4.805
SRAM clock pins       4.426 to 4.695   4.377 to 4.759
tile clk pins         1.797 to 1.895   1.853 to 1.947
tile registers        4.104 to 4.713   4.160 to 4.766
latency, spread       4.713, 0.615     4.805, 0.658
spread at fast        0.474            0.315
setup WNS, TNS slow   -0.421, -3.190   -0.806, -96.504
setup WNS fast        +1.859           +1.942
hold WNS slow, fast   +0.038, +0.027   +0.060, +0.020
instances             52,700           54,960
===================== ================ ================

Global route ended without overflow. It placed 1,846 diodes at the tile
edges, and antenna repair added 30 more.

After the tree the worst setup path ran from the ``weight_tready`` port
into the front end's ``beat`` counter. Its capture register clocks through
the result gate 0.57 ns before the register at the mean, from which the
port budgets count. On global route the misses moved into the top's
control logic (368 endpoints):

=============================================== ================================================ =======
start                                           end                                              slack
=============================================== ================================================ =======
``u_bank_controller.phase[2]``                  ``u_feeder.u_fetch_gate`` (gate enable)          -0.806
``u_bank_controller.slot_parity``               ``u_bank_controller.update_index[41]``           -0.778
``u_bank_controller.g_bank[2].write_entry[11]`` ``u_bank_controller.g_bank[2].write_address[7]`` -0.745
``cancel_valid`` (port)                         ``u_front_end.port_ready[0]``                    -0.729
``u_front_end.square_step[2]``                  ``u_front_end.magnitude[29]``                    -0.617
=============================================== ================================================ =======

The clock did not make this change. Between the tree stage and global
route the required times of these paths moved by 0.14 ns at most, while
their data arrivals grew by 0.4 to 1.3 ns. On the bank's write address,
for example, the last net has 0.127 pF on its route against 0.041 pF on
the placement estimate, and its ``xnor2_1`` takes 1.313 ns instead of
0.509 ns::

     Cap     Slew    Delay     Time   Description
     0.127   1.633   1.313   11.621 ^ _27251_/Y (sg13g2_xnor2_1)
             1.635   0.056   11.676 ^ u_bank_controller.g_bank[2].write_address[7]$_DFF_P_/D

The paths are 25 to 30 gates, mostly of the smallest cells, and the
global route stage repairs slew, capacitance and hold but not setup. They
also lose 0.44 ns on average (0.93 ns at most) to the skew between launch
and capture, derates included, because they start at registers near
4.7 ns and end at registers whose clock arrives as early as 4.04 ns. Since setup was 0.5 ns beyond the 0.3 ns at which we continue, t9
stops after global route.

The reset recovery that missed by 0.462 ns on t7's global route does not
show. The same path, from ``u_clk_reset.stages[1]`` through a chain of nine
``buf_1`` placement buffers to ``u_front_end.square_sum[18]``, has
+0.287 ns at slow on t9's global route (+0.572 ns after the tree).

Not checked
-----------

Detailed route, ECO and finish were not run, and neither was sign-off.
The fix is tuned on one placement. The builder's balance moved by several
tenths between t7 and t8, and the early-gate lead of 0.3 ns is a set value,
not a derived one. The ring domain's clock slew was not measured. The tile
pin trimming did not settle in its three rounds (pins 1.321 to 1.752 ns,
then 1.550 to 1.842 ns, then 1.595 to 1.837 ns). The balance step left them
0.098 ns apart, within the 0.3 ns limit.
