Top rtl register pairing
========================

Sign-off's ``rtl`` check failed on t14 in the top's whole run (checkout of
f8b5a24, t9's synthesized top of b935ed8, whose top RTL equals c1d30ce's)::

    FAIL  rtl  5 of 6 items passed
          fail registers: 1063 of 8766 registers' next states differ from the RTL:
               u_bank_controller.busy[0], ... and 1058 more
          note: 512 registers of the RTL have no partner:
               u_bank_controller.g_bank[4].buffer[41], ... and 507 more
          note: 3 registers of the final netlist have no partner:
               u_bank_controller.request_state[2], u_front_end.result_state[2],
               u_front_end.result_state[3]

``equiv`` (final netlist against the synthesized one) passed on the same
netlist, so the difference lies between the RTL and synthesis.

Cause
-----

The three netlist registers without a partner pointed at state machines.
A Yosys run of the top's RTL up to ``wreduce`` (the flow's own reading,
then ``synth -flatten -run :wreduce``, the tile as a black box) reports::

    Found FSM state register qrd_top.u_front_end.result_state.
    Found FSM state register qrd_top.u_bank_controller.request_state.
    Recoding FSM `$fsm$\u_front_end.result_state$6199' ... using `auto' encoding:
      mapping auto encoding to `one-hot` for this FSM.
    Recoding FSM `$fsm$\u_bank_controller.request_state$6204' ... using `auto' encoding:
      mapping auto encoding to `one-hot` for this FSM.

The flow's ``synth`` ran Yosys's FSM pass, which recoded both 2-bit state
registers one-hot (t14's netlist: ``request_state[0..2]`` and
``result_state[0..3]``, bit 0 reset to one). The check pairs registers by
name and compares their next states, so both state registers and every
register whose next state reads them (the bank controller's ``busy``
counters, ``issue_slot`` and ``issue_kind``, the front end's weight and
norm registers) differ. The same run on the tile's RTL finds no state
machine (``fsm_detect`` marks none), so the tile's netlist does not
depend on the pass, which agrees with the tile's ``rtl`` check passing.

The 512 RTL registers without a partner are a separate, harmless note:
read buffers 1 and 2 of banks 1 to 4 (``g_bank[N].g_buffer[1..2].word``,
128 bits a bank). The schedule tables of those banks keep words only in
buffer 0 (the netlist holds one bit of each ``keep`` stage there), so the
clock gates of buffers 1 and 2 never open and synthesis removes their
registers.

Fix and trial
-------------

``flow/common/synth.tcl`` now runs ``synth`` with ``-nofsm``. The top
synthesized with it (p17's tile netlist as the black box) keeps
``request_state[1:0]`` and ``result_state[1:0]`` as in the RTL, with
32,609 cells against t14's 32,596. Its floorplan database (the flow's
floorplan stage, with remove_buffers and the scan flop swap) was given to
sign-off as the final netlist in a scratch configuration, and ``signoff
run --only rtl -j 2`` passed all register items (184 s); the one failing
item was the pending row, under which nothing failed any more::

    FAIL  rtl  7 of 8 items passed, 184 s
          fail pending/*: nothing fails under the pending row qrd_top:rtl: remove the row
          note: not a full proof: 32 of 32738 compare points rest on 20000 random cycles
                (u_bank_controller.g_bank[1].g_pending[2].word[16], ... and 29 more)

t14 keeps the recoded netlist, so its ``rtl`` check stays open
(signoff/pending) until the top is built again from the changed script.
No routed top has been built with ``-nofsm`` yet: the trial shows the
pairing on a floorplanned netlist, not on a routed one.
