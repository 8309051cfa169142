Tile from the clock tree to GDS, first full pass
================================================

The first full pass took the tile of 57edff0 RTL (the a5ad934 tile, which
57edff0 leaves unchanged) from its clock-tree database (tile clock tree
record) through global and detailed route, fill and GDS, so that every
class of violation shows. The timing changes of the RTL timing record came
later and are not in it. Each stage was started by hand on 6 threads::

    BUILD_DIR=build/p1/qrd_tile taskset -c 0-5 openroad -no_init -exit -threads 6 flow/qrd_tile/grt.tcl

The scan enable
---------------

The first global route's antenna repair had not finished its first
iteration after 40 minutes. The router's own warning gave the cause::

    [WARNING DRT-0120] Large net scan_en has 14288 pins which may impact routing performance.

``repair_design`` skips nets under case analysis, and the functional SDC
holds ``scan_en`` at 0, so the enable drove all 14,287 scan flops straight
from its port, against the kit's fanout limit of 8. A script on the
clock-tree database freed the enables for one ``repair_design`` (2,531
buffers, no signal net over 8 pins afterwards), and ``place.tcl`` now does
the same before its own repair (6abf17e).

Global route
------------

No overflow, 11.23 m of wire, and antenna repair clean after four
iterations, in 15.5 minutes and 6.3 GB::

    Metal2          642933        432690           67.30%             0 /  0 /  0
    Metal3          751777        395451           52.60%             0 /  0 /  0
    Metal4          757269        197346           26.06%             0 /  0 /  0
    Metal5          849486         70507            8.30%             0 /  0 /  0

Setup on the global-route estimate read -6.396 ns (TNS -4,165 ns) at the
slow corner, 2.5 ns worse than after the tree, and hold -0.092 ns fast.

Detailed route
--------------

The router took 3 h 46 min and 11.5 GB in all. Its first iteration took
50 minutes, and the count fell slowly until the third::

    iteration   0      1      2      3     4    5    6    ...  10   ...  final
    violations  78,149 56,011 53,097 2,654 648  391  252  ...  95   ...  0

The antenna check then found 64 nets. Two repair rounds inserted 95 diodes,
and each round ran pin access and a short detailed route again, ending with
no router or antenna violation.

On the extracted parasitics (one extraction model, so every corner reads
the same wiring)::

    setup WNS / TNS, slow      -7.747 ns / -2,191 ns
    setup WNS, fast            +1.371 ns
    hold WNS, slow / fast      +0.180 ns / -0.030 ns
    clock latency, slow        1.784 to 2.028 ns, spread 0.245 ns
    clock latency, fast        0.872 to 1.024 ns, spread 0.152 ns

The worst setup path is the angle rotator's old rounding increment
(``x_sum`` to ``x_out``), which the RTL timing record removes. The reset's
recovery check misses by 0.546 ns on ``cycle_hot``, and hold misses by up
to 0.030 ns on the westward chain outputs. With extracted wires the tree's
least latency (1.784 ns) lies under the plan's 2.0 ns, where the placement
estimate had read 2.075 ns.

Fill, GDS and views
-------------------

The ECO stage was started on the routed database and stopped after
25 minutes in its incremental global route, to leave time for the rest, so
fill and the final database were made straight from the detailed route
(``finish.tcl`` with the routed database as its input) and the hold miss
above stays in them. Fill took 3 minutes, the GDS 17 seconds::

    make BUILD=build/p1f CPUS=6-9 THREADS=4 build/p1f/qrd_tile/final.gds -o build/p1f/qrd_tile/final.odb

The GDS merge reported every LEF cell matched and no orphan cell. The
views stage wrote the abstract, netlist, SPEF and the slow model. The disk
of the machine filled up during the typical and fast models (a runaway
command output of 87 GB outside the project), which stopped that stage,
the clock tree of the present placement and the CI run of that moment. The
typical and fast models were written again afterwards, one session each.

Sign-off
--------

A whole run on this layout was started from a checkout of 6abf17e (the
same RTL and constraints)::

    signoff run signoff/qrd_tile.toml

At the time of this record the run had finished these checks::

    PASS  design       14 of 14 items passed
    OPEN  size         1 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 30 unread inputs not listed under [[allow]] what = "unread_input":
            broadcast_elem_valid, eastward_in_conv_valid, eastward_in_kind[0], ... and 25 more
    PASS  placement    3 of 3 items passed
    PASS  bench        4 of 4 items passed
    PASS  antenna      1 of 1 items passed

Gate-level simulation, timing in both modes, DRC, LVS, power and IR drop
were still running, so their figures are not in this record. The unread
inputs are interface fields that the tile receives and does not use. The
hold miss on the chain outputs and the reset's recovery miss will show in
the timing checks, since no ECO ran.

Not run
-------

- The ECO stage on the routed tile (stopped, see above), so the hold and
  recovery misses stand.
- The top's whole sign-off run with this tile's layout and views.
- Flat timing and the tile models against flat timing on the routed
  databases of both levels. The clock plan check was started on them
  (``make BUILD=<first pass> check-clock-plan``) and stopped, as it must,
  on a report it could not read: its parser counted 3,044 partially
  annotated drivers where the report's header gives 1,352, so the check
  has not yet run on real data. The report also lists 2,620 drivers
  without parasitics, mostly the tile tree's dummy clock loads.
