#!/usr/bin/env python3
"""Unit tests of the rotation cell, rotators, projection lane and norm16.

Each unit is built with Verilator, driven with random and corner vectors one
a cycle (with random gaps), and compared bit for bit with the reference
functions of model/qrd_arith.py. The rotator testbenches give each stage its
own direction bits one cycle before the stage holds the vector.
"""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

OP_NONE, OP_UPDATE, OP_DOWNDATE_PROJECT, OP_DOWNDATE_ROTATE, OP_REQUEST_PASS1, OP_REQUEST_PASS2 = range(6)
MODE_CODE = {'bypass': 0, 'circular': 1, 'hyperbolic': 2}

RTL = ['qrd_pkg.sv', 'qrd_arith_pkg.sv', 'qrd_clock_gate.sv', 'qrd_gain_comp.sv', 'qrd_phase_rotator.sv',
       'qrd_angle_rotator.sv', 'qrd_rotation_cell.sv', 'qrd_projection_lane.sv', 'qrd_norm16.sv']


def mask(v, width):
    return v & ((1 << width) - 1)


def signed(v, width):
    v = mask(v, width)
    return v - (1 << width) if v >> (width - 1) else v


def hexf(v, width):
    return format(mask(v, width), 'x')


class Vectors:
    """Random values with a spread of magnitudes, so that small, large and
    saturating cases all occur."""

    def __init__(self, seed):
        self.rng = random.Random(seed)

    def value(self, width, low_bits=1):
        bits = self.rng.randint(low_bits, width)
        v = self.rng.getrandbits(bits) - (1 << (bits - 1)) if bits > 1 else self.rng.choice((-1, 0))
        return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, v))

    def corner(self, width):
        top = 1 << (width - 1)
        return self.rng.choice((-top, -top + 1, top - 1, top - 2, 0, -1, 1))

    def either(self, width, corner_share=0.1):
        if self.rng.random() < corner_share:
            return self.corner(width)
        return self.value(width)

    def gap(self):
        return 0 if self.rng.random() < 0.7 else self.rng.randint(1, 3)


# Rotation cell and rotators

def circular_positions(arith):
    """Angle rotator position of each circular micro-rotation: equal shift, shift 0 at the last negative step."""
    positions = [arith.NEGATIVE_STEPS - 1]
    for i in range(1, arith.CIRCULAR_STEPS):
        p = positions[-1] + 1
        while arith.HYPERBOLIC_SHIFT[p] != i:
            p += 1
        positions.append(p)
    return positions


def position_order(arith, gen, adirs, angle_mode):
    """Angle directions as the rotator reads them. In circular mode the
    positions without a circular micro-rotation get random bits, which the
    rotator must ignore."""
    if angle_mode != 'circular':
        return adirs
    word = gen.rng.getrandbits(arith.HYPERBOLIC_STEPS)
    for i, p in enumerate(circular_positions(arith)):
        word = (word & ~(1 << p)) | (((adirs >> i) & 1) << p)
    return word


def direction_sets(arith, gen):
    """Phase and angle directions, from the vectoring functions or at random."""
    rng = gen.rng
    phase_mode = rng.choice(('circular', 'circular', 'circular', 'bypass'))
    angle_mode = rng.choice(('circular', 'circular', 'hyperbolic', 'hyperbolic', 'bypass'))
    if rng.random() < 0.6:
        a = (gen.value(arith.A_WIDTH, 8), gen.value(arith.A_WIDTH, 8))
        q, pdirs, _ = arith.phase_vectoring(a)
        gamma = abs(gen.value(arith.A_WIDTH, 16)) + 1
        if angle_mode == 'hyperbolic':
            mag = int(gamma * rng.uniform(0.0, 0.999))
        else:
            mag = abs(gen.value(arith.A_WIDTH, 4))
        adirs, _ = arith.angle_vectoring(gamma, mag, 'hyperbolic' if angle_mode == 'hyperbolic' else 'circular')
    else:
        q = rng.randint(0, 3)
        pdirs = rng.getrandbits(arith.CIRCULAR_STEPS)
        adirs = rng.getrandbits(arith.HYPERBOLIC_STEPS)
    return phase_mode, q, pdirs, angle_mode, adirs


def rotation_cell_case(arith, gen, count):
    lines, expected = [], []
    for _ in range(count):
        phase_mode, q, pdirs, angle_mode, adirs = direction_sets(arith, gen)
        l = (gen.either(arith.L_WIDTH), gen.either(arith.L_WIDTH))
        z = (gen.either(arith.Z_WIDTH), gen.either(arith.Z_WIDTH))
        l_new, z_new = arith.rotate_entry(l, z, q, pdirs, adirs, phase_mode, angle_mode)
        positions = position_order(arith, gen, adirs, angle_mode)
        lines.append(' '.join([str(gen.gap()), hexf(MODE_CODE[phase_mode], 2), hexf(l[0], 24), hexf(l[1], 24),
                               hexf(q, 2), hexf(pdirs, 22), hexf(MODE_CODE[angle_mode], 2), hexf(positions, 28),
                               hexf(z[0], 28), hexf(z[1], 28)]))
        expected.append((mask(l_new[0], 24), mask(l_new[1], 24), mask(z_new[0], 28), mask(z_new[1], 28)))
    return lines, expected


def parse_words(path):
    rows = []
    for line in path.read_text().split('\n'):
        if line.strip():
            rows.append(tuple(int(w, 16) if w not in ('latency', 'both') else w for w in line.split()))
    return rows


def rotators_case(arith, gen, count):
    lines, phase_expected, angle_expected = [], [], []
    for _ in range(count):
        phase_mode, q, pdirs, angle_mode, adirs = direction_sets(arith, gen)
        l = (gen.either(arith.L_WIDTH), gen.either(arith.L_WIDTH))
        z = gen.either(arith.Z_WIDTH)
        lp = gen.either(arith.PHASE_ROTATOR_WIDTH)
        if phase_mode == 'circular':
            rotated = arith.phase_rotate(l, q, pdirs)
        else:
            rotated = (l[0] << arith.ROTATOR_GUARD, l[1] << arith.ROTATOR_GUARD)
        z_new, l_new = arith.angle_rotate((z, 0), (lp, 0), adirs, angle_mode)
        positions = position_order(arith, gen, adirs, angle_mode)
        lines.append(' '.join([str(gen.gap()), hexf(MODE_CODE[phase_mode], 2), hexf(l[0], 24), hexf(l[1], 24), hexf(q, 2),
                               hexf(pdirs, 22), hexf(MODE_CODE[angle_mode], 2), hexf(positions, 28),
                               hexf(z, 28), hexf(lp, 31)]))
        phase_expected.append((mask(rotated[0], 31), mask(rotated[1], 31)))
        angle_expected.append((mask(z_new[0], 28), mask(l_new[0], 24)))
    return lines, phase_expected, angle_expected


# Projection lane

def projection_case(arith, gen, count):
    rng = gen.rng
    lines, expected = [], []
    kinds = (OP_UPDATE, OP_DOWNDATE_PROJECT, OP_REQUEST_PASS1, OP_REQUEST_PASS2, OP_REQUEST_PASS2,
             OP_NONE, OP_DOWNDATE_ROTATE)
    entries = 0
    while entries < count:
        kind = rng.choice(kinds)
        rows = rng.randint(1, 16)
        corner = rng.random() < 0.1
        factor, elems, pass2 = [], [], []
        for k in range(rows):
            if corner:
                l = (gen.corner(arith.L_WIDTH), gen.corner(arith.L_WIDTH))
                x = (gen.corner(arith.E_WIDTH), gen.corner(arith.E_WIDTH))
                m = (gen.corner(16), gen.corner(16))
                e = rng.choice((0, 16))
                w = (gen.corner(arith.W_WIDTH), gen.corner(arith.W_WIDTH))
            else:
                l = (gen.value(arith.L_WIDTH), gen.value(arith.L_WIDTH))
                x = (gen.value(arith.E_WIDTH), gen.value(arith.E_WIDTH))
                m = (gen.value(16), gen.value(16))
                e = rng.randint(0, arith.CHECK_MAX_EXPONENT)
                w = (gen.value(arith.W_WIDTH), gen.value(arith.W_WIDTH))
            if k == rows - 1:
                w = (0, 0)
            factor.append(l)
            elems.append(x)
            pass2.append((m, e, w))
            lines.append(' '.join([str(gen.gap()), hexf(kind, 3), str(int(k == 0)), str(int(k == rows - 1)),
                                   hexf(l[0], 24), hexf(l[1], 24), hexf((x[1] << 16) | mask(x[0], 16), 32),
                                   hexf(m[0], 16), hexf(m[1], 16), hexf(e, 5), hexf(w[0], 32), hexf(w[1], 32)]))
            entries += 1
        if kind == OP_REQUEST_PASS2:
            for l, (m, e, w) in zip(factor, pass2):
                out = arith.pass2_entry(l, m, e, w)
                expected.append(('w', mask(out[0], 32), mask(out[1], 32)))
        elif kind in (OP_UPDATE, OP_DOWNDATE_PROJECT, OP_REQUEST_PASS1):
            out = arith.projection(factor, elems)
            expected.append(('a', mask(out[0], 32), mask(out[1], 32)))
    return lines, expected


def parse_lane(path):
    rows = []
    for line in path.read_text().split('\n'):
        words = line.split()
        if not words:
            continue
        if words[0] in ('w', 'a'):
            rows.append((words[0], int(words[1], 16), int(words[2], 16)))
        else:
            rows.append(tuple(words))
    return rows


# norm16

def norm16_case(arith, gen, count):
    rng = gen.rng
    width = arith.A_WIDTH
    edges = [-(1 << 31), (1 << 31) - 1, 0, -1, 1]
    for e in range(arith.CHECK_MAX_EXPONENT + 1):
        if e == 0:
            high, low = 32768, -32768
        else:
            high, low = 65535 << (e - 1), -(65537 << (e - 1))
        edges += [high - 1, high, high + 1, low - 1, low, low + 1]
    edges = [v for v in edges if -(1 << 31) <= v < (1 << 31)]
    values = []
    for v in edges:
        values.append((v, gen.value(width)))
        values.append((gen.value(width), v))
        values.append((v, rng.choice(edges)))
    while len(values) < count:
        values.append((gen.value(width), gen.value(width)))
    lines, expected = [], []
    for v in values:
        m, e, term = arith.norm16(v)
        lines.append(f'{gen.gap()} {hexf(v[0], 32)} {hexf(v[1], 32)}')
        expected.append((mask(m[0], 16), mask(m[1], 16), e, mask(term, 64)))
    return lines, expected


# Build, run, compare

def cell_models():
    """The kit's functional cell models, for the clock gate cell of qrd_clock_gate."""
    folder = Path(os.environ.get('PDK_ROOT', '')) / 'ihp-sg13g2' / 'libs.ref' / 'sg13g2_stdcell' / 'verilog'
    files = [folder / 'sg13g2_stdcell.v', folder / 'sg13g2_udp.v']
    for f in files:
        if not f.is_file():
            raise FileNotFoundError(f'no cell model at {f} (is PDK_ROOT set?)')
    return [str(f) for f in files]


def build(tb, params, build_dir, jobs):
    name = tb + ''.join(f'_{k}{v}' for k, v in params.items())
    obj = build_dir / name
    files = [str(ROOT / 'rtl' / f) for f in RTL] + cell_models() + [str(HERE / f'{tb}.sv')]
    command = ['verilator', '--binary', '--timing', '-j', str(jobs), '--build-jobs', str(jobs),
               '--timescale', '1ns/1ps', '-DFUNCTIONAL', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-Wno-SPECIFYIGN', '--top-module', tb, '--Mdir', str(obj), '-o', name]
    command += [f'-G{k}={v}' for k, v in params.items()]
    subprocess.run(command + files, check=True, stdout=subprocess.DEVNULL)
    return obj / name


def simulate(binary, vectors, output):
    result = subprocess.run([str(binary), f'+in={vectors}', f'+out={output}'], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f'{binary.name} failed:\n{result.stdout}{result.stderr}')
    return result.stdout.strip().split('\n')[0]


def compare(expected, actual):
    """Mismatches as (index, expected, actual); a missing or extra result counts as one."""
    mismatches = []
    for i in range(max(len(expected), len(actual))):
        want = expected[i] if i < len(expected) else None
        got = actual[i] if i < len(actual) else None
        if want != got:
            mismatches.append((i, want, got))
    return mismatches


def check(name, expected, actual, failures):
    # The comparison must reject a corrupted reference before it is trusted
    corrupted = list(expected)
    if corrupted:
        first = corrupted[0]
        corrupted[0] = first[:-1] + (first[-1] ^ 1,) if isinstance(first[-1], int) else None
    if not compare(corrupted, actual) and expected:
        print(f'{name}: the comparison did not reject a corrupted reference')
        failures.append(name)
        return
    mismatches = compare(expected, actual)
    if mismatches:
        failures.append(name)
        print(f'{name}: FAIL, {len(mismatches)} of {len(expected)} results differ')
        for i, want, got in mismatches[:5]:
            print(f'  result {i}: expected {want}, got {got}')
    else:
        print(f'{name}: {len(expected)} results match')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--vectors', type=int, default=4000, help='vectors a unit')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--jobs', type=int, default=3, help='compile threads')
    parser.add_argument('--build', type=Path, default=ROOT / 'build' / 'units')
    parser.add_argument('--model', type=Path, default=ROOT / 'model', help='folder of qrd_arith.py')
    parser.add_argument('--steps', default='1,2,4', help='micro-rotations a stage for the rotator runs')
    parser.add_argument('--only', help='run one unit: rotation_cell, rotators, projection_lane, norm16')
    args = parser.parse_args()

    sys.path.insert(0, str(args.model))
    import qrd_arith as arith

    args.build.mkdir(parents=True, exist_ok=True)
    gen = Vectors(args.seed)
    failures = []
    names = []

    def wanted(unit):
        return args.only in (None, unit)

    if wanted('rotation_cell'):
        lines, expected = rotation_cell_case(arith, gen, args.vectors)
        vectors = args.build / 'rotation_cell.in'
        vectors.write_text('\n'.join(lines) + '\n')
        binary = build('tb_rotation_cell', {}, args.build, args.jobs)
        print(simulate(binary, vectors, args.build / 'rotation_cell.out'))
        names.append('rotation_cell')
        check('rotation_cell', expected, parse_words(args.build / 'rotation_cell.out'), failures)

    if wanted('rotators'):
        lines, phase_expected, angle_expected = rotators_case(arith, gen, args.vectors)
        vectors = args.build / 'rotators.in'
        vectors.write_text('\n'.join(lines) + '\n')
        for steps in (int(s) for s in args.steps.split(',')):
            binary = build('tb_rotators', {'PHASE_STEPS': steps, 'ANGLE_STEPS': steps}, args.build, args.jobs)
            prefix = args.build / f'rotators_{steps}'
            print(simulate(binary, vectors, prefix))
            for unit, expected in (('phase', phase_expected), ('angle', angle_expected)):
                name = f'{unit}_rotator_steps{steps}'
                names.append(name)
                check(name, expected, parse_words(Path(f'{prefix}.{unit}')), failures)

    if wanted('projection_lane'):
        lines, expected = projection_case(arith, gen, args.vectors)
        vectors = args.build / 'projection_lane.in'
        vectors.write_text('\n'.join(lines) + '\n')
        binary = build('tb_projection_lane', {}, args.build, args.jobs)
        print(simulate(binary, vectors, args.build / 'projection_lane.out'))
        names.append('projection_lane')
        check('projection_lane', expected, parse_lane(args.build / 'projection_lane.out'), failures)

    if wanted('norm16'):
        lines, expected = norm16_case(arith, gen, args.vectors)
        vectors = args.build / 'norm16.in'
        vectors.write_text('\n'.join(lines) + '\n')
        binary = build('tb_norm16', {}, args.build, args.jobs)
        print(simulate(binary, vectors, args.build / 'norm16.out'))
        names.append('norm16')
        check('norm16', expected, parse_words(args.build / 'norm16.out'), failures)

    if not names:
        print('no unit selected')
        return 1
    print(f'{len(names) - len(failures)} passed, {len(failures)} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
