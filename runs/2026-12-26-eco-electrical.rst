ECO electrical repair on a routed tile
======================================

The frozen pass signed off the p11 tile with 5 pins over the slew limit
(a nor4_1 on a 436 um net) and one over capacitance (a port buffer driving
1 mm) at the slow corner, since nothing repaired slew or capacitance after
placement. The ECO gained repair_design with margins of 20% on slew and
25% on capacitance (ba92c98), but its one trial was ended by the
out-of-memory killer while other runs shared the machine. We ran the ECO
stage again on a copy of p11's routed database (46ff98d RTL), with the
flow of 4244fb4: sign-off's Liberty and capacitance scaled as sign-off
scales it, so the ECO saw the pins that sign-off had failed. It ran alone
with 8 threads and peaked at 12.3 GB.

Repair and figures
------------------

The first round's repair_design found what sign-off had found, and more
within the margins::

    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0035] Found 5 fanout violations.
    [INFO RSZ-0036] Found 10 capacitance violations.
    [INFO RSZ-0039] Resized 8 instances.
    [INFO RSZ-0038] Inserted 16 buffers in 16 nets.

The second round, on the first round's extracted wires, found 1 fanout and
2 capacitance pins within the margins and inserted 3 buffers. The flow's
electrical check then passed at both corners::

    electrical: no pin over its slew or capacitance limit

================================ ============== ============== ============
point (flow's timer, sign-off's   setup, slow    TNS, slow      hold, fast
scaling)
================================ ============== ============== ============
routed, before the ECO           -0.544 ns      -232.5 ns
round 1, before its reroute      -0.464 ns                     -0.063 ns
round 2, on round 1's wires      -0.595 ns      -210.4 ns
final                            -0.571 ns      -10.249 ns     +0.030 ns
================================ ============== ============== ============

Setup repair used sizing and pin swaps only in this trial. The worst path
stayed the angle rotator's ``y_stage[0][30]``, which each reroute lengthens
again. The ECO now also lets setup repair buffer nets that carry no antenna
diode (the buffer move had stopped on diode nets with RSZ-0074), which was
not part of this trial.

Not checked
-----------

This database was not signed off: it is a trial on the frozen RTL, and the
clock-gated tile replaces it. The repair is next seen on that tile.
