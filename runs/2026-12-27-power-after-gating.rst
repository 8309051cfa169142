Power and activity after clock gating
=====================================

The power check of the whole tile run on p17 (``signoff run
signoff/qrd_tile.toml -j 6 --record``, checkout of 227413f, c1d30ce RTL)
gave the tile's power after clock gating. The check runs the testbench's
``workload`` on the final netlist without cell delays, takes every pin's
activity from it, and sums each instance's power at typical (1.20 V,
25 C) on sign-off's own extraction. Glitches are not counted. The figures
before gating are those of the frozen pass (power before clock gating
record: p11, RTL 46ff98d, the same workload and method).

The tile's power items (``report.json``)::

    power/annotated   pass  100 % (at least 95), of 600303 pins
    power/total       pass  127.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
    power/period/clk  pass  the workload test=workload runs clk at 7.44 ns, and the mode func signs it off at 7.44 ns

====================== =================== ===================
figure (mW, typical)   before (p11)        after (p17)
====================== =================== ===================
power                  216.0               127.9
clock                  80.7                47.5
sequential             96.1                46.2
combinational          39.2                34.2
leakage                --                  0.04
flops behind a gate    none                94.5% (237 gates)
====================== =================== ===================

The workload ran for 280,537 ns on p17 (272,687 ns on p11); the RTL's
packed factor bank and the rotator changes lie between the two, so the
difference is not the gating's alone. The share of gated flops was
counted on b935ed8's synthesized tile (``make check-clock-gating``), whose
gating c1d30ce keeps.

The top
-------

The top's power check counts each tile with the power of the tile's own
run and sums the top's own instances from its own workload simulation,
the same method. After gating the figure comes from the release run on
t15 (``signoff run signoff/qrd_top.toml --release -j 11``, checkout of
437cc27; release runs record), which took every pin's activity from the
workload (100% of 177,596 pins annotated, at least 95 asked); t14's
recording run gave 716.58 mW. Before gating it is the frozen pass's t6
(power before clock gating record). The split is summed from the run's
instance list (``power/instances.tsv``).

====================== =================== ===================
part (mW, typical)     before (t6)         after (t15)
====================== =================== ===================
top's own cells        53.9                48.5
10 factor memories     32.3                26.7
8 window memories      3.1                 1.9
5 tiles                1,080.0 (216.0      639.5 (127.9 each)
                       each)
block                  1,169.3             716.6
flops behind a gate    43.8% (37 gates)    95.0% (146 gates)
====================== =================== ===================

The top's own cells draw 21.8 mW in the clock network, 13.7 mW in
sequential and 13.0 mW in combinational cells, and 0.02 mW of leakage.
The workload ran for 280,537 ns on t15. Sign-off counts every tile at its
own run's figure, although tiles 0 and 1 hold five rows each and tiles 2
to 4 two each; no figure has been made for each position.
