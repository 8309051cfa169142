"""Checks of the reference model (run with pytest from the repository root)."""

import json
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import accuracy  # noqa: E402
import gen_vectors  # noqa: E402
import qrd_arith as qa  # noqa: E402
import qrd_model as qm  # noqa: E402
import schedule  # noqa: E402

# Largest relative errors allowed against float64 (accuracy study, updates only)
W_BOUND = 1e-3
V_BOUND = 2e-4


def random_elements(rng, count, scale=0.5):
    values = scale * (rng.standard_normal(count) + 1j * rng.standard_normal(count)) / np.sqrt(2)
    return accuracy.quantize(values)


def absorb(rows, u):
    """One update of an existing factor with snapshot u, as the array does it."""
    elems = qm.elements_to_arrays(u)
    held = [qm.project_row(row, elems) for row in rows]
    new_rows, _ = qm.update(rows, held, None)
    return new_rows


def covariance_of(snapshots):
    u = np.array([accuracy.to_complex(s, qa.E_FRAC) for s in snapshots])
    return accuracy.DELTA * np.eye(qm.ROWS) + u.T @ u.conj()


def window_factor(snapshots):
    rows = None
    held = qm.first_projection(snapshots[0])
    for n in range(len(snapshots)):
        next_elems = qm.elements_to_arrays(snapshots[n + 1]) if n + 1 < len(snapshots) else None
        rows, held = qm.update(rows, held, next_elems, first=(n == 0))
    return rows


@pytest.fixture(scope='module')
def window():
    rng = np.random.default_rng(11)
    snapshots, packets = accuracy.make_window(rng)
    snapshots = [accuracy.quantize(u) for u in snapshots]
    return snapshots, packets, window_factor(snapshots)


# Arithmetic

def test_package_is_generated():
    path = qm.REPO / 'rtl' / 'qrd_arith_pkg.sv'
    assert path.read_text() == qa.package_text()


def test_rne_ties_to_even():
    assert [qa.rne(v, 1) for v in (1, 3, 5, -1, -3, -5)] == [0, 2, 2, 0, -2, -2]
    assert qa.rne(7, 2) == 2
    assert qa.rne(-7, 2) == -2
    assert qa.rne(6, 2) == 2
    assert qa.rne(10, 2) == 2


def test_saturation_and_wrap():
    assert qa.sat(1 << 40, 32) == (1 << 31) - 1
    assert qa.sat(-(1 << 40), 32) == -(1 << 31)
    assert qa.wrap(1 << 31, 32) == -(1 << 31)


@pytest.mark.parametrize('mode, limit', [('circular', 3e-7), ('hyperbolic', 3e-8)])
def test_compensation_gain(mode, limit):
    gain = qa.circular_gain() if mode == 'circular' else qa.hyperbolic_gain()
    value = 1 << 40
    assert abs(qa.comp(value, mode) * gain / value - 1) < limit


def test_vectoring_gives_magnitude_and_phase():
    rng = np.random.default_rng(3)
    for _ in range(200):
        a = tuple(int(v) for v in rng.integers(-(1 << 26), 1 << 26, 2))
        q, dirs, mag = qa.phase_vectoring(a)
        assert abs(mag - abs(complex(*a))) <= 4 + 3e-7 * mag

        # The same directions turn a itself onto the positive real axis
        entry = (a[0] >> 4, a[1] >> 4)
        lp = qa.phase_rotate(entry, q, dirs)
        assert lp[0] > 0
        assert abs(lp[1]) <= 2e-6 * lp[0] + 64


def test_angle_steps_follow_gamma():
    gamma = 1 << qa.A_FRAC
    for mag in (0, 1 << 20, 1 << 23, 5 << 23):
        _, updated = qa.angle_vectoring(gamma, mag, 'circular')
        assert abs(updated - np.hypot(gamma, mag)) <= 4 + 3e-7 * updated
    for mag in (1 << 20, 3 << 21, (1 << 23) - (1 << 13)):
        # The hyperbolic gain of 0.023 costs about five of the guard bits
        _, downdated = qa.angle_vectoring(gamma, mag, 'hyperbolic')
        assert abs(downdated - np.sqrt(float(gamma) ** 2 - float(mag) ** 2)) <= 32


def test_norm_words():
    assert qa.norm16((1 << 20, -(1 << 18))) == ((1 << 14, -(1 << 12)), 6, (((1 << 28) + (1 << 24)) << 12) >> 2)
    assert qa.norm20(((1 << 31) - 1, 0)) == (((1 << 19) - 1, 0), 12)
    m, e = qa.norm44(3 << 50)
    assert m << e == 3 << 50 and m < 1 << 44


# Factor operations against float64

def test_updates_match_float(window):
    snapshots, packets, rows = window
    covariance = covariance_of(snapshots)
    for _, theta, _ in packets:
        signature = accuracy.quantize(accuracy.SIGNATURE_AMPLITUDE * accuracy.steering(theta))
        errors = accuracy.weight_errors(rows, covariance, signature, accuracy.Peaks())
        assert errors['w'] < W_BOUND
        assert errors['v'] < V_BOUND


def test_r15_example():
    # L = diag(2, 1) and s = (1, 1), both scaled by one half into the formats
    rows = qm.initial_factor()
    for r, (re, im) in enumerate(rows):
        re[:] = 0
        im[:] = 0
    rows[0][0][0] = 2 << qa.L_FRAC
    rows[1][0][1] = 1 << qa.L_FRAC
    half = 1 << (qa.E_FRAC - 1)
    s = [(half, 0), (half, 0)] + [(0, 0)] * 14
    weights, v_norm, w_norm = qm.request(rows, s)
    assert v_norm == (5 << qa.N_FRAC) // 4
    assert w_norm == (17 << qa.Q_FRAC) // 4
    assert weights[0] == (2 << qa.W_FRAC, 0)
    assert weights[1] == (1 << (qa.W_FRAC - 1), 0)


def test_downdate_restores_added_snapshot(window):
    snapshots, _, rows = window
    u = random_elements(np.random.default_rng(5), qm.ROWS, scale=0.05)
    grown = absorb(rows, u)
    accepted, restored, _ = qm.downdate(grown, u)
    assert accepted
    before = accuracy.factor_matrix(rows)
    after = accuracy.factor_matrix(restored)
    p_before = before.conj().T @ before
    p_after = after.conj().T @ after
    assert np.abs(p_after - p_before).max() / np.abs(p_before).max() < 1e-3


def test_rejected_downdate_keeps_factor(window):
    snapshots, packets, rows = window
    u = random_elements(np.random.default_rng(5), qm.ROWS)
    accepted, kept, g = qm.downdate(rows, u)
    assert not accepted
    assert g < qa.DOWNDATE_FLOOR
    assert all(np.array_equal(a[0], b[0]) and np.array_equal(a[1], b[1]) for a, b in zip(rows, kept))


# Block model

def snapshot_events(model, carrier, elems):
    for j in range(8):
        data = qm.pack_element(elems[2 * j]) | (qm.pack_element(elems[2 * j + 1]) << 32)
        model.event(qm.EVENT_SNAPSHOT, carrier | ((j == 7) << 1), data)


def request_events(model, code, carrier, window, tag, elems):
    words = [qm.pack_header(carrier, window, tag)] + [qm.pack_element(e) for e in elems]
    for i, word in enumerate(words):
        model.event(code, int(i == 16), word)


def test_ring_frames():
    model = qm.QrdModel(6)
    assert model.ring(qm.ring_frame(0, 0, 0, qm.REG_ID)) == qm.ring_frame(0, 1, 0, qm.REG_ID, 0x51520601)
    assert model.ring(qm.ring_frame(0, 0, 3, qm.REG_ID)) == qm.ring_frame(0, 0, 2, qm.REG_ID)
    done = qm.ring_frame(1, 1, 5, qm.REG_CONTROL, 0)
    assert model.ring(done) == done
    assert model.control == qm.CONTROL_RESET
    model.ring(qm.ring_frame(1, 0, 0, qm.REG_CONTROL, 2))
    assert model.ring(qm.ring_frame(0, 0, 0, qm.REG_CONTROL)) == qm.ring_frame(0, 1, 0, qm.REG_CONTROL, 2)
    assert model.ring(qm.ring_frame(0, 0, 0, 0x0C)) == qm.ring_frame(0, 1, 0, 0x0C, 0)
    model.event(qm.EVENT_RESET_RING, 0, 0)
    assert model.read_register(qm.REG_CONTROL) == qm.CONTROL_RESET
    assert qm.read_num_tiles() in (5, 6)


def test_slots_requests_and_release(window):
    snapshots, packets, _ = window
    model = qm.QrdModel(6)
    for u in snapshots:
        snapshot_events(model, 0, u)
    assert model.read_register(qm.REG_SLOT0) == (qm.WAITING << 16)
    assert model.read_register(qm.REG_UPDATES0) == qm.SNAPSHOTS_PER_WINDOW

    signature = accuracy.quantize(accuracy.SIGNATURE_AMPLITUDE * accuracy.steering(packets[0][1]))
    request_events(model, qm.EVENT_SIGNATURE, 0, 0, 7, signature)
    assert len(model.expect) == 19
    assert int(model.expect[0], 16) & 0xFFFFFFFFFF == 7
    assert int(model.expect[-1][:4], 16) == 0x0101

    # Released, the window rejects requests with a header beat and counts them
    model.ring(qm.ring_frame(1, 0, 0, qm.REG_RELEASE, qm.RELEASE_PENDING))
    assert model.read_register(qm.REG_RELEASE) == 0
    request_events(model, qm.EVENT_SIGNATURE, 0, 0, 8, signature)
    request_events(model, qm.EVENT_CANCEL, 0, 0, 9, signature)
    assert model.expect[-1] == qm.word80(qm.EXPECT_WEIGHT, 1, (1 << 32) | 8)
    assert model.read_register(qm.REG_REJECTS) == 2


def test_overrun_and_stale_release(monkeypatch):
    # Slot handling only, so the rotations are skipped
    monkeypatch.setattr(qm, 'update', lambda rows, held, elems, first=False: (rows, held))
    model = qm.QrdModel(5)
    spc = model.slots_per_carrier
    zero = [(1 << 10, 0)] * 16
    for _ in range((spc + 1) * qm.SNAPSHOTS_PER_WINDOW - 62):
        model.snapshot(1, zero)
    index = model.slot_index(1, spc)
    assert model.read_register(qm.REG_SLOT0 + 4 * index) == (qm.BUILDING << 16) | spc
    assert model.read_register(qm.REG_ERRORS) == 1
    model.write_register(qm.REG_RELEASE, qm.RELEASE_PENDING | (1 << 16) | 0)
    assert model.slots[index].state == qm.BUILDING


def test_framing_error():
    model = qm.QrdModel(6)
    model.event(qm.EVENT_SNAPSHOT, 2, 0)
    model.event(qm.EVENT_SNAPSHOT, 0, 0)
    assert model.read_register(qm.REG_ERRORS) == 1 << 16
    assert model.beats == [0]


# Scenario generation

def test_scenario_rules_catch_races():
    scenario = gen_vectors.Scenario('race', 6)
    scenario.stream([(0, 0, qm.SNAPSHOTS_PER_WINDOW)])
    scenario.settle()
    scenario.signature(0, 0)
    with pytest.raises(gen_vectors.ScenarioError):
        scenario.cancel(0, 0, random_elements(np.random.default_rng(1), 16))
        scenario.drain()


def test_scenario_rules_follow_each_carrier():
    scenario = gen_vectors.Scenario('carriers', 5)
    scenario.stream([(0, 0, qm.SNAPSHOTS_PER_WINDOW)])
    scenario.settle()
    scenario.stream([(1, 0, 12)])
    scenario.wait(16)
    scenario.signature(0, 0)
    with pytest.raises(gen_vectors.ScenarioError):
        scenario.signature(1, 0)


def test_scenario_rules_in_test_mode():
    scenario = gen_vectors.Scenario('test_mode', 5)
    scenario.test_mode(True)
    scenario.read(qm.REG_ID)
    with pytest.raises(gen_vectors.ScenarioError):
        scenario.read(qm.REG_UPDATES0)
    with pytest.raises(gen_vectors.ScenarioError):
        scenario.stream([(0, 0, 1)])
    with pytest.raises(gen_vectors.ScenarioError):
        scenario.release(0, 0)


def test_cases_are_current(tmp_path):
    name = 'downdate'
    scenario = gen_vectors.build(name, qm.read_num_tiles())
    scenario.write_files(tmp_path)
    for suffix in ('events', 'expect'):
        generated = (tmp_path / f'{name}.{suffix}.hex').read_text()
        committed = (gen_vectors.CASES / f'{name}.{suffix}.hex').read_text()
        assert generated == committed
    replayed = qm.QrdModel().run_file(gen_vectors.CASES / f'{name}.events.hex')
    assert replayed == (gen_vectors.CASES / f'{name}.expect.hex').read_text().splitlines()[1:]


# Packed factor bank

def committed_schedule():
    values = schedule.read_package()
    tm = schedule.timing_from(values, staggered=True)
    return schedule.read_schedule(schedule.OUTPUT, tm, values['NUM_TILES']), tm


def replay_bank(s, tm, bank, updates=12):
    """Runs consecutive updates of one factor through the packed words and
    returns the reads that did not see the previous update's entries."""
    errors, packed = schedule.packed_check(s, tm, bank)
    base = schedule.band_bases(s)
    events = []
    for n in range(updates):
        issue = 2 * n * s.slot
        for a in packed['read_list']:
            if n > 0:
                events.append((issue + a.cycle, 0, n, a))
        for a in packed['write_list']:
            events.append((issue + a.cycle, 1, n, a))
    # Writes go first within a cycle, so that a read meets a write of its word
    events.sort(key=lambda x: (x[0], -x[1]))

    memory = {}
    copies = {}
    written_at = {}
    faults = []
    for cycle, kind, n, a in events:
        key = (a.tile, a.word)
        word = memory.setdefault(key, [None] * schedule.WORD_BITS)
        if kind == 0:
            if written_at.get(key) == cycle:
                faults.append((n, a, 'read and write in one cycle'))
            copies[(n, a.row, a.word)] = list(word)
            for k in a.entries:
                mask = schedule.entry_mask(base, a.row, k, a.word)
                if any(word[i] != (n - 1, a.row, k) for i in range(schedule.WORD_BITS) if mask >> i & 1):
                    faults.append((n, a, f'entry {k} is not the previous update\'s'))
        else:
            written_at[key] = cycle
            own = {i: k for k in a.entries for i in range(schedule.WORD_BITS)
                   if schedule.entry_mask(base, a.row, k, a.word) >> i & 1}
            copy = copies.get((n, a.row, a.word), [None] * schedule.WORD_BITS)
            for i in range(schedule.WORD_BITS):
                if a.bits >> i & 1:
                    word[i] = (n, a.row, own[i]) if i in own else copy[i]
    return errors, packed, faults


def test_packed_bank_fits_two_slots():
    s, tm = committed_schedule()
    errors, packed, faults = replay_bank(s, tm, schedule.Bank())
    assert errors == []
    assert faults == []
    assert packed['slots'] * packed['slot_words'] <= schedule.BANK_WORDS
    assert packed['loop'] <= 2 * s.slot
    assert packed['row_loop'] <= 2 * s.slot


@pytest.mark.parametrize('case, message', [
    ('packed_merged_write', 'so the old entry returns'),
    ('packed_same_cycle', 'the same port cycle'),
])
def test_packed_bank_rejects(case, message):
    path = gen_vectors.CASES / f'{case}.json'
    s, tm = committed_schedule()
    errors, _, faults = replay_bank(s, tm, schedule.load_bank(path))
    assert any(message in e for e in errors)
    assert faults
    command = [sys.executable, str(Path(schedule.__file__)), '--check', '--quiet', '--bank', str(path)]
    assert subprocess.run(command, capture_output=True).returncode == 1



# Bank controller tables

def replay_tables(s, tm, tables, updates=12):
    """Runs updates of two factor slots in turn through the tables of the
    generated package, register by register as the bank controller and the
    SRAM wrappers hold them, and returns the entries that reach a tile wrong.
    Times are controller cycles; an action listed at t happens at the edge
    that ends cycle t."""
    c = s.slot
    lead = schedule.BROADCAST_LEAD
    slots = (0, 2 * schedule.WAITING_WINDOWS + 1)
    words = tables['slot_words']
    faults = []

    def value(n, r, k):
        return (n * 4099 + r * 131 + k * 7 + 1) & 0xFFFFFF

    for tile in range(s.num_tiles):
        rows = schedule.tile_rows(s.table, tile)
        aligns, packs = {}, {}
        for n in range(2 * updates):
            for r in rows:
                for k in range(1, r + 1):
                    aligns[n * c + lead + s.e[r] + k - 3] = (n, r, k)
                    packs[n * c + lead + s.e[r] + tm.rotation + tm.write_delay + k - 1] = (n, r, k)
        port_reads, port_writes, captures, sources = {}, {}, {}, {}
        memory, macro_out, wrapper, data = {}, 0, 0, 0
        buffers = [0] * schedule.READ_BUFFERS
        pending = [0] * schedule.WRITE_WORDS
        for t in range(2 * updates * c + 20 * c):
            phase, age_zero = t % c, t // c
            entry = tables['read'][tile][phase]
            n = age_zero - (entry >> 7 & 15)
            if entry >> 11 and 0 <= n < 2 * updates:
                port_reads[t + 2] = slots[n % 2] * words + (entry >> 2 & 31)
                captures[t + 4] = entry & 3
            entry = tables['write'][tile][phase]
            n = age_zero - (entry >> 11 & 15)
            if entry >> 15 and 0 <= n < 2 * updates:
                sources[t + 1] = entry & 3
                port_writes[t + 2] = (slots[n % 2] * words + (entry >> 6 & 31), entry >> 2 & 15)

            # Edge at the end of cycle t, from the values held during t
            if t in aligns:
                n, r, k = aligns.pop(t)
                align = tables['align'][tile][phase]
                low = wrapper if (align & 3) == 3 else buffers[align & 3]
                high = wrapper if (align >> 2 & 3) == 3 else buffers[align >> 2 & 3]
                got = ((high << 32 | low) >> (8 * (align >> 4 & 3))) & 0xFFFFFF
                if not align >> 6 or (n >= 2 and got != value(n - 2, r, k)):
                    faults.append((tile, n, r, k))
            keep = captures.pop(t, 3)
            if keep != 3:
                buffers[keep] = wrapper
            if t - 1 in port_reads:
                wrapper = macro_out
                del port_reads[t - 1]
            if t in port_reads:
                if t in port_writes and port_writes[t][0] == port_reads[t]:
                    faults.append((tile, 'read and write of one word', t))
                macro_out = memory.get(port_reads[t], 0)
            if t in port_writes:
                address, mask = port_writes.pop(t)
                bits = sum(0xFF << (8 * b) for b in range(4) if mask >> b & 1)
                memory[address] = (memory.get(address, 0) & ~bits) | (data & bits)
            if t in sources:
                data = pending[sources.pop(t)]
            if t in packs:
                n, r, k = packs.pop(t)
                pack = tables['pack'][tile][phase]
                if not pack >> 6:
                    faults.append((tile, n, r, k))
                shift = 8 * (pack >> 4 & 3)
                shifted = value(n, r, k) << shift
                lanes = 0xFFFFFF << shift
                for target, part, bits in ((pack & 3, shifted, lanes), (pack >> 2 & 3, shifted >> 32, lanes >> 32)):
                    bits &= 0xFFFFFFFF
                    pending[target] = (pending[target] & ~bits) | (part & bits)
    return faults


def test_bank_tables_deliver_entries():
    s, tm = committed_schedule()
    tables, problems = schedule.bank_tables(s, tm)
    assert problems == []
    assert replay_tables(s, tm, tables) == []


def test_bank_tables_replay_rejects_damaged_table():
    s, tm = committed_schedule()
    tables, _ = schedule.bank_tables(s, tm)
    damage = json.loads((gen_vectors.CASES / 'bank_tables_damaged.json').read_text())
    tables[damage['table']][damage['tile']][damage['cycle']] ^= damage['xor']
    assert replay_tables(s, tm, tables)
