Habanera-QRD design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below came with a
worked failing case. A second set of cases (S1 to S5) was found later by
reading the plan and the requirements. The table gives the fix, or the reason
for none, and the test or run that covers it. "To come" names the stage in
which the covering run is due.

Plan review
-----------

===== ============================================== ======== ============================================= ==============================================
id    failing case                                   severity fix                                           covered by
===== ============================================== ======== ============================================= ==============================================
R1    A packet above 2.7 dB of an element's window   blocking Four negative-index steps ahead of the        Accuracy study; bench run
      energy exceeds the plain hyperbolic CORDIC's            hyperbolic sequence; acceptance needs every   ``downdate`` (10 and 30 dB accepted and
      reach (ratio 0.807) in row 1, so every strong           row's ``gamma^2`` above a floor of 2^-10      matched, one past the floor rejected with the
      downdate was rejected.                                  (specification, Downdate acceptance).         factor unchanged).
R2    The last update of a window waited for the     serious  The last update starts without waiting and    Bench run ``boundary``.
      next window's snapshot, and the first update            forms no projection; the first update takes
      used a projection through the old factor.               ``a = 8 u0`` from the broadcast.
R3    A request checked the slot state only, so an   serious  Slots keep their full window number and a     Bench run ``overwrite``.
      overwrite raced a request's second pass and a           request must name it; requests and the
      late cancel downdated the next window.                  reclaiming update wait for the previous
                                                              operation's last access.
R4    Registered ``scan_en``, ``test_mode`` and      serious  They are buffered nets, never registered or   Shift flush of the top's 16 chains on its
      resets break scan shift.                                on a chain; test mode bypasses the reset      placed netlist, with the tiles passed through
                                                              synchronizers and clocks the ring domain      (``scripts/flush_chains.sh``); the ring
                                                              from clk.                                     domain on clk in bench run ``reset_ring``
                                                                                                            (test mode). To come: the tile's chains and
                                                                                                            signoff crossings in shift.
R5    A reset of one domain alone fired or replayed  serious  The receiver ignores its synchronizer after   Bench runs ``reset_clk``, ``reset_ring`` and
      the toggle handshake.                                   its own reset and while the sender's reset    ``reset_both``.
                                                              copy is asserted; releases are register bits
                                                              that the clk side clears.
R6    Serializing whole operations let one update    serious  Updates of a building window rely on the two- Schedule reservation and dependency check
      run every 215 cycles and overran the window             slot spacing and fixed row offsets; only      (model/schedule.py); the workload's
      buffer.                                                 requests and the reclaim wait.                ``cycles_per_update``.
R7    Four slots a carrier keep only three waiting   serious  Five slots a carrier. At five tiles the bank  Bench run ``boundary`` (carrier 0: four
      windows.                                                packs four entries into three words (21 words windows waiting, a fifth building, requests to
                                                              a slot, 210 for ten), so five fit there too.  each). Carrier 1 holds four waiting windows
                                                                                                            (slots 6 to 9) beside a building one in run
                                                                                                            ``ring``, which requests only two of them. The
                                                                                                            top unit testbench builds, requests and
                                                                                                            overwrites carrier 1's five slots (phase
                                                                                                            ``slots``).
R8    Request vectors held in the tiles for up to    serious  Vector elements travel with the hand-offs,    Schedule check; bench run ``workload`` and
      nine slots would cost up to 31% of a tile.              and the broadcast supplies each row's own     back-to-back requests in ``boundary``.
                                                              element at a fixed offset.
R9    TopMetal1 over the I memory cannot carry a     blocking The tile is widened so that a 50 um corridor  To come at top global routing: no overflow in
      tile's bank and broadcast nets.                         of top rows beside the factor pair carries    the corridors; the floorplan check holds
                                                              them on Metal2 and Metal4.                    keep-outs and pin sides.
R10   Ring wires cannot cross the tile row on        blocking Ring wires and the clock trunk run north to   To come at top routing (signoff routing, no
      TopMetal2, which runs east to west.                     south on TopMetal1 between straps.            shorts).
R11   Two cascaded CORDIC rotations do not fit the   serious  Changed: see below.                           Placed slow-corner timing of the tile (runs/).
      24-cycle round trip with carry-propagate
      adders.
R12   The tile's datapaths are 1.9 to 2.6 times      serious  The vectoring cell is a pipelined loop about  First synthesis cell count and the NUM_TILES
      the 17,000-cell estimate.                               a quarter of its unrolled length; NUM_TILES   decision (runs/).
                                                              follows the measured count.
R13   At five tiles the top cannot be about 2:1.     minor    Listed as a miss if five tiles are chosen.    Floorplan figures in runs/ and the README.
R14   One update per C holds only with both          minor    C is the two-carrier rate and 2C the          Bench runs ``workload`` and ``single_carrier``.
      carriers queued.                                        single-carrier rate.
R15   The norm beat was ``s^H P s``, not the         minor    The result carries both ``|v|^2`` and         Model test (L = diag(2, 1), s = (1, 1) gives 5
      weights' squared norm.                                  ``|w|^2``.                                    and 17); the bench compares both beats.
===== ============================================== ======== ============================================= ==============================================

R11 was fixed differently from the plan. The plan put the rotators in
carry-save form. The micro-rotations truncate their shifted operands, and a
truncated shift of a carry-save pair is not the truncated shift of its value,
so a carry-save rotator cannot be bit-exact with a model that truncates the
value. The rotators therefore use carry-propagate adders, about four
micro-rotations a stage, and the round trip is checked by the schedule
generator and the placed timing of the tile.

Second reading
--------------

===== ============================================== ======== ============================================= ==============================================
id    failing case                                   severity fix                                           covered by
===== ============================================== ======== ============================================= ==============================================
S1    Finished weight sums leaving through tile 0's  serious  The sums leave on the factor write port of    Schedule check of the write port; bench run
      west loop-back collide with that tile's own             the row-16 tile in cycles that the second     ``workload`` (results at full load).
      hand-offs (31 beats in a 24-cycle slot).                pass leaves free.
S2    A slot reclaimed between the two passes of a   serious  A request reserves its slot from its first    Bench run ``overwrite``.
      request mixes two windows' factors.                     pass until its second pass is done or the
                                                              downdate is rejected.
S3    A late release frees the next window that      serious  Each release names its window; the clk side   Bench run ``ring``.
      reclaimed the slot.                                     applies it only to a waiting slot with that
                                                              window and clears it in every case.
S4    A control write made while clk is in reset is  serious  Ring-to-clk transfers are held while the      Bench runs ``reset_clk`` and ``reset_both``.
      lost, and the ring reads back a value that              synchronized clk reset is asserted, and the
      the clk domain never took.                              control registers are sent again after it.
S5    The sender's reset and its toggle pass through serious  The toggle's synchronizer is two stages       Structure of the crossing (two more stages on
      separate synchronizers, so the toggle can be            longer than the reset copy's, both            the toggle); RTL simulation cannot show the
      seen one cycle before the reset.                        directions, with a longer ignore period.      metastable case.
===== ============================================== ======== ============================================= ==============================================

Revision after the first full pass
----------------------------------

The revision (sizes, clock gating and the packed factor bank at five
tiles) was reviewed in the same way. Its packed bank stores four 24-bit
entries in three 32-bit words, 21 words a factor slot and ten slots in 210
words, which gives each carrier one building and four waiting windows.

===== ============================================== ======== ============================================= ==============================================
id    failing case                                   severity fix                                           covered by
===== ============================================== ======== ============================================= ==============================================
V1    A packed word holds the ends of two rows that  serious  The bank controller writes only the bytes     Bench runs ``workload`` and ``downdate`` (and
      are written in different cycles (tile 0 word 1          that a row owns, with the macro's bit mask,   the other ten) pass bit-exactly on the packed
      holds rows 2 and 4). Rewriting the whole word           and never merges from read data.              bank. ``python3 model/schedule.py --check
      from the copy read for one row puts back the                                                          --packed`` checks that every write covers its
      other row's bits from before the update.                                                              own row's bits once an operation and no other
                                                                                                            row's; case ``packed_merged_write`` is
                                                                                                            rejected (16 merged writes, 13 of which return
                                                                                                            an old entry). Model tests replay twelve
                                                                                                            updates through the packed words and through
                                                                                                            the generated bank tables, and a damaged table
                                                                                                            (``bank_tables_damaged``) fails the replay.
V2    Ten slots of 28 entries need 280 addresses, so serious  The bank controller addresses ``slot * 21 +   Top unit testbench, phase ``slots``: carrier 1
      ``slot * 28 + entry`` on the tile's 8-bit               word`` from its own tables and ignores the    fills slots 5 to 9 beside carrier 0's window
      address wraps slot 9 onto slot 0.                       tile's address.                               in slot 0, both are requested, carrier 1 then
                                                                                                            overwrites all five, and the stand-in tiles
                                                                                                            compare every entry read with the last one
                                                                                                            written. A copy with the stride of 28
                                                                                                            (``top_unit_slot_stride``) fails it. No bench
                                                                                                            run requests carrier 1's highest slot: the
                                                                                                            bench cannot choose a slot, and its twelve
                                                                                                            runs are the most that sign-off takes.
V3    A row that starts inside a word needs two      serious  The schedule check models every SRAM word at  ``--check --packed`` on the tables at ``C =
      reads before the tile's read cycle, and a row           the ports, with each port's reservations,     29``: no conflict, a word's read to its write
      that ends inside a word writes it a cycle               each word's reads and writes in one cycle and 42 cycles (38 unpacked) against the 58 of two
      late, so the round trip at the SRAM ports               the row loop through the bank. The controller slots, and the row loop through the vectoring
      grows and the port reservations change. A               may move a word read one cycle earlier and a  cell 54. With every access at its fixed cycle
      check of the row loop alone misses it.                  word write one cycle later.                   it finds 4 conflicts on port A and 2 on port
                                                                                                            B. Case ``packed_same_cycle`` is rejected. The
                                                                                                            generated controller follows these cycles, and
                                                                                                            the bench runs pass on it.
V4    A weight output register clocked at the tile   not a    Port budgets are judged against the domain's  Top port budgets at sign-off. The whole top
      arrival (2.5 to 3.2 ns) misses the 3.7 ns      fault    mean clock arrival. The top's port registers  run on the frozen RTL passed ``sdc``; its
      output budget.                                          can take an early branch if closure needs     slack check is open at -0.672 ns on 87
                                                              it.                                           endpoints, whose named groups are all inside
                                                                                                            the top, with 11 not itemized (frozen-pass
                                                                                                            record). Port paths are not yet shown to
                                                                                                            meet their budgets.
V5    62% of the fixed outline is exactly the        minor    Utilization is counted at the floorplan from  Met on the gated tile: b935ed8 took 62.0% at
      synthesized area of the ungated tile, so the            synthesized cells, and the outline leaves     the floorplan and 67.2% placed (p15). The
      gated, placed and repaired tile sits above              about 1.4% for the clock gates. If the gated  outline is now held at p15's, and a netlist
      62%.                                                    netlist needs more, the outline is derived    over 64% of its core stops the floorplan
                                                              again from it.                                (c1d30ce: 61.2%).
===== ============================================== ======== ============================================= ==============================================
