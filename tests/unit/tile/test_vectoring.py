#!/usr/bin/env python3
"""Bit-exact test of qrd_vectoring_cell against model/qrd_arith.py."""

import argparse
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
SOURCES = ['qrd_pkg.sv', 'qrd_arith_pkg.sv', 'qrd_gain_comp.sv', 'qrd_vectoring_step.sv',
           'qrd_vectoring_group.sv', 'qrd_vectoring_cell.sv']


def value(rng):
    """A format-A value over a wide range of magnitudes."""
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


def expected(op):
    kind, hyperbolic, x, y = op
    if kind == 'phase':
        q, dirs, mag = qa.phase_vectoring((x, y))
        return 0, q, dirs, mag & 0xFFFFFFFF
    dirs, gamma = qa.angle_vectoring(x, y, 'hyperbolic' if hyperbolic else 'circular')
    return 1, 0, dirs, gamma & 0xFFFFFFFF


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--break-one', action='store_true', help='expect a wrong direction bit once')
    args = parser.parse_args()
    rng = random.Random(7)
    ops, cycles = schedule(rng, 3000)
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / 'stimulus.hex', 'w') as f:
        for t in range(cycles):
            if t in ops:
                kind, hyperbolic, x, y = ops[t]
                word = (1 << 66) | (int(kind == 'angle') << 65) | (int(hyperbolic) << 64)
                word |= ((x & 0xFFFFFFFF) << 32) | (y & 0xFFFFFFFF)
            else:
                word = 0
            f.write(f'{word:017x}\n')
    sources = [str(ROOT / 'rtl' / s) for s in SOURCES] + [str(Path(__file__).parent / 'tb_vectoring_cell.sv')]
    subprocess.run(['verilator', '--binary', '-j', '3', '--top-module', 'tb_vectoring_cell',
                    '-Wno-fatal', '-Wno-lint', '--Mdir', str(BUILD / 'obj')] + sources,
                   check=True, cwd=BUILD, stdout=subprocess.DEVNULL)
    subprocess.run([str(BUILD / 'obj' / 'Vtb_vectoring_cell'), f'+cycles={cycles}'], check=True, cwd=BUILD,
                   stdout=subprocess.DEVNULL)

    results = {}
    for line in (BUILD / 'results.txt').read_text().split('\n'):
        if line:
            t, angle, q, dirs, out = line.split()
            results[int(t)] = (int(angle), int(q), int(dirs, 16), int(out, 16))
    passed = failed = 0
    for t, op in sorted(ops.items()):
        # The log samples outputs one cycle after the input cycle counter
        latency = ANGLE_LATENCY if op[0] == 'angle' else PHASE_LATENCY
        got = results.pop(t + latency, None)
        want = expected(op)
        if args.break_one and passed + failed == 100:
            want = (want[0], want[1], want[2] ^ 1, want[3])
        if got == want:
            passed += 1
        else:
            failed += 1
            if failed <= 5:
                print(f'cycle {t} {op}: expected {want}, got {got}')
    if results:
        failed += len(results)
        print(f'{len(results)} results at unexpected cycles, first at {min(results)}')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
