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
gating c1d30ce keeps. The top's figure after gating comes
from the whole top run on t14 (below, where it finished) and counts each
tile with its own run's power.
