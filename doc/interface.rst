Habanera-QRD interface
======================

This is what a user of ``qrd_top`` sees at its ports and registers. Every
transfer is on the rising edge of ``clk`` unless it belongs to the register
ring, which is on the rising edge of ``ring_clk``. Formats (E, A, W, N, Q)
are those of the specification.

Ports
-----

======================= ===== ====== ==================================================
port                    dir   width  use
======================= ===== ====== ==================================================
``clk``                 in    1      compute clock, 134.4 MHz
``rst_n``               in    1      clk domain reset, active low, asynchronous assert
``ring_clk``            in    1      register ring clock, 20 MHz
``ring_rst_n``          in    1      ring domain reset, active low, asynchronous assert
``snap_tdata``          in    64     two snapshot elements a beat
``snap_tvalid``         in    1      AXI4-Stream valid
``snap_tready``         out   1      AXI4-Stream ready
``snap_tlast``          in    1      last beat of a snapshot
``snap_tid``            in    1      carrier (0 or 1)
``sig_data``            in    32     signature header and elements
``sig_valid``           in    1      valid
``sig_ready``           out   1      ready
``cancel_data``         in    32     cancel header and elements
``cancel_valid``        in    1      valid
``cancel_ready``        out   1      ready
``weight_tdata``        out   64     weight result beats
``weight_tvalid``       out   1      AXI4-Stream valid
``weight_tready``       in    1      AXI4-Stream ready
``weight_tlast``        out   1      last beat of a result
``ring_in_data``        in    8      register ring byte in (ring_clk)
``ring_in_valid``       in    1      ring byte valid
``ring_out_data``       out   8      register ring byte out (ring_clk)
``ring_out_valid``      out   1      ring byte valid
``scan_en``             in    1      scan shift enable
``test_mode``           in    1      test mode
``scan_in``             in    16     scan chain inputs
``scan_out``            out   16     scan chain outputs
======================= ===== ====== ==================================================

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held low.

Snapshots
---------

A snapshot is eight beats on the ``snap_`` stream. Beat ``j`` (0 to 7)
carries element ``2j`` in bits 31:0 and element ``2j+1`` in bits 63:32, each
as I in the low half and Q in the high half, format E. ``snap_tid`` of the
first beat names the carrier and must be held for the snapshot.
``snap_tlast`` is high on beat 7. A beat with ``snap_tlast`` high before beat
7, or low on beat 7, is a framing error: the snapshot is dropped, the
protocol error count rises, and the next beat starts a new snapshot.

Each carrier's snapshots are numbered from zero after reset. Snapshot ``n``
belongs to window ``n div 64`` (15 bits, wrapping) at position ``n mod 64``.
The window buffer holds one window of each carrier, so ``snap_tready`` is
low while a beat's position still holds a snapshot that the array has not
finished reading. It is also low between snapshots while ``CONTROL`` bit 0 is
clear, and during and after a clk reset (Resets). After a framing error at an
odd beat it can fall for a few cycles more, because the dropped snapshot's
last kept beat and the next beat 0 then use the same pair of buffer banks, and
a read of that pair holds both. In every other cycle it is high. At full load
with both carriers streaming the block takes one snapshot every ``C`` cycles,
where ``C`` is ``SLOT_CYCLES`` of the schedule (29 at five tiles). One
carrier alone gets one every ``2C``.

Requests
--------

A signature (on ``sig_``) or cancel (on ``cancel_``) is 17 words: a header,
then elements 0 to 15 (I in bits 15:0, Q in 31:16, format E). The header is:

======= ==========================================
bits    field
======= ==========================================
31      carrier
30:16   window number
15:0    tag, returned with the result
======= ==========================================

The two ports share one request queue of two entries. A request enters the
queue when its last word is taken, and requests are served strictly in that
order. If the last words of a signature and a cancel are taken in the same
cycle, the cancel is ahead. So a weight result reflects every cancel that
entered the queue before its signature and none after it.

A request is accepted when it reaches the head of the queue only if its
window is waiting for decode in its slot. A request for a building, released
or overwritten window, or for a window not yet reached, is rejected. A
signature's rejection returns a header beat with status 1. Every rejection
is counted (``REJECTS``). An accepted cancel whose downdate fails
the floor check is counted separately and leaves the factor unchanged.

Weight results
--------------

Each signature returns one result on the ``weight_`` stream, in request
order. An accepted request returns 19 beats, a rejected one only its header:

====== ===================================================================
beat   contents
====== ===================================================================
0      header: tag in 15:0, window in 30:16, carrier in 31, status in 39:32
       (0 accepted, 1 rejected), zero above, with ``weight_tlast`` if rejected
1-16   ``w_k`` for k = 1..16: I in 31:0, Q in 63:32, format W
17     ``|v|^2``, format N
18     ``|w|^2``, format Q, with ``weight_tlast``
====== ===================================================================

The stream follows AXI4-Stream: a beat moves when ``weight_tvalid`` and
``weight_tready`` are both high, and ``weight_tdata`` is held while it waits.
The block holds one result; the next request's second pass waits for it to
leave.

On an idle block an accepted signature's header leaves within 1,300 clk
cycles of its last word, and a rejected one's within 40. Most of that time is
spent in the array. Pass 2 follows pass 1 by ``OP_SPAN_SLOTS`` (16) slots, and
the front end then sums ``|w|^2`` for 288 cycles after the norm word.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. A frame is six bytes on
consecutive cycles with ``ring_in_valid`` high, separated by at least one
cycle with it low. Every byte leaves on ``ring_out_*`` two cycles after it
enters, so the node adds two cycles of delay, changed only as below.

====== =======================================================
byte   contents
====== =======================================================
0      bit 7 write, bit 6 done, bits 5:0 hop count
1      register address
2-5    data, least significant byte first
====== =======================================================

A frame with ``done`` low and a hop count of zero is for this node. A write
sets the register. A read replaces the data bytes with its value. Either sets
``done``. A frame with ``done`` low and a nonzero count leaves with the count
less one. A frame with ``done`` high passes unchanged. A frame cut short by
``ring_in_valid`` falling writes no register, but the bytes it has passed on
are changed as in a whole frame. Bytes that arrive while the ring domain is in
reset are dropped.

======= ========== ====== =============================================================
address name       access contents
======= ========== ====== =============================================================
0x00    ID         RO     ``0x51520000 + NUM_TILES * 256 + 1``
0x04    CONTROL    RW     bit 0 accept snapshots, bit 1 accept requests, bits 31:2 read
                          as zero; reset 0x3
0x08    RELEASE    RW     write: bit 31 set requests a release of ``{carrier (bit 16),
                          window (14:0)}``; read: the last value written, with bit 31
                          high while the release is pending
0x10    UPDATES0   RO     updates done on carrier 0 (wraps)
0x14    UPDATES1   RO     updates done on carrier 1 (wraps)
0x18    REJECTS    RO     15:0 rejected requests (signatures and cancels alike), 31:16
                          downdates rejected by the floor; each 16-bit field wraps
0x1C    ERRORS     RO     15:0 overruns, 31:16 snapshot framing errors; each 16-bit
                          field wraps
0x20+4i SLOT i     RO     slot i (0 to 9): bits 17:16 state (0 free, 1 building,
                          2 waiting), 14:0 window. A released slot reads state 0 with
                          its last window, and every slot reads zero after ``rst_n``
======= ========== ====== =============================================================

Other addresses read as zero and ignore writes. A write to ``RELEASE`` while
bit 31 reads high is ignored. The clk domain applies a release only to a
slot that is waiting with the named window, and discards it otherwise. Either
way it clears bit 31. A release therefore never frees a slot that a later
window has reclaimed.

Control registers reach the clk domain through a toggle handshake with held
data. Status registers are copied from the clk domain continuously the same
way and are at most 2 us old when read. A status read whose address byte
arrives after ``rst_n`` falls returns zero until the clk domain is out of
reset.

Resets
------

Each reset must be held for at least 200 ns (four ring_clk periods).

``rst_n`` alone returns every clk-domain register to its reset state. All
slots become free, window and snapshot numbering restarts at zero, the
request queue and result buffer empty, and every array operation in flight
is dropped. ``snap_tready``, ``sig_ready``, ``cancel_ready`` and
``weight_tvalid`` are low from the assertion. The ring registers keep their
values. After the release, the ring domain sends the current ``CONTROL`` and
any pending ``RELEASE`` again, so the clk domain works with the values that
the ring reads back. ``snap_tready``, ``sig_ready`` and ``cancel_ready`` stay
low after the release until the ``CONTROL`` that the ring sends again has
reached the clk domain, at most 7 ``ring_clk`` and 15 clk cycles (under
0.5 us at the rated clocks), so no snapshot or request is taken under an older
``CONTROL``.

``ring_rst_n`` alone returns the ring registers to their reset values
(``CONTROL`` 0x3, ``RELEASE`` 0) and drops any frame in flight. The clk domain
keeps running and takes no transfer from the ring while that reset lasts.
After it, the ring domain sends ``CONTROL`` once, so the clk domain follows
the reset values.

A transfer between the domains is never created or repeated by a reset of
either side alone. The first access after either reset is served normally:
a beat offered in the first cycle after ``rst_n`` rises is taken once
``snap_tready`` rises, and a frame that starts in the first ring_clk cycle
after ``ring_rst_n`` rises is acted on.

Where requests meet
-------------------

============================================ =================================================
case                                         outcome
============================================ =================================================
signature and cancel for one window          served in queue order; the weight reflects the
                                             cancels ahead of it
request and the overwrite of its slot        if the reclaiming first update is issued first,
                                             the request is rejected; if the request starts
                                             first, the reclaim waits until its second pass
                                             is done
request for a building window                rejected
request for a released window                rejected
release and a request for the same window    if the release reaches the clk domain before the
                                             request's first pass is issued, the slot is
                                             freed and the request is rejected; a request
                                             whose first pass was issued is served in full,
                                             and the release still frees the slot
request for an overwritten window            rejected (also counted as an overrun when the
                                             window was lost)
ring write to CONTROL during traffic         takes effect in the clk domain within 2 us;
                                             snapshots and requests already taken complete,
                                             and a snapshot or request whose first beat or
                                             word has been taken is taken whole
release of a window that was reclaimed       discarded, bit 31 clears
two releases                                 the second write is ignored while the first is
                                             pending
============================================ =================================================
