Gate-level checks on the frozen pass: scan shift of the routed top, clock gating
================================================================================

On the first pass, the scan shift simulation of the routed top in Icarus was
stopped by its 40-minute time-out. The top's chains run through five tiles,
so the simulation holds the top's netlist (t6, ba92c98) and five instances of
the routed tile (p11), about 240,000 logic cells and 440,000 fill, decap and
antenna cells in all. The scan check now simulates in Verilator with cell
models that Yosys writes from the kit's typical Liberty and our own models of
the two clock gates (``tb/clock_gate_cells.v``), since the Liberty gives the
gates no function.

Scan shift of the routed top
----------------------------

The command was the one that ``make check-scan LEVEL=qrd_top CHECK_CPUS=12-14
NETLIST="..."`` gives, run by hand on three cores::

    taskset -c 12-14 python3 scripts/check_scan.py qrd_top \
        /var/cache/qrd-build/t6/qrd_top/final.v /var/cache/qrd-build/p11/qrd_tile/final.v \
        --work build/checks/scan_qrd_top_o0

It passes. Every chain shifted its 5,046 pattern bits intact after exactly
the flop count of the netlist walk, and none inverts::

    verilator: 15042 shift cycles in 331 s, compilation included
    chain  0: 4976 flops, 5046 bits shifted, pattern intact
    chain  3: 4982 flops, 5046 bits shifted, pattern intact
    16 chains, 4976 to 4982 flops, 79666 of 79666 flops
    SCAN PASS qrd_top in 340 s

The 79,666 flops are the top's 5,301 and five times the tile's 14,873. The
chains hold 4,976, 4,977, 4,981 or 4,982 flops each. Peak memory was about
3 GB. The run before it, with the tile's model compiled at -Os, gave the
same chains and took 734 s.

============================================ ========= =========
step                                         tile -O0  tile -Os
============================================ ========= =========
read both netlists, walk the 16 chains       9 s       9 s
verilate the tile and the top                195 s     198 s
compile the tile model (3 make jobs)         73 s      493 s
compile and link the top                     18 s      12 s
simulate 15,042 shift cycles                 45 s      21 s
total                                        340 s     734 s
============================================ ========= =========

Damaged copies of the routed top
--------------------------------

The same command with ``--damage`` must fail on what was damaged. With the
cut, the walk and the simulation both fail on chain 0 and only there::

    damaged copy: SCD of \u_front_end.g_entry[0].g_word[15].word[5]$_DFF_P_ tied low
    FAIL chain 0: qrd_top: chain from scan_in[0] after 4810 flops ends at no scan flop or scan_out
    FAIL 4976 of 79666 flops are on no chain
    FAIL chain 0: the marker never arrived in 10044 cycles
    SCAN DAMAGE CAUGHT (cut) in 383 s

With ``SCE`` of the top's 37 clock gates tied low, the chains are still
whole in the netlist, and only the simulation sees the 2,320 gated flops
stop. They lie on every chain, so every chain fails::

    damaged copy: SCE of 37 clock gates tied low
    FAIL chain 0: the marker never arrived in 10044 cycles
    FAIL chain 15: the marker never arrived in 10044 cycles
    SCAN DAMAGE CAUGHT (gate) in 321 s

How the time came down
----------------------

A flat Verilator run of the whole design with the fill cells still in it
took 1,741 s to convert and 158 s to compile, at about 9 GB. Its simulation
was fast (200 cycles in 0.06 s), because Verilator folds the constant
``scan_en`` into every flop and drops the functional logic. The tile alone,
without fill cells, converted in 91 s, which points at the five tile
instances as the cost. Dropping the fill cells and keeping the tile from
being inlined did not help: that run was still converting when it was
stopped by hand after about 25 minutes.

With the tile as a hierarchical block, Verilator converts it once, and its
five instances share the model. The block's ports are not constant, so its
whole logic is compiled and evaluated. At Verilator's default -Os that
compile was the longest step, so blocks are now compiled at -O0, which
costs 24 s of simulation.

The first hierarchical run failed in the compile::

    c++: internal compiler error: Bus error signal terminated program cc1plus
    make[1]: *** [verilated.mk:283: Vqrd_tile___024root__16.o] Error 4

Verilator's own build, under ``-j 3``, launched the tile's verilation twice
at once (a make rule with two targets), and the second run rewrote the
precompiled header that the first run's compiles were reading. The script
now verilates on one job and then runs make itself, the block first.

================================= ================ ============ ========
run                               simulator        result       time
================================= ================ ============ ========
first pass                        Icarus, flat     time-out     40 min
flat, fill cells in (200 cycles)  Verilator        converted    32 min
flat, no fill, tile not inlined   Verilator        stopped      25 min+
hierarchical, Verilator's build   Verilator        bus error    16 min
hierarchical, make after, -Os     Verilator        PASS         12 min
hierarchical, make after, -O0     Verilator        PASS         5.7 min
================================= ================ ============ ========

Clock gating on the synthesized netlists
----------------------------------------

``scripts/check_clock_gating.py`` was run on both synthesized netlists of
the frozen pass. Both fail, as they should until the gating RTL lands::

    qrd_tile: 0 of 14873 flops gated (0.0%), 14873 in 224 ungated groups, 0 clock gates in the netlist
    qrd_top: 2320 of 5301 flops gated (43.8%), 2981 in 160 ungated groups, 37 clock gates in the netlist

============ ================== ===================== ======
level        flops gated        ungated groups        time
============ ================== ===================== ======
``qrd_tile`` 0 of 14,873 (0.0%) 224, none listed      13 s
``qrd_top``  2,320 of 5,301     160, 8 listed         1.5 s
             (43.8%)
============ ================== ===================== ======

Each was run as ``python3 scripts/check_clock_gating.py LEVEL SYNTH_V`` on
``/var/cache/qrd-build/p11/qrd_tile/synth.v`` and
``/var/cache/qrd-build/t6/qrd_top/synth.v``.

The top's 37 gates are those of the front end's entry words, its weights
and the ring crossing's status holds. The eight listed groups are the reset
and toggle synchronizers (24 flops). The largest unlisted groups are the
window buffer's SRAM wrappers (``read_data`` and ``data_q``, 256 flops
each), its ``pool`` (231) and the feeder's ``history`` (156). In the tile
the largest are ``late_line`` (3,456) and ``z_line`` (1,288). The 169 ring
flops that are clocked through the test clock mux are reported with the mux
as their clock source.

Not run, and limits
-------------------

* The swapped-link copy was run on ``scan_small`` only, not on the routed
  top, and the tile was not run by itself this time.
* Verilator has two states, so the scan check no longer sees an unknown at
  ``scan_out``. Random initial flops stand in for it. ``--simulator icarus``
  keeps the four-state run for small netlists.
* Every cell has zero delay, so hold on the chains is not simulated.
* ``scripts/flush_chains.sh`` and ``tb/qrd_top_scan_tb.sv`` (Icarus, tiles
  as pass-throughs) were not changed or run.
* The clock gating check is structural. It does not judge whether an enable
  ever goes low, only that it is not tied high, and it names groups by
  their synthesized names. The reason table holds only the synchronizers.
