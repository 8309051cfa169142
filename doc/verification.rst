Habanera-QRD verification
=========================

The reference model (``model/``) is bit-exact with the RTL at the ports. It
turns each scenario into two files in ``tests/cases/``: the events that the
testbench plays into the block, and the results that it must see. The
testbench (``tb/qrd_tb.sv``) is written from the interface specification.
It chooses its own timing (gaps, stalls, back-pressure, reset instants)
within the rules below and checks every output bit.

Scenario files
--------------

``NAME.events.hex`` holds one 80-bit word a line, read with ``$readmemh``.
Both files start with a ``//`` comment line that names their generator
(``model/gen_vectors.py``), which ``$readmemh`` skips:

======= ========== =========================================================
code    aux        data (bits 63:0)
(79:72) (71:64)
======= ========== =========================================================
0x01    bit 0      one snapshot beat: ``snap_tdata``; aux bit 0 is
        carrier,   ``snap_tid`` and bit 1 ``snap_tlast``
        bit 1 last
0x02    bit 0 last one signature word in bits 31:0; aux bit 0 marks the
                   request's last word
0x03    bit 0 last one cancel word, as 0x02
0x04    0          one ring frame, byte 0 in bits 7:0 to byte 5 in 47:40
0x05    0          let the block run ``data`` clk cycles with no new input
0x06    0          drain: wait until every result expected so far has
                   arrived, then ``data`` more clk cycles
0x07    0          reset the clk domain (``rst_n``) alone
0x08    0          reset the ring domain (``ring_rst_n``) alone
0x09    0          reset both domains together
0x0A    0          test mode: ``test_mode`` takes the value of data bit 0
0xFF    0          end of scenario
======= ========== =========================================================

Snapshot beats, signature words and cancel words each form an ordered
stream, which the testbench offers on its own port as fast as the port takes
it, with any gaps it chooses. A ring frame is sent once all earlier events of
the scenario have been offered. Events of different streams may overlap in
time only between two drain, wait or reset events.

A wait, drain or reset event starts once every earlier snapshot beat,
request word and ring frame has been taken, and no later event is offered
before it is over, except that the next-frame case of a ring reset (Runs)
offers its frame's first byte in the reset's last cycle. The testbench may
apply a reset at any cycle after that point. A drain waits for the weight result of every earlier signature and
the returning frame of every earlier ring frame, except those of events
ahead of a reset.

``NAME.expect.hex`` holds one 80-bit word a line:

====== ========= =========================================================
code   aux       data
====== ========= =========================================================
0x01   bit 0     a weight beat: ``weight_tdata``, with aux bit 0 as
       last      ``weight_tlast``
0x02   0         a ring frame leaving on ``ring_out_*``, six bytes as in
                 the events file
0x07   0         the scenario reset here: expected weight beats and ring
                 frames before this line that have not arrived may be
                 lost, and one cut short by the reset is not compared
                 further
0xFF   0         end
====== ========= =========================================================

Weight beats are compared in order. Ring frames that leave are compared in
order against the 0x02 lines, and frames addressed past this node (hop
count above zero) are expected with the count less one.

The model follows the interface specification for the counters, the slot
registers and the single beat of a rejected signature (Register ring, Weight
results). Scenarios write only bits 1:0 of ``CONTROL`` and only bits 31, 16
and 14:0 of ``RELEASE``, and read them back as written (bit 31 of
``RELEASE`` as the pending flag).

Determinism rules
-----------------

The model absorbs every snapshot as soon as it is given. An update ``n`` of
a carrier is done once snapshot ``n+1`` has been given, or at once for
``n = 63``. A scenario may only send a request when its outcome cannot depend
on timing. A request for a window is sent after a drain that follows the
window's last snapshot, or while that window is clearly building, or long
after it was overwritten. Status registers are read only after a drain of
at least 500 cycles.

``model/gen_vectors.py`` checks the following stricter rules while it builds
each scenario. A stretch of events between two barriers (wait, drain or
reset) is called a segment.

* The window buffer can hold 64 snapshots of each carrier whose updates have
  not run, which take up to ``128 C`` cycles, and the last update needs up to
  ``40 C`` more. A drain of ``168 C`` cycles (4032 at six tiles, 4872 at
  five) after the last snapshot therefore leaves no update outstanding.
* A request is sent only in a segment that starts with no update of its
  own carrier outstanding, and only for a slot whose state and window number
  stay the same through the whole segment. The other carrier may stream
  meanwhile, because its updates never touch the request's slot. A
  signature and a cancel for the same window are never in one segment,
  because their order in the queue would depend on timing.
* A request taken by an idle block starts its first pass within 200 cycles.
  The ``overwrite`` run relies on this when its reclaiming snapshots follow a
  request after a wait of 200 cycles.
* A ring write that changes ``CONTROL`` or ``RELEASE`` is preceded in its
  segment by ring frames only, and is followed by a wait or drain of at
  least 300 cycles (2 us) or by a reset before other traffic. ``RELEASE`` is
  read only after that wait or a ring reset, and status registers only after
  a drain of at least 500 cycles with no update outstanding.
* A reset falls between whole snapshots and requests. A ring reset never
  meets a release in flight that would free a slot, since the release may or
  may not reach the clk domain first.
* Test mode is switched only with no update outstanding and no ring write
  on its way to the clk domain. In test mode a scenario sends ring frames to
  ``ID``, ``CONTROL`` and unused addresses, and resets. It sends no
  snapshot, request, release or status read, because test mode also opens
  every clock gate and the specification defines the clk domain's function
  only with ``test_mode`` low.

Runs
----

========================= ================================================
run (``+test=``)          what it covers
========================= ================================================
workload                  both carriers streaming three windows each,
                          signatures and cancels queued among them; a
                          packet cancel accepted, then repeated and
                          rejected at the floor, then the next packet's
                          cancel accepted; prints ``FIGURE
                          cycles_per_update`` and ``FIGURE tiles``; gives
                          the activity for power
``single_carrier``        one carrier alone, one update every ``2C``;
                          two signatures picked for the rounding of
                          weights at exponents 7 and 9, and three for
                          ties in the norm word at exponents 3, 4 and 5
boundary                  a burst ending on a window boundary, requests for
                          that window, then resume; four windows waiting
                          while a fifth builds, with requests to each
overwrite                 a request meeting the overwrite of its slot, a
                          late cancel for an overwritten window, requests
                          for building and released windows
downdate                  strong-packet cancels (10 and 30 dB) accepted
                          and matched; one past the floor rejected with the
                          factor unchanged; cancels just below and just
                          above the floor, then signatures at norm16's top
                          exponent and two picked for ties in the rounding
                          of weights at exponents 9 to 12; cancels and a
                          signature served between the other carrier's
                          updates
backpressure              random ``weight_tready``
``reset_clk``             ``rst_n`` alone in mid-traffic with ``clk`` held
                          low through it, cutting a snapshot and two
                          requests on their ports, and a snapshot, a
                          signature and a cancel offered in the first cycle
                          after it ends
``reset_ring``            ``ring_rst_n`` alone in mid-traffic and during
                          ring transfers, and a frame right after it ends;
                          twelve ring resets that end on random bytes, a
                          header or a write at their last edge, or with a
                          frame at the first edge after them; then test
                          mode, with ring frames on clk, a reset of each
                          kind and the same twelve ring resets
``reset_both``            both resets at minimum length, alone and together,
                          at each cycle of a transfer between the clocks,
                          and a power-on reset at minimum length from the
                          random start state
ring                      register access, CONTROL and RELEASE, a release
                          of a reclaimed window, framing errors; clk at
                          14.3 ns
========================= ================================================

``reset_both`` repeats each kind of reset 14 times, each right after a
ring write to ``CONTROL`` or ``RELEASE``, so that the testbench can apply it
at a different cycle of that transfer every time. ``reset_ring`` resets the
ring domain after a ``CONTROL`` write that turns requests off, and its next
signatures complete only if the reset value reaches the clk domain. ``ring``
also sends frames with a hop count above zero, a frame with ``done`` set,
reads and writes of unused addresses, a write to ``ID`` and two snapshots
with framing errors. The first has ``snap_tlast`` high on beat 3. The second
has it low on beat 7 and comes in the middle of carrier 1's stream, so that
a dropped snapshot that still counted as written would shift every later
update of that carrier.

The ``ring`` run keeps ``ring_clk`` at 50 ns but slows ``clk`` to 14.3 ns
(``+period_ns=14.3``). At 7.44 ns the clk half of a status handshake fits
in one ``ring_clk`` cycle and a round trip takes five. At 14.3 ns it takes
six, so the crossings are also seen at a second clock ratio. Its status
reads still come after drains of at least 500 cycles.

``reset_ring`` ends in test mode. The testbench first holds ``ring_clk`` low
and then raises ``test_mode`` at a falling edge of clk, so the ring domain's
clock mux changes over between two low inputs and the block keeps its
state. The ring driver and monitor then run on clk. The run reads ``ID``,
passes a frame on to the next node, and writes and reads back ``CONTROL``
before each of three resets in test mode: the ring domain, both domains,
then the clk domain. ``CONTROL`` must then read as its reset value (0x3)
after the first two and as written after the third. Eleven more ring
resets follow (see below). As in functional mode, no byte offered during a
ring reset may come out, and the readies must be low during a clk reset.
``test_mode`` then falls at a falling clk edge, ``ring_clk`` starts again
from low, and a reset of both domains and two reads end the run. A ring
domain that did not take clk in test mode would return no frame, and the
run would stop at the watchdog.

A ring reset alone outside ``reset_both`` is released 0.15, 0.45 or 0.85 of
a period after a rising edge of the ring domain's clock (``clk`` in test
mode), so early, middle or late in the cycle, and the testbench gives the
edges around the release one of four cases:

=========== ================================================ ==============================
case        ``ring_in`` around the release                   check
=========== ================================================ ==============================
random      random bytes up to the last edge before the      no byte comes out
            release
header      idle for three cycles, then 0x80 (a write with   the byte never comes out
            hop count 0) alone at the last edge
write       0x80 at the last edge and 0x04, 0x00, 0x00,      no byte of the frame comes
            0x00, 0x00 at the next five, a write of 0 to     out, and ``CONTROL`` then
            ``CONTROL`` that starts in the reset             reads 0x3
next frame  idle at the last edge, then the next frame of    the frame is acted on
            the scenario from the first edge after the
            release
=========== ================================================ ==============================

The ``n``-th such reset of a mode (from 0) takes case ``n mod 4`` in the
order of the table and point ``n mod 3`` in the order above, so twelve
resets in a mode take every pair once.
``reset_ring`` has twelve in each mode, nine of them at the end of the
functional part and eleven after the three resets in test mode. Each of
these twenty is followed by a read of ``CONTROL``, a write and a read back.
The testbench fails the run if a case does not reach the port as planned.
In test mode the reset synchronizer passes ``ring_rst_n`` straight through,
so the node leaves reset at the first edge after the release. The header
and write cases there check that a byte taken at the last edge of the
reset is still dropped with its frame, and the next-frame case that a byte
taken one edge later is not. In functional mode the node is held in reset
for two more edges, and the next-frame case checks that a frame arriving
in that time is acted on.

The three cancels at the end of ``workload`` test the downdate flag on
the chain. The flag travels with each row's running sum, and a row that
receives it set rejects the downdate whatever its own sum. Tile 1 sends
only row 10's sum east, so its eastward flag register still holds the flag
of the last projection pass when the next one starts. The repeated cancel
must fall below the floor by row 10, which ``model/gen_vectors.py`` checks
(it falls at row 10), and the next cancel follows it with no weight request
in between. A tile that sent that stale register on its westward bus would
then reject the last cancel, and the signature after it would differ
(``tests/cases/bench_damage/westward_flag_from_east.patch``).

The downdate run ends with two cancels that ``model/gen_vectors.py``
chooses to bracket the floor and to grow row 15 of the factor. It tries
twelve random directions in elements 1 to 15 and scales each by bisection
to the edge of the floor. For the direction it keeps, the cancel whose check
sum ends just below the floor (about 0.96 times it) must be rejected, and
the one just above (about 1.05 times) accepted. The accepted one grows row
15. Four
signatures then match row 15 with their phase turned to each axis, so that
its projection needs norm16's top exponent (16) with the other part close
to zero. Of the directions, the generator keeps the one that leaves the
most weight parts of these signatures unsaturated, and it stops with an
error if none gets to exponent 16, because the test would then lose its
purpose. Note that element 16 is left out of the cancels. Row 16 would
otherwise take most of the growth and saturate every weight and the norm
word.

After that, carrier 1 streams a window while five cancels and a signature
of carrier 0 are queued. The cancels point in random directions and are
scaled to 0.3 to 0.7 times the largest size that passes the floor, and the
generator stops with an error if one is rejected. The block serves them in
the slots that carrier 1 leaves free, so a downdate's projection and
rotation run next to circular updates (four of the five rotations in the
run with seed 5). A signature of each carrier after the settle shows both
factors. No other run has requests while updates are outstanding.

With five slots a carrier, ``boundary`` holds carrier 0's windows 0 to 3
waiting while window 4 builds in slot 4, and requests each of them (the
building one is rejected). In ``ring``, carrier 1 overwrites its window 0
and then holds windows 1 to 4 waiting in slots 6 to 9 while window 5
builds, but requests only windows 1, 2 and 5. So no bench run reads back
carrier 1's highest slot. The bench cannot choose a slot, because a slot
follows from the carrier and the window count since reset, and it already
has the twelve runs that sign-off takes. The top's unit testbench covers that
slot instead (phase ``slots`` of ``tests/unit/top/qrd_top_unit_tb.sv``).
After a clk reset carrier 1 fills all five of its slots beside carrier 0's
window 0, each of slots 9 and 0 is requested, carrier 1 then overwrites all
five, and slots 9 and 0 are requested again. Its stand-in tiles read and
write every entry at the schedule's offsets and compare each read with the
last entry written to that slot, row and entry (119,136 reads in the whole
unit run). A copy of the RTL that strides slots by 28 words
(``tests/cases/top_unit_slot_stride.patch``) fails only in this phase, with
444 errors.

Testbench
---------

``tb/qrd_tb.sv`` plays one scenario a run, named by ``+test=NAME``, from
``tests/cases/`` below the directory it runs in.

======================= ======================================================
plusarg                 use
======================= ======================================================
``+test=NAME``          scenario (default ``workload``)
``+seed=N``             gaps, back-pressure and reset instants (default 1)
``+period_ns=P``        clk period (default 7.44)
``+ring_period_ns=P``   ring_clk period, 50 or slower (default 50)
``+cases=DIR``          folder of the scenario files (default ``tests/cases``)
======================= ======================================================

Each stream is offered with random gaps drawn from the seed: mostly back to
back, a few cycles now and then, and rarely a stall of up to 230 cycles. The
snapshot stream runs back to back in ``workload`` and ``single_carrier``.
While a valid is low its data inputs carry random values. ``weight_tready``
stays high except in ``backpressure``, where it is random with a duty that
changes every few hundred cycles between 0 and 100 percent. ``ring_clk``
starts with a phase offset taken from the seed.

Every reset is held for 200 ns, or four ``ring_clk`` periods if that is
longer. Outside ``reset_both`` the hold is up to 200 ns longer, and the reset
falls a random 0 to 400 clk cycles after every earlier event has been taken
(0 to 60 cycles for a ring reset alone, so that it can cut the returning
frame or the transfer that the frame started). Before such a clk reset
outside test mode, the testbench starts a snapshot of 1 to 7 beats and a
signature and a cancel of 1 to 16 words each with random contents, and none
of them is finished, so the reset meets transfers that have begun on every
clk port.

In ``reset_both`` the resets have minimum length, and the ``n``-th reset of
each kind (from 0) is asserted ``(3n + seed) mod 40`` clk cycles after the
node took the last byte of the ring frame before it. A control transfer
starts 7 cycles after that byte, is taken by the clk domain 4 to 5 cycles
later, and its acknowledge reaches the ring domain 36 to 37 cycles after the
byte (at 7.44 ns and 50 ns, measured in ``reset_both`` with seed 1 on a
copy of the testbench that printed the crossing's internal signals). The 40
cycles (298 ns) therefore cover the whole transfer, and with 14 resets of
each kind the runs with seeds 1, 2 and 3 together put one on every cycle.
The status transfers run all the time, so the same resets land at many
points of those too. The run's last reset of both domains follows a
snapshot stream instead of a frame, so it comes later than its offset,
and the testbench prints that.

The power-on reset of ``reset_both`` also has minimum length and starts
from the random start state that Verilator gives every flop and memory
word. With seed 1 both resets are asserted together, with seed 2 ``rst_n``
comes first and ``ring_rst_n`` ten clk cycles after its release, and with
seed 3 the other way round. Each domain is judged from its own first reset.
The other runs hold both power-on resets together for 50 ns more.

The first event after a reset is offered in the first cycle after the
release, except in the next-frame case of a ring reset (Runs), where its
first byte is offered in the last cycle of the reset. While a domain is in
reset the testbench offers random transfers on its input ports: while clk
runs, each clk-side valid is high in a random half of the cycles, and
``ring_in_valid`` carries random bytes in runs of at most six. A ring byte
may arrive at any ring clock edge before the release, the last one
included, but never at the instant of the release, where the order of the
two would be a race. The first frame after the release stands apart by at
least one idle cycle.

Because ``rst_n`` is asserted asynchronously, the block must reach its reset
state without a clock edge. Outside ``reset_both`` and test mode, every other
reset of the clk domain, starting with the first, is therefore applied with
``clk`` stopped low at the falling edge where the reset starts, and ``clk``
runs again one period after the release. This is the reset of ``reset_clk``
and the last one of ``reset_ring``. An update in flight then meets the reset
with tokens at every stage of the tile's pipeline, which a running clock
would partly flush during the reset.

Weight beats and ring frames are compared bit for bit and in order. The
first difference ends the run with the beat or frame number, the expected
and the actual value. Every reset event needs its own 0x07 line. At a reset
of the clk domain the weight beats before that line that have not arrived
are dropped, and at a reset of the ring domain the ring frames. The other
stream must arrive in full. The testbench also checks:

* the AXI4-Stream rules on the weight stream: ``weight_tdata`` and
  ``weight_tlast`` stay stable and ``weight_tvalid`` stays high until the beat
  is taken,
* no port takes a transfer while the logic behind it is in reset:
  ``snap_tready``, ``sig_ready``, ``cancel_ready`` and ``weight_tvalid`` are
  low 1 ns after ``rst_n`` falls, at every rising clk edge while it is low,
  when it rises, and at the first two rising edges after that, while the
  synchronized reset is still asserted (except in test mode, which bypasses
  the synchronizer). ``ring_out_valid`` is low 1 ns after ``ring_rst_n``
  falls, at every ring clock edge while it is low, and when it rises. The
  bytes offered to ``ring_in`` during a ring reset must never come out or
  act, and the clk-side beats and words offered during a clk reset must
  never be taken. These checks hold in every run, the power-on reset
  included,
* no ready or valid output is unknown out of reset,
* every ring frame that leaves is six bytes long,
* some transfer happens at least every 40,000 clk cycles (watchdog).

In ``workload`` and ``single_carrier`` the testbench measures the interval
between snapshot acceptances (the cycles in which ``snap_tlast`` is taken).
The steady state starts at the first stall of the snapshot stream once every
carrier that streams has had 64 snapshots taken, and ends when the stream
stops offering beats. Over the longest steady stretch, cut to an even number
of intervals, ``cycles_per_update`` is the mean interval, printed with two
decimals. ``workload`` prints it with ``FIGURE tiles`` and fails if the stretch
has fewer than 150 intervals. ``single_carrier`` fails unless the mean is
``2C`` within 0.25 cycles over at least 32 intervals. Starting from an empty
buffer, the buffer of two carriers fills after about 192 snapshots, so the
``workload`` needs one segment of at least 360 snapshots, interleaved carrier
by carrier. ``single_carrier`` needs one segment of at least 120 snapshots.

Reset cases
-----------

Each reset case of the requirements is shown by these runs:

============================================= ==================================================
case                                          run and what it does
============================================= ==================================================
``rst_n`` alone in mid-traffic                ``reset_clk``: updates of both carriers in flight,
                                              ``clk`` held low, and a snapshot, signature and
                                              cancel cut on their ports
``ring_rst_n`` alone in mid-traffic           ``reset_ring``: after a ``CONTROL`` write with 80
                                              snapshots' updates in flight, and 0 to 60 cycles
                                              after a frame, cutting its return or its transfer
access in the first cycle after ``rst_n``     ``reset_clk``: a snapshot, a signature and a
                                              cancel offered in that cycle and served
access in the first cycle after               ``reset_ring`` and ``reset_both``: a frame starts
``ring_rst_n``                                in the first ``ring_clk`` cycle and is acted on
each reset at minimum length, alone           ``reset_both`` (seeds 1 to 3): 14 of each kind a
                                              run; power-on with one domain after the other
                                              (seeds 2 and 3)
both resets at minimum length, together       ``reset_both``: 14 a run, and power-on (seed 1)
minimum length from a random start state      ``reset_both`` power-on, from Verilator's random
                                              start state (seeds 1 to 3); sign-off's gate runs
                                              repeat every run from three random starts
each reset in each cycle of a transfer        ``reset_both`` seeds 1 to 3 together: every one of
between the clocks                            the 40 clk cycles from the frame's last byte to
                                              the acknowledge's return, for each kind
no port takes a transfer while the logic      every run: the port checks of the testbench, with
behind it is in reset                         random transfers offered on the input ports
                                              during every reset
a ring byte or frame at the last edge of a    ``reset_ring``: a header and a write there are
ring reset                                    dropped in both modes, at three release points
============================================= ==================================================

The bench's own port checks are seen to fail on damaged copies of the RTL.
``tests/cases/bench_damage.sh`` applies each patch in
``tests/cases/bench_damage/`` to a copy of ``rtl/``, builds the bench and
plays the runs named in the patch, and at least one of them must fail.
``ready_in_reset.patch`` gives ``snap_tready`` a reset value of 1,
``ready_before_release.patch`` puts the front end on the unsynchronized
``rst_n`` with its readies high (caught at the second rising edge after the
release), and ``ring_bytes_in_reset.patch`` lets the node pass on bytes
during a ring reset. The script takes about two minutes a patch and is not part of CI.

Coverage
--------

Over the twelve runs, ``signoff run signoff/qrd_top.toml --only coverage``
at dea7332 reaches 1694 of 1702 lines (99.5%) and 540 of 545 branches
(99.1%), against 90% for each (at b3e3e3e, 1555 of 1563 and 543 of 548).
The same five branches, in four places, are never
taken:

============================================ ==================================================
branch                                       reason
============================================ ==================================================
``qrd_angle_rotator.sv``: saturation of      Not reached. The rotated x part stays in range on
``x_out``                                    every run.
``qrd_vectoring_cell.sv``: high and low      The low one is out of reach (see below), and no
saturation of ``rounded``                    run reaches the high one.
``qrd_ring_node.sv``: ``input_position``     It needs eight or more valid bytes back to back,
held at 7                                    which the ring framing forbids, and the interface
                                             gives no outcome for them.
``qrd_window_buffer.sv``: a pool entry made  Beat 7 of a snapshot must be written while beat 6
complete by the hand-over                    waits on a blocked pair, which needs reads and the
                                             stream to meet in one cycle. No run has done so.
============================================ ==================================================

Known gaps
----------

The mutant checks of both levels (``signoff run signoff/qrd_top.toml
--only mutants``, and the tile's whole run) leave control mutants that no
test at the ports can catch. We list them with the reason, so that the same
logic is not chased again when a later draw lands on it. The proofs of
``signoff`` did not decide them within its time limit, so they count as
survivors. The tile is judged through the top's bench and plays the same
twelve runs as the top, so a tile mutant that any run catches counts as
caught. A tile mutant that changes only the tile's chain outputs can still
be unobservable at the top's ports.

============================================ ==================================================
mutant                                       why no port test catches it
============================================ ==================================================
``qrd_tile.sv``: the lane enable also true   The lane then also accumulates during the last
for the last update and the downdate         update. That row sum is never stored, each row
rotation (``kind == OP_REQUEST_PASS1``       restarts the accumulator, and every reader takes
stuck at 1, tile 2)                          the lane output in the cycle of its own token.
                                             The rotation kinds do not accumulate at all.
``qrd_tile.sv``: ``token_valid`` without     Tokens in flight at a clk reset survive it, all of
reset (tile 0)                               them with ``clk`` held, and the youngest with
                                             ``clk`` running (a 200 ns reset moves them about
                                             29 of the 37 stages along). They finish within 37
                                             cycles of the release. They only write factor
                                             entries of slots that the reset has freed, and the
                                             first update of a window writes its whole band
                                             without reading it. The first new token arrives
                                             long after (214 cycles in ``reset_clk``), because
                                             the ``CONTROL`` copy, a snapshot and a slot
                                             boundary come first.
``qrd_feeder.sv``: ``broadcast_first``       Equivalent. The issue registers change only at
loaded in every phase except the header      the end of a slot, so the value loaded in phase
phase (``broadcast_last`` shares the         3 equals that of phase 4, and the tiles use the
enable)                                      flags only with ``broadcast_valid``.
``qrd_front_end.sv``: ``weight_tvalid``      Equivalent. ``weight_tlast`` is set and cleared
stuck at 1 in the end-of-result test         together with ``weight_tvalid``, so it is never
                                             high alone.
``qrd_bank_controller.sv``:                  The front end starts squaring when the sixteenth
``capture_norm_valid`` stuck at 1            weight arrives instead of 12 cycles later with
                                             the norm word. Squaring takes 288 cycles, the
                                             norm word arrives long before it is sent, and
                                             nothing replaces it while the result is held.
                                             Every result leaves 12 cycles early with the
                                             same beats.
``qrd_ring_crossing.sv``: ``send_needed``    The ring side then resends ``CONTROL`` without
set on every cycle outside a clk reset       pause. A resend carries what the clk domain
(``!clk_copy_seen`` inverted)                already holds, and a release clears its pending
                                             bit before the next transfer starts. A write
                                             can wait one more round trip (about 300 ns),
                                             well inside the 2 us of the interface.
``qrd_vectoring_cell.sv``: angle pair 12     Stage 4 holds pass 2 of an angle step without its
sent without the stage's ``valid`` (tile 2)  valid bit only after a clk reset or at power-up,
                                             when the contents left behind keep moving. The
                                             stray writes go to direction registers that every
                                             operation rewrites before its rotator reads them.
``qrd_vectoring_cell.sv``: phase pair 1      The pair is also sent in pass 1, five cycles
sent in every pass (tile 1)                  later. The bits of pair 1 are final after pass 0,
                                             so the register gets the same value again.
``qrd_tile.sv``: angle pair 4 of every row   Row 2 holds its pair 4 for seven cycles, and
also written into row 2 (tile 0)             the other rows of tile 0 send theirs 11 or more
                                             cycles after it starts, modulo the 29-cycle
                                             slot. The offsets follow from the schedule alone,
                                             so no mix of operations moves them.
``qrd_tile.sv``: the conversion factor also  The extra write lands in ``out_entry`` only in
written to the entry field by the rows that  cycles where no z beat or running sum of that bus
send it on ``conv`` (``ROW_GAMMA_ENTRY``     is sent, because both come first in the mux. The
test stuck at 1 in ``gamma_entry_send``)     next tile reads the entry field only in the
                                             arrival cycle of a beat that the same operation
                                             sent, so the extra words are never read. The
                                             ``conv`` field and its valid do not change.
``qrd_tile.sv``: ``z_send`` without reset    ``z_send`` follows the token pipeline, which is
                                             reset, so only the first clk edge after the reset
                                             takes effect sees the old value (the first edge in
                                             reset, or with ``clk`` held the first after the
                                             release). That edge can load a z word into
                                             ``out_entry`` and raise the unread chain valid. No
                                             operation survives the reset, and the next read of
                                             the entry field is in the arrival cycle of a beat
                                             of a new operation, which rewrites the register
                                             first.
``qrd_tile.sv``: ``norm_total`` written at   Only tile 2 (rows 11 and 16) returns the norm
the pass 1 norm event of every row           word. Its row 11 norm event comes 161 cycles
(``ev_norm.row == ROWS`` stuck at 1)         before row 16's in the same pass, so pass 1 still
                                             ends with the row 16 sum. The bank controller
                                             keeps one request in the array at a time, and the
                                             next pass 1 is issued at least 16 slots after the
                                             pass 2 before it, while the norm word leaves 454
                                             cycles after that issue. The other tiles never
                                             read the register.
``qrd_tile.sv``: the westward beat           A chain beat's ``valid``, ``kind``, ``slot`` and
description (``out_valid[1]`` stuck at 1,    ``row`` are read by no logic (specification,
and ``z_send[1]`` stuck at 0 in the choice   Hand-offs), and the top wires them only to the
of ``out_kind``)                             next tile's inputs, so no port of ``qrd_top``
                                             depends on them. Only a bench at the tile's own
                                             ports could see these two.
``qrd_norm16.sv``: lower bound of the real   Equivalent. Only the search for the least exponent
part inverted in ``fits[16]``                reads ``fits[16]``, and its default is already 16.
                                             The one-hot select takes exponent 16 from
                                             ``fits[15]``.
``qrd_tile.sv``: ``position_base`` of        Equivalent. ``ROW_BASE`` is 0 for the first row
position 0 with the tile range test of       of every tile, and a tile index past the table
``tile_row`` inverted                        also gives row 0, so position 0's base is 0
                                             either way. The register feeds only
                                             ``factor_rd_addr``, which the top leaves unread.
``qrd_vectoring_cell.sv``: angle pair 5      Pass 0 writes the pair five cycles before pass 1
without its stage's valid and pass test      writes the finished bits, and after the last
(``source_valid`` stuck at 1)                read by the row's previous operation (7 cycles
                                             after it at the closest, row 13). Pass 2 and a
                                             step kept in the stage write the finished bits
                                             again. After a clk reset every operation passes
                                             stage 2 before its rotator reads the pair.
``qrd_vectoring_cell.sv``: loop stage 4      Equivalent. Every reader takes stage 4 only with
gate enable (``loop_load[4]``) stuck at 1    its valid set, and that valid is set only after
                                             an edge at which the real enable (the valid of
                                             stage 3) was high, so both copies load the same
                                             value there.
``qrd_norm16.sv``: ``valid_1`` without reset Besides the unread ``out_valid``, the register
                                             opens the clock gate of the unit's second stage.
                                             A projection in stage 1 at a clk reset can then
                                             load stage 2 once more, at the first edge in the
                                             reset or after it. Every norm event reads stage 2 two
                                             cycles after the row-sum event of its own row
                                             and operation loaded it, and no operation
                                             survives a reset. An update's norm event also
                                             adds the stale term to its running sum, but that
                                             sum only goes onto the chain, where the next tile
                                             keeps a running sum only for a projection pass.
============================================ ==================================================

At 9070359 the lane enable (in every tile), the ``token_valid`` reset (tile
0), the resend condition of the ring crossing and the angle pair 12 valid (in
every tile) were each put into a scratch copy of the RTL and passed all
twelve runs, the held-clock resets included.

The tile's whole run on the first full pass (57edff0 RTL) left seven control
survivors. At b7f7f8f each was put into a scratch copy of the present RTL
(46ff98d), in every tile, and run on all twelve runs. Five pass all twelve
and are in the table above: the conversion factor on the entry field,
``z_send`` without reset, ``norm_total`` at every row and the two westward
beat description mutants. The other two reach the ports:

* The row 16 test of ``accepted`` stuck at 0 freezes the downdate decision
  at whatever the register holds. Held as rejected, it fails ``workload``.
  Held as accepted, it used to fail ``downdate`` only, because every cancel
  of ``workload`` passed. ``workload`` now repeats a packet cancel, which
  must fail the floor, and catches it either way.
* The lower bound of the real part inverted in norm16's ``fits`` was drawn
  without its exponent. The 57edff0 RTL took only the least fitting
  exponent, so a false fit bit showed only when a projection's least
  exponent was exactly that one, and that commit's ``workload`` misses it at
  12 to 16. From 46ff98d on, the one-hot select also takes the window above
  a false fit bit, and ``workload`` catches it at every exponent from 0 to
  15. At 16 it is equivalent (table above).

The present survivors were put into scratch copies of the RTL at 3b4ac88
(RTL of 9e7f935), with the reset runs of that bench, and played on all
twelve runs (``tests/cases/bench_damage.sh`` with the patch in a scratch
folder). Where the sign-off names only a module and a signal, the trial
changed every instance.

============================================ ==================================================
change put into the copy                     result on the twelve runs
============================================ ==================================================
``token_valid`` of tile 0 without reset      every run passes
``lane_active``: pass 1 test stuck at 1      every run passes
``broadcast_first`` loaded in every phase    every run passes
but the header phase
``send_needed`` with ``clk_copy_seen``       every run passes
inverted
angle pair 12 without its stage's valid      every run passes
phase pair 1 in every pass                   every run passes
angle pair 4 also written into position 2    caught by every run
of tile 0 (row 6)
angle pair 4 also written into position 0    every run passes
of tile 0 (row 2)
``ev_result`` hit or kind bits inverted      caught by ``workload`` and at least one other run
(bits 19, 17, 16, 15), and the hit read as   each
0 in the decision word's choice
``norm_round`` mask with bit 61 set          every run passes
``ev_running_send.row`` bit 1 stuck at 0     every run passes
``tile_row``'s range test stuck at 0         every run passes
``round_up``'s ``s - 1`` with bit 0          caught by every run; one bit position at a
inverted in both uses (every copy)           time, see below
``source_valid`` stuck at 1 for every angle  every run passes
pair
``ROW_GAMMA_ENTRY`` test stuck at 1 in       every run passes
``gamma_entry_send``
``z_send`` without reset                     every run passes
``norm_total`` at every row's norm event     every run passes
============================================ ==================================================

The reasons for those that pass are in the table above, and these four are
new:

* ``ev_result`` reaches only the write data choice of the decision and norm
  words, through its ``hit`` and ``kind`` fields, and the trials show that
  every run with a request sees those. Its other fields (``op.valid``,
  ``slot``, ``first``, ``last``, ``parity``, ``pos`` and ``row``) are read by
  nothing but the unused-field reduction, so an ``ev_result`` survivor can
  only be one of them and is equivalent.
* The mask in ``norm_round`` is used only for the exponent whose select bit
  is set, and that bit is set only where ``norm_fits`` holds, which keeps
  ``norm_total`` below ``2^(44+15)``. Bits 59 to 63 are then zero, so a
  mask bit at 61 (with any exponent) changes nothing. Equivalent.
* ``ev_running_send`` feeds only the beat description (``out_kind``,
  ``out_slot``, ``out_row``), which no logic reads, like the westward beat
  description in the table above.
* ``tile_row`` is called for the positions 0 to 7 of ``position_base``, but
  the schedule's read events only name positions below ``MAX_ROWS`` (5),
  and the top ties
  ``tile_index`` to 0 to 4, so the range test never decides a value that is
  read.

``round_up`` sits in a loop over 64 bit positions, so each position has its
own copy of ``s - 1`` once Yosys unrolls it, and the survivor is one copy.
A copy at position ``i`` only matters for an exponent that brings ``s - 1``
or its inverted form to ``i``, and exponents stop at 12, so the copies of
the guard test from position 12 up and of the sticky test from position 11
up are equivalent. In the sticky test only even positions matter. A scratch
copy with the position chosen by a plusarg showed which reachable copies
the twelve runs missed: the guard test at positions 8 and 9 and the sticky
test at positions 6, 8 and 10, because they need a weight at exponent 7 to
12 with a particular pattern of low bits. ``workload`` alone also missed
positions 10 and 11 of the guard test, which ``downdate`` catches.

Two runs now end with signatures that ``model/gen_vectors.py`` picks for
their rounding, trying random candidates until the weights hold each case
away from saturation. ``single_carrier`` gets two from full-scale random
phases: a part at exponent 9 with its guard bit set, the bit above it clear
and a sticky bit set, and an exact tie at exponent 7 that rounds down to
even. The windows of that run give no weight above exponent 9 (one weight
in 80 reaches it). ``downdate`` gets two more on the factor whose row 15
the earlier cancels grew: the axis signature of row 15 with random phases
added, at sizes down to 1/32, until an exact tie at exponent 9 or a near
tie at 10 (guard and the bit below it set, rounding up), and one at 11 or
12, appear. About one weight part in 1,000 to 2,000 holds such a tie, and
the search takes a few thousand candidates. Together the two runs catch
all five positions (``round_guard_position8.patch`` and the three
``round_sticky_position*.patch`` in ``tests/cases/bench_damage/``; position
9 of the guard test was seen on the scratch copy only).

Every westward beat description mutant, the ``ev_running_send`` one
included, needs a bench at the tile's own ports: the top's bench cannot see
them, and no such bench exists. They stay listed here.

Three more survivors in the draw over all modules are out of reach as well.
The low saturation of the vectoring cell (bit 36 of ``rounded`` stuck at 1
in the compare, tile 3) would need a value below ``-2^36``, but a 41-bit
compensation sum shifted right by four never goes below ``-2^36``. Bit 21
of the held running sum inverted (``running_out`` in tile 1) flips the
held bit once at the write and again in every cycle that it is held. Rows
5, 8 and 10 read it 4, 2 and 4 cycles after the write (``ROW_RUNNING_WAIT``),
an even number of flips, so they always get the right value. The third
spoils ``pick_west`` for some rows of tile 0 (a bit of the ``ROW_IN_WEST``
lookup stuck at 0). The lane takes that flag only when the row's late tap is
zero, and ``ROW_LATE_TAP`` is 12 or more for every row, so only the empty
row 0 of an idle token uses it.

The tile's whole run on 27cc508 (``signoff run signoff/qrd_tile.toml
--only mutants``) left five survivors in the draw over all modules and four
in control logic. The tile's bench plays all five tile instances, so each
survivor was put by hand into every tile of a scratch copy of the RTL and
played on the twelve runs:

============================================ ==================================================
change put into the copy                     result on the twelve runs
============================================ ==================================================
``westward_out_flag`` driven from            survived the 27cc508 run; ``workload`` now fails
``out_flag[0]``                              at weight beat 172, after its last cancel (see
                                             Runs)
vectoring loop stage 4 gate enable           every run passes
(``loop_load[4]``) stuck at 1
angle pair 5 without its stage's valid       every run passes
and pass test (``source_valid`` stuck at 1)
``position_base`` with the tile range test   every run passes
of ``tile_row`` inverted, at every position
``lane_valid_next`` for every valid token    every run passes
============================================ ==================================================

The mask bit 61 of ``norm_round`` is equivalent (above). The other three of
the draw over all modules cannot be seen at the ports either:

* Every reader of loop stage 4 (the recirculation, the exit register, phase
  pairs 4 and 9 and angle pairs 2, 7 and 12) takes it only in a cycle where
  the stage's own valid is set. That valid rises only after an edge at which
  the real enable (the valid of stage 3) was high, and at that edge both
  copies load the same value. The extra loads change the stage only while
  nothing reads it. Equivalent.
* Without its valid and pass test, angle pair 5 is also written when loop
  stage 2 holds an angle step in passes 0 and 2, and while it keeps a
  finished one. Pass 2 and a kept step write the bits that pass 1 wrote.
  Pass 0 writes unfinished bits, held from ``G + 4``, five cycles before
  pass 1. The row's own rotator reads the pair from ``E + PH + 5``, which is
  ``G + 9`` or later, after pass 1. The row's previous operation, one slot
  earlier, reads it until ``E + PH + 4 + r``, at most 26 cycles after its
  own ``G`` (row 13, with ``E - G + r = 10``), so the last read comes 7
  cycles before the early write of the next operation. After a clk reset a
  kept step may write the row of its tag, but every operation passes stage
  2 before its rotator reads.
* ``position_base`` feeds only the tile's read address on
  ``factor_rd_addr``, which the top leaves unread, since the bank
  controller addresses the memories from its own tables. No port of
  ``qrd_top`` depends on it. A bench at the tile's own ports could compare
  ``factor_rd_addr`` with ``slot * BAND + entry``, but the sign-off bench
  does not reach inside the top. Even there the copies for position 0
  (``ROW_BASE`` is 0 for the first row of every tile) and positions 5 to 7
  (never read) would be equivalent.

Of the control survivors, the conversion factor on the entry field
(``ROW_GAMMA_ENTRY`` test stuck at 1), ``z_send`` without reset and
``out_valid[1]`` stuck at 1 are in the first table of this section with
their reasons.
The lane enable for every valid token (``lane_valid_next``) takes the
trial of the pass 1 test above further, to the last update and the downdate
rotation. In the last update the lane forms row sums that no register
keeps, because the projection registers load only for an update that is not
the window's last. A downdate rotation neither accumulates nor forms
weights, so it loads only the lane's first stage, which the next token
loads again. The sums that leave on the ``conv`` field in those cycles reach
the next tile's lane, which adds an incoming sum only in pass 2.

With the added cancel the tile's run (``signoff run signoff/qrd_tile.toml
--only mutants -j 2`` on the bench of f2b34f0) catches 26 of 30 over all
modules and 16 of 20 in control logic, and its survivors are the eight
above. The copies with the loop stage 4 enable and angle pair 5 were played
on the twelve runs of the earlier ``workload`` and again on the new one.

On c1d30ce the draw changed with the RTL, and the tile's run (``signoff
run signoff/qrd_tile.toml --only mutants -j 8``) caught 25 of 30 over all
modules, one short of the bar, and 16 of 20 in control logic. Each of its
five survivors over all modules was put into every tile of a scratch copy
of that RTL and played on the twelve runs of the bench at 1d02983
(``tests/cases/bench_damage.sh`` with the patch in a scratch folder):

============================================ ==================================================
change put into the copy                     result on the twelve runs
============================================ ==================================================
``norm_round``'s sticky test held true at    ``single_carrier`` with the norm word ties below
exponent 4                                   fails at result 7, beat 17 (``|v|^2`` 16 too
                                             large). Every other run passes
``position_base`` of position 0 with the     every run passes
tile range test of ``tile_row`` inverted
angle pair 5 without its stage's valid       every run passes
and pass test
loop stage 4 gate enable stuck at 1          every run passes
``valid_1`` of the norm unit without reset   every run passes, and ``reset_clk``,
                                             ``reset_ring`` and ``reset_both`` (seed 1) pass
                                             again from all-ones and random start states
============================================ ==================================================

The last four are in the table at the start of this section. The drawn
copy of ``position_base`` is the one for position 0, whose table holds the
first row of each tile. The reset of ``valid_1`` matters for more than
``out_valid``, since the register also opens the clock gate of the norm
unit's second stage, but the stage is always loaded again before a read.

The ``norm_round`` survivor is not the mask bit argued above. That trial
set bit 61 of the mask in the source, which is equivalent. Yosys folds the
constant mask into the AND, so the bit that sign-off inverts is a constant
0 at the input of the reduction, and inverting it makes the sticky test
true at that copy's exponent. Here it is exponent 4 (the other inputs of
the reduction are bits 2 to 0 of ``norm_total``). A sum at exponent 4
whose low five bits are ``01000`` is an exact tie that must round down to
even, and the mutant rounds it up, so the ``|v|^2`` beat comes out 16 too
large. No run had such a sum. The same folding applies to the earlier
draws that landed on this bit, so the equivalence given above holds only
for a mask bit set in the source.

``single_carrier`` now ends with three signatures whose ``|v|^2`` is an
exact tie in the norm word, at exponents 3, 4 and 5. A row whose
projection needs norm16's exponent 3 or more adds a multiple of 16 to the
sum, so the low bits come from rows with small projections.
``model/gen_vectors.py`` keeps element 0 below ``2^-7``, which puts row 1
at exponent 0 on the windows of that run, scales the other elements toward
the middle of the wanted exponent's range, and draws random phases until
the sum holds the tie (14, 39 and 34 candidates).
``tests/cases/bench_damage/norm_tie_exponent4.patch`` holds the damaged
copy. The clean run takes 8.5 s in Verilator instead of 7.3 s.

With these signatures the tile's run (``signoff run signoff/qrd_tile.toml
--only mutants -j 3`` on the RTL of c1d30ce with the bench of 3540bac)
catches 26 of 30 over all modules (86.7%, with 1 more proved equivalent),
which meets the bar, and 16 of 20 in control logic (2 more proved
equivalent). The draw is the same as before, and only the ``norm_round``
mutant changed its verdict (caught by ``single_carrier``). The check took
941 s on three cores.

Test mode also bypasses the reset synchronizers. At the ports the bypass
only makes the block ready two clk cycles sooner after a reset (at 3ea4d25,
12 cycles from the release of ``rst_n`` to ``snap_tready`` in test mode, and
14 with the bypass taken out of a scratch copy of the RTL), and no run
checks that delay against the interface specification's bound (Resets).

A check sum exactly at the floor has not been built. The downdate run
brackets the floor at about 0.96 and 1.05 times its value, so a floor
constant that moves by less than about 5% would pass.

Gate-level checks
-----------------

Three checks of our own read gate-level netlists. They are not part of
sign-off. The reset check runs in Icarus Verilog with the kit's standard
cell and SRAM models, and the scan check runs in Verilator with cell models
that Yosys writes from the kit's typical Liberty. The clock gating check
only reads the netlist. Icarus 13 does not read our RTL (it rejects the
unpacked array parameters of the packages and the struct assignment pattern
in the feeder), so the reset check runs on the synthesized netlist and the
scan check on a placed or routed one. In both simulators every cell has zero
delay: Icarus is given the cell models without their specify blocks, which
it rejects, and the Liberty models have no delays. The scripts run from the
repository root and write into ``build/checks/``.

Reset simulation
~~~~~~~~~~~~~~~~

``make check-reset`` runs ``scripts/check_reset.py`` on ``qrd_tile`` and on
``qrd_top`` (with the tile's netlist), each from its own ``synth.v``. The
simulation is four-state: every flop and every SRAM word starts unknown, as
on silicon. The clocks run from time zero (``clk`` at 7.44 ns, ``ring_clk``
at 50 ns). At 100 ns, with the design still unknown, ``rst_n`` and
``ring_rst_n`` are asserted together for 200 ns, their minimum length, and
the run goes on for 3000 clk cycles after the release. The inputs stay idle:
valids low, data and addresses zero, ``weight_tready`` high, ``scan_en``,
``test_mode`` and ``scan_in`` low, and ``tile_index`` zero for the tile
alone.

We count as control every output that a receiver may look at without a
qualifier, which by name is every ready, valid, last and enable flag:

============ ==========================================================
level        control outputs
============ ==========================================================
``qrd_top``  ``snap_tready``, ``sig_ready``, ``cancel_ready``,
             ``weight_tvalid``, ``weight_tlast``, ``ring_out_valid``
``qrd_tile`` ``factor_rd_en``, ``factor_wr_en``, ``eastward_out_valid``,
             ``eastward_out_conv_valid``, ``westward_out_valid``,
             ``westward_out_conv_valid``
============ ==========================================================

The check passes when every control output is 0 or 1 at every falling clk
edge from the release to the end of the run. Data buses, addresses, the
fields that travel with a chain beat and ``scan_out`` may stay unknown. The
script also prints when each control output first became known. So far that
has been the first falling clk edge after the reset is asserted, or earlier.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``make check-scan LEVEL=qrd_tile NETLIST=build/qrd_tile/place.v`` runs
``scripts/check_scan.py`` on a placed netlist whose chains are stitched. For
the top, ``NETLIST`` lists the top's netlist first and then the tile's
(``make check-scan LEVEL=qrd_top`` takes both from ``build/``), and the
chains are followed into each tile through its ``scan_in`` and ``scan_out``
ports. Every tile instance uses the one tile netlist.

The script first walks each chain in the netlist, from ``scan_in[k]``
through buffers, inverters, ``SCD`` pins and flop outputs, to
``scan_out[k]``, and counts its flops. Any other cell on a link, such as a
lockup latch, reads as a broken chain. The simulation then holds
``scan_en`` and ``test_mode`` high and the resets inactive, runs every clock
from one 25 MHz source, and shifts all chains at once. Each chain gets zeros
for the longest chain's length plus 16 cycles, then a single marker bit,
then enough pseudo-random bits that at least its length plus 64 bits pass
through it, different on each chain. Only one bit in eight is set, which
kept the toggling of the functional logic, and so the Icarus time, down. The
delay of the marker gives each chain's length. A chain passes when:

* its ``scan_out`` is 0 or 1 in every cycle from the marker on,
* the marker arrives, and every bit after it leaves in order after exactly
  that delay,
* the length and polarity match the flop count of the netlist walk,
* the walk ends at its own ``scan_out[k]`` with no fork or loop.

Over all chains, every flop of the design must lie on exactly one chain.

The simulation runs in Verilator. Each module that the netlist instantiates
more than once (the tile, at the top) is verilated once as a hierarchical
block, and its instances share that model. The block is compiled without
optimization, which made the routed top's whole run shorter (see the run
record of the scan and clock gating checks). Fill, decap and antenna cells are
dropped from a copy of each netlist first, since they have no function. The
clock gates ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1`` have no function in the
Liberty, so their models are ours (``tb/clock_gate_cells.v``): a latch that
is open while ``CLK`` is low and passes ``GATE | SCE``, and an AND gate. In
shift, ``SCE`` is ``scan_en | test_mode``, which holds every gate open.

Verilator has no unknown value. Every flop instead starts at a random value
(fixed seed), so a flop that the flush does not reach gives random bits at
``scan_out``. The first condition above always holds in Verilator. The
SRAMs use the kit's behavioural models. ``--simulator icarus``
runs the same bench four-state in Icarus, which is only practical on small
netlists. With zero-delay models, Icarus can also lose bits behind a clock
tree, where a flop's output changes in the same time step as a later flop's
clock. The small case, with two clock buffers, did not show it.

Clock gating
~~~~~~~~~~~~

``scripts/check_clock_gating.py LEVEL NETLIST`` reads a synthesized netlist
(``build/LEVEL/synth.v``) and counts the flops whose clock comes from the
``GCLK`` output of a clock gate, through buffers, inverters and module ports.
A gate whose ``GATE`` is tied high counts as no gate. At the top, the tile
instances and the SRAMs are left closed, so the count is the top's own
flops. At least 90% of the flops of each level must be gated.

Every ungated flop is put in a group by its register name, with the bit
index dropped and every other index shown as ``[*]`` (for example
``u_window_buffer.g_bank[*].u_sram.data_q``). Each group is printed with its
size, what its clock comes from, and its reason from
``doc/ungated_registers.csv``, where a row gives the level, a pattern of
group names (``*`` matches any text) and the reason. The check fails when
fewer than 90% of the flops are gated, and when any ungated group has no
reason. A row that matches no group is reported as a note.

Failing inputs
~~~~~~~~~~~~~~

Each check is shown to fail on a damaged input. ``make check-reset-damage``
copies the RTL into a scratch folder, removes the reset of the front end's
``result_state``, synthesizes that copy of ``qrd_top`` and runs the reset
check, which must fail. ``make check-scan-damage`` runs the scan check twice
on a copy of the netlist: once with one ``SCD`` pin of chain 0 tied low (a
cut link), and once with the ``SCD`` connections of two flops of chain 0
swapped, which shortens the chain and closes the flops between them into a
loop. ``--damage gate`` ties ``SCE`` of every clock gate low, so that gated
flops stop shifting. A damaged run passes only if the check fails for a
reason other than being unable to run.

CI (``scripts/test.sh``) runs the reset and scan scripts on small netlists in
``tests/cases/``. ``scan_small.v`` has two chains through two instances of
a block, with buffers and inverters on the links, the block's clock behind
two buffers and two of its flops behind a clock gate that only the test
enable opens. It must pass as it is and fail when cut or swapped. Each of
these runs compiles its own Verilator model, which took 10 to 30 s.
``reset_small.v`` must pass, and ``reset_small_no_reset.v``, the same
netlist with the reset of its busy flag tied off, must fail. The full checks
take minutes (see the run records of the gate-level checks), so CI does not
run them.

The clock gating check has three small cases of its own, with their design
file and reason tables beside them. ``clock_gating_small.v`` has 18 of its
20 flops gated, one through a clock buffer, and a two-flop synchronizer with
a listed reason, and it must pass. ``clock_gating_small_ungated.v`` clocks
one register straight from ``clk`` and ties one gate's enable high, and it
must fail. ``clock_gating_small.v`` must also fail against
``clock_gating_small_no_reasons.csv``, a table with no rows. They are not a
CI step yet.

Checks after layout
-------------------

Sign-off times each level on its own, with the tile as its Liberty models at
the top, and counts only the top's own registers in its clock figures. It
does not judge flat timing, the models against the layout they came from,
or the tile's utilization at the floorplan. Four checks of our own cover
those targets of the specification. They read the final netlists and SPEF
of both levels and the committed constraints of the top, and ``make
signoff`` runs them after the whole sign-off runs.

============================ ================================ ==================================
command                      what is measured                 passes when
============================ ================================ ==================================
``make check-flat-timing``   setup and hold of the top with   no negative slack in functional
                             every tile flat, slow and fast   and shift mode, every loaded
                                                              driver annotated
``make check-tile-models``   worst slack through each tile    within 0.22 ns of each other at
                             pin, top with the tile models    slow, typical and fast
                             against flat
``make check-clock-plan``    clk arrival at every register,   root to register at most 5.9 ns,
                             flat, slow corner                domain skew 0.8 ns, tile clk pins
                                                              within 0.3 ns, tile insertion 2.0
                                                              to 2.7 ns with 0.5 ns of spread
``make check-utilization``   standard-cell area over the      within one point of 62% at the
                             core, tile floorplan and placed  floorplan; placed is reported
============================ ================================ ==================================

The timing checks run ``scripts/check_hierarchy.py``, which starts one
OpenSTA session for each mode and corner. A session reads the corner's
Liberty files, links the top's netlist with the tile's, reads the top's SPEF
and the tile's SPEF once for each instance (``read_spef -path``), and then
the top's SDC with clocks propagated. Port budgets count from the mean
arrival at a level's own registers, and a flat session would take that mean
over the tiles' registers as well. Paths from and to the top's ports are
therefore left out of flat timing, which leaves every path between
registers and memories, and they stay with the top's own sign-off run.
Every driver with a load must have parasitics. Open outputs, such as the
clock tree's dummy loads and unread memory outputs, have no wires and are
only counted. So are the chain pins between abutted tiles, found as a
driver in one tile whose missing loads all sit in other tiles. Flat, such a
net is annotated inside both tiles and has nothing at the top, and with the
tiles as models it has no parasitics at all. The rule reads the netlist
only and does not confirm from the top's routing that the net has no wire.
The top's finish stage now draws a short wire over each pair of touching
pins, so its SPEF covers these nets and the rule no longer matters there.

The model check compares two sessions of the functional mode at each corner:
the top with the tile's Liberty model, and the flat one. For each tile pin
it takes the worst setup and hold slack on the far side of the pin. That is
at the model's input pin against the tile's first loads, and at the loads
outside the tile for an output. A pin that is timed in one session and not
in the other counts as a difference. The clock and supply pins are left
out. An input's loads are those of the net that bears the port's name inside
the tile, because at the east end of the row the chain's output net enters
the same tile again.

The models take their setup and hold values from tables over the slew at
the pin, measured in the tile with its derates, and the top's derates apply
to their clock-to-output arcs (the specification, Timing budgets). A model
covers the paths of both modes, since the tile's scan enables are free when
it is written. The check reads the flow's nominal SPEF of both
levels by default. With ``TOP_SPEF`` and ``TILE_SPEF`` set to the views'
SPEF (``{corner}`` in the name), it reads each corner's scaled extraction,
from which the models were written.

Clock latency is taken midway between the early and the late arrival of the
rising edge, as in the flow's clock tree reports. Tile insertion counts from
each tile's clk pin (its first load inside the tile) to that tile's
registers. Memories' clock pins are not registers here.

Utilization counts every standard cell but fill, tie cells included, over
the core less its macros. The tile's floorplan sizes the core from the cell
area before the tie cells are added, so the floorplan database reads higher
than the setting.

The other budgets of the specification need no check of our own, because
sign-off judges them. Its ``ir`` check holds each level's static drop to
1.5% (the limits of both levels), so the two together stay within 3%. Its
``drc`` check runs the kit's deck, whose recommended rules (on unless
switched off) include the TopMetal2 spacing beside wide lines (TM2.bR), and
its ``electrical`` check holds every slew to the constraints' limits, in
every mode and at every corner, a clock-path limit included should one be
set.

With ``ESTIMATED=1`` the timing checks estimate parasitics from placed
databases (``TOP_ODB``, ``TILE_ODB``, with the netlists beside them) and print
a note that they did. That is for work before extraction. Without SPEF, and
without that option, they stop.

Each check exits 0 when every item passes, 1 when one fails, and 2 when it
could not run: a missing file or tool, an unread report line, a crash or a
session over its time-out. ``tests/cases/hierarchy_small.sh`` (``make
check-small-cases``, and in CI) runs them on ``hier_small.v``, two instances
of a small block under a small top, with made-up parasitics
(``hier_small_spef.py``) and models written from them
(``hier_small_models.tcl``). Every check must pass on it and fail with exit 1
when the block's clock net carries 2 pF. ``utilization_small.tcl`` makes
floorplans at 62% and 50%, and only the first may pass.
