Tile route trial: clock tree and global route on the trial placement
=====================================================================

The stages after placement (``cts``, ``grt``, ``route``, ``eco``,
``finish``, ``gds`` and ``views``) were written, and run up to a clean
global route and part of the detailed route, on a copy of the trial placement from the tile trial record (e345afa RTL, 229,786 instances,
setup WNS -3.382 ns at the slow corner). That RTL is older than the current
one, so setup was not repaired (``REPAIR_SETUP_AT_CTS=0``), and each stage
was started by hand on 4 threads::

    BUILD_DIR=build/qrd_tile REPAIR_SETUP_AT_CTS=0 taskset -c 4-7 \
        openroad -no_init -exit -threads 4 flow/qrd_tile/cts.tcl

Clock tree
----------

The tree has 2,085 buffers (``sg13g2_buf_4`` to ``buf_16``), 15 to 16 of them
from ``clk`` to a register, and 283 dummy loads. No clock net drives more
than 8 pins. Latencies are taken at each register clock pin midway between
early and late arrival:

====== ========= ========= ========= ======= =================
corner least     mean      greatest  spread  plan
====== ========= ========= ========= ======= =================
slow   2.337 ns  2.493 ns  2.582 ns  0.245   2.0 to 2.7, 0.5
fast   1.275 ns  1.359 ns  1.450 ns  0.175
====== ========= ========= ========= ======= =================

``report_clock_latency`` gives 2.195 to 2.744 ns at the slow corner (0.549 ns)
because it takes the early arrival with the 0.95 derate and the late one
with 1.05. ``report_clock_skew`` reads 0.613 ns for setup, which includes the
0.22 ns uncertainty. Both are in ``reports/cts_clock.rpt``.

Hold and the chain ports
------------------------

Hold repair found 670 endpoints at -0.416 ns, most of them chain input
registers (``in_entry_q``, ``in_conv_q``, ``in_elem_q``), which need 0.30 ns
from the pin at the fast corner, and scan inputs (``SCD``). The flow bars
every ``sg13g2_dl*`` cell, which also takes out the kit's delay cells, so
the first run closed hold with 4,191 ``buf_1`` cells. About 3,400 of them sat
within 270 um of the east and west edges between y = 900 and 1800 um, next
to the chain pins. Legalizing them moved cells by up to 249 um and put
small drivers on long wires::

    total displacement     697386.7 u
    max displacement          249.0 u
    delta HPWL                    9 %

Global route then overflowed. The congestion markers, summed by 100 um
square, lay almost all in x = 1000 to 1272 um, y = 1300 to 1900 um, where
the placed cells fill 93% of the area::

    Horizontal 1100 1600 1831
    Horizontal 1100 1700 1435
    Vertical 1200 1600 1287
    Vertical 1100 1600 1270

Hold repair may now use ``sg13g2_dlygate4sd1_1`` to ``sd3_1``, which stay
barred for every other step.

=========================== =================== ===================
item                        buf_1 only          with delay cells
=========================== =================== ===================
hold cells inserted         4,191 (+1.1% area)  921 (+0.6% area)
max displacement            249 um              147 um
HPWL after legalization     +9%                 +2%
setup WNS / TNS, slow       -12.856 / -4,402    -3.780 / -3,690
setup WNS, fast             -1.052              +1.786
hold WNS, slow / fast       +0.168 / +0.030     +0.168 / +0.030
cts stage, wall time        8 min 41 s          7 min 55 s
=========================== =================== ===================

Global route
------------

Signals route on Metal2 to Metal5. Pin access ran first, and took 12 min
18 s of the stage.

=============================== ========== ======== ======== ======== ========
run                             overflow   Metal2   Metal3   Metal4   Metal5
=============================== ========== ======== ======== ======== ========
buf_1 hold, adjust 0.65/0.5     24,229     5,774    4,271    8,141    6,043
buf_1 hold, adjust 0.3/0.3      13,575     3,352    2,498    4,390    3,335
delay cells, adjust 0.3/0.3     0          0        0        0        0
=============================== ========== ======== ======== ======== ========

Adjustments on Metal4 and Metal5 were 0.15 in every run. The overflowing
runs spent 15 to 19 minutes in extra iterations. The clean one routed in
59 s with Metal2 at 67% of its adjusted capacity, Metal3 at 54%, Metal4 at
25% and Metal5 at 9%. Antenna repair found 281 violations, inserted 272
diodes and 83 jumpers in three rounds, and ``check_antennas`` then found none.
The stage took 19 min 48 s and 6.3 GB.

Timing on the global route estimate (``reports/grt_figures.txt``) gives
setup WNS -4.678 ns at the slow corner and +1.960 ns at the fast one, and
hold WNS +0.119 ns slow and -0.045 ns fast. The hold miss is left to the
post-route repair in ``eco``.

Views and GDS
-------------

``views.tcl`` was run with ``VIEW_STAGE=cts`` on the first tree (3 min
18 s). It wrote the abstract LEF, the netlist, the SDC and Liberty models at
slow, typical and fast, each from a session with one corner loaded. The
clock-to-output of ``eastward_out_valid`` into the smallest load reads
3.363, 2.327 and 1.733 ns at the three corners, which includes the tree. The
GDS recipe of the Makefile (``make qrd_tile-gds``) was run on a DEF of the
same placed database: the merge took 7 s, and every cell found its layout
in the kit's GDS. Neither has been run on a routed database.

Detailed route
--------------

``route.tcl`` was started on the clean global route with 4 threads. Pin
access ran again (12 min 33 s), since the access points found in the ``grt``
stage are not kept in the database, and track assignment took 48 s. The
first of up to 64 router iterations then covered about 10% of the die every
7 minutes at 5.5 to 7.8 GB::

    Completing 30% with 18025 violations.
    elapsed time = 00:21:07, memory = 7378.19 (MB).
    Completing 60% with 37579 violations.
    elapsed time = 00:42:27, memory = 7761.95 (MB).
    Completing 70% with 37579 violations.
    elapsed time = 00:49:27, memory = 7747.53 (MB).

The run was stopped at 70% of that first iteration, 66 minutes after the
stage started, to leave time for this record. The count of the first iteration
says little about convergence, which shows only from the second on. At
this rate the first iteration alone takes about 70 minutes on 4 threads,
so a full route needs a run of its own, started well ahead of its deadline.

Not run or not checked
----------------------

- The detailed route did not finish (see above), so ``eco``, ``finish``,
  the GDS of a routed tile, the final views and ``make qrd_tile-signoff``
  were not run, and ``signoff --only drc`` and ``--only lvs`` had nothing to
  read. There is no DRC count from the router and no post-route hold
  figure.
- ``eco.tcl`` starts incremental global routing in a fresh session on the
  guides stored with the routed database. That has not been tried.
- ``check_router_violations`` and the antenna loop of ``route.tcl`` have not
  been seen to fail.
- Setup was not repaired after the tree. On the global route estimate hold
  misses by 0.045 ns at the fast corner, which the post-route repair should
  take.
- Pin access runs in both ``grt`` and ``route``, about 12 minutes each at
  this size. Dropping it from ``grt`` should be tried against the global
  route's quality.
- The barred pattern ``sg13g2_dl*`` in the flow's list also covers the delay
  cells. Only hold repair lifts it.
