"""Transaction-level model of qrd_top, bit-exact at the ports."""

from pathlib import Path
from re import search

import numpy as np

import qrd_arith as qa

ROWS = 16
ONE_A = 1 << qa.A_FRAC
ONE_N = 1 << qa.N_FRAC


def initial_factor():
    rows = []
    for r in range(ROWS):
        re = np.zeros(r + 1, dtype=np.int64)
        im = np.zeros(r + 1, dtype=np.int64)
        re[r] = qa.INITIAL_DIAGONAL
        rows.append((re, im))
    return rows


def elements_to_arrays(elems):
    return (np.array([e[0] for e in elems], dtype=np.int64),
            np.array([e[1] for e in elems], dtype=np.int64))


def project_row(row, elems):
    re, im = row
    x_re, x_im = elems
    n = len(re)
    acc_re = int(np.dot(re, x_re[:n]) - np.dot(im, x_im[:n]))
    acc_im = int(np.dot(re, x_im[:n]) + np.dot(im, x_re[:n]))
    return (qa.sat(qa.rne(acc_re, qa.PROJECTION_SHIFT), qa.A_WIDTH),
            qa.sat(qa.rne(acc_im, qa.PROJECTION_SHIFT), qa.A_WIDTH))


def rotate(rows, held, mode, next_elems=None, trace=None):
    """Rotate every row against its held projection.

    Returns the new factor and, when next_elems is given, the projections of
    the rotated rows onto it. trace, when a list, collects each row's gamma
    and gain vector for the accuracy study.
    """
    gamma = ONE_A
    z_re = np.zeros(ROWS, dtype=np.int64)
    z_im = np.zeros(ROWS, dtype=np.int64)
    new_rows = []
    projections = []
    for r in range(ROWS):
        q, phase_dirs, mag = qa.phase_vectoring(held[r])
        angle_dirs, gamma = qa.angle_vectoring(gamma, mag, mode)
        n = r + 1
        lp = qa.phase_rotate(rows[r], q, phase_dirs)
        (zr, zi), (lr, li) = qa.angle_rotate((z_re[:n], z_im[:n]), lp, angle_dirs, mode)
        z_re[:n] = zr
        z_im[:n] = zi
        new_rows.append((lr.astype(np.int64), li.astype(np.int64)))
        if next_elems is not None:
            projections.append(project_row(new_rows[-1], next_elems))
        if trace is not None:
            trace.append((gamma, z_re[:n].copy(), z_im[:n].copy()))
    return new_rows, projections


def update(rows, held, next_elems, first=False, trace=None):
    if first:
        rows = initial_factor()
    return rotate(rows, held, 'circular', next_elems, trace)


def first_projection(u0):
    return [(e[0] << qa.FIRST_UPDATE_SHIFT, e[1] << qa.FIRST_UPDATE_SHIFT) for e in u0]


def downdate_check(rows, x):
    """Projection pass: held projections, acceptance and the final g."""
    elems = elements_to_arrays(x)
    held = []
    g = ONE_N
    accepted = True
    for r in range(ROWS):
        a = project_row(rows[r], elems)
        held.append(a)
        _, _, term = qa.norm16(a)
        g -= term
        if g < qa.DOWNDATE_FLOOR:
            accepted = False
    return accepted, held, g


def downdate(rows, x, trace=None):
    accepted, held, g = downdate_check(rows, x)
    if not accepted:
        return False, rows, g
    new_rows, _ = rotate(rows, held, 'hyperbolic', trace=trace)
    return True, new_rows, g


def weight_sums(rows, s):
    """Both passes of a weight request up to the weight sums, before norm20."""
    elems = elements_to_arrays(s)
    held = []
    for r in range(ROWS):
        held.append(qa.norm16(project_row(rows[r], elems)))

    w_re = np.zeros(ROWS, dtype=np.int64)
    w_im = np.zeros(ROWS, dtype=np.int64)
    v_norm = 0
    for r in range(ROWS):
        (m_re, m_im), e, term = held[r]
        n = r + 1
        re, im = rows[r]
        product_re = re * m_re + im * m_im
        product_im = re * m_im - im * m_re
        shift = qa.PASS2_SHIFT - e
        w_re[:n] = qa.sat(w_re[:n] + qa.rne(product_re, shift), qa.W_WIDTH)
        w_im[:n] = qa.sat(w_im[:n] + qa.rne(product_im, shift), qa.W_WIDTH)
        v_norm = qa.sat_unsigned_add(v_norm, term)
    return [(int(w_re[k]), int(w_im[k])) for k in range(ROWS)], v_norm


def request(rows, s):
    """Both passes of a weight request; returns the words the top restores."""
    sums, v_norm = weight_sums(rows, s)
    weights = []
    for w in sums:
        (m_re, m_im), e = qa.norm20(w)
        weights.append((m_re << e, m_im << e))
    m, e = qa.norm44(v_norm)
    v_restored = m << e
    w_norm = 0
    for re, im in weights:
        w_norm = qa.sat_unsigned_add(w_norm, re * re + im * im, qa.Q_WIDTH)
    return weights, v_restored, w_norm


# Block model

REPO = Path(__file__).resolve().parent.parent
SNAPSHOTS_PER_WINDOW = 64
WINDOW_MASK = 0x7FFF
SLOT_REGISTERS = 10

EVENT_SNAPSHOT = 0x01
EVENT_SIGNATURE = 0x02
EVENT_CANCEL = 0x03
EVENT_RING = 0x04
EVENT_WAIT = 0x05
EVENT_DRAIN = 0x06
EVENT_RESET_CLK = 0x07
EVENT_RESET_RING = 0x08
EVENT_RESET_BOTH = 0x09
EVENT_TEST_MODE = 0x0A
EVENT_END = 0xFF

EXPECT_WEIGHT = 0x01
EXPECT_RING = 0x02
EXPECT_RESET = 0x07
EXPECT_END = 0xFF

REG_ID = 0x00
REG_CONTROL = 0x04
REG_RELEASE = 0x08
REG_UPDATES0 = 0x10
REG_UPDATES1 = 0x14
REG_REJECTS = 0x18
REG_ERRORS = 0x1C
REG_SLOT0 = 0x20
STATUS_REGISTERS = {REG_UPDATES0, REG_UPDATES1, REG_REJECTS, REG_ERRORS} | {
    REG_SLOT0 + 4 * i for i in range(SLOT_REGISTERS)}

CONTROL_RESET = 0x3
RELEASE_PENDING = 1 << 31

FREE, BUILDING, WAITING = 0, 1, 2


def read_num_tiles(path=REPO / 'rtl' / 'qrd_pkg.sv'):
    match = search(r'localparam\s+int\s+NUM_TILES\s*=\s*(\d+)\s*;', Path(path).read_text())
    if not match:
        raise ValueError(f'NUM_TILES not found in {path}')
    return int(match.group(1))


def slots_per_carrier(num_tiles):
    return {6: 5, 5: 5}[num_tiles]


def to_signed(v, width):
    v &= (1 << width) - 1
    return v - (1 << width) if v >> (width - 1) else v


def unpack_element(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_element(e):
    return (e[0] & 0xFFFF) | ((e[1] & 0xFFFF) << 16)


def pack_header(carrier, window, tag):
    return (carrier << 31) | ((window & WINDOW_MASK) << 16) | (tag & 0xFFFF)


def word80(code, aux, data):
    return f'{code:02X}{aux:02X}{data & ((1 << 64) - 1):016X}'


def ring_frame(write, done, hops, address, data=0):
    return (write << 7 | done << 6 | hops) | (address << 8) | ((data & 0xFFFFFFFF) << 16)


def split_frame(frame):
    head = frame & 0xFF
    return head >> 7, (head >> 6) & 1, head & 0x3F, (frame >> 8) & 0xFF, (frame >> 16) & 0xFFFFFFFF


class Slot:
    def __init__(self):
        self.state = FREE
        self.window = 0
        self.rows = None


class Carrier:
    def __init__(self):
        self.count = 0
        self.held = None
        self.slot = None
        self.first = None


class QrdModel:
    """Applies scenario events in order and collects the expected outputs."""

    def __init__(self, num_tiles=None):
        self.num_tiles = read_num_tiles() if num_tiles is None else num_tiles
        self.slots_per_carrier = slots_per_carrier(self.num_tiles)
        self.id_value = 0x51520000 + self.num_tiles * 256 + 1
        self.expect = []
        self.control = CONTROL_RESET
        self.release = 0
        self.reset_clk_domain()

    # Resets

    def reset_clk_domain(self):
        self.slots = [Slot() for _ in range(2 * self.slots_per_carrier)]
        self.carriers = [Carrier(), Carrier()]
        self.updates = [0, 0]
        self.rejects = 0
        self.floor_rejects = 0
        self.overruns = 0
        self.framing_errors = 0
        self.beats = []
        self.beat_carrier = 0
        self.words = {EVENT_SIGNATURE: [], EVENT_CANCEL: []}
        # A pending release sent again after the reset finds every slot free
        self.release &= ~RELEASE_PENDING

    def reset_ring_domain(self):
        self.control = CONTROL_RESET
        self.release = 0

    # Snapshots

    def snapshot_beat(self, data, carrier, last):
        assert self.control & 1, 'snapshot offered while CONTROL stops snapshots'
        if not self.beats:
            self.beat_carrier = carrier
        self.beats.append(data)
        index = len(self.beats) - 1
        if last != (index == 7):
            self.framing_errors += 1
            self.beats = []
            return
        if index == 7:
            elems = []
            for word in self.beats:
                elems.append(unpack_element(word))
                elems.append(unpack_element(word >> 32))
            self.beats = []
            self.snapshot(self.beat_carrier, elems)

    def slot_index(self, carrier, window):
        return carrier * self.slots_per_carrier + window % self.slots_per_carrier

    def snapshot(self, c, u):
        carrier = self.carriers[c]
        n = carrier.count
        carrier.count = (n + 1) % (SNAPSHOTS_PER_WINDOW << 15)
        position = n % SNAPSHOTS_PER_WINDOW
        window = (n // SNAPSHOTS_PER_WINDOW) & WINDOW_MASK
        if position == 0:
            carrier.first = u
            return
        self.run_update(c, window, position - 1, u)
        if position == SNAPSHOTS_PER_WINDOW - 1:
            self.run_update(c, window, position, None)

    def run_update(self, c, window, position, u_next):
        carrier = self.carriers[c]
        next_elems = None if u_next is None else elements_to_arrays(u_next)
        if position == 0:
            index = self.slot_index(c, window)
            slot = self.slots[index]
            if slot.state == WAITING:
                self.overruns += 1
            slot.state = BUILDING
            slot.window = window
            carrier.slot = index
            held = first_projection(carrier.first)
            rows, carrier.held = update(None, held, next_elems, first=True)
        else:
            slot = self.slots[carrier.slot]
            rows, carrier.held = update(slot.rows, carrier.held, next_elems)
        slot.rows = rows
        self.updates[c] = (self.updates[c] + 1) & 0xFFFFFFFF
        if position == SNAPSHOTS_PER_WINDOW - 1:
            slot.state = WAITING

    # Requests

    def request_word(self, kind, word, last):
        assert self.control & 2, 'request offered while CONTROL stops requests'
        words = self.words[kind]
        words.append(word & 0xFFFFFFFF)
        if not last:
            return
        assert len(words) == 17, 'a request is 17 words'
        self.words[kind] = []
        header = words[0]
        carrier = header >> 31
        window = (header >> 16) & WINDOW_MASK
        tag = header & 0xFFFF
        elems = [unpack_element(w) for w in words[1:]]
        slot = self.slots[self.slot_index(carrier, window)]
        accepted = slot.state == WAITING and slot.window == window
        if not accepted:
            self.rejects += 1
        if kind == EVENT_SIGNATURE:
            self.weight_result(carrier, window, tag, slot if accepted else None, elems)
        elif accepted:
            done, rows, _ = downdate(slot.rows, elems)
            if done:
                slot.rows = rows
            else:
                self.floor_rejects += 1

    def weight_result(self, carrier, window, tag, slot, s):
        header = (carrier << 31) | (window << 16) | tag
        if slot is None:
            self.expect.append(word80(EXPECT_WEIGHT, 1, header | (1 << 32)))
            return
        weights, v_norm, w_norm = request(slot.rows, s)
        self.expect.append(word80(EXPECT_WEIGHT, 0, header))
        for re_part, im_part in weights:
            self.expect.append(word80(EXPECT_WEIGHT, 0, (re_part & 0xFFFFFFFF) | ((im_part & 0xFFFFFFFF) << 32)))
        self.expect.append(word80(EXPECT_WEIGHT, 0, v_norm))
        self.expect.append(word80(EXPECT_WEIGHT, 1, w_norm))

    # Register ring

    def read_register(self, address):
        if address == REG_ID:
            return self.id_value
        if address == REG_CONTROL:
            return self.control
        if address == REG_RELEASE:
            return self.release
        if address == REG_UPDATES0:
            return self.updates[0]
        if address == REG_UPDATES1:
            return self.updates[1]
        if address == REG_REJECTS:
            return (self.rejects & 0xFFFF) | ((self.floor_rejects & 0xFFFF) << 16)
        if address == REG_ERRORS:
            return (self.overruns & 0xFFFF) | ((self.framing_errors & 0xFFFF) << 16)
        if REG_SLOT0 <= address < REG_SLOT0 + 4 * SLOT_REGISTERS and address % 4 == 0:
            index = (address - REG_SLOT0) // 4
            if index >= len(self.slots):
                return 0
            slot = self.slots[index]
            return (slot.state << 16) | slot.window
        return 0

    def write_register(self, address, value):
        if address == REG_CONTROL:
            self.control = value & 0x3
        elif address == REG_RELEASE:
            if self.release & RELEASE_PENDING:
                return
            self.release = value
            if value & RELEASE_PENDING:
                self.apply_release(value)

    def apply_release(self, value):
        carrier = (value >> 16) & 1
        window = value & WINDOW_MASK
        slot = self.slots[self.slot_index(carrier, window)]
        if slot.state == WAITING and slot.window == window:
            slot.state = FREE
        self.release &= ~RELEASE_PENDING

    def ring(self, frame):
        write, done, hops, address, data = split_frame(frame)
        if done:
            out = frame
        elif hops:
            out = ring_frame(write, 0, hops - 1, address, data)
        else:
            if write:
                self.write_register(address, data)
            else:
                data = self.read_register(address)
            out = ring_frame(write, 1, 0, address, data)
        self.expect.append(word80(EXPECT_RING, 0, out))
        return out

    # Events

    def event(self, code, aux, data):
        if code == EVENT_SNAPSHOT:
            self.snapshot_beat(data, aux & 1, (aux >> 1) & 1)
        elif code in (EVENT_SIGNATURE, EVENT_CANCEL):
            self.request_word(code, data, aux & 1)
        elif code == EVENT_RING:
            self.ring(data)
        elif code in (EVENT_WAIT, EVENT_DRAIN, EVENT_TEST_MODE):
            pass
        elif code in (EVENT_RESET_CLK, EVENT_RESET_RING, EVENT_RESET_BOTH):
            if code != EVENT_RESET_RING:
                self.reset_clk_domain()
            if code != EVENT_RESET_CLK:
                self.reset_ring_domain()
            self.expect.append(word80(EXPECT_RESET, 0, 0))
        elif code == EVENT_END:
            self.expect.append(word80(EXPECT_END, 0, 0))
        else:
            raise ValueError(f'unknown event code {code:#x}')

    def run_file(self, path):
        for line in Path(path).read_text().splitlines():
            line = line.split('//')[0].strip()
            if line:
                value = int(line, 16)
                self.event(value >> 72, (value >> 64) & 0xFF, value & ((1 << 64) - 1))
        return self.expect
