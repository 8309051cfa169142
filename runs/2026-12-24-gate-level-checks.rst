Gate-level checks: reset and scan shift
=======================================

The reset check ran on the synthesized netlists of commit 42ab1a5 (tile
12,043 flops, top 5,137 flops of its own and 37 clock gates), made with
``make qrd_tile-synth qrd_top-synth``. The scan check ran on the stitched
netlist of the second tile trial placement (e345afa, 229,786 instances,
11,746 flops), because no tile of 42ab1a5 has been placed yet. Every run
used one core shared with other jobs, so the times are wall times under
load. The passing runs were repeated with the scripts of commit 8a49833 and
gave the same results, and their times are the ones below.

Reset
-----

``make check-reset``: both levels pass. Every control output was known at the
first falling clk edge after the reset was asserted (104.16 ns, with the
reset asserted at 100 ns) and stayed known for the 3000 cycles after the
release. ``ring_out_valid`` was known from 81.84 ns, before the reset.

================ ============== ============================ ========
level            netlist        result                       time
================ ============== ============================ ========
``qrd_tile``     synth.v        PASS, 6 control outputs      145 s
``qrd_top``      synth.v with   PASS, 6 control outputs      615 s
                 the tile's
================ ============== ============================ ========

``make check-reset-damage`` removed the reset of ``result_state`` in the front
end, synthesized that copy of the top and failed as intended::

    weight_tvalid                unknown at the end
    weight_tlast                 unknown at the end
    FAIL weight_tvalid unknown in 2998 cycles from cycle 3 (x)
    FAIL weight_tlast unknown in 2993 cycles from cycle 8 (x)
    RESET DAMAGE CAUGHT in 573 s

Scan shift
----------

``make check-scan NETLIST=build/scan/qrd_tile_place.v`` (a copy of that
placement's netlist) passes. The 16 chains hold 734 flops each, except
chains 7 and 15 with 735, which accounts for all 11,746 flops. Every chain
took 799 pattern bits through intact and none inverts. The run took 303 s.

``make check-scan-damage`` on the same netlist:

============================================== ===================================================
damage                                         what the check reported
============================================== ===================================================
``SCD`` of a chain 0 flop tied low             chain 0 breaks after 367 flops in the netlist, and
                                               its marker never arrives in the simulation (389 s)
``SCD`` links of chain 0 flops 183 and 367     chain 0 shifts correctly through 550 flops, and
swapped                                        the count finds 184 flops on no chain (347 s)
============================================== ===================================================

The swapped links show why the flop count is part of the check. The
shortened chain shifts its pattern correctly, and only the count finds the
flops that were closed into a loop.

Not run, and limits
-------------------

* The scan check has not run on a tile of 42ab1a5 or on the top, whose
  chains are not stitched yet. ``make qrd_tile-place`` at 42ab1a5 stopped
  at the floorplan's constraint check, which reports the new registers
  loaded from ``tile_index`` (``tile_hot``, ``position_row``,
  ``position_base``) as unconstrained endpoints::

      Error: floorplan.tcl, 40 constraints: 22 lines of unconstrained or unclocked paths

  The cause was not looked into here.
* On the top the scan check will compile five tile netlists, about 1.2
  million instances. Its time and memory there are not known.
* The cells have zero delay in both checks, so hold on the chains is not
  simulated. Shift timing is left to static timing in shift mode.
* A swap of links between two chains gives two valid chains of other
  lengths. The scan check does not flag it, since nothing in the
  specification fixes the chain lengths.
* The small cases that CI runs take about 1 s together. The full checks
  are not in CI.
* The reset check drives idle inputs only. It does not show that outputs
  stay known once traffic starts after a reset, which the block testbench
  covers at RTL.
* Synthesis turns undriven nets into constant zeros, so an undriven signal
  in the RTL is invisible to the reset check.
