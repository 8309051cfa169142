Tile clock tree on the present placement
========================================

The clock tree stage (``flow/qrd_tile/cts.tcl``) ran on a copy of the fourth
placement of the tile placement record (a5ad934 RTL, 14,287 flops,
1330.56 x 2664.90 um), with the flow of ab48dcd, on three threads::

    BUILD_DIR=build/c4/qrd_tile taskset -c 12-14 openroad -no_init -exit -threads 3 flow/qrd_tile/cts.tcl

First try: latency over the window
----------------------------------

With a repeater every 100 um the tree had 18 to 19 buffers from ``clk`` to a
register, and the stage stopped on its own latency check::

    Error: cts.tcl, 24 clock: latency 2.709 to 2.936 ns lies outside 2.0 2.7

The trial placement had passed with the same settings, but this tile is
117 um taller and has 2,541 more flops. The repeaters now sit 200 um apart,
which leaves 11 to 12 buffers on every clock path.

Second try
----------

Latencies are taken at each register's clock pin, midway between the early
and late arrival, before setup repair and after hold repair.

=========================== =================================================
item                        value
=========================== =================================================
tree                        2,544 buffers (1,921 leaf buffers), 411 dummy
                            loads, no clock net over 8 pins
latency, slow               2.075 to 2.333 ns (mean 2.230), spread 0.258 ns
latency, fast               1.160 to 1.366 ns (mean 1.254), spread 0.206 ns
hold                        725 endpoints repaired with 991 cells, then 2
                            more; WNS +0.030 ns fast, +0.182 ns slow
setup WNS / TNS, slow       -3.877 ns / -1,884 ns (-2.107 ns ideal clocks)
setup WNS, fast             +2.012 ns
cell area, core             2.898 mm2 in 3.531 mm2 (82%)
stage time                  24 minutes
=========================== =================================================

The tree meets the plan's 2.0 to 2.7 ns and 0.5 ns. Setup lost 1.77 ns
against the ideal clock. The worst path is now the angle rotator's rounding
stage (``x_sum`` to ``x_out``, -3.88 ns), where ABC left the round-up
increment as a ripple of ``nor2`` and ``inv`` cells, followed by the lane
product (-2.31 ns), the compensation sum (-2.16 ns), norm16's squaring
(-1.90 ns) and the rotator and vectoring stages (-1.6 to -1.9 ns). The
rounding stage can drop its incrementer: adding half an LSB inside the
compensation sum and clearing the result's LSB when the dropped bits are all
zero gives the same ties-to-even result. That change is not made yet.

The scan shift simulation on the netlist after the tree
(``make check-scan LEVEL=qrd_tile NETLIST=build/c4/qrd_tile/cts.v``) passed
in 256 s: 16 chains of 892 or 893 flops, all 14,287 flops, 957 bits through
each with the pattern intact.

Global route
------------

The global route stage (``flow/qrd_tile/grt.tcl``) on the tree's database
routed 233,140 nets on Metal2 to Metal5 in 1 min 42 s after pin access,
with no overflow and 10.98 m of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          642933        428730           66.68%             0 /  0 /  0
    Metal3          751777        386119           51.36%             0 /  0 /  0
    Metal4          757269        189311           25.00%             0 /  0 /  0
    Metal5          849486         64787            7.63%             0 /  0 /  0

Not run: detailed route, post-route repair and sign-off of this database.
The antenna repair after the global route was still in its first iteration
after 40 minutes and was stopped, so this database has no antenna figure.
