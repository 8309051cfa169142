#!/usr/bin/env python3
"""Bit-exact test of qrd_vectoring_cell against model/qrd_arith.py.

Every direction pair must leave the cell in its own cycle with the tag of its
operation: pair j of a phase step j + 1 cycles after the input, pair j of an
angle step (positions 2j and 2j + 1 of the angle rotator) j + 3 cycles after.
"""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / 'model'))
import qrd_arith as qa  # noqa: E402

BUILD = ROOT / 'build' / 'tile' / 'vectoring'
PHASE_LATENCY = 12
ANGLE_LATENCY = 17
LOOP_STAGES = 5
PHASE_PAIR_DELAY = 1
ANGLE_PAIR_DELAY = 3
SOURCES = ['qrd_pkg.sv', 'qrd_arith_pkg.sv', 'qrd_clock_gate.sv', 'qrd_gain_comp.sv', 'qrd_vectoring_step.sv',
           'qrd_vectoring_group.sv', 'qrd_vectoring_cell.sv']


def circular_positions():
    """Angle rotator position of each circular micro-rotation: equal shift, shift 0 at the last negative step."""
    positions = [qa.NEGATIVE_STEPS - 1]
    for i in range(1, qa.CIRCULAR_STEPS):
        p = positions[-1] + 1
        while qa.HYPERBOLIC_SHIFT[p] != i:
            p += 1
        positions.append(p)
    return positions


def value(rng):
    """A format-A value over a wide range of magnitudes."""
    if rng.random() < 0.1:
        return rng.choice([-(1 << 30), (1 << 30) - 1, -(1 << 30) + 1, 0, -1, 1])
    return rng.choice([-1, 1]) * rng.randrange(0, 1 << rng.randrange(1, 30))


def schedule(rng, count):
    """Operations at cycles where loop stage 0 and the compensation stage are free."""
    entry, exit_, ops, t = set(), set(), {}, 0
    while len(ops) < count:
        angle = rng.random() < 0.5
        passes = [t + 1 + n * LOOP_STAGES for n in range(3 if angle else 2)]
        done = t + (ANGLE_LATENCY if angle else PHASE_LATENCY) - 1
        if not entry.intersection(passes) and done not in exit_ and rng.random() < 0.7:
            entry.update(passes)
            exit_.add(done)
            if angle:
                hyperbolic = rng.random() < 0.5
                gamma = rng.randrange(1 << 10, 1 << 30)
                mag = rng.randrange(0, gamma) if hyperbolic else rng.randrange(0, 1 << 30)
                ops[t] = ('angle', hyperbolic, gamma, mag)
            else:
                ops[t] = ('phase', False, value(rng), value(rng))
        t += 1
    return ops, t


def expected(t, op, tag):
    """Log lines keyed by (kind, cycle, pair), and the result line keyed by ('v', cycle)."""
    kind, hyperbolic, x, y = op
    lines = {}
    if kind == 'phase':
        q, dirs, mag = qa.phase_vectoring((x, y))
        for j in range(qa.CIRCULAR_STEPS // 2):
            lines[('p', t + PHASE_PAIR_DELAY + j, j)] = (tag, (dirs >> (2 * j)) & 3, q if j == 0 else 0)
        lines[('v', t + PHASE_LATENCY)] = (0, mag & 0xFFFFFFFF)
        return lines
    dirs, gamma = qa.angle_vectoring(x, y, 'hyperbolic' if hyperbolic else 'circular')
    if not hyperbolic:
        dirs = sum(((dirs >> i) & 1) << p for i, p in enumerate(circular_positions()))
    for j in range(qa.HYPERBOLIC_STEPS // 2):
        lines[('a', t + ANGLE_PAIR_DELAY + j, j)] = (tag, (dirs >> (2 * j)) & 3, 0)
    lines[('v', t + ANGLE_LATENCY)] = (1, gamma & 0xFFFFFFFF)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--break-one', action='store_true', help='expect a wrong direction bit once')
    args = parser.parse_args()
    rng = random.Random(7)
    ops, cycles = schedule(rng, 3000)
    tags = {t: rng.randrange(8) for t in ops}
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / 'stimulus.hex', 'w') as f:
        for t in range(cycles):
            if t in ops:
                kind, hyperbolic, x, y = ops[t]
                word = (1 << 69) | (int(kind == 'angle') << 68) | (int(hyperbolic) << 67) | (tags[t] << 64)
                word |= ((x & 0xFFFFFFFF) << 32) | (y & 0xFFFFFFFF)
            else:
                # An idle cycle carries random fields, which no gated stage may take
                word = rng.getrandbits(69)
            f.write(f'{word:018x}\n')
    cells = Path(os.environ['PDK_ROOT']) / 'ihp-sg13g2' / 'libs.ref' / 'sg13g2_stdcell' / 'verilog'
    sources = [str(ROOT / 'rtl' / s) for s in SOURCES] + [str(cells / 'sg13g2_stdcell.v'), str(cells / 'sg13g2_udp.v'),
                                                          str(Path(__file__).parent / 'tb_vectoring_cell.sv')]
    subprocess.run(['verilator', '--binary', '--timing', '-j', '3', '--top-module', 'tb_vectoring_cell',
                    '--timescale', '1ns/1ps', '-DFUNCTIONAL', '-Wno-fatal', '-Wno-lint', '-Wno-SPECIFYIGN',
                    '--Mdir', str(BUILD / 'obj')] + sources,
                   check=True, cwd=BUILD, stdout=subprocess.DEVNULL)
    subprocess.run([str(BUILD / 'obj' / 'Vtb_vectoring_cell'), f'+cycles={cycles}'], check=True, cwd=BUILD,
                   stdout=subprocess.DEVNULL)

    # The log samples a register in the cycle in which it holds, counted from
    # the input cycle
    results = {}
    for line in (BUILD / 'results.txt').read_text().split('\n'):
        words = line.split()
        if not words:
            continue
        if words[0] == 'v':
            results[('v', int(words[1]))] = (int(words[2]), int(words[3], 16))
        else:
            results[(words[0], int(words[1]), int(words[2]))] = tuple(int(w) for w in words[3:])
    passed = failed = 0
    for t, op in sorted(ops.items()):
        want = expected(t, op, tags[t])
        if args.break_one and passed + failed == 100:
            key = next(k for k in want if k[0] != 'v')
            tag, bits, q = want[key]
            want[key] = (tag, bits ^ 1, q)
        got = {key: results.pop(key, None) for key in want}
        if got == want:
            passed += 1
        else:
            failed += 1
            if failed <= 5:
                wrong = [(key, want[key], got[key]) for key in want if want[key] != got[key]]
                print(f'cycle {t} {op}: {len(wrong)} lines differ, first {wrong[0]} (key, expected, got)')
    if results:
        failed += len(results)
        print(f'{len(results)} lines at unexpected cycles, first {min(results)}')
    print(f'{passed} operations passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
