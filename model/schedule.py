#!/usr/bin/env python3
"""Row table, row offsets and reservation check of the Habanera-QRD array.

Every row of every operation keeps fixed offsets from the operation's issue
cycle, which is the cycle in which broadcast_valid is high at the tile ports.
We search the offsets for the tile count in rtl/qrd_pkg.sv, check them
independently of the search, and write rtl/qrd_sched_pkg.sv.
"""

import argparse
import dataclasses
import json
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / 'rtl' / 'qrd_pkg.sv'
OUTPUT = ROOT / 'rtl' / 'qrd_sched_pkg.sv'
COMMAND = 'python3 model/schedule.py --package'

# The most cycles a conversion factor or running sum waits for its bus
MAX_HOLD = 16

# The running sum and the conversion factor travel on either 64-bit field
FIELDS = ('conv', 'entry')


# Block package

def read_package(path=PACKAGE):
    values = {}
    for match in re.finditer(r'localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;', path.read_text()):
        values[match.group(1)] = int(match.group(2))
    needed = ('NUM_TILES', 'ROWS', 'PHASE_ROTATOR_LATENCY', 'ANGLE_ROTATOR_LATENCY',
              'PROJECTION_LATENCY', 'PHASE_VECTORING_LATENCY', 'ANGLE_VECTORING_LATENCY',
              'BANK_READ_LATENCY', 'BANK_WRITE_LATENCY')
    missing = [name for name in needed if name not in values]
    if missing:
        raise SystemExit(f'{path}: no value for {", ".join(missing)}')
    return values


@dataclass(frozen=True)
class Timing:
    """Unit latencies and the fixed delays of the tile that follow from them."""
    rows: int
    read: int
    phase_rotator: int
    angle_rotator: int
    projection: int
    phase_vectoring: int
    angle_vectoring: int
    bank_write: int
    norm16: int = 2
    result_encode: int = 2
    loop_stages: int = 5
    phase_passes: int = 2
    angle_passes: int = 3
    negative_pairs: int = 2
    staggered: bool = False

    @property
    def rotation(self):
        return self.phase_rotator + self.angle_rotator

    # Rotation cell output to the write register; the row-16 weight sums need
    # the projection lane and the result encoder in that time
    @property
    def write_delay(self):
        return self.projection + self.result_encode

    # Offsets from E (rotation cell phase input of entry 1) to the chain
    # output register: z beats, elements and weight sums, and the running sum
    @property
    def send_z(self):
        return self.rotation + 1

    @property
    def send_late(self):
        return self.rotation + self.projection + 1

    def send_running(self, r):
        return self.rotation + self.projection + self.norm16 + r

    def row_sum(self, r):
        return self.rotation + self.projection + r - 1

    # Pipeline stages of the rotators, two micro-rotations each
    @property
    def phase_stages(self):
        return self.phase_rotator - 1

    @property
    def angle_stages(self):
        return self.angle_rotator - 2

    # First cycle in which a row's direction register holds the bits of the
    # rotator's first stage. With staggered directions, rotator stage j takes
    # its own two bits in the cycle it uses them, and the bits of stage j are
    # held j cycles after those of stage 0. The vectoring cell shows each pair
    # a cycle after the slots that found it, and the tile holds it a cycle
    # later. The four negative-index steps take two vectoring slots each, so
    # the angle step completes the rotator's pair j of positions two slot
    # pairs after the phase step would.
    def phase_directions(self, v):
        return v + 2 if self.staggered else v + self.phase_vectoring + 1

    def angle_directions(self, g):
        return g + 2 + self.negative_pairs if self.staggered else g + self.angle_vectoring + 1

    # Per-stage spans of a direction register: (stage, write, first use, last
    # use) for a row whose first stage uses it from `start`
    def direction_stages(self, ready, start, r, stages):
        if not self.staggered:
            return [(0, ready, start, start + r - 1)]
        return [(j, ready + j, start + j, start + j + r - 1) for j in range(stages)]


# The vectoring cell is an entry stage, a loop of five stages and a
# compensation stage: a phase step passes the loop twice, an angle step three
# times.
def vectoring_latency(passes, loop_stages=5):
    return 1 + passes * loop_stages + 1


def timing_from(values, staggered=False):
    for name, passes in (('PHASE_VECTORING_LATENCY', 2), ('ANGLE_VECTORING_LATENCY', 3)):
        cell = vectoring_latency(passes)
        if values[name] != cell:
            print(f'schedule: {name} is {values[name]} in rtl/qrd_pkg.sv, the vectoring cell takes {cell}; '
                  f'using {cell}', file=sys.stderr)
            values = dict(values, **{name: cell})
    return Timing(
        staggered=staggered,
        norm16=values.get('NORM_LATENCY', 2),
        rows=values['ROWS'],
        read=values['BANK_READ_LATENCY'],
        phase_rotator=values['PHASE_ROTATOR_LATENCY'],
        angle_rotator=values['ANGLE_ROTATOR_LATENCY'],
        projection=values['PROJECTION_LATENCY'],
        phase_vectoring=values['PHASE_VECTORING_LATENCY'],
        angle_vectoring=values['ANGLE_VECTORING_LATENCY'],
        bank_write=values['BANK_WRITE_LATENCY'],
    )


# Row tables

def spec_table(num_tiles, rows):
    """Rows 1..n0 in tile 0, then one row a tile east and back west."""
    if num_tiles != 6 or rows != 16:
        return None
    table = {r: 0 for r in range(1, 7)}
    for k in range(1, 6):
        table[6 + k] = k
        table[17 - k] = k
    return table


def walks(num_tiles, rows, band):
    """Every walk that moves one tile or loops back at an end tile."""
    found = []

    def extend(table, load):
        r = len(table) + 1
        if r > rows:
            found.append(dict(table))
            return
        here = table[r - 1]
        steps = [here - 1, here + 1]
        if here in (0, num_tiles - 1):
            steps.append(here)
        for t in steps:
            if 0 <= t < num_tiles and load[t] + r <= band:
                table[r] = t
                load[t] += r
                extend(table, load)
                load[t] -= r
                del table[r]

    for start in range(num_tiles):
        load = [0] * num_tiles
        load[start] = 1
        extend({1: start}, load)
    return [t for t in found if len(set(t.values())) == num_tiles]


def tile_rows(table, tile):
    return sorted(r for r, t in table.items() if t == tile)


# Chain buses. A hand-off leaves on an output bus and is held by the
# receiving tile's input bus register one cycle later.

def link(table, num_tiles, r):
    sender = table[r]
    receiver = table[r + 1]
    if receiver == sender + 1:
        return ('eastward_out', 'eastward_in')
    if receiver == sender - 1:
        return ('westward_out', 'westward_in')
    if receiver == sender == 0:
        return ('westward_out', 'eastward_in')
    if receiver == sender == num_tiles - 1:
        return ('eastward_out', 'westward_in')
    raise ValueError(f'rows {r} and {r + 1} are in tiles {sender} and {receiver}, which no bus links')


@dataclass
class Schedule:
    num_tiles: int
    slot: int
    table: dict
    e: dict = field(default_factory=dict)
    g: dict = field(default_factory=dict)
    v: dict = field(default_factory=dict)
    delay: dict = field(default_factory=dict)
    hold: dict = field(default_factory=dict)
    running_field: dict = field(default_factory=dict)
    gamma_field: dict = field(default_factory=dict)
    first_tap: int = 0
    result: int = 0


# Events of one row. A use claims a resource in one cycle; a hold keeps a
# value in a register from one cycle through another, and no other write may
# reach that register meanwhile; a rule is a plain inequality. Times are
# cycles from the issue. The events split into those that follow from the
# rotation offsets E alone and those that also need G and V.

@dataclass
class Events:
    uses: list = field(default_factory=list)
    holds: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    rules: list = field(default_factory=list)

    def add(self, other):
        self.uses += other.uses
        self.holds += other.holds
        self.writes += other.writes
        self.rules += other.rules


def rotation_events(s, tm, r):
    ev = Events()
    tile = s.table[r]
    e = s.e[r]
    name = f'row {r}'

    # Factor entries through the bank, the rotation cell and the lane
    for k in range(1, r + 1):
        ev.uses.append((('read', tile), e - tm.read + k - 1, f'{name} entry {k} read address'))
        ev.uses.append((('rotation', tile), e + k - 1, f'{name} entry {k} rotation input'))
        ev.uses.append((('lane', tile), e + tm.rotation + k - 1, f'{name} entry {k} lane input'))
        ev.uses.append((('write', tile), e + tm.rotation + tm.write_delay + k - 1,
                        f'{name} entry {k} write'))
    ev.uses.append((('norm16', tile), e + tm.row_sum(r), f'{name} row sum'))

    # Running sum of the projection passes, one register for the lane's row
    ev.holds.append((('running', tile), e + tm.row_sum(r) + 1, e + tm.row_sum(r) + tm.norm16,
                     f'{name} running sum'))
    ev.writes.append((('running', tile), e + tm.row_sum(r) + 1, f'{name} running sum'))

    # Hand-off to the next row: z beats and the running sum on the entry
    # field, elements on the element field, weight sums on the conv field
    if r < tm.rows:
        out_bus, _ = link(s.table, s.num_tiles, r)
        for k in range(1, r + 1):
            t = e + tm.send_z + k - 1
            ev.uses.append((('bus', tile, out_bus, 'entry'), t, f'{name} z beat {k}'))
            t = e + tm.send_late + k - 1
            ev.uses.append((('bus', tile, out_bus, 'elem'), t, f'{name} element beat {k}'))
            ev.uses.append((('bus', tile, out_bus, 'conv'), t, f'{name} weight beat {k}'))
        # The running sum may wait in the tile's running-out register for a
        # free cycle of the entry field
        t = e + tm.send_running(r) + s.delay[r]
        ev.uses.append((('bus', tile, out_bus, FIELDS[s.running_field[r]]), t, f'{name} running sum'))
        ev.uses.append((('running send', tile), t - 1, f'{name} running sum send'))
        ev.writes.append((('running out', tile), e + tm.send_running(r), f'{name} running sum out'))
        if s.delay[r] > 0:
            ev.holds.append((('running out', tile), e + tm.send_running(r), t - 1, f'{name} running sum out'))

    # Hand-off from the previous row, through the z and element delay lines
    if r > 1:
        p = r - 1
        ep = s.e[p]
        z_tap = e + tm.phase_rotator - (ep + tm.send_z + 1)
        late_tap = e + tm.rotation - (ep + tm.send_late + 2)
        ev.rules.append((z_tap >= 0, f'{name}: z beat 1 arrives at {ep + tm.send_z + 1}, '
                                     f'needed at {e + tm.phase_rotator}'))
        ev.rules.append((late_tap >= 0, f'{name}: element beat 1 arrives late by {-late_tap}'))
        for k in range(1, r):
            ev.uses.append((('z line', tile), ep + tm.send_z + k, f'{name} z beat {k} in'))
            ev.uses.append((('element line', tile), ep + tm.send_late + k, f'{name} element beat {k} in'))
        # The incoming running sum waits in the row's own register until the
        # cycle before the norm event picks it
        running_in = running_arrival(s, tm, r)
        ev.uses.append((('running in', tile), running_in, f'{name} running sum in'))
        ev.rules.append((running_in < e + tm.row_sum(r),
                         f'{name}: running sum arrives at {running_in} after the row sum'))
        ev.writes.append((('running in', tile, r), running_in + 1, f'{name} running sum in'))
        ev.holds.append((('running in', tile, r), running_in + 1, e + tm.row_sum(r) + tm.norm16 - 1,
                         f'{name} running sum in'))
    return ev


def angle_events(s, tm, r):
    ev = Events()
    tile = s.table[r]
    e = s.e[r]
    g = s.g[r]
    name = f'row {r}'

    for n in range(tm.angle_passes):
        ev.uses.append((('vectoring entry', tile), g + 1 + n * tm.loop_stages, f'{name} angle pass {n + 1}'))
    ev.uses.append((('vectoring exit', tile), g + tm.angle_vectoring - 1, f'{name} angle exit'))

    # Directions held until the last entry of the row has used them, stage
    # by stage when they are staggered
    ready = tm.angle_directions(g)
    for j, write, first, last in tm.direction_stages(ready, e + tm.phase_rotator, r, tm.angle_stages):
        resource = ('angle directions', tile, r, j)
        ev.holds.append((resource, write, last, f'{name} angle directions, stage {j}'))
        ev.writes.append((resource, write, f'{name} angle directions, stage {j}'))
        ev.rules.append((write <= first, f'{name}: angle directions of stage {j} at {write}, '
                                         f'used from {first}'))

    # Conversion factor to the next row, which may wait in the
    # conversion-out register for a free conv cycle
    if r < tm.rows:
        out_bus, _ = link(s.table, s.num_tiles, r)
        t = g + tm.angle_vectoring + 1 + s.hold[r]
        ev.uses.append((('bus', tile, out_bus, FIELDS[s.gamma_field[r]]), t, f'{name} conversion factor'))
        ev.uses.append((('gamma send', tile), t - 1, f'{name} conversion factor send'))
        ev.writes.append((('conversion out', tile), g + tm.angle_vectoring + 1, f'{name} conversion factor out'))
        if s.hold[r] > 0:
            ev.holds.append((('conversion out', tile), g + tm.angle_vectoring + 1, t - 1,
                             f'{name} conversion factor out'))

    # Conversion factor from the previous row: taken from the bus register in
    # its arrival cycle, or else from the tile's conversion-in register
    if r > 1:
        p = r - 1
        arrive = s.g[p] + tm.angle_vectoring + 2 + s.hold[p]
        ev.writes.append((('conversion in', tile, r), arrive + 1, f'{name} conversion factor in'))
        if g - 1 > arrive:
            ev.holds.append((('conversion in', tile, r), arrive + 1, g - 1, f'{name} conversion factor in'))
            ev.uses.append((('gamma in', tile), arrive, f'{name} conversion factor in'))
        ev.rules.append((g - 1 >= arrive, f'{name}: conversion factor arrives at {arrive}, '
                                          f'angle source loads at {g - 1}'))
    return ev


def running_arrival(s, tm, r):
    """Cycle in which the previous row's running sum is in the bus input register."""
    p = r - 1
    return s.e[p] + tm.send_running(p) + s.delay[p] + 1


def phase_events(s, tm, r):
    ev = Events()
    tile = s.table[r]
    e = s.e[r]
    g = s.g[r]
    v = s.v[r]
    name = f'row {r}'

    for n in range(tm.phase_passes):
        ev.uses.append((('vectoring entry', tile), v + 1 + n * tm.loop_stages, f'{name} phase pass {n + 1}'))
    ev.uses.append((('vectoring exit', tile), v + tm.phase_vectoring - 1, f'{name} phase exit'))

    # Broadcast element pair, two cycles ahead of the phase input
    ev.uses.append((('broadcast',), v - 2, f'{name} elements'))

    ready = tm.phase_directions(v)
    for j, write, first, last in tm.direction_stages(ready, e, r, tm.phase_stages):
        resource = ('phase directions', tile, r, j)
        ev.holds.append((resource, write, last, f'{name} phase directions, stage {j}'))
        ev.writes.append((resource, write, f'{name} phase directions, stage {j}'))
        ev.rules.append((write <= first, f'{name}: phase directions of stage {j} at {write}, '
                                         f'used from {first}'))
    ev.rules.append((g >= v + tm.phase_vectoring + 2,
                     f'{name}: angle input at {g} before the magnitude is held (phase input {v})'))
    held = e + tm.row_sum(r) + 1 - 2 * s.slot
    ev.rules.append((v - 1 >= held,
                     f'{name}: projection of the carrier\'s last update held at {held} (two slots back), '
                     f'phase source loads at {v - 1}; short by {held - v + 1}'))

    # The row's own element is held for each carrier from V until the lane
    # picks it a cycle before its last entry, and is written again two slots on
    picked = e + tm.rotation + r - 2
    ev.rules.append((picked < v + 2 * s.slot,
                     f'{name}: own element picked at {picked}, overwritten at {v + 2 * s.slot}'))
    return ev


def row_events(s, tm, r):
    ev = rotation_events(s, tm, r)
    ev.add(angle_events(s, tm, r))
    ev.add(phase_events(s, tm, r))
    return ev


def result_events(s, tm):
    ev = Events()
    last = tm.rows
    tile = s.table[last]
    ready = s.e[last] + tm.row_sum(last) + tm.norm16 + 1
    ev.uses.append((('write', tile), s.result, 'norm or decision word'))
    ev.rules.append((s.result >= ready, f'result word at {s.result}, decision ready at {ready}'))
    if s.result > ready:
        ev.holds.append((('decision', tile), ready, s.result - 1, 'downdate decision'))
    ev.writes.append((('decision', tile), ready, 'downdate decision'))
    return ev


def all_events(s, tm):
    ev = Events()
    for r in range(1, tm.rows + 1):
        ev.add(row_events(s, tm, r))
    ev.add(result_events(s, tm))
    return ev


# Independent check

def resource_name(resource):
    return ' '.join(str(x) for x in resource)


def overlaps(start, end, t, c):
    """A write at t, or at t plus any whole number of slots, inside (start, end]."""
    first = t + math.ceil((start + 1 - t) / c) * c
    return first <= end


def check(s, tm):
    """Every conflict and broken dependency, as messages."""
    errors = []
    c = s.slot
    ev = all_events(s, tm)

    for ok, message in ev.rules:
        if not ok:
            errors.append(message)

    # Reservations, modulo the slot length
    taken = {}
    for resource, t, label in ev.uses:
        key = (resource, t % c)
        if key in taken:
            other_t, other = taken[key]
            errors.append(f'{resource_name(resource)}: {label} at {t} and {other} at {other_t} '
                          f'share cycle {t % c} of the slot')
        else:
            taken[key] = (t, label)

    # Holds, against every write including the same row's in later operations
    writes = {}
    for resource, t, label in ev.writes:
        writes.setdefault(resource, []).append((t, label))
    for resource, start, end, label in ev.holds:
        if end - start + 1 > c:
            errors.append(f'{resource_name(resource)}: {label} held for {end - start + 1} cycles, '
                          f'longer than a slot')
            continue
        for t, other in writes.get(resource, []):
            if overlaps(start, end, t, c):
                errors.append(f'{resource_name(resource)}: {label} held from {start} to {end}, '
                              f'overwritten by {other}')
    return errors


# Packed factor bank. Four 24-bit entries share three 32-bit words, and the
# bank controller finds an entry's word and bit position in its own copy of
# the row table. Accesses are counted in SRAM port cycles from the issue: the
# cycle in which the macro's inputs hold an access that its next edge takes.
# Unpacked, entry k of a row is read in port cycle E - 3 + k - 1 and written
# in port cycle E + PH + AN + PR + 3 + k - 1.

ENTRY_BITS = 24
WORD_BITS = 32
BANK_WORDS = 256
WAITING_WINDOWS = 4
FULL_WORD = (1 << WORD_BITS) - 1


@dataclass(frozen=True)
class Bank:
    """Bank controller: registers that align read words into entries and pack
    entries into words, masked writes, and how far a word read may move ahead
    or a word write move back to find a free port cycle."""
    read_stages: int = 1
    write_stages: int = 1
    masked: bool = True
    prefetch: int = 1
    postpone: int = 1


def load_bank(path):
    values = json.loads(Path(path).read_text())
    unknown = sorted(set(values) - {f.name for f in dataclasses.fields(Bank)})
    if unknown:
        raise SystemExit(f'{path}: unknown bank field(s) {", ".join(unknown)}')
    return Bank(**values)


@dataclass(frozen=True)
class Access:
    tile: int
    row: int
    word: int
    cycle: int
    bits: int
    entries: tuple
    copy: int = None


def band_bases(s):
    base = {}
    for t in range(s.num_tiles):
        offset = 0
        for r in tile_rows(s.table, t):
            base[r] = offset
            offset += r
    return base


def slot_words(s):
    band = max(sum(tile_rows(s.table, t)) for t in range(s.num_tiles))
    return math.ceil(band * ENTRY_BITS / WORD_BITS)


def entry_mask(base, r, k, word):
    """Bits of entry k of row r that lie in one word of the factor slot."""
    first = (base[r] + k - 1) * ENTRY_BITS - word * WORD_BITS
    low, high = max(first, 0), min(first + ENTRY_BITS - 1, WORD_BITS - 1)
    return ((1 << (high - low + 1)) - 1) << low if low <= high else 0


def row_words(base, r):
    first = base[r] * ENTRY_BITS // WORD_BITS
    last = ((base[r] + r) * ENTRY_BITS - 1) // WORD_BITS
    return range(first, last + 1)


def word_entries(base, r, word):
    return tuple(k for k in range(1, r + 1) if entry_mask(base, r, k, word))


def row_mask(base, r, word):
    mask = 0
    for k in word_entries(base, r, word):
        mask |= entry_mask(base, r, k, word)
    return mask


def bit_range(mask):
    return f'{(mask & -mask).bit_length() - 1}..{mask.bit_length() - 1}'


def packed_reads(s, tm, bank, base):
    """Each word of a row is read once, in the port cycle that the aligner
    needs it for the row's first entry in it. An entry that needs two new
    words reads the lower one a cycle earlier."""
    reads = []
    for r in range(1, tm.rows + 1):
        fetched = set()
        for k in range(1, r + 1):
            need = s.e[r] - tm.read + k - bank.read_stages
            new = [w for w in row_words(base, r) if entry_mask(base, r, k, w) and w not in fetched]
            for n, w in enumerate(reversed(new)):
                reads.append(Access(s.table[r], r, w, need - n, row_mask(base, r, w), word_entries(base, r, w)))
                fetched.add(w)
    if bank.prefetch:
        reads = moved(s, reads, bank.prefetch, -1)
    return reads


def packed_writes(s, tm, bank, base, reads):
    """A word is written once the row's last entry in it is packed. A row
    whose last entry completes one word and starts another writes the second
    a cycle late."""
    writes = []
    read_at = {(a.row, a.word): a.cycle for a in reads}
    for r in range(1, tm.rows + 1):
        previous = None
        for w in row_words(base, r):
            entries = word_entries(base, r, w)
            ready = s.e[r] + tm.rotation + tm.write_delay + max(entries) + bank.write_stages
            cycle = ready if previous is None else max(ready, previous + 1)
            bits = row_mask(base, r, w)
            copy = None
            if not bank.masked and bits != FULL_WORD:
                bits, copy = FULL_WORD, read_at[(r, w)]
            writes.append(Access(s.table[r], r, w, cycle, bits, entries, copy))
            previous = cycle
    if bank.postpone:
        writes = moved(s, writes, bank.postpone, 1)
    return writes


def moved(s, accesses, limit, step):
    """Accesses moved by up to `limit` cycles (earlier for step -1, later for
    +1) so that no two of a tile share a cycle of the slot, by augmenting
    paths that try the nearest cycles first. An access that finds no cycle
    keeps its own, and the check reports it."""
    c = s.slot
    result = []
    for tile in range(s.num_tiles):
        own = sorted((a for a in accesses if a.tile == tile), key=lambda a: step * a.cycle)
        owner = {}

        def place(i, seen):
            for cycle in range(own[i].cycle, own[i].cycle + step * (limit + 1), step):
                phase = cycle % c
                if phase in seen:
                    continue
                seen.add(phase)
                if phase not in owner or place(owner[phase][0], seen):
                    owner[phase] = (i, cycle)
                    return True
            return False

        for i in range(len(own)):
            place(i, set())
        placed = {i: cycle for i, cycle in owner.values()}
        result += [dataclasses.replace(a, cycle=placed.get(i, a.cycle)) for i, a in enumerate(own)]
    return result


def most_at_once(s, spans):
    """The most (tile, first, last) spans that cover one cycle of the slot in a tile."""
    count = [[0] * s.slot for _ in range(s.num_tiles)]
    for tile, first, last in spans:
        for t in range(first, last + 1):
            count[tile][t % s.slot] += 1
    return max(max(row) for row in count)


def packed_check(s, tm, bank=Bank()):
    """Errors and figures of the packed bank at the SRAM ports."""
    errors = []
    c = s.slot
    base = band_bases(s)
    reads = packed_reads(s, tm, bank, base)
    writes = packed_writes(s, tm, bank, base, reads)
    span_slots = figures(s, tm)['span_slots']

    # Room for four waiting windows and the building one a carrier
    words = slot_words(s)
    slots = 2 * (WAITING_WINDOWS + 1)
    if slots * words > BANK_WORDS:
        errors.append(f'{slots} factor slots of {words} words need {slots * words} of {BANK_WORDS} words')

    # One read on port A and one write on port B a cycle
    for port, accesses in (('port A', reads), ('port B', writes)):
        taken = {}
        for a in sorted(accesses, key=lambda a: (a.tile, a.cycle)):
            key = (a.tile, a.cycle % c)
            if key in taken:
                b = taken[key]
                errors.append(f'tile {a.tile} {port}: row {b.row} word {b.word} at {b.cycle} and row {a.row} '
                              f'word {a.word} at {a.cycle} share cycle {a.cycle % c} of the slot')
            else:
                taken[key] = a

    # Each row writes its own bits once an operation, and no other row's
    sharers = {}
    for r in range(1, tm.rows + 1):
        for w in row_words(base, r):
            sharers.setdefault((s.table[r], w), []).append(r)
    count = {}
    for a in writes:
        count[(a.row, a.word)] = count.get((a.row, a.word), 0) + 1
        for other in sharers[(a.tile, a.word)]:
            foreign = a.bits & row_mask(base, other, a.word)
            if other == a.row or not foreign:
                continue
            message = (f'tile {a.tile} word {a.word}: row {a.row} writes bits {bit_range(foreign)} of row '
                       f'{other} at {a.cycle}, merged from its read at {a.copy}')
            between = [b.cycle + 2 * m * c for b in writes if b.row == other and b.word == a.word
                       for m in range(-span_slots, span_slots + 1) if a.copy < b.cycle + 2 * m * c < a.cycle]
            if between:
                message += f', after row {other} wrote them at {min(between)}, so the old entry returns'
            errors.append(message)
    for r in range(1, tm.rows + 1):
        for w in row_words(base, r):
            if count.get((r, w), 0) != 1:
                errors.append(f'row {r} word {w}: written {count.get((r, w), 0)} times an operation')

    # Read and write of one word in one cycle, in one operation or between
    # updates of one factor, which are whole pairs of slots apart
    written = {}
    for b in writes:
        written.setdefault((b.tile, b.word), []).append(b)
    closest = None
    for a in reads:
        for b in written.get((a.tile, a.word), []):
            apart = (a.cycle - b.cycle) % (2 * c)
            apart = min(apart, 2 * c - apart)
            if apart == 0:
                slots_apart = abs(a.cycle - b.cycle) // c
                when = f'{slots_apart} slots apart' if slots_apart else 'in one operation'
                errors.append(f'tile {a.tile} word {a.word}: row {a.row} reads at {a.cycle} and row {b.row} '
                              f'writes at {b.cycle}, the same port cycle {when}')
            if a.row != b.row and (closest is None or apart < closest[0]):
                closest = (apart, a, b)

    # Row loop at the ports: the update two slots on reads each word of a row
    # after this update has written the row's bits in it
    loop = 0
    for b in writes:
        for a in reads:
            if (a.row, a.word) == (b.row, b.word):
                loop = max(loop, b.cycle - a.cycle + 1)
                if a.cycle + 2 * c <= b.cycle:
                    errors.append(f'row {a.row} word {a.word}: read at {a.cycle} and written at {b.cycle}, '
                                  f'so the update two slots on reads it at {a.cycle + 2 * c}, before the write')

    # The next operation on a waiting slot is issued OP_SPAN_SLOTS later
    first_read = min(a.cycle for a in reads)
    last_write = max(a.cycle for a in writes)
    if last_write >= span_slots * c + first_read:
        errors.append(f'last write at {last_write}, and the next operation on the slot reads from '
                      f'{span_slots * c + first_read}')

    # Words held between the port and the aligner, and entries waiting to be
    # written, over every operation in flight
    held = most_at_once(s, [(a.tile, a.cycle + 2, s.e[a.row] - tm.read + max(a.entries) - bank.read_stages + 2)
                            for a in reads])
    pending = most_at_once(s, [(a.tile, s.e[a.row] + tm.rotation + tm.write_delay + min(a.entries), a.cycle - 1)
                               for a in writes])

    return errors, {
        'slot_words': words,
        'slots': slots,
        'reads': [sum(a.tile == t for a in reads) for t in range(s.num_tiles)],
        'writes': [sum(a.tile == t for a in writes) for t in range(s.num_tiles)],
        'straddles': sum(1 for r in range(1, tm.rows + 1)
                         if sum(1 for w in row_words(base, r) if entry_mask(base, r, 1, w)) > 1),
        'loop': loop,
        'unpacked_loop': tm.read + tm.rotation + tm.write_delay + 1,
        'row_loop': max(round_trip(tm, r) for r in range(1, tm.rows + 1)),
        'closest': closest,
        'last_write': last_write,
        'next_read': span_slots * c + first_read,
        'held': held,
        'pending': pending,
        'read_list': reads,
        'write_list': writes,
    }


def packed_report(s, bank, errors, p, out=sys.stdout):
    c = s.slot
    print(f'packed bank: {p["slot_words"]} words a factor slot, {p["slots"]} slots in '
          f'{p["slots"] * p["slot_words"]} of {BANK_WORDS} words', file=out)
    print(f'  {bank.read_stages} read and {bank.write_stages} write alignment stage(s), '
          f'{"masked" if bank.masked else "merged"} writes, reads up to {bank.prefetch} cycle(s) early, '
          f'writes up to {bank.postpone} late', file=out)
    print(f'  word reads a slot by tile: {" ".join(map(str, p["reads"]))}; '
          f'word writes: {" ".join(map(str, p["writes"]))}; of {c} cycles', file=out)
    print(f'  rows whose first entry straddles two words: {p["straddles"]}', file=out)
    print(f'  row loop through the bank, read to write of a word: {p["loop"]} cycles '
          f'(unpacked {p["unpacked_loop"]}), two slots {2 * c}', file=out)
    print(f'  row loop through the vectoring cell, rotation cell and lane: {p["row_loop"]} cycles, '
          f'two slots {2 * c}', file=out)
    if p['closest']:
        apart, a, b = p['closest']
        print(f'  nearest read and write of a shared word: {apart} cycle(s) apart (tile {a.tile} word {a.word}, '
              f'row {a.row} read at {a.cycle}, row {b.row} write at {b.cycle})', file=out)
    print(f'  last write at {p["last_write"]}, next operation on the slot reads from {p["next_read"]}', file=out)
    print(f'  read words held at once: up to {p["held"]}; words being packed at once: up to {p["pending"]}',
          file=out)
    print(f'  {len(errors)} conflict(s)', file=out)


# Bank controller tables. The controller looks each table up by its own
# cycle of the slot, a cycle ahead of use, and the age of an entry picks the
# operation from the controller's history of issues. The issue register
# holds an operation from cycle 0 of its slot, BROADCAST_LEAD cycles before
# the tiles see its broadcast, so a controller cycle is a tile cycle plus
# BROADCAST_LEAD. Port cycles follow packed_check(): a word read in port
# cycle P is in the wrapper's read data register in P + 2, and a word that
# the wrapper writes in port cycle P leaves the controller in P - 1.

BROADCAST_LEAD = 6
READ_BUFFERS = 3
WRITE_WORDS = 3
HISTORY_LIMIT = 16
ARRIVING = 3


def allocate(arcs, registers, c):
    """A register for each (first, last) span of cycles, such that no two
    spans of one register share a cycle of the slot, or None."""
    phases = [{t % c for t in range(first, last + 1)} for first, last in arcs]
    order = sorted(range(len(arcs)), key=lambda i: (-len(phases[i]), arcs[i]))
    chosen = {}

    def place(n):
        if n == len(order):
            return True
        i = order[n]
        for register in range(registers):
            if all(chosen[j] != register or not phases[i] & phases[j] for j in chosen):
                chosen[i] = register
                if place(n + 1):
                    return True
                del chosen[i]
        return False

    return chosen if place(0) else None


def byte_mask(bits):
    mask = 0
    for byte in range(WORD_BITS // 8):
        part = (bits >> (8 * byte)) & 0xFF
        if part not in (0, 0xFF):
            raise ValueError(f'bit mask {bits:#010x} does not cover whole bytes')
        mask |= (part == 0xFF) << byte
    return mask


def bank_tables(s, tm, bank=Bank()):
    """Tables of the bank controller for the packed bank, and the problems
    that stop them."""
    errors, p = packed_check(s, tm, bank)
    if errors:
        return None, errors
    c = s.slot
    n = s.num_tiles
    base = band_bases(s)
    tables = {name: [[0] * c for _ in range(n)] for name in ('read', 'align', 'pack', 'write')}
    problems = []
    ages = [0]

    def put(name, tile, cycle, value, aged):
        t = cycle + BROADCAST_LEAD
        age, phase = divmod(t, c)
        if t < 1:
            problems.append(f'{name} of tile {tile} at controller cycle {t}, before the issue register holds it')
        if aged:
            ages[0] = max(ages[0], age)
            if age >= HISTORY_LIMIT:
                problems.append(f'{name} of tile {tile} at controller cycle {t} is {age} slots old')
        if tables[name][tile][phase]:
            problems.append(f'tile {tile}: two {name} entries in controller cycle {phase}')
        tables[name][tile][phase] = value

    def words_of(r, k):
        return [w for w in row_words(base, r) if entry_mask(base, r, k, w)]

    def offset_code(r, k):
        return (base[r] + k - 1) * ENTRY_BITS % WORD_BITS // 8

    read_at = {(a.row, a.word): a for a in p['read_list']}
    write_at = {(b.row, b.word): b for b in p['write_list']}

    for tile in range(n):
        rows = tile_rows(s.table, tile)

        # Read words wait in a buffer from their arrival to their last use
        # unless they are used only as they arrive
        last_use = {}
        for r in rows:
            for k in range(1, r + 1):
                need = s.e[r] + k - 3
                for w in words_of(r, k):
                    arrive = read_at[(r, w)].cycle + 2
                    if arrive > need:
                        problems.append(f'row {r} word {w} arrives at {arrive}, entry {k} needs it at {need}')
                    elif arrive < need:
                        last_use[(r, w)] = max(last_use.get((r, w), need), need)
        kept = sorted(last_use)
        arcs = [(read_at[key].cycle + 2, last_use[key] - 1) for key in kept]
        buffers = allocate(arcs, READ_BUFFERS, c)
        if buffers is None:
            problems.append(f'tile {tile}: read words need more than {READ_BUFFERS} buffers')
            continue
        buffer_of = {key: buffers[i] for i, key in enumerate(kept)}

        # Write words are packed from the first entry's write cycle until
        # the cycle before the port takes them
        packed_words = sorted((r, w) for r in rows for w in row_words(base, r))
        arcs = []
        for r, w in packed_words:
            b = write_at[(r, w)]
            loads = [s.e[r] + tm.rotation + tm.write_delay + k - 1 for k in b.entries]
            if b.cycle - 1 <= max(loads):
                problems.append(f'row {r} word {w} leaves at {b.cycle - 1}, its last entry is held at '
                                f'{max(loads) + 1}')
            arcs.append((min(loads), b.cycle - 2))
        pending = allocate(arcs, WRITE_WORDS, c)
        if pending is None:
            problems.append(f'tile {tile}: write words need more than {WRITE_WORDS} registers')
            continue
        pending_of = {key: pending[i] for i, key in enumerate(packed_words)}

        for r in rows:
            for w in row_words(base, r):
                a = read_at[(r, w)]
                keep = buffer_of.get((r, w), ARRIVING)
                t = a.cycle - 2
                age = (t + BROADCAST_LEAD) // c
                put('read', tile, t, 1 << 11 | (age & 15) << 7 | w << 2 | keep, True)
                b = write_at[(r, w)]
                t = b.cycle - 2
                age = (t + BROADCAST_LEAD) // c
                put('write', tile, t, 1 << 15 | (age & 15) << 11 | w << 6 | byte_mask(b.bits) << 2 |
                    pending_of[(r, w)], True)
            for k in range(1, r + 1):
                words = words_of(r, k)
                need = s.e[r] + k - 3
                sources = [ARRIVING if read_at[(r, w)].cycle + 2 == need else buffer_of[(r, w)] for w in words]
                put('align', tile, need, 1 << 6 | offset_code(r, k) << 4 | sources[-1] << 2 | sources[0], False)
                targets = [pending_of[(r, w)] for w in words]
                held = s.e[r] + tm.rotation + tm.write_delay + k - 1
                put('pack', tile, held, 1 << 6 | offset_code(r, k) << 4 | targets[-1] << 2 | targets[0], False)
    if problems:
        return None, problems
    return dict(tables, history=ages[0] + 1, slot_words=p['slot_words']), []


# Search. The offsets are found with a constraint solver; check() above
# verifies the result on its own.

def search(table, tm, num_tiles, slot, max_step=5, seconds=120.0, workers=3):
    """The schedule for one row table, or None, and the solver's status."""
    from ortools.sat.python import cp_model

    model = cp_model.CpModel()
    rows = range(1, tm.rows + 1)
    c = slot
    low, high = -4 * c, 16 * c
    e = {r: model.NewIntVar(low, high, f'e{r}') for r in rows}
    g = {r: model.NewIntVar(low, high, f'g{r}') for r in rows}
    v = {r: model.NewIntVar(low, high, f'v{r}') for r in rows}
    delay = {r: model.NewIntVar(0, MAX_HOLD, f'delay{r}') for r in rows}
    hold = {r: model.NewIntVar(0, MAX_HOLD, f'hold{r}') for r in rows}
    running_entry = {r: model.NewBoolVar(f'running_entry{r}') for r in rows}
    gamma_entry = {r: model.NewBoolVar(f'gamma_entry{r}') for r in rows}
    result = model.NewIntVar(low, high + 4 * c, 'result')

    # The solver's modulo truncates toward zero, so every argument is made
    # positive by whole slots first
    OFFSET = 40 * c
    model.Add(e[1] == 0)
    for r in (tm.rows,):
        model.Add(delay[r] == 0)
        model.Add(hold[r] == 0)

    # Uses: cycle of the slot, and an optional size-one interval on the resource
    uses = {}
    count = [0]

    def use(resource, time, present=True):
        count[0] += 1
        m = model.NewIntVar(0, c - 1, f'm{count[0]}')
        model.AddModuloEquality(m, time + OFFSET, c)
        if present is True:
            interval = model.NewIntervalVar(m, 1, m + 1, f'i{count[0]}')
        else:
            interval = model.NewOptionalIntervalVar(m, 1, m + 1, present, f'i{count[0]}')
        uses.setdefault(resource, []).append(interval)

    # Holds: a write inside (start, end] modulo the slot is a conflict
    writes = {}
    holds = []

    def write(resource, time, when=None):
        writes.setdefault(resource, []).append((time, when))

    def hold_range(resource, start, end, when=None):
        holds.append((resource, start, end, when))

    for r in rows:
        tile = table[r]
        for k in range(1, r + 1):
            use(('read', tile), e[r] - tm.read + k - 1)
            use(('rotation', tile), e[r] + k - 1)
            use(('lane', tile), e[r] + tm.rotation + k - 1)
            use(('write', tile), e[r] + tm.rotation + tm.write_delay + k - 1)
        use(('norm16', tile), e[r] + tm.row_sum(r))
        write(('running', tile), e[r] + tm.row_sum(r) + 1)
        hold_range(('running', tile), e[r] + tm.row_sum(r) + 1, e[r] + tm.row_sum(r) + tm.norm16)

        for n in range(tm.angle_passes):
            use(('vectoring entry', tile), g[r] + 1 + n * tm.loop_stages)
        use(('vectoring exit', tile), g[r] + tm.angle_vectoring - 1)
        for n in range(tm.phase_passes):
            use(('vectoring entry', tile), v[r] + 1 + n * tm.loop_stages)
        use(('vectoring exit', tile), v[r] + tm.phase_vectoring - 1)
        use(('broadcast',), v[r] - 2)

        model.Add(e[r] + r - 1 - tm.phase_directions(v[r]) <= c - 1)
        model.Add(e[r] + tm.phase_rotator + r - 1 - tm.angle_directions(g[r]) <= c - 1)
        model.Add(g[r] >= v[r] + tm.phase_vectoring + 2)
        model.Add(tm.phase_directions(v[r]) <= e[r])
        model.Add(tm.angle_directions(g[r]) <= e[r] + tm.phase_rotator)
        model.Add(v[r] - 1 >= e[r] + tm.row_sum(r) + 1 - 2 * c)

        if r < tm.rows:
            out_bus, _ = link(table, num_tiles, r)
            for k in range(1, r + 1):
                use(('bus', tile, out_bus, 'entry'), e[r] + tm.send_z + k - 1)
                use(('bus', tile, out_bus, 'elem'), e[r] + tm.send_late + k - 1)
                use(('bus', tile, out_bus, 'conv'), e[r] + tm.send_late + k - 1)
            t = e[r] + tm.send_running(r) + delay[r]
            use(('bus', tile, out_bus, 'entry'), t, running_entry[r])
            use(('bus', tile, out_bus, 'conv'), t, running_entry[r].Not())
            use(('running send', tile), t - 1)
            write(('running out', tile), e[r] + tm.send_running(r))
            hold_range(('running out', tile), e[r] + tm.send_running(r), t - 1)
            t = g[r] + tm.angle_vectoring + 1 + hold[r]
            use(('bus', tile, out_bus, 'entry'), t, gamma_entry[r])
            use(('bus', tile, out_bus, 'conv'), t, gamma_entry[r].Not())
            use(('gamma send', tile), t - 1)
            write(('conversion out', tile), g[r] + tm.angle_vectoring + 1)
            hold_range(('conversion out', tile), g[r] + tm.angle_vectoring + 1, t - 1)

        if r > 1:
            p = r - 1
            model.Add(e[r] - e[p] >= tm.send_z + 1 - tm.phase_rotator)
            # Two rows of one tile may need a slot more between them, so
            # that the longer row's entries fit beside the other's
            extra = c if table[r] == table[p] else 0
            model.Add(e[r] - e[p] <= tm.send_z + 1 - tm.phase_rotator + max_step + extra)
            for k in range(1, r):
                use(('z line', tile), e[p] + tm.send_z + k)
                use(('element line', tile), e[p] + tm.send_late + k)
            model.Add(e[p] + tm.send_running(p) + delay[p] + 1 < e[r] + tm.row_sum(r))
            arrive = g[p] + tm.angle_vectoring + 2 + hold[p]
            model.Add(g[r] - 1 >= arrive)
            use(('gamma in', tile), arrive)
            running_in = e[p] + tm.send_running(p) + delay[p] + 1
            use(('running in', tile), running_in)
            model.Add(e[r] + tm.row_sum(r) + tm.norm16 - 1 - running_in <= c)
            model.Add(g[r] - 1 - arrive <= c)
        model.Add(e[r] + tm.rotation + r - 2 < v[r] + 2 * c)

    last = tm.rows
    ready = e[last] + tm.row_sum(last) + tm.norm16 + 1
    use(('write', table[last]), result)
    model.Add(result >= ready)
    write(('decision', table[last]), ready)
    hold_range(('decision', table[last]), ready, result - 1)

    for intervals in uses.values():
        model.AddNoOverlap(intervals)
    for resource, start, end, hold_when in holds:
        model.Add(end - start + 1 <= c)
        for time, write_when in writes.get(resource, []):
            count[0] += 1
            m = model.NewIntVar(0, c - 1, f'w{count[0]}')
            model.AddModuloEquality(m, time - start - 1 + OFFSET, c)
            constraint = model.Add(m >= end - start)
            for when in (hold_when, write_when):
                if when is not None:
                    constraint.OnlyEnforceIf(when)

    # Short operations, counted from the first event, then short holds. The
    # span sets the history a tile keeps and the age field of its events.
    first = model.NewIntVar(low - 4 * c, high, 'first')
    for r in rows:
        model.Add(first <= v[r] - 3)
        model.Add(first <= e[r] - tm.read - 1 - SEQUENCE_LEAD)
    model.Minimize(100 * (e[last] - first) + sum(delay.values()) + sum(hold.values()))
    solver = cp_model.CpSolver()
    solver.parameters.max_time_in_seconds = seconds
    solver.parameters.num_workers = workers
    solver.parameters.random_seed = 1
    status = solver.Solve(model)
    if status not in (cp_model.OPTIMAL, cp_model.FEASIBLE):
        return None, solver.StatusName(status)
    value = solver.Value
    # Offsets count from the issue; the first decision comes once the tile holds the operation
    shift = -min(min(value(v[r]) - 3 for r in rows), min(value(e[r]) - tm.read - 1 - SEQUENCE_LEAD for r in rows))
    return Schedule(
        num_tiles=num_tiles, slot=slot, table=table,
        e={r: value(e[r]) + shift for r in rows},
        g={r: value(g[r]) + shift for r in rows},
        v={r: value(v[r]) + shift for r in rows},
        delay={r: value(delay[r]) for r in rows},
        hold={r: value(hold[r]) for r in rows},
        running_field={r: FIELDS.index('entry') if value(running_entry[r]) else FIELDS.index('conv') for r in rows},
        gamma_field={r: FIELDS.index('entry') if value(gamma_entry[r]) else FIELDS.index('conv') for r in rows},
        first_tap=tm.send_z + 1 - tm.phase_rotator + tm.rotation - tm.send_late - 2,
        result=value(result) + shift,
    ), solver.StatusName(status)


# Figures and tables

def figures(s, tm):
    last = tm.rows
    e16 = s.e[last]
    ready = e16 + tm.row_sum(last) + tm.norm16 + 1
    write_done = max(s.e[r] + tm.rotation + tm.write_delay + r - 1 + tm.bank_write for r in s.e)
    held_done = max(s.e[r] + tm.row_sum(r) + tm.norm16 + 1 for r in s.e)
    norm_word = ready + tm.result_encode
    span = max(write_done, held_done, norm_word, s.result) + 1
    first = min(min(s.v[r] - 2 for r in s.v), min(s.e[r] - tm.read for r in s.e))
    bcast = max(s.v[r] - 2 for r in s.v)
    steps = [s.e[r] - s.e[r - 1] for r in range(2, last + 1)]
    z_taps = [s.e[r] + tm.phase_rotator - (s.e[r - 1] + tm.send_z + 1) for r in range(2, last + 1)]
    late_taps = [s.e[r] + tm.rotation - (s.e[r - 1] + tm.send_late + 2) for r in range(2, last + 1)]
    late_taps = [s.first_tap] + late_taps
    return {
        'first': first,
        'span': span,
        'span_slots': math.ceil(span / s.slot),
        'bcast_slots': math.ceil((bcast + 1) / s.slot),
        'steps': steps,
        'z_taps': [0] + z_taps,
        'late_taps': late_taps,
        'result': e16 + tm.rotation + tm.write_delay,
        'norm': s.result,
        'accept': s.result,
    }


def sv_array(values):
    return "'{" + ', '.join(str(x) for x in values) + "}"


def tile_table(s, tm, per_row):
    """MAX_ROWS entries a tile, padded with zeros."""
    max_rows = max(len(tile_rows(s.table, t)) for t in range(s.num_tiles))
    rows = []
    for t in range(s.num_tiles):
        values = [per_row(r) for r in tile_rows(s.table, t)]
        rows.append(values + [0] * (max_rows - len(values)))
    return rows


# Tile sequencing. The tile keeps the operations of the last HISTORY_SLOTS
# slots; the newest is available SEQUENCE_LEAD cycles after its issue. An
# event acts in a decision cycle: the tile's logic selects in that cycle and
# the registers it loads hold the value from the next cycle on.

SEQUENCE_LEAD = 2


def tile_events(s, tm):
    """Decision cycles of every per-row event: name -> [(tile, cycle, row)]."""
    events = {}

    def add(name, r, cycle):
        events.setdefault(name, []).append((s.table[r], cycle, r))

    last = tm.rows
    for r in range(1, last + 1):
        e, g, v = s.e[r], s.g[r], s.v[r]
        add('READ', r, e - tm.read - 1)
        add('PHASE', r, v - 1)
        add('ANGLE', r, g - 1)
        add('PHASE_DONE', r, v + tm.phase_vectoring)
        add('ANGLE_DONE', r, g + tm.angle_vectoring)
        if r < last:
            add('GAMMA_SEND', r, g + tm.angle_vectoring + s.hold[r])
            add('RUNNING_SEND', r, e + tm.send_running(r) - 1 + s.delay[r])
        if r > 1:
            p = r - 1
            arrive = s.g[p] + tm.angle_vectoring + 2 + s.hold[p]
            if g - 1 > arrive:
                add('GAMMA_IN', r, arrive)
            add('RUNNING_IN', r, running_arrival(s, tm, r))
        add('ROW_SUM', r, e + tm.row_sum(r))
        add('NORM', r, e + tm.row_sum(r) + tm.norm16)
    add('RESULT', last, s.result - 1)
    return events


def beat_events(s, tm):
    """Cycles in which incoming beats sit in the bus input registers."""
    z_in, late_in = [], []
    for r in range(2, tm.rows + 1):
        p = r - 1
        for k in range(1, r):
            z_in.append((s.table[r], s.e[p] + tm.send_z + k, r))
            late_in.append((s.table[r], s.e[p] + tm.send_late + k, r))
    return {'Z_IN': z_in, 'LATE_IN': late_in}


def event_rom(s, entries, index_of, name):
    """One 8-bit word a tile and slot cycle: valid, age (4 bits), row index (3 bits)."""
    rom = [[0] * s.slot for _ in range(s.num_tiles)]
    for tile, cycle, r in entries:
        offset = cycle - SEQUENCE_LEAD
        if offset < 0:
            raise ValueError(f'{name} of row {r} at {cycle}, before the operation reaches the tile')
        age, phase = divmod(offset, s.slot)
        if age > 15:
            raise ValueError(f'{name} of row {r} is {age} slots old')
        if rom[tile][phase]:
            raise ValueError(f'tile {tile}: two {name} events in slot cycle {phase}')
        rom[tile][phase] = 0x80 | (age << 3) | index_of[r]
    return rom


def package_text(s, tm):
    f = figures(s, tm)
    n = s.num_tiles
    max_rows = max(len(tile_rows(s.table, t)) for t in range(n))
    band = max(sum(tile_rows(s.table, t)) for t in range(n))
    bank, problems = bank_tables(s, tm)
    if problems:
        raise ValueError('packed bank: ' + '; '.join(problems))
    slots_per_carrier = min(WAITING_WINDOWS + 1, BANK_WORDS // bank['slot_words'] // 2)
    base = {}
    index = {}
    for t in range(n):
        offset = 0
        for i, r in enumerate(tile_rows(s.table, t)):
            base[r] = offset
            index[r] = i
            offset += r
    rows = range(1, tm.rows + 1)
    last = tm.rows

    def per_row(name, values, comment):
        return [f'  // {comment}', f'  localparam int {name} [ROWS+1] = {sv_array([0] + list(values))};']

    def rom_lines(name, rom, comment):
        inner = ', '.join("'{" + ', '.join(f"8'h{x:02x}" for x in row) + '}' for row in rom)
        return [f'  // {comment}', f'  localparam logic [7:0] {name} [NUM_TILES][SLOT_CYCLES] = ' + "'{" + inner + '};']

    outgoing = []
    for r in rows:
        outgoing.append(0 if r == last or link(s.table, n, r)[0] == 'eastward_out' else 1)
    incoming = [0] + [0 if link(s.table, n, r - 1)[1] == 'eastward_in' else 1 for r in range(2, last + 1)]
    gamma_entry = [int(r < last and FIELDS[s.gamma_field[r]] == 'entry') for r in rows]
    running_entry = [int(r < last and FIELDS[s.running_field[r]] == 'entry') for r in rows]
    ready = s.e[last] + tm.row_sum(last) + tm.norm16 + 1

    lines = [
        f'// Generated by model/schedule.py ({COMMAND}); do not edit',
        'package qrd_sched_pkg;',
        '',
        '  import qrd_pkg::*;',
        '',
        f'  // Array of {n} tiles',
        f'  localparam int SLOT_CYCLES = {s.slot};',
        f'  localparam int BAND = {band};',
        f'  localparam int MAX_ROWS = {max_rows};',
        f'  localparam int SLOTS_PER_CARRIER = {slots_per_carrier};',
        f'  localparam int SLOT_WORDS = {bank["slot_words"]};',
        '',
        '  // Rows, index 0 unused',
    ]
    lines += per_row('ROW_TILE', [s.table[r] for r in rows], 'Tile of each row')
    lines += per_row('ROW_INDEX', [index[r] for r in rows], 'Position of each row in its tile')
    lines += per_row('ROW_BASE', [base[r] for r in rows], 'First word of each row in its band')
    lines += per_row('BCAST_CYCLE', [s.v[r] - 2 for r in rows], 'Issue to the row\'s element pair at the tile ports')
    lines += [
        '',
        '  // Results on the write port of the row-16 tile, from the issue',
        f'  localparam int RESULT_CYCLE = {f["result"]};',
        f'  localparam int NORM_CYCLE = {f["norm"]};',
        f'  localparam int ACCEPT_CYCLE = {f["accept"]};',
        f'  localparam int OP_SPAN_SLOTS = {f["span_slots"]};',
        f'  localparam int BCAST_SPAN_SLOTS = {f["bcast_slots"]};',
        '',
        '  // Row offsets from the issue: rotation input of entry 1 (E), angle',
        '  // and phase vectoring inputs (G, V)',
    ]
    lines += per_row('ROW_ROTATE', [s.e[r] for r in rows], 'E')
    lines += per_row('ROW_ANGLE', [s.g[r] for r in rows], 'G')
    lines += per_row('ROW_PHASE', [s.v[r] for r in rows], 'V')
    lines += [
        '',
        '  // Tile sequencing',
        f'  localparam int SEQUENCE_LEAD = {SEQUENCE_LEAD};',
        f'  localparam int HISTORY_SLOTS = {f["span_slots"] + 1};',
        f'  localparam int Z_TAPS = {max(f["z_taps"]) + 1};',
        f'  localparam int LATE_TAPS = {max(f["late_taps"]) + 1};',
        f'  localparam bit RESULT_DIRECT = {int(s.result == ready)};',
    ]
    lines += per_row('ROW_Z_TAP', f['z_taps'], 'Stages that an incoming z beat waits')
    lines += per_row('ROW_LATE_TAP', f['late_taps'], 'Stages that an incoming element or weight beat waits')
    lines += per_row('ROW_OUT_WEST', outgoing, 'Hand-off to the next row leaves on the westward bus')
    lines += per_row('ROW_IN_WEST', incoming, 'Hand-off from the previous row arrives on the westward bus')
    lines += per_row('ROW_GAMMA_ENTRY', gamma_entry, 'Conversion factor travels on the entry field, else on conv')
    lines += per_row('ROW_RUNNING_ENTRY', running_entry, 'Running sum travels on the entry field, else on conv')
    lines += per_row('ROW_GAMMA_WAIT', [s.hold[r] for r in rows], 'Cycles a conversion factor waits to leave')
    lines += per_row('ROW_RUNNING_WAIT', [s.delay[r] for r in rows], 'Cycles a running sum waits to leave')
    lines += [
        '  // Rows of each tile by position, zero where none',
        '  localparam int TILE_ROW [NUM_TILES][MAX_ROWS] = ' + "'{" +
        ', '.join(sv_array(row) for row in tile_table(s, tm, lambda r: r)) + '};',
        '',
        '  // Events by tile and slot cycle: bit 7 valid, 6:3 age in slots, 2:0 row position',
    ]
    events = tile_events(s, tm)
    for name in ('READ', 'PHASE', 'ANGLE', 'GAMMA_IN', 'PHASE_DONE', 'ANGLE_DONE', 'GAMMA_SEND',
                 'RUNNING_IN', 'ROW_SUM', 'NORM', 'RUNNING_SEND', 'RESULT'):
        lines += rom_lines(f'EVENT_{name}', event_rom(s, events.get(name, []), index, name), name.lower().replace('_', ' '))
    beats = beat_events(s, tm)
    for name in ('Z_IN', 'LATE_IN'):
        lines += rom_lines(f'EVENT_{name}', event_rom(s, beats[name], index, name), name.lower().replace('_', ' '))

    def bank_lines(name, width, comment):
        inner = ', '.join("'{" + ', '.join(f"{width}'h{x:0{(width + 3) // 4}x}" for x in row) + '}'
                          for row in bank[name])
        return [f'  // {comment}',
                f'  localparam logic [{width - 1}:0] BANK_{name.upper()} [NUM_TILES][SLOT_CYCLES] = ' + "'{" + inner + '};']

    lines += [
        '',
        '  // Packed factor bank, four entries in three words. The bank controller',
        '  // holds an issue BROADCAST_LEAD cycles before the tiles see it, keeps',
        '  // BANK_HISTORY issues, and looks these tables up by its own slot cycle.',
        f'  localparam int BROADCAST_LEAD = {BROADCAST_LEAD};',
        f'  localparam int BANK_HISTORY = {bank["history"]};',
        f'  localparam int READ_BUFFERS = {READ_BUFFERS};',
        f'  localparam int WRITE_WORDS = {WRITE_WORDS};',
    ]
    lines += bank_lines('read', 12, 'Word read: bit 11 valid, 10:7 age, 6:2 word, 1:0 buffer that keeps it (3 none)')
    lines += bank_lines('align', 7, 'Entry to the tile: bit 6 valid, 5:4 byte offset, 3:2 high and 1:0 low word '
                                    '(buffer, 3 arriving)')
    lines += bank_lines('pack', 7, 'Entry from the tile: bit 6 valid, 5:4 byte offset, 3:2 high and 1:0 low '
                                   'write word')
    lines += bank_lines('write', 16, 'Word write: bit 15 valid, 14:11 age, 10:6 word, 5:2 byte mask, 1:0 write word')
    lines += ['', 'endpackage']
    return '\n'.join(lines) + '\n'


def report(s, tm, out=sys.stdout):
    f = figures(s, tm)
    n = s.num_tiles
    print(f'{n} tiles, slot C = {s.slot} cycles', file=out)
    for t in range(n):
        rows = tile_rows(s.table, t)
        print(f'  tile {t}: rows {", ".join(map(str, rows))}, {sum(rows)} entries', file=out)
    print(f'  row steps (E): {" ".join(map(str, f["steps"]))}; mean '
          f'{sum(f["steps"]) / len(f["steps"]):.2f} cycles', file=out)
    print(f'  operation span: {f["span"]} cycles, {f["span_slots"]} slots; '
          f'broadcast span {f["bcast_slots"]} slots', file=out)
    print(f'  results: w_1 at {f["result"]}, norm and decision at {f["norm"]}', file=out)
    print(f'  z taps up to {max(f["z_taps"])}, element taps {min(f["late_taps"])} to '
          f'{max(f["late_taps"])}', file=out)
    for r in range(1, tm.rows + 1):
        print(f'    row {r:2d} tile {s.table[r]}  V {s.v[r]:4d}  G {s.g[r]:4d}  E {s.e[r]:4d}', file=out)


def round_trip(tm, r):
    """Cycles from a row's phase input to its next phase input of the same carrier, at least."""
    phase_to_rotation = max(tm.phase_directions(0),
                            tm.angle_directions(tm.phase_vectoring + 2) - tm.phase_rotator)
    return phase_to_rotation + tm.row_sum(r) + 2


def cadence_errors(tm, slot):
    errors = []
    for r in range(1, tm.rows + 1):
        need = round_trip(tm, r)
        if need > 2 * slot:
            errors.append(f'row {r}: vectoring, rotation and projection take {need} cycles before the '
                          f'carrier\'s next update, two slots are {2 * slot}; short by {need - 2 * slot}')
    return errors


def solve(num_tiles, tm, slot=None, seconds=120.0, workers=3, tables_tried=8, log=sys.stderr):
    """The schedule for a tile count, or a reason why there is none."""
    slot = slot or (24 if num_tiles == 6 else 29)
    errors = cadence_errors(tm, slot)
    if errors:
        return None, '\n'.join(errors)
    if num_tiles == 6:
        tables = [spec_table(num_tiles, tm.rows)]
    else:
        tables = walks(num_tiles, tm.rows, 28)
        tables.sort(key=lambda t: (max(len(tile_rows(t, k)) for k in range(num_tiles)),
                                   t[1], sum(abs(t[r + 1] - t[r]) == 0 for r in range(1, tm.rows))))

    # Every row of a tile enters loop stage 0 of the vectoring cell five times
    # a slot. A table and its mirror image give the same problem.
    entries = tm.phase_passes + tm.angle_passes
    fitting = []
    for t in tables:
        mirror = {r: num_tiles - 1 - k for r, k in t.items()}
        if max(len(tile_rows(t, k)) for k in range(num_tiles)) * entries <= slot and mirror not in fitting:
            fitting.append(t)
    if not fitting:
        return None, f'every row table has a tile whose vectoring entries exceed C = {slot}'
    # At short slots the rows of the east tiles cannot all follow each other
    # within a few cycles of the shortest step, and some wait most of a slot
    statuses = set()
    for max_step in (5, 8, slot + 11):
        for n, table in enumerate(fitting[:tables_tried]):
            s, status = search(table, tm, num_tiles, slot, max_step=max_step, seconds=seconds, workers=workers)
            statuses.add(status)
            print(f'schedule: C = {slot}, table {n}, row step up to {max_step}: {status}', file=log)
            if s is not None:
                return s, None
    if statuses == {'INFEASIBLE'}:
        return None, f'no offsets exist for {num_tiles} tiles at C = {slot} (every search INFEASIBLE)'
    return None, (f'no offsets found for {num_tiles} tiles at C = {slot} '
                  f'(statuses {", ".join(sorted(statuses))}; UNKNOWN is a time-out)')


def read_schedule(path, tm, num_tiles):
    """The schedule that a generated package holds."""
    text = path.read_text()

    def scalar(name):
        return int(re.search(rf'localparam (?:int|bit) {name} = (\d+);', text).group(1))

    def per_row(name):
        body = re.search(rf'localparam int {name} \[ROWS\+1\] = \'\{{([^}}]*)\}};', text).group(1)
        values = [int(x) for x in body.split(',')]
        return {r: values[r] for r in range(1, tm.rows + 1)}

    tile = per_row('ROW_TILE')
    entry = FIELDS.index('entry')
    conv = FIELDS.index('conv')
    return Schedule(
        num_tiles=num_tiles, slot=scalar('SLOT_CYCLES'), table=tile,
        e=per_row('ROW_ROTATE'), g=per_row('ROW_ANGLE'), v=per_row('ROW_PHASE'),
        delay=per_row('ROW_RUNNING_WAIT'), hold=per_row('ROW_GAMMA_WAIT'),
        running_field={r: entry if x else conv for r, x in per_row('ROW_RUNNING_ENTRY').items()},
        gamma_field={r: entry if x else conv for r, x in per_row('ROW_GAMMA_ENTRY').items()},
        first_tap=per_row('ROW_LATE_TAP')[1], result=scalar('NORM_CYCLE'),
    )


def demo_conflict(s, tm):
    """Move the row-16 tile's other row onto row 16's rotation cycles and show the check failing."""
    rows = tile_rows(s.table, s.table[tm.rows])
    e = dict(s.e)
    e[rows[0]] += (e[tm.rows] - e[rows[0]]) % s.slot
    return check(dataclasses.replace(s, e=e), tm)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--tiles', type=int, help='tile count (default: NUM_TILES of rtl/qrd_pkg.sv)')
    parser.add_argument('--package', action='store_true', help='search and write rtl/qrd_sched_pkg.sv')
    parser.add_argument('--check', action='store_true',
                        help='check the tables in rtl/qrd_sched_pkg.sv, without a search')
    parser.add_argument('--rewrite', action='store_true',
                        help='write rtl/qrd_sched_pkg.sv again from its own offsets, without a search')
    parser.add_argument('--demo-conflict', action='store_true',
                        help='check a deliberately conflicting copy of the tables and show the failure')
    parser.add_argument('--staggered', action='store_true',
                        help='rotation cell that takes its direction bits two a stage as it uses them')
    parser.add_argument('--slot', type=int, help='slot length C (default: 24 at six tiles, 29 at five)')
    parser.add_argument('--seconds', type=float, default=120.0, help='solver time a row table')
    parser.add_argument('--workers', type=int, default=3, help='solver threads')
    parser.add_argument('--tables', type=int, default=8, help='row tables tried')
    parser.add_argument('--packed', action='store_true',
                        help='report the packed bank (four entries in three words) at the SRAM ports')
    parser.add_argument('--bank', type=Path, help='bank controller for --packed (JSON with the fields of Bank)')
    parser.add_argument('--quiet', action='store_true')
    args = parser.parse_args()

    global COMMAND
    options = (['--staggered'] if args.staggered else []) + ([f'--slot {args.slot}'] if args.slot else [])
    if args.seconds != 120.0:
        options.append(f'--seconds {args.seconds:g}')
    if args.workers != 3:
        options.append(f'--workers {args.workers}')
    if args.tables != 8:
        options.append(f'--tables {args.tables}')
    COMMAND = ' '.join(['python3 model/schedule.py --package'] + options)

    values = read_package()
    num_tiles = args.tiles or values['NUM_TILES']
    staggered = args.staggered

    # The committed tables are checked with the direction timing they were made for
    committed = args.check or args.demo_conflict or args.rewrite
    if committed:
        if not OUTPUT.exists():
            print(f'schedule: {OUTPUT.relative_to(ROOT)} is missing; run {COMMAND}', file=sys.stderr)
            return 1
        header = re.match(r'// Generated by model/schedule.py \((.*)\); do not edit', OUTPUT.read_text())
        if header:
            COMMAND = header.group(1)
            staggered = staggered or '--staggered' in COMMAND.split()
    tm = timing_from(values, staggered)

    if args.package and not staggered:
        print('schedule: the tile takes its direction bits staggered, so --package needs --staggered',
              file=sys.stderr)
        return 1

    if committed:
        s = read_schedule(OUTPUT, tm, values['NUM_TILES'])
    else:
        s, reason = solve(num_tiles, tm, args.slot, args.seconds, args.workers, args.tables)
        if s is None:
            print(f'schedule: {reason}', file=sys.stderr)
            return 1

    errors = demo_conflict(s, tm) if args.demo_conflict else check(s, tm)
    for message in errors:
        print(f'schedule: {message}', file=sys.stderr)
    if errors:
        return 1
    if not args.quiet:
        report(s, tm)

    if args.packed or args.bank:
        bank = load_bank(args.bank) if args.bank else Bank()
        errors, packed = packed_check(s, tm, bank)
        for message in errors:
            print(f'schedule: packed bank: {message}', file=sys.stderr)
        if not args.quiet:
            packed_report(s, bank, errors, packed)
        if errors:
            return 1
        tables, problems = bank_tables(s, tm, bank)
        for message in problems:
            print(f'schedule: packed bank: {message}', file=sys.stderr)
        if problems:
            return 1
        if not args.quiet:
            print(f'  bank controller: {READ_BUFFERS} read buffers and {WRITE_WORDS} write words a tile, '
                  f'a history of {tables["history"]} issues')

    try:
        text = package_text(s, tm)
    except ValueError as error:
        print(f'schedule: {error}', file=sys.stderr)
        return 1
    if args.check and OUTPUT.read_text() != text:
        print(f'schedule: {OUTPUT.relative_to(ROOT)} differs from its own tables; run {COMMAND}, '
              'or python3 model/schedule.py --rewrite to keep its offsets', file=sys.stderr)
        return 1
    if args.package:
        if num_tiles != values['NUM_TILES']:
            print('schedule: --package writes the tables for NUM_TILES of rtl/qrd_pkg.sv only',
                  file=sys.stderr)
            return 1
    if args.package or args.rewrite:
        OUTPUT.write_text(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
