Habanera-QRD specification
==========================

Habanera-QRD is a 16-element spatial interference canceller for a gateway
receive ASIC. For each window of 64 snapshots it builds the inverse Cholesky
factor of the window's regularized spatial covariance by inverse QR-RLS,
removes decoded packets from that factor by rank-one downdates, and returns
an unnormalized weight vector with two squared norms for each detected
packet. One block serves two uplink carriers at 1.92 Msps each on a
134.4 MHz compute clock, so snapshots arrive every 35 cycles on average.

The block has two levels. ``qrd_tile`` is a hardened partition holding a
projection lane, a vectoring cell, a rotation cell, the chain ports and a
schedule sequencer. It is arrayed ``NUM_TILES`` times in one row inside
``qrd_top``, which also holds the 20 SRAMs, the window buffer and snapshot
feeder, the factor bank controller, the signature and cancel front end, the
register ring node and the clock, reset and test control. The ports and the
register map are in the interface specification.

Algorithm
---------

We keep a lower triangular factor ``L`` with ``P = L^H L``, where ``P`` is the
inverse of ``delta*I + sum(u u^H)`` over the window's snapshots ``u``. Row
``r`` (1 to 16) holds ``r`` complex entries, 136 in all.

Update with snapshot ``u``
  The projection ``a = L u`` is formed first. Then 16 complex Givens
  rotations run in row order. Rotation ``r`` annihilates ``a_r`` against the
  conversion factor ``gamma_{r-1}`` (``gamma_0 = 1``) and is applied to the
  pairs ``(z_k, L_rk)`` for ``k <= r``, where ``z`` is the gain vector, which
  starts at zero. Each rotation is split in two. The phase step rotates row
  ``r`` (``a_r`` and every ``L_rk``) by ``-arg(a_r)``, which makes ``a_r``
  real and leaves ``P`` unchanged. The angle step is a real rotation by
  ``atan(|a_r| / gamma_{r-1})`` applied to the real parts and to the
  imaginary parts of each pair. It gives
  ``gamma_r = sqrt(gamma_{r-1}^2 + |a_r|^2)``. We store each rotated row in its
  phase-aligned form.

Downdate with cancel vector ``x``
  The same sequence with a hyperbolic angle step
  (``gamma_r = sqrt(gamma_{r-1}^2 - |a_r|^2)``) removes ``x x^H`` from the
  covariance. It is only defined while ``gamma_r^2`` stays positive, so a
  projection pass checks every row against a floor before anything is
  written.

Weight request with signature ``s``
  Two passes compute ``v = L s`` and ``w = L^H v = P s``. The result carries
  ``w``, ``|v|^2 = s^H P s`` (the distortionless normalizer) and ``|w|^2``.
  The receiver normalizes, so no back-substitution is needed.

Each window starts from the initial factor ``delta^(-1/2) I`` with
``delta^(-1/2) = 8`` and absorbs its 64 snapshots with no forgetting factor.

Number formats
--------------

Every value is a two's complement integer with an implied binary point.
``rne(v, s)`` divides by ``2^s`` and rounds to nearest, ties to even.
``v >>> s`` is an arithmetic shift right, which truncates toward minus
infinity. ``sat(v, W)`` clamps to the range of a W-bit signed number.
Inside the vectoring cell and the two rotators every intermediate value is
kept at the cell's width and wraps on overflow, as a register of that width
does. Valid data stays far inside these widths (accuracy study).

====== ===== ======== ================================================
format width fraction holds
====== ===== ======== ================================================
E      16    15       snapshot, signature and cancel elements (I and Q)
L      24    19       factor entries (I and Q)
Z      28    19       gain vector entries on the chain
A      32    23       projections, conversion factor, held projections
W      32    21       weight partial sums and weight outputs
N      64    44       squared norms ``|v|^2`` and the downdate check
Q      64    42       the squared weight norm ``|w|^2``
====== ===== ======== ================================================

The initial factor has ``2^22`` (the value 8) on its diagonal and zero
elsewhere. Element ``u_k`` in format E becomes ``8 u_k`` in format A as
``u_k << 11``.

The micro-rotation counts, widths, compensation terms and the floor below
are fixed by the accuracy study (``model/accuracy.py``, results in the
accuracy document). They are collected in ``model/qrd_arith.py``, which
generates ``rtl/qrd_arith_pkg.sv``.

Micro-rotations
~~~~~~~~~~~~~~~

A circular micro-rotation with shift ``i`` and direction bit ``d`` is::

    d = 1:  x' = x + (y >>> i);  y' = y - (x >>> i)
    d = 0:  x' = x - (y >>> i);  y' = y + (x >>> i)

A hyperbolic micro-rotation with shift ``s`` and sign ``g = +1`` (bit 1) or
``-1`` (bit 0) is::

    x' = x - g*(y >>> s);  y' = y - g*(x >>> s)

A negative-index hyperbolic micro-rotation ``j`` (``j = 3, 2, 1, 0`` in that
order) uses the factor ``1 - 2^-(j+2)``::

    x' = x - g*(y - (y >>> (j+2)));  y' = y - g*(x - (x >>> (j+2)))

Both updates of one micro-rotation use the old ``x`` and ``y``.

The circular sequence is shifts 0 to 21 (22 micro-rotations, positions 0
to 21). The hyperbolic sequence has 28 positions: the four negative-index
steps at positions 0 to 3, then shifts
1, 2, 3, 4, 4, 5, 6, ..., 13, 13, 14, ..., 22 at positions 4 to 27. The
negative-index steps extend the reach of the hyperbolic angle step to ratios
``|a_r| / gamma_{r-1}`` of ``1 - 2*10^-6``.

Gain compensation
~~~~~~~~~~~~~~~~~

A CORDIC of n micro-rotations scales its outputs by a constant gain. We
compensate with a fixed sum of shifted terms,
``comp(v) = sum_t sign_t * shift(v, k_t)``, where ``shift`` is ``v >>> k``
for ``k >= 0`` and ``v << -k`` for ``k < 0``. The sum is formed exactly, at
six bits more than the datapath width, before rounding or saturation.

========== ======= ==========================================================
mode       gain    terms (sign, k)
========== ======= ==========================================================
circular   1.6468  (+,1) (+,3) (-,6) (-,9) (-,13) (-,14) (+,16) (-,20)
hyperbolic 0.02289 (+,-5) (+,-3) (+,-2) (-,2) (-,4) (+,12) (+,14) (+,19)
========== ======= ==========================================================

The relative errors of the two sums against the exact inverse gains are
2.3e-7 and 1.6e-8.

Vectoring cell
~~~~~~~~~~~~~~

The vectoring cell works at 35 bits with 27 fraction bits (four guard
bits on format A).

Phase step, input ``a`` (format A)::

    x = a.re << 4;  y = a.im << 4
    q = 0
    if x < 0 and y >= 0:  (x, y) = (y, -x);  q = 1     # rotate by -90 degrees
    if x < 0 and y < 0:   (x, y) = (-y, x);  q = 2     # rotate by +90 degrees
    for i in 0..21:  d_i = (y >= 0);  circular micro-rotation (i, d_i)
    mag = sat(rne(comp_circular(x), 4), 32)

The phase directions are ``q`` (2 bits) and ``d_0..d_21``.

Angle step, inputs ``gamma`` and ``mag`` (format A), and the mode::

    x = gamma << 4;  y = mag << 4
    circular:    for p in 0..21:  d_p = (y >= 0);  circular micro-rotation (p, d_p)
    hyperbolic:  for p in 0..27:  g_p = (y >= 0) ? +1 : -1;  hyperbolic position p
    gamma_next = sat(rne(comp_mode(x), 4), 32)

The angle directions are 28 bits, one per position (bits 22 to 27 are zero
in circular mode).

Rotation cell
~~~~~~~~~~~~~

The phase rotator works at 31 bits with 24 fraction bits. It applies the
phase directions to a factor entry ``L`` (format L)::

    x = L.re << 5;  y = L.im << 5
    apply q and d_0..d_21 exactly as the phase step did
    L' = (comp_circular(x), comp_circular(y))        # 24 fraction bits, no rounding

The angle rotator works at 36 bits with 24 fraction bits. It takes the pair
``x = z << 5`` (format Z) and ``y = L'``, once for the real parts and once for
the imaginary parts, applies the angle directions in the operation's mode,
and rounds::

    z_new = sat(rne(comp_mode(x), 5), 28)      # format Z
    L_new = sat(rne(comp_mode(y), 5), 24)      # format L

In bypass mode neither rotator acts and no compensation is applied, so
``L_new = L`` and ``z_new = z``. Passes that only read the factor use it.

Projection lane
~~~~~~~~~~~~~~~

Every product is exact. A complex multiply is
``(p + jq)(r + js) = (pr - qs) + j(ps + qr)``.

=================== =============================================================
operation           the lane computes, for the row's entries k = 1..r in order
=================== =============================================================
update              ``acc += L_new_rk * u_k``; at the end
                    ``a_r = sat(rne(acc, 11), 32)`` (format A)
first update        as update; the row's own ``a_r`` is ``8 u0_r`` from the
                    broadcast instead of a held projection
last update         nothing (no projection is formed)
downdate projection ``acc += L_rk * x_k``; ``a_r = sat(rne(acc, 11), 32)`` is
                    held for the rotation pass, and ``norm16(a_r)`` gives the
                    check term
request pass 1      ``acc += L_rk * s_k``; ``v_r = sat(rne(acc, 11), 32)``;
                    ``(m_r, e_r) = norm16(v_r)`` is held for pass 2
request pass 2      ``w_k = sat(w_in_k + rne(conj(L_rk) * m_r, 21 - e_r), 32)``
                    for ``k < r``, and ``w_r = sat(rne(conj(L_rr) * m_r, 21 - e_r), 32)``
=================== =============================================================

``norm16(v)`` picks the least ``e`` in 0 to 16 for which ``rne(v.re, e)`` and
``rne(v.im, e)`` both fit in 16 signed bits, and returns
``m = rne(v, e)`` with ``e``. If no ``e`` fits, ``e`` is 16 and both parts
of ``m`` saturate to 16 bits. The check term of a row is
``t_r = ((m.re^2 + m.im^2) << 2e) >>> 2`` in format N.

Request pass 2 also adds ``t_r`` of its held ``(m_r, e_r)`` to the running
``|v|^2`` (format N, saturating at ``2^63 - 1``), which starts at zero in
row 1.

Downdate acceptance
~~~~~~~~~~~~~~~~~~~

The projection pass starts ``g = 1`` (``2^44`` in format N) at row 1 and
each row subtracts its ``t_r``. The downdate is accepted only if
``g >= FLOOR`` after every row, with ``FLOOR = 2^-10`` (``2^34``). The
floor keeps the hyperbolic angle within the reach of the negative-index
steps and keeps the gain vector within format Z (``|z| <= 8 / gamma``). A
rejected downdate leaves the factor unchanged and is counted. After row 16
``g`` is ``1 - x^H P x``, so a cancel vector that is a share of the window's
own data always passes while ``|x|^2`` is at most 1023/64 (about 15.98). The
floor does not bound the factor. A vector that is not such a share can pass
and still take ``P`` past ``64 I``, and the factor entries can then saturate
in format L with no flag. The window's later results are then exact to the
model but not accurate.

Result transfer
~~~~~~~~~~~~~~~

The finished weight sums leave the array on the factor write port of the
tile that holds row 16, in cycles where that pass writes nothing (see
Schedule). The port carries ``w_k`` as ``norm20``: ``e`` is the least value
in 0 to 12 for which both rounded parts fit in 20 bits (if none does, ``e``
is 12 and both parts saturate to 20 bits), and the word is
``{4'b0, e[3:0], m.im[19:0], m.re[19:0]}``. The top restores
``w_k = m << e``. ``|v|^2`` goes as ``{e[3:0], m[43:0]}`` with the least
``e`` in 0 to 15 for which ``rne(n, e) < 2^44`` (or ``e = 15`` and
``m = 2^44 - 1`` if none), restored as ``m << e``. The
downdate decision goes as bit 0 (1 = accepted). The front end forms
``|w|^2 = sum_k (w_k.re^2 + w_k.im^2)`` in format Q, saturating, from the
restored ``w``.

Operations
----------

=========================== ===== ========== ========== ================= ========================
operation                   code  rotation   write-back chain fields      broadcast element
=========================== ===== ========== ========== ================= ========================
none                        0     none       no         none              none
update                      1     circular   yes        gamma, z, u_next  ``u_next,r`` (lane 0);
                                                                          first update also
                                                                          ``u0_r`` (lane 1)
downdate projection pass    2     bypass     no         g, reject, x      ``x_r`` (lane 0)
downdate rotation pass      3     hyperbolic yes        gamma, z          none
request pass 1              4     bypass     no         s                 ``s_r`` (lane 0)
request pass 2              5     bypass     no         ``|v|^2``, w      none
=========================== ===== ========== ========== ================= ========================

An update of snapshot ``n`` of a window carries the same carrier's next
snapshot ``u_{n+1}`` for its projections. The first update (``n = 0``)
reads no factor data and uses the initial factor in its place, and takes
``a = 8 u_0`` from the broadcast. The last update (``n = 63``) starts
without waiting for a next snapshot and forms no projection.

Schedule
--------

The array works in slots of ``C`` cycles (``SLOT_CYCLES``). At the start of
every slot the top issues one operation on the broadcast, which may be
``none``. The issue cycle is the cycle in which ``broadcast_valid`` is high at
the tile ports, and every offset below counts from it. Tiles hold whole rows.
Every row of every operation keeps fixed offsets from the issue, so the
rotation cell, the bank ports, the chain links and the broadcast lanes see
the same reservation pattern whatever the slot carries. ``model/schedule.py``
finds the row table and the offsets, checks them and writes
``rtl/qrd_sched_pkg.sv`` (section Schedule tables below).

Row tables
~~~~~~~~~~

At six tiles rows 1 to 6 sit in tile 0 and tile ``k`` (1 to 5) holds rows
``6+k`` and ``17-k``. At five tiles the generator searches every walk of the
rows that moves one tile at a time or loops back at an end tile and keeps
each band within 28 words. A tile enters loop stage 0 of its vectoring cell
five times a row in every slot, so only tables with at most five rows a tile
can run at ``C < 30``. The table in use puts rows 2, 4, 6, 7 and 9 in tile 0,
rows 1, 3, 5, 8 and 10 in tile 1, and rows 11 and 16, 12 and 15, 13 and 14
in tiles 2, 3 and 4. Every hand-off leaves its tile. Those between two rows
of an end tile come back through a loop-back that the top wires from the
tile's outgoing to its incoming bus on that edge.

Row offsets
~~~~~~~~~~~

Each row has three offsets from the issue: ``E``, in which entry 1 enters
the rotation cell, ``G``, in which the angle step enters the vectoring cell,
and ``V``, in which the phase step does. Entry ``k`` follows entry 1 by
``k - 1`` cycles everywhere. The rest follows from the unit latencies
(``PH``, ``AN`` for the rotators, ``PR`` for the lane, ``N`` for norm16):

====================================== =====================================
event                                  cycle
====================================== =====================================
read address register, entry 1         ``E - BANK_READ_LATENCY``
rotation cell angle input, entry 1     ``E + PH``
lane input, entry 1                    ``E + PH + AN``
write register, entry 1                ``E + PH + AN + PR + 2``
row sum at the lane output             ``E + PH + AN + PR + r - 1``
z beat 1 in the output register        ``E + PH + AN + 1``
element or weight beat 1               ``E + PH + AN + PR + 1``
running sum                            ``E + PH + AN + PR + N + r``, plus a
                                       wait in the tile
conversion factor                      ``G + ANGLE_VECTORING_LATENCY + 1``,
                                       plus a wait in the tile
broadcast of the row's element pair    ``V - 2`` (``BCAST_CYCLE``)
====================================== =====================================

The write register trails the rotation cell by ``PR + 2`` cycles so that the
row-16 tile can put the finished weight sums, after two cycles of result
encoding, into the write cycles of its own row.

Hand-offs
~~~~~~~~~

The hand-off into row ``r`` has ``r - 1`` beats, one for each entry ``k``
below ``r``. The receiving row uses a zero z entry and no incoming weight sum
for its own entry ``r`` and takes element ``r`` from the broadcast. The
fields of the chain buses carry:

========= =============================================================
field     carries
========= =============================================================
``entry`` z beats of the rotation passes, and in some rows the running
          sum (``g`` or ``|v|^2``) or the conversion factor
``elem``  element beats of the update, downdate projection and pass 1
``conv``  weight beats of pass 2, the conversion factor, and in some rows
          the running sum
========= =============================================================

The z beats leave as the rotation cell produces them. Elements and weight
sums leave three cycles later, when the lane has the weight sum. The
receiving tile delays z beats and element or weight beats in two tapped
delay lines, by ``ROW_Z_TAP`` and ``ROW_LATE_TAP`` stages, to meet its own
rotation cell and lane. A conversion factor or running sum may wait a few
cycles for a free field cycle (``ROW_GAMMA_WAIT``, ``ROW_RUNNING_WAIT``), and
the field it uses is given per row. The receiving tile follows its own
schedule and does not need the ``kind``, ``slot`` and ``row`` fields, which
describe the beat, or else the conversion field, for observation.

The running sum of a projection pass is ``2^44`` less the check terms in a
downdate (``flag`` high once it falls below the floor, after which it only
falls) and the saturating sum of the check terms in pass 1. Because every
term is non-negative, the flag after row 16 is the downdate decision. Pass 1
therefore forms ``|v|^2``; the row-16 tile keeps it and returns it during
pass 2.

Held values
~~~~~~~~~~~

Each tile keeps for each of its rows the projection and the broadcast
element of each carrier, the downdate projection or ``(m, e)`` of pass 1,
the phase step's magnitude, the incoming conversion factor and running sum,
and the direction bits. The magnitude, the conversion factor, the running sum
and the direction bits can be written in every slot, so each must be used
within ``C`` cycles of its write. The incoming running sum is held from the
cycle after it arrives until the cycle before the row's norm event, and the
conversion factor until the angle step loads it. The element and the
projection of a carrier are written every second slot and must be used
within ``2C``.

The direction bits are held a pair at a time. Pair ``j`` of the phase
directions (``d_2j`` and ``d_2j+1``, and ``q`` with pair 0) is held from
``V + 2 + j``, and phase rotator stage ``j`` reads it from ``E + j`` to
``E + j + r - 1``. Pair ``j`` of the angle directions (positions ``2j`` and
``2j + 1``) is held from ``G + 4 + j`` and read by angle rotator stage ``j``
from ``E + PH + j`` to ``E + PH + j + r - 1``. Each pair is therefore held as
long as pair 0, only ``j`` cycles later. The generator checks every held
register for a write inside the span of any value it holds, including the same
row's write one slot later, and checks the direction pairs stage by stage.

Vectoring cell
~~~~~~~~~~~~~~

The vectoring cell is an entry stage, a loop of five stages and a
compensation stage, with two micro-rotation slots a stage. A phase step
passes loop stage 0 twice and an angle step three times, and each
occupies the compensation stage once. The phase step takes 12 cycles and the
angle step 17, one more than ``ANGLE_VECTORING_LATENCY`` in ``rtl/qrd_pkg.sv``,
and the generator uses the cell's figures. The tiles with the most rows hold
five, so their loop stage 0 is busy 25 cycles in a slot.

The tile hands each step to the cell a cycle before its entry stage, and the
cell holds it in its own entry register together with the operand selects of
the first slot, decoded from the signs and the mode. That slot folds the
quadrant turn of the phase step into its micro-rotation of shift 0, so
every result is a sum of ``x`` and ``y``, either of them inverted, with up to
two carries in, and no negation precedes its adders. The first slot of each
loop stage likewise takes its operand selects from registers loaded a stage
ahead.

The direction bits leave the cell two at a time, from the loop register that
holds the step one cycle after the slots that found them, with the row
position that the tile gave the step at its input. Pair ``j`` of a phase step
leaves in cycle ``V + 1 + j``. The angle step leaves its bits in the angle
rotator's position order, where circular bit ``i`` sits at the hyperbolic
position of equal shift and shift 0 at position 3. The four negative-index
steps take two slots each, so positions ``2j`` and ``2j + 1`` are complete
two slot pairs later than phase pair ``j``, and angle pair ``j`` leaves in
cycle ``G + 3 + j``. The tile writes each pair into the row's register in
the next cycle. For every rotator stage it picks the pair a cycle ahead,
using the token one stage earlier and the register's next value, so a pair
that arrives in the cycle before its first use is still taken. Each rotator
stage registers its operand controls decoded from the pick and the mode (and
phase stage 0 from the quadrant), so its adders start from registers.

Round trip and slot length
~~~~~~~~~~~~~~~~~~~~~~~~~~

Updates alternate between the carriers: even slots belong to carrier 0 and
odd slots to carrier 1. Two updates of one factor are therefore at least two
slots apart, and within that time each row must finish its vectoring, its
rotation and its projection. Counted from the phase input, the angle step
can start once the magnitude is held (``G >= V + 14``), and angle rotator
stage 0 can take its pair from ``G + 4``, so the rotation cell's angle input
``E + PH`` is at least ``V + 18``. Phase rotator stage 0 needs only
``E >= V + 2``. From ``E`` the row needs ``PH + AN + PR + r - 1`` cycles to
its row sum and two to the held register and the phase source:

``T(r) = 18 - PH + PH + AN + PR + r + 1 = 38 + r`` cycles, with
``AN = 16`` and ``PR = 3``,

and the two-slot spacing needs ``2C >= T(16) = 54``, so ``C >= 27``. Before
the rotators took their direction bits stage by stage, the angle input had
to wait for the whole angle step and its direction register (``G + 18``),
the round trip was ``52 + r`` and ``C`` had to be at least 34.

At short slots the round trip no longer decides. Rows 13 and 14 share the
east end tile, and a row's first entry follows the previous row's by at least
18 cycles, the z beat's path through the rotation cell and the chain. The
two rows keep the tile's rotation cell busy for 13 and 14 cycles of every
slot, so ``E14 - E13`` taken modulo ``C`` must lie between 13 and
``C - 14``. Below ``C = 32`` no step from 18 to ``C + 12`` cycles does. At
``C = 29`` that leaves 42 to 44 cycles, and row 14 waits most of a slot.
The same reasoning on the z and element lines of tiles 2, 3 and 4
lengthens the steps into rows 11, 13 and 16. At ``C = 29`` every search
with row steps of at most 26 cycles (a slot more between two rows of one
tile) ends INFEASIBLE, so the generator allows steps of up to ``C + 29``
cycles in its last round.

The tables are generated at ``C = 29``
(``python3 model/schedule.py --package --staggered --slot 29 --seconds 600 --workers 2``).
The solver's two workers share their bounds as they run, so a second run can
return another table of the same span. A repeat of this command gave the same
``E`` offsets and figures with other ``V``, ``G`` and field choices. The
interleaved mode of the solver, which is repeatable, reached only a longer
table (17 slots) in the same time. ``--check`` judges the committed tables
without a search.
At ``C = 29`` the row step averages 26.3 cycles, with steps of 35 to 42
cycles into rows 11, 13, 14 and 16. An operation spans 456 cycles (16
slots), the first weight sum reaches the result port 437 cycles after the
pass 2 issue and the norm word 454 cycles after it. The long steps set the
tile's delay lines to 24 stages for z beats and 36 for element and weight
beats (``Z_TAPS = 25``, ``LATE_TAPS = 37``), against 5 and 17 at ``C = 36``.

A slot whose carrier has no update ready carries the head request, if it can
start, or ``none``.

Factor slots and ordering
-------------------------

Each tile's two factor memories hold its band of entries for ten factor
slots, five a carrier. Each carrier takes its slots in turn, from slot
``c * SLOTS_PER_CARRIER`` after reset, so window ``w`` uses slot
``c * SLOTS_PER_CARRIER + (w mod SLOTS_PER_CARRIER)`` until the window number
wraps, and the turn goes on across the wrap. Each carrier therefore keeps four
waiting windows beside the building one. The I memory holds the I parts of
the entries and the Q memory the Q parts, in the same places.

A band of 28 entries would take 280 words for ten slots, so the bank packs
four 24-bit entries into three 32-bit words. Entry ``n`` of a slot's band
(``n = ROW_BASE[r] + k - 1`` for entry ``k`` of row ``r``) starts at bit
``24 n`` of the slot's bit string, so it lies in word ``24 n div 32`` from
byte ``(24 n mod 32) / 8`` and may run into the next word. For example, entry
1 fills bits 31:24 of word 0 and bits 15:0 of word 1. A slot takes
``SLOT_WORDS`` (21) words, and

``address = slot * SLOT_WORDS + word``

gives words 0 to 209. The tiles still drive ``slot * BAND + entry`` on
``factor_rd_addr`` and ``factor_wr_addr``, but the top leaves those ports
unread, since slot 9 would wrap past word 255.

The bank controller drives both memories of every tile from four tables of
the schedule package, each indexed by tile and by the controller's own
cycle of the slot and looked up a cycle ahead. Its issue register holds an
operation ``BROADCAST_LEAD`` (6) cycles before the tiles see the broadcast,
and it keeps the slot of the last ``BANK_HISTORY`` (16) issues with two
flags, whether the operation reads (any operation but none and the first
update of a window) and whether it writes (an update or a downdate's
rotation pass). An entry's age picks its operation from that history.

============== ===================================================================
table          entry
============== ===================================================================
``BANK_READ``  valid, age, word, and the read buffer that keeps the word (3 none)
``BANK_ALIGN`` byte offset of the tile's next entry, and where its low and high
               words are (a buffer, or 3 for the word arriving from the memory)
``BANK_PACK``  byte offset of the entry that the tile writes, and the write words
               that take its low and high bytes
``BANK_WRITE`` valid, age, word, byte mask, and the write word that goes out
============== ===================================================================

A word read leaves the controller's register a cycle after its table entry
is used, and reaches the wrapper's read data register three cycles after
that. The controller keeps it in one of ``READ_BUFFERS`` (3) buffers if a
later entry needs it. Two cycles after the tile's ``factor_rd_en``, the
controller cuts the entry out of the arriving word or its buffers into the
register that drives ``factor_rd_data``, so the tile sees the entry at the
usual offset. In the other direction, each entry that the tile writes with
``factor_wr_en`` goes into the bytes it owns of one or two of
``WRITE_WORDS`` (3) write words, and a word write sends such a word to the
wrapper with its byte mask. The wrapper registers the mask with the address
and passes it to the macro's bit mask, so a word that holds the ends of two
rows changes only the bytes of the row being written. A word is never merged
from read data.

Packing moves the accesses. The entry register costs a cycle, so a word is
read one cycle ahead of the unpacked read of the first entry that needs it,
and an entry that runs into a second new word reads the lower one a cycle
earlier still. A word is written once the row's last entry in it is packed.
A word may also be read one more cycle early, or written one cycle late, to
find a free port cycle.
``python3 model/schedule.py --check --packed`` gives the figures at ``C =
29``: no port conflict and no word read and written in one cycle, a word's
read to its write at most 42 cycles (38 unpacked) against the 58 of two
slots, and the last write of an operation at 455 cycles, before the next
operation on the slot reads from 469. The generator writes the tables, and
its check fails if three buffers or three write words are not enough, or if
an age exceeds the history. A model test runs twelve updates of two slots
through the tables register by register.

======== =============================================================
state    meaning
======== =============================================================
free     holds nothing
building its window's updates are running
waiting  the window is complete and awaits decode
======== =============================================================

Each slot keeps its full (15-bit) window number with its state. A slot
becomes building when its window's first update is issued. If it was waiting
at that moment, that window is lost and the overrun count rises. It becomes
waiting when the last update's final write is done, and free when a release
that names its window arrives.

Updates within a building window rely on the two-slot spacing and the fixed
row offsets. Every other operation on a slot (a request pass, or the first
update that reclaims the slot) waits until the last bank access of the
previous operation on that slot is done (``OP_SPAN_SLOTS`` slots after its
issue). A downdate or weight request also reserves its slot from its first
pass until its second pass is done, or until the downdate is rejected.

Requests from both ports are served one at a time in arrival order. A
request is checked at every slot end while it is at the head of the queue and
no other request is in the array. If no slot of its carrier is waiting with
its window, it is rejected and counted at once (a signature once the result
buffer is free). Otherwise its first pass is issued at the first such slot
end that carries no update and finds the slot free of earlier operations.

The reject count rises one clk cycle after the check. The check searches
every slot for the head's window late in the cycle, so the reject is
registered first and the counter adds it in the next cycle. ``REJECTS`` is
copied to the ring domain up to 2 us late in any case, so a ring read cannot
tell the extra cycle apart from the copy's own delay.

Clocks, resets and modes
------------------------

========== ============ ============================== =========================
clock      port         frequency                      serves
========== ============ ============================== =========================
clk        ``clk``      134.4 MHz (7.440 ns)           tiles, feeder, banks,
                                                       front end, SRAMs
ring_clk   ``ring_clk`` 20 MHz, asynchronous to clk    register ring node
========== ============ ============================== =========================

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-stage synchronizer in the
top. The tiles take the top's synchronized clk reset. Each reset must be
held for at least 200 ns, four ring_clk periods, so that a copy of it
reaches the other domain. The effects of each reset alone are given in the
interface specification.

The modes are ``func`` and ``shift``. In shift mode clk runs at 25 MHz with
``scan_en`` and ``test_mode`` high. Every flop is a mux-D scan flop, and clock
gates are ``sg13g2_slgcp_1`` with the test enable driven from ``scan_en`` or
``test_mode``. ``scan_en``, ``test_mode`` and the resets are never registered
and never on a chain. In test mode each reset synchronizer is bypassed.

In test mode the ring domain is clocked from clk through a clock mux
(``qrd_test_clock_mux``, an ``sg13g2_mux2_1`` with ``test_mode`` on its
select), so every flop of the block shifts in the clk domain and ring_clk is
idle. This lets the top's chains take ring flops wherever they lie, with no
lockup latch. The functional constraints hold ``test_mode`` low and also cut
the mux's clk input, because the timer's clock network does not follow case
analysis and would otherwise put both clocks on the ring flops.

There are 16 chains. Chain ``k`` enters at ``scan_in[k]`` on the west edge,
passes through the tiles from west to east on bit ``k`` of their scan ports,
and then runs through the top's own flops to ``scan_out[k]``. The flow
stitches the top's part by place after global placement: the flops are cut
into 16 bands from south to north and each band is walked from west to east.
No chain ends on a synchronizer stage other than the last, because in
functional mode that flop's output would then reach a port.

Clock gating of the top
~~~~~~~~~~~~~~~~~~~~~~~

Every register group of the top that holds its value while idle is clocked
through ``qrd_clock_gate``, an ``sg13g2_slgcp_1`` whose test enable is
``scan_en`` or ``test_mode``. The enable is the group's own load condition,
taken from registers or a few gates after them, so it is settled well before
the clock edge. Where the enable is exactly the load, the register has no hold
mux. A few groups take a wider enable that is cheaper to time. The window
buffer's beat pool is clocked while a beat is offered or held, which keeps the
position compare off the enable. The front end's square accumulator is clocked
while the result buffer is free with a request at the queue head, which covers
the late ``result_start`` clear. The bank controller's slot state is clocked at
every slot end and on a release, a downdate decision or the end of a last
update's writes, and its event counters at every slot end and downdate decision,
on a framing error and in the cycle after a reject. Each
SRAM wrapper gates its addresses, write data and bit mask with the request,
and its read data register in the cycle after a read.

The packed bank adds these groups to the bank controller. The history of
issues is clocked at every slot end. For each tile, the read address is
clocked with its read and the write address, byte mask and word select with
their write, each read buffer in the cycle its word arrives, the entry
register two cycles after the tile's read enable, and each write word when an
entry of the tile lands in it. The table entries (42 flops a tile) are
looked up in every cycle, and the read and write enables, the buffer choice
that follows each read and the delayed read enable of the tile (12 flops a
tile) are valid pipelines, so these stay ungated.

Ring-domain registers keep their load conditions behind their gates, because
the ring also works in test mode, where every gate is open. Every ring-domain
gate takes its enable from the ring domain, and the clk-side transfer
registers are gated by the synchronized toggle event.

We counted the gated flops on a synthesis of the top with the flow's
synthesis script and the tiles and SRAMs as black boxes, on the RTL of commit
892962f with the flow of 613c34d. It has 7,885 flops, and 7,487 of them
(95.0%) sit behind 146 gates. When the gates were added at commit 2ae6edb,
before the packed bank, the same synthesis had 5,497 of 5,687 flops behind 110
gates, against 2,320 of 5,301 flops behind 37 gates without them. The count of
flops rose because synthesis merges equal registers only while they share a
clock, and the five broadcast stages and the address registers of each factor
pair now have gates of their own.

The ungated groups are listed below, with their flops in the 892962f netlist.

=========================== ===== ==============================================
registers                   flops reason
=========================== ===== ==============================================
reset synchronizers         8     synchronizer stages, including the copies of
                                  each reset in the other domain
toggle synchronizers        16    synchronizer stages of the ring crossing
crossing handshake          9     acknowledges, toggles, ``in_flight``,
                                  ``send_needed``, ``carrying_release``,
                                  ``clk_copy_seen`` and the ``release_valid``
                                  pulse, single bits that follow the
                                  synchronizers
settle counters             6     count down after each reset
feeder valids               13    valid pipeline of reads, releases, elements
                                  and the broadcast
broadcast stage valids      2     valid pipeline
SRAM wrapper enables        35    macro enables, and the delayed read that
                                  enables each read data gate
slot counter                6     ``phase`` and ``slot_parity`` count every
                                  cycle
``update_ready``            2     recomputed every cycle
result timer                11    counts every cycle of a result
request sequencer           10    small, with another load condition for each
                                  register
capture valids              2     valid pipeline
bank table entries          163   looked up in every cycle
bank valids                 44    read and write enables, buffer choices and the
                                  tiles' delayed read enables, valid pipelines
read bank selects           12    delay line of the window buffer's reads
window buffer handshake     4     ``framing_error``, ``pool_count`` and
                                  ``snap_tready`` change with the stream
request port state          18    ``owned``, ``port_entry``, ``word_count``,
                                  ``port_ready`` and ``word_valid`` follow the
                                  handshake of each port
request queue order         9     ``filling``, ``entry_cancel``, the queue
                                  pointers and ``prefer_cancel``, small groups
weight handshake            2     ``weight_tvalid`` and ``weight_tlast``
ring byte pipeline          22    takes a byte in every ring_clk cycle
ring control registers      4     ``control``, ``release_pending`` and
                                  ``send_request``, under eight flops
=========================== ===== ==============================================

Clock gating
~~~~~~~~~~~~

Every register group of the tile that holds its value while idle sits behind
a ``qrd_clock_gate``, with one gate for each pipeline stage and register
bank. The gate opens in the cycle in which the group must take a new value.
Its enable is a registered valid or a few gates of decode on registers,
because the gate's latch needs the enable before the rising edge. Shift and
test mode open every gate through its test enable (``scan_en`` or
``test_mode``, both ports of the tile). No register behind a gate has a
synchronous reset, and a group whose load condition is the gate's enable has
no hold mux of its own.

Each stage of the rotators, the vectoring loop, the projection lane, norm16
and the token pipeline opens on the valid of the entry that enters it. A
rotator stage's operand controls are decoded a cycle ahead, so they load
with the stage in front of them, and the first controls of each rotator load
on a valid that arrives a cycle before its data (``phase_valid_next`` for the
phase rotator, and the rotation cell's valid 11 cycles after ``phase_valid``
for the angle rotators). For
example, stage 3 of the phase rotator loads its vector in the cycle that its
valid marks and the controls of stage 4 in the same cycle. The z and late
delay lines carry a valid bit beside them, which starts from the z-in and
late-in beat events, so a stage of a line loads only when a scheduled beat
reaches it. The held values of each row (magnitude, conversion factor,
elements, row sums, held mantissas, incoming running sums and direction
bits) have one gate a row and bank, opened by the event or direction pair
that writes them. The chain output fields, the result and norm words and the
write data open only when they are written.

In the tile's synthesis of the RTL of commit 2b818ac with the flow of
9e7f935, 14,155 of the 14,971 flops (94.5%) sit behind 237 gates, and the
logic cells fall from 161,328 to 160,393 against the same flow on the
ungated RTL. The gates take 7,310 um2.

The groups below stay on the free-running clock. The bits are those of the
RTL as Yosys reads it, before synthesis merges or removes any, so they add up
to 969 against the 816 ungated flops of the netlist.

============================================ ===== ============================================
group                                        bits  reason
============================================ ===== ============================================
chain and broadcast input registers          396   sample their ports in every cycle, because
(``in_*_q``, ``bcast_*_q``)                        a beat's cycle is known only from the
                                                   event decode, a cycle too late for an enable
event registers (``ev_*``)                   131   decoded schedule events, loaded in every
                                                   cycle, and the valids of other groups
slot cycle (``cycle_hot``, ``parity``)       30    advance in every cycle
tile position (``tile_hot``,                 109   decoded from the static ``tile_index`` strap
``position_row``, ``position_base``)               in every cycle, with no load condition
valid pipelines (``token_valid``, the line   184   valids with asynchronous reset, which open
valids, the valid pipes of the rotation            the gates
cell, rotators, vectoring cell, lane,
norm16 and norm word)
send and port controls (``*_send``,          19    one-bit controls loaded in every cycle
``factor_rd_en``, ``factor_wr_en``,
``burst_active``, ``z_west``, ``late_west``)
bank addresses (``read_start``,              32    loaded in every cycle, 8 bits each, about
``burst_address``, ``factor_rd_addr``,             the smallest group worth a gate
``factor_wr_addr``)
running sum pick (``running_prev``,          65    picked in every cycle for the next norm
``flag_prev``)                                     event, whose decode is too late in the cycle
                                                   for an enable
``out_flag``, ``accepted``                   3     too small for a gate of their own
============================================ ===== ============================================

Schedule tables
---------------

``rtl/qrd_sched_pkg.sv`` is generated by ``model/schedule.py`` and gives, for
the ``NUM_TILES`` in ``rtl/qrd_pkg.sv``:

================== ===========================================================
name               meaning
================== ===========================================================
SLOT_CYCLES        ``C``
BAND               factor words a slot in each tile
MAX_ROWS           the most rows any tile holds
SLOTS_PER_CARRIER  factor slots a carrier
SLOT_WORDS         words of a factor slot in each memory (packed)
ROW_TILE[r]        tile of row r
ROW_INDEX[r]       position of row r in its tile (0 to MAX_ROWS-1)
ROW_BASE[r]        first word of row r inside the tile's band
BCAST_CYCLE[r]     cycles from issue to the broadcast of row r's elements
RESULT_CYCLE       cycles from a pass 2 issue to ``w_1`` on the result port
NORM_CYCLE         cycles from a pass 2 issue to ``|v|^2`` on the result port
ACCEPT_CYCLE       cycles from a downdate projection issue to its decision
OP_SPAN_SLOTS      slots from issue until an operation's last bank access and
                   last held-value write are done
BCAST_SPAN_SLOTS   slots from issue until an operation's last broadcast
================== ===========================================================

Arrays over rows have ``ROWS + 1`` entries, of which entry 0 is unused.
``NORM_CYCLE`` and ``ACCEPT_CYCLE`` are one cycle that no row writes in the
row-16 tile. ``w_k`` follows ``w_1`` by ``k - 1`` cycles. The tile alone uses
the rest: the row offsets ``ROW_ROTATE``, ``ROW_ANGLE`` and ``ROW_PHASE``
(``E``, ``G``, ``V``), the delay-line taps, the buses and fields of each
hand-off, the waits, ``TILE_ROW`` and one event
table a kind of tile event (``EVENT_*``), indexed by tile and by the cycle of
the slot counted from ``SEQUENCE_LEAD`` cycles after the issue. Each event
word holds a valid bit, the age of its operation in slots and the row's
position in the tile. The bank controller alone uses ``BROADCAST_LEAD``,
``BANK_HISTORY``, ``READ_BUFFERS``, ``WRITE_WORDS`` and the ``BANK_*``
tables (Factor slots and ordering).

``python3 model/schedule.py --check`` checks the committed tables without a
search: every reservation, every held value and every dependency. The search
needs the ``ortools`` package; the check does not.

Tile ports
----------

Every tile port but ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and
``tile_index`` is registered inside the tile. All instances are identical.

========================== ===== ====== ===============================================
port                       dir   width  use
========================== ===== ====== ===============================================
``clk``                    in    1      clock, middle of the north edge
``rst_n``                  in    1      the top's synchronized clk reset
``tile_index``             in    3      position in the row, 0 at the west end
``scan_en``, ``test_mode`` in    1      test control
``scan_in``                in    16     west edge
``scan_out``               out   16     east edge, on the tracks of ``scan_in``
``factor_rd_en``           out   1      bank read (port A)
``factor_rd_addr``         out   8      ``slot * BAND + entry``, unread by the top
``factor_rd_data``         in    48     Q in 47:24, I in 23:0, format L
``factor_wr_en``           out   1      bank write (port B)
``factor_wr_addr``         out   8      as ``factor_rd_addr``
``factor_wr_data``         out   48     as read data; result words when
                                        ``factor_wr_en`` is low (Result transfer)
``broadcast_valid``        in    1      high in the first cycle of every slot
``broadcast_kind``         in    3      operation code, with ``broadcast_valid``
``broadcast_slot``         in    4      factor slot, with ``broadcast_valid``
``broadcast_first``        in    1      first update of a window
``broadcast_last``         in    1      last update of a window
``broadcast_elem_valid``   in    1      an element pair is on the lanes
``broadcast_elem0``        in    32     lane 0 element (Q 31:16, I 15:0)
``broadcast_elem1``        in    32     lane 1 element (first update's ``u0``)
========================== ===== ====== ===============================================

Each of the four chain buses (``eastward_in_``, ``eastward_out_``,
``westward_in_``, ``westward_out_``) has these fields. The ``eastward`` bus
enters on the west edge and leaves on the east edge on matching tracks, and
``westward`` does the reverse.

=============== ====== ===================================================
field           width  use
=============== ====== ===================================================
``valid``       1      a beat (entry and element) is on the bus
``conv_valid``  1      the conversion factor field is on the bus
``kind``        3      operation code of the beat or conversion factor
``slot``        4      factor slot
``row``         5      row that receives it
``flag``        1      downdate rejected so far (projection pass)
``conv``        64     gamma (format A, bits 31:0) or running norm (format N)
``entry``       64     z (format Z, I in 27:0, Q in 59:32) or w (format W, I in
                       31:0, Q in 63:32)
``elem``        32     vector element (format E, I in 15:0, Q in 31:16)
=============== ====== ===================================================

Bank timing. The tile's read-data register holds the word four cycles after
its address register held the address (``BANK_READ_LATENCY = 4``): the
wrapper registers the address, the SRAM reads it at the next edge, and the
wrapper registers the data before the tile does. A write reaches the SRAM two
cycles after the tile's write registers hold it (``BANK_WRITE_LATENCY = 2``).
The broadcast is registered in the top next to the tile and again inside the
tile. A chain beat leaves the sender's output register and is held by the
receiver's input register one cycle later.

Timing budgets
--------------

Every port delay in the constraints counts from the mean clock arrival at
the registers of its own block, so a budget does not move when a clock tree
is rebuilt. An input delay ``I`` says that the data reaches the pin ``I`` ns
after that mean edge, which leaves ``T - u - I`` inside the block for the pin
to register path (``T`` = 7.44 ns, ``u`` = 0.22 ns of setup uncertainty). An
output delay ``O`` leaves ``T - u - O`` from the mean edge to the pin.

The clock plan behind the budgets, at the slow corner:

==================================== ========================================
quantity                             plan
==================================== ========================================
tile insertion, clk pin to register  2.0 to 2.7 ns, at most 0.5 ns of skew
top root to any clk register         at most 5.9 ns
skew across the clk domain           at most 0.8 ns
top skew between tile clk pins       at most 0.3 ns (0.8 less the tile's 0.5)
port registers                       within 0.3 ns of their block's mean
==================================== ========================================

Every instance of the tile has the same budgets, so one hardened layout
serves all six positions.

Chain and scan ports
~~~~~~~~~~~~~~~~~~~~

A chain beat runs from the output register of one tile to the input
register of its neighbour, pin to pin with no wire between them. Each half is
checked in its own tile against that tile's mean edge, and each register's
own offset from the mean is inside that check. What neither tile sees is the
difference ``D`` between the two tiles' mean edges, which is the top's skew
at the tile clk pins (0.3 ns). Setup holds when
``(T - u - O) + (T - u - I) + D <= T - u``, that is when
``I + O >= T - u + D = 7.52`` ns. We give 3.9 ns each way (7.8 ns, 0.28 ns
to spare), so each tile has 3.32 ns from its mean edge to an output pin and
from an input pin to its register.

The top cannot put a buffer between abutted tiles, so hold on the chain has
to close inside the tiles. With minimum delays ``Imin`` and ``Omin`` the
tile makes sure that its output path is at least ``0.05 - Omin`` long and its
input path at least ``0.05 - Imin`` beyond the register's hold time. The
abutted path needs ``0.05 + D`` beyond the hold time, which holds when
``Imin + Omin <= 0.05 - D = -0.25`` ns. We use -0.25 ns on each side
(-0.5 ns), a margin of 0.25 ns over the top's skew, which also covers the few
picoseconds by which flat timing of a block reads worse than the block alone.
At the fast corner every chain output then leaves at least 0.30 ns after the
mean edge, and every chain input takes at least 0.30 ns to its register.

``scan_in`` and ``scan_out`` abut in the same way and get the same budgets.

Bank, broadcast and control ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The factor bank ports and the broadcast meet registers of the top (the bank
wrappers and the broadcast stage) over wires of a few hundred microns
through the routing channel and the corridor. The tile keeps 2.82 ns
(budget 4.4 ns). The top then has ``T - u - 2.82 - 0.8 = 3.6`` ns for its
clock-to-output, the wire and its repeaters, where 0.8 ns is the skew that
the plan allows between a top register and a tile register. The minimum is
0 ns, since the top can repair hold on its own side of these nets.
``tile_index`` is tied in the top and never changes. Inside the tile it
only loads the position registers (the tile's one-hot code and each
position's row and base address), so it is timed like ``rst_n``.

``rst_n`` comes from the top's clk reset synchronizer and is timed as a
synchronous input for recovery and removal at every tile register. Its
budget of 3.0 ns leaves 4.22 ns for the reset tree inside the tile, and the
top must bring the reset from its synchronizer to the tile pins in
``3.0 - 0.8 = 2.2`` ns. ``scan_en`` and ``test_mode`` take the same budget.
They are held constant in both sign-off modes, but the flow leaves them free
so that their trees and the shift paths are built and repaired.

In shift mode the clock runs at 40 ns and every port gets half the period
(20 ns) on each side, with the same minimums as in functional mode.

===================================== ========= ========= ========= ========= ========= =========
tile ports                            in min    in max    out min   out max   load      slew
===================================== ========= ========= ========= ========= ========= =========
``eastward_*``, ``westward_*``        -0.25     3.90      -0.25     3.90      110 fF
``scan_in``, ``scan_out``             -0.25     3.90      -0.25     3.90      110 fF
``factor_*``                          0.00      4.40      0.00      4.40      180 fF    1.00 ns
``broadcast_*``                       0.00      4.40                                    1.00 ns
``rst_n``, ``scan_en``, ``test_mode`` 0.00      3.00                                    1.00 ns
``tile_index``                        0.00      3.00
``clk``                                                                                 0.35 ns
===================================== ========= ========= ========= ========= ========= =========

Inputs are driven by ``sg13g2_buf_4`` and ``clk`` by ``sg13g2_buf_8`` in the
tile's own timing. The loads are those that the top presented at the slow
corner in the frozen pass. A chain output drives its neighbour's input pin,
which took up to 110 fF on 92% of the bits there. The largest, 358 fF at
``eastward_in_entry[37]``, is an input whose port buffer was placed far
from its pin, and the tile's flow has to keep such buffers at the pin. The
bank outputs took up to 180 fF of the top's wires and buffers.

The slew column is the most that the top may deliver at a tile pin at the
slow corner, and the top's flow must buffer its nets to meet it. The
broadcast and bank inputs come over millimetres of wire across the memory
strips (1.82 ns at ``broadcast_elem_valid`` of tile 4 in the frozen pass,
which the top's repair left, since it was under the kit's 2.5 ns less the
repair's 20% margin). A slew at the pin slows
the tile's first gate, so it moves the setup and hold that a path needs
inside the tile. Its own timing sees only the driving cell's slew (about
60 ps), since the driving cell overrides the transition there. The Liberty
models are written from the SDC without the driving cells. They carry setup
and hold as tables over the slew at the pin, and the budget as each input's
``max_transition``, so the top's timing takes the slew it delivers and its
sign-off holds it to the budget. The chain inputs have no budget, because
the tiles drive them from pin to pin. The clock slew sets the tile's
insertion in the models (the top's tree gave 0.31 ns at slow).

Top ports
~~~~~~~~~

The budgets of the top's stream, request, weight and ring ports are fixed by
the sign-off limits. The scan ports and ``scan_en`` and ``test_mode`` take
0 to 3.7 ns against clk, like the request ports. ``rst_n`` and ``ring_rst_n``
are asynchronous: they reach only the reset synchronizers and the reset
copies, and their wires are bounded by one clk period with no hold check.
Paths between clk and ring_clk all belong to toggle handshakes with held data,
so each is bounded by one clk period (7.44 ns, 40 ns in shift mode) with no
hold check.

Sizing
------

The first synthesis of the whole tile gave 156,909 logic cells and 11,746
flops (1.83 mm2 of logic), against the 17,000 cells planned. The rotation
cell takes about 87,000 of them, the projection lane 19,000, the vectoring
cell 11,000 and norm16 7,000. The top's own logic is about 14,700 cells by
unit synthesis, and 19,852 cells with 5,137 flops in the top's first whole
synthesis.
With that count five tiles give about 800,000 placed cells and six about
960,000, so five are nearer the planned 116,000 and ``NUM_TILES`` is 5. At
five tiles the factor bank then held four slots a carrier (three waiting
beside the building one; five since the bank is packed) and the block has 18
SRAMs. The planned 17,000 cells a tile did not hold, because rotators
that take one complex rotation a cycle at the model's widths need about
87,000 cells in the rotation cell alone. The tile's size target is
therefore its measured count: the frozen tile synthesized to 167,052 cells
(161,328 of logic and 14,873 flops), and its ceiling is twice that,
334,000. The clock-gated tile with the packed bank's slot count synthesizes
to 164,140 cells with 14,975 flops (892962f). The rotator study in ``runs/`` gives the next reduction.

The slot of 29 cycles costs flops in the delay lines. With the same synthesis
script, the tile at ``C = 36`` with whole direction words (commit 42ab1a5)
has 155,746 logic cells, 12,043 flops and 1.83 mm2 of logic, and the tile at
``C = 29`` with staggered direction bits (commit b669d13) has 160,305 cells,
14,262 flops and 1.99 mm2. The z and element lines alone hold 4,800 flops
(24 stages of 56 bits and 36 of 96 bits), 2,888 more than at ``C = 36``.
The rotators lose the direction words that they used to carry down their
stages, and the tile keeps five rows a tile instead of six. With the registered
decodes and without ABC's buffering step the tile synthesizes to 159,148
logic cells and 14,287 flops (commit a5ad934).

Floorplan
---------

Tile
~~~~

The tile outline is held at 1357.92 x 2721.60 um, the outline that the
clock-gated netlist of b935ed8 gave at 62% utilization with a height of
twice the width. Holding it keeps the top's floorplan and the tile's pins in
place while the tile's RTL changes, and the floorplan stops if a netlist
needs more than 64% of the core (c1d30ce needs 61.2%). The area counts the
tie cells that the tie repair adds after the core is sized, one for every
tied reset pin of a flop without a reset (about 104,000 um2). Before it was
held, the outline followed each netlist: 1381.44 x 2766.96 um at 46ff98d,
1367.52 x 2740.50 um for the same RTL with the synthesis of 33c7f09, and
1330.56 x 2664.90 um on the first full pass, which counted no ties. It is
wider than
the 752.88 um that the factor pair and its corridor need below it. The
eastward chain bus enters on the west edge and leaves on the east edge on the
same Metal3 tracks (1.68 um apart), and the westward bus does the reverse,
so abutted tiles meet pin to pin. ``scan_in`` and ``scan_out`` follow the
same rule. The factor, broadcast and control pins are on the south edge on
Metal2 and Metal4 (0.96 um apart) and ``clk`` is at the middle of the north
edge. Signals route on Metal2 to Metal5.

The grid has Metal1 rails, Metal4 straps 1.8 um wide and Metal5 straps
2.4 um wide, both at a 48 um pitch. The Metal5 straps are the tile's supply
pins, where the top joins them.

Top
~~~

The tile row runs along the north of the top, with the five tiles abutted in
index order and a strip of 40.32 um above them for the clock root and the
ring's port registers. A channel of 100.8 um is left at each end of the row.
There the chain buses loop back from pin to pin of the end tile (175 nets a
bus, each about 300 um long), on Metal2 and Metal4 beside the tile, because
over the tile only the TopMetal layers are free and they cannot take that
many nets. Each tile's two factor
memories sit below it, flush with its west side: the I memory (R0) under a
25.2 um routing channel, which holds wires only, then a 60.48 um bank channel,
then the Q memory mirrored (MX), so that both memories face their pins into
the bank channel. The 569 um east of each pair is a corridor for the top's
logic. Below the pairs is the logic band, and the eight window memories stand
along the south edge of the core, mirrored so that their pins face the band.

The sizes follow from the macros. The width is five tiles, the two end
channels and two core margins, ``5 x 1330.56 + 2 x 100.8 + 2 x 20.16 =
6894.72`` um with the first pass's tile. The height is the stack from north
to south:

===================================== ==========
part                                  um
===================================== ==========
north strip                           40.32
tile row                              2664.90
routing channel                       25.20
factor pair and bank channel          334.42
logic band, at least                  151.20
window memories                       118.78
core margin, on whole rows            22.68
===================================== ==========

That is 3357.50 um, or 3360.42 um on whole rows. Half the width (3447.36 um,
a whole number of rows) is more, so the outline is 6894.72 x 3447.36 um, a
ratio of 2 to 1, and the extra 86.94 um of height goes to the logic band.
With the tile of 46ff98d the same rules give 7149.12 x 3575.88 um (a tile
row of 2766.96 um in a stack of 3462.48 um on whole rows, and half the width
rounded up to whole rows), and with the 33c7f09 synthesis of that RTL
7079.52 x 3541.86 um.

Snapshot ports are on the west edge and the signature, cancel and weight
ports on the east edge, both centred on the logic band (a row longer than
the band starts at the core's south edge). The ring ports, ``rst_n``,
``ring_rst_n`` and both clocks are on the north edge with ``clk`` near its
middle. Each ``scan_in`` bit faces the same bit of the west tile's
``scan_in`` on the west edge, and ``scan_out``, ``scan_en`` and
``test_mode`` are in the middle of the south edge. Signal pins are on Metal3
(east and west) and Metal4 (north and south), 3.36 um apart, except
``scan_in``, which keeps the tile's 1.68 um tracks.

The grid is a TopMetal1 and TopMetal2 ring and mesh over Metal1 rails. The
ring lines and the straps of both layers are 4.8 um wide, with straps at a
75.6 um pitch. TopMetal2 lines wider than 5 um need 5 um of spacing where
they run side by side for more than 50 um, so we keep every TopMetal2 line
below that width and the ordinary 2 um spacing holds. Each tile is joined
from its Metal5 straps to the TopMetal1 straps above it. Each SRAM gets
Metal5 straps 2.4 um wide at a 24 um pitch across its Metal4 supply pins,
joined to TopMetal1.
