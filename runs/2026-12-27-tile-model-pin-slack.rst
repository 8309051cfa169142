Tile models against flat timing: the pin slack figures
======================================================

``make check-tile-models`` (scripts/check_hierarchy.py) compares, for each
of the 7,946 tile pins, the worst setup and hold slack that flat timing
and the tile's Liberty models give. Both sessions take the slack as
OpenSTA's ``slack_max`` and ``slack_min`` pin properties: an input at its
loads inside the tile (the model's own pin in the model view), an output
at its loads outside. On p17 with t16 the largest difference was hold at
``g_tile[0]`` ``factor_wr_data[8]`` at slow, 0.805 ns (flat 0.889, model
1.694), whose cause the own checks record left open.

Probe
-----

We ran the check's own session script (scripts/timing_session.tcl) on p17
with t16 at slow in func mode, once flat and once with the models, and
added reports through tile 0's output pins (single-threaded ``sta`` on
cores 8 and 9). For ``factor_wr_data[8]`` both views report the same worst
hold path, from the tile's ``factor_wr_data[8]`` register through a mux and
three gates into ``u_bank_controller.g_bank[0].g_pending[1].word[8]``:

====================== ============== =================
view                   pin property   worst path
====================== ============== =================
flat                   0.889          0.889
model                  1.694          1.131
====================== ============== =================

So the model's hold figure there is 0.242 ns above flat timing, not 0.805.
The model's arc is 3.480 ns at the early derate against 3.250 ns from the
tile's clock pin to the port in flat timing.

Over all 388 outputs of tile 0 that have loads, the pin property and the
worst path through the pin (``find_timing_paths -through``) differ by more
than 0.05 ns here:

====================== ========== ==========
view                   hold       setup
====================== ========== ==========
model                  166        156
flat                   175        not run
====================== ========== ==========

The property is the more optimistic one each time we looked: up to
0.56 ns in hold (``factor_wr_data[40]`` in the model view, property 1.402,
path 0.839) and about 0.1 ns in setup. On ``factor_wr_data[40]`` the
arrival at each pin agrees with the path; the required time that OpenSTA
propagates back to the mux's output (``_41964_/Y``) is 0.56 ns lower than
the one the path's endpoint gives, so the gap lies in the required times
at pins inside a path, not at endpoints.

Consequence
-----------

The check's figures rest on a property that differs from the worst path
by up to about half a nanosecond, in both views and not by the same
amount, so its counts (487, 87 and 35 pins over 0.22 ns) do not measure
the models alone, and a pass would not show the models right either. A
path search per pin gives the right figure, but the flat session took
597 s for the 388 outputs of one tile in hold alone, which makes about
seven hours a corner for every tile pin in both analyses. The check is
left as it is, it still fails, and ``check-tile-models`` in
signoff/pending names this as its cause.
