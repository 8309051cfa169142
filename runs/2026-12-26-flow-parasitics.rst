Flow timing against sign-off, and the tile's clock insertion
============================================================

The frozen pass timed its databases more kindly in the flow than sign-off
did. The top read -0.332 ns in the flow and -0.672 ns at sign-off, and the
tile -0.501 ns against -0.560 ns, while the flow's electrical check passed
pins that sign-off failed. We timed the routed p11 tile (46ff98d RTL, ECO
of 66f1701) in a flow session and compared it with its whole sign-off run,
path by path.

Cause
-----

Two things differed. Sign-off extracts once with the kit's OpenRCX rules
and then scales every capacitance by 1.12 at the slow corner and 0.88 at
the fast one, through the unit in the SPEF header::

    *C_UNIT 1.12 PF     (slow_1p08V_125C.spef)
    *C_UNIT 0.88 PF     (fast_1p32V_m40C.spef)

The flow read its nominal SPEF at both corners. With that scaling in
place, the flow read -0.778 ns on the same database, worse than sign-off,
and the worst path had changed: it now ran through an inv_1 where sign-off's
ran through a rebuffer. Both sessions read identical SPEF (the total
capacitance of every one of the 204,206 nets matched), so the cells
differed. Sign-off times the cells with the flow directory's copy of the
kit's Liberty (revision 0.1.3), and the flow read the kit's newer release
(0.1.4), which gives input capacitance as a range and is up to 2% slower a
cell.

Fix
---

The flow now reads the same Liberty as sign-off, in synthesis as well, and
every stage scales capacitance per corner as sign-off does: the placement
and global-route estimates through set_layer_rc and set_wire_rc for each
corner, and the extracted stages through a copy of the SPEF a corner with
the scaled unit (``read_stage_parasitics``). Via resistance in the
estimates follows the technology LEF (20 ohm a Via1 cut) rather than the
kit's script, which gives a tenth of that.

On the same databases, one flow session against the whole sign-off runs:

=============================== ============== ============ ==============
database                        before         after        sign-off
=============================== ============== ============ ==============
p11 tile, setup at slow         -0.501 ns      -0.560 ns    -0.560 ns
p11 tile, TNS at slow           -11.5 ns       -13.884 ns   -13.88 ns
p11 tile, pins over slew (slow) 0              5 (2.744 ns) 5 (2.744 ns)
p11 tile, pins over capacitance 0              1 (335 fF)   1 (335.3 fF)
t6 top, setup at slow           -0.332 ns      -0.672 ns    -0.672 ns
t6 top, hold at fast            -0.004 ns      -0.023 ns    -0.023 ns
=============================== ============== ============ ==============

The "before" figures are the flow's own reports at the end of each ECO.

Tile clock insertion
--------------------

The top wants the tile's registers 2.0 to 2.7 ns behind its clock pin, and
the p11 tile had them at 1.591 to 1.838 ns in the flat top, while its tree
stage had read 2.108 to 2.461 ns. Two things hid it. The kit's clock wire
estimate is a Metal2-like average: on the p11 tree it read a mean of
2.355 ns where the extracted wires gave 2.002 ns (both from the tile's
clock source), and a Metal4 estimate gave 1.952 ns. And the flow counted
from the clock source, which holds the driving cell that sign-off puts at
the port (0.24 ns at slow), not from the pin.

The tree stage now estimates clock wires as Metal4, counts from the clock
port's one load, and puts a chain of buf_8 at the pin until the mean
reaches 2.35 ns. On the p11 placement (a trial of the tree stage without
setup repair) the tree read 1.722 ns and four buffers took it to a mean of
2.322 ns, with registers from 2.193 to 2.395 ns (0.202 ns apart) at slow.
The gated tile's own figures come from its full run.

Not checked
-----------

The new scaling was not yet seen through a whole layout run, and the
top's estimate of its tiles' insertion still comes from its tile views.
