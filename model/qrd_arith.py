#!/usr/bin/env python3
"""Bit-exact arithmetic of the Habanera-QRD datapath.

The rotator functions also take numpy int64 arrays in place of ints, so that
the block model can rotate a whole row at once.
"""

import argparse
import math
import sys
from pathlib import Path

import numpy as np

# Formats (width, fraction bits)
E_WIDTH, E_FRAC = 16, 15
L_WIDTH, L_FRAC = 24, 19
Z_WIDTH, Z_FRAC = 28, 19
A_WIDTH, A_FRAC = 32, 23
W_WIDTH, W_FRAC = 32, 21
N_WIDTH, N_FRAC = 64, 44
Q_WIDTH, Q_FRAC = 64, 42

# Initial factor and first update
INITIAL_DIAGONAL = 8 << L_FRAC
FIRST_UPDATE_SHIFT = A_FRAC + 3 - E_FRAC
PROJECTION_SHIFT = L_FRAC + E_FRAC - A_FRAC
PASS2_SHIFT = L_FRAC + A_FRAC - W_FRAC

# Datapath widths
VECTORING_WIDTH = 35
VECTORING_GUARD = 4
PHASE_ROTATOR_WIDTH = 31
ANGLE_ROTATOR_WIDTH = 36
ROTATOR_GUARD = 5
COMP_EXTRA = 6

# Micro-rotation sequences
CIRCULAR_STEPS = 22
HYPERBOLIC_STEPS = 28
NEGATIVE_STEPS = 4
NEGATIVE_INDICES = (3, 2, 1, 0)

# Positions 0..3 hold j+2 of the negative-index steps
HYPERBOLIC_SHIFT = tuple(
    [j + 2 for j in NEGATIVE_INDICES]
    + [1, 2, 3, 4, 4] + list(range(5, 14)) + [13] + list(range(14, 23))
)

# Gain compensation terms (sign, k)
CIRCULAR_COMP = ((1, 1), (1, 3), (-1, 6), (-1, 9), (-1, 13), (-1, 14), (1, 16), (-1, 20))
HYPERBOLIC_COMP = ((1, -5), (1, -3), (1, -2), (-1, 2), (-1, 4), (1, 12), (1, 14), (1, 19))
COMP_TERMS = 8

# Downdate acceptance floor in format N
FLOOR_LOG2 = -10
DOWNDATE_FLOOR = 1 << (N_FRAC + FLOOR_LOG2)

# Result transfer and check term
CHECK_MANTISSA_WIDTH = 16
CHECK_MAX_EXPONENT = 16
RESULT_MANTISSA_WIDTH = 20
RESULT_MAX_EXPONENT = 12
NORM_MANTISSA_WIDTH = 44
NORM_MAX_EXPONENT = 15

# Largest magnitude seen at each unit, filled while `probe` is a dict
probe = None


def _record(name, *values):
    peak = probe.get(name, 0)
    for v in values:
        if isinstance(v, np.ndarray):
            if v.size:
                peak = max(peak, int(np.abs(v).max()))
        else:
            peak = max(peak, abs(int(v)))
    probe[name] = peak


# Basic operations

def rne(v, s):
    if s <= 0:
        return v
    return (v + (1 << (s - 1)) - 1 + ((v >> s) & 1)) >> s


def sat(v, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if isinstance(v, np.ndarray):
        return np.clip(v, low, high)
    return max(low, min(high, v))


def wrap(v, width):
    half = 1 << (width - 1)
    return ((v + half) & ((1 << width) - 1)) - half


def shift(v, k):
    return v >> k if k >= 0 else v << -k


def comp(v, mode):
    terms = CIRCULAR_COMP if mode == 'circular' else HYPERBOLIC_COMP
    total = 0
    for sign, k in terms:
        total = total + sign * shift(v, k)
    return total


def fits(v, width):
    return -(1 << (width - 1)) <= v < (1 << (width - 1))


# Micro-rotations

def circular_micro(x, y, i, d, width):
    if d:
        return wrap(x + (y >> i), width), wrap(y - (x >> i), width)
    return wrap(x - (y >> i), width), wrap(y + (x >> i), width)


def hyperbolic_micro(x, y, p, g, width):
    k = HYPERBOLIC_SHIFT[p]
    if p < NEGATIVE_STEPS:
        step_x = x - (x >> k)
        step_y = y - (y >> k)
    else:
        step_x = x >> k
        step_y = y >> k
    if g:
        return wrap(x - step_y, width), wrap(y - step_x, width)
    return wrap(x + step_y, width), wrap(y + step_x, width)


def quadrant(x, y, q, width):
    if q == 1:
        return y, wrap(-x, width)
    if q == 2:
        return wrap(-y, width), x
    return x, y


# Vectoring cell

def phase_vectoring(a):
    width = VECTORING_WIDTH
    x = wrap(a[0] << VECTORING_GUARD, width)
    y = wrap(a[1] << VECTORING_GUARD, width)
    q = 0
    if x < 0 and y >= 0:
        q = 1
    elif x < 0 and y < 0:
        q = 2
    x, y = quadrant(x, y, q, width)
    dirs = 0
    for i in range(CIRCULAR_STEPS):
        d = 1 if y >= 0 else 0
        dirs |= d << i
        x, y = circular_micro(x, y, i, d, width)
        if probe is not None:
            _record('vectoring', x, y)
    mag = sat(rne(comp(x, 'circular'), VECTORING_GUARD), A_WIDTH)
    return q, dirs, mag


def angle_vectoring(gamma, mag, mode):
    width = VECTORING_WIDTH
    x = wrap(gamma << VECTORING_GUARD, width)
    y = wrap(mag << VECTORING_GUARD, width)
    dirs = 0
    if mode == 'circular':
        for p in range(CIRCULAR_STEPS):
            d = 1 if y >= 0 else 0
            dirs |= d << p
            x, y = circular_micro(x, y, p, d, width)
            if probe is not None:
                _record('vectoring', x, y)
    else:
        for p in range(HYPERBOLIC_STEPS):
            g = 1 if y >= 0 else 0
            dirs |= g << p
            x, y = hyperbolic_micro(x, y, p, g, width)
            if probe is not None:
                _record('vectoring', x, y)
    gamma_next = sat(rne(comp(x, mode), VECTORING_GUARD), A_WIDTH)
    return dirs, gamma_next


# Rotation cell

def phase_rotate(l, q, dirs):
    width = PHASE_ROTATOR_WIDTH
    x = wrap(l[0] << ROTATOR_GUARD, width)
    y = wrap(l[1] << ROTATOR_GUARD, width)
    x, y = quadrant(x, y, q, width)
    for i in range(CIRCULAR_STEPS):
        x, y = circular_micro(x, y, i, (dirs >> i) & 1, width)
        if probe is not None:
            _record('phase_rotator', x, y)
    return wrap(comp(x, 'circular'), width), wrap(comp(y, 'circular'), width)


def _angle_pair(x, y, dirs, mode):
    width = ANGLE_ROTATOR_WIDTH
    x = wrap(x << ROTATOR_GUARD, width)
    y = wrap(y, width)
    if mode == 'circular':
        for p in range(CIRCULAR_STEPS):
            x, y = circular_micro(x, y, p, (dirs >> p) & 1, width)
            if probe is not None:
                _record('angle_rotator', x, y)
    else:
        for p in range(HYPERBOLIC_STEPS):
            x, y = hyperbolic_micro(x, y, p, (dirs >> p) & 1, width)
            if probe is not None:
                _record('angle_rotator', x, y)
    x_new = sat(rne(comp(x, mode), ROTATOR_GUARD), Z_WIDTH)
    y_new = sat(rne(comp(y, mode), ROTATOR_GUARD), L_WIDTH)
    return x_new, y_new


def angle_rotate(z, lp, dirs, mode):
    if mode == 'bypass':
        l_new = (sat(rne(lp[0], ROTATOR_GUARD), L_WIDTH), sat(rne(lp[1], ROTATOR_GUARD), L_WIDTH))
        return (z[0], z[1]), l_new
    z_re, l_re = _angle_pair(z[0], lp[0], dirs, mode)
    z_im, l_im = _angle_pair(z[1], lp[1], dirs, mode)
    if probe is not None:
        _record('z', z_re, z_im)
    return (z_re, z_im), (l_re, l_im)


def rotate_entry(l, z, q, pdirs, adirs, phase_mode, angle_mode):
    if phase_mode == 'circular':
        lp = phase_rotate(l, q, pdirs)
    else:
        lp = (l[0] << ROTATOR_GUARD, l[1] << ROTATOR_GUARD)
    z_new, l_new = angle_rotate(z, lp, adirs, angle_mode)
    return l_new, z_new


# Projection lane

def cmul(p, r):
    return p[0] * r[0] - p[1] * r[1], p[0] * r[1] + p[1] * r[0]


def projection(entries, elems):
    acc_re = 0
    acc_im = 0
    for l, x in zip(entries, elems):
        re, im = cmul(l, x)
        acc_re += re
        acc_im += im
    return sat(rne(acc_re, PROJECTION_SHIFT), A_WIDTH), sat(rne(acc_im, PROJECTION_SHIFT), A_WIDTH)


def _normalize(parts, width, max_exponent):
    for e in range(max_exponent + 1):
        m = tuple(rne(v, e) for v in parts)
        if all(fits(v, width) for v in m):
            return m, e
    return tuple(sat(v, width) for v in m), max_exponent


def norm16(v):
    m, e = _normalize(v, CHECK_MANTISSA_WIDTH, CHECK_MAX_EXPONENT)
    term = ((m[0] * m[0] + m[1] * m[1]) << (2 * e)) >> 2
    return m, e, term


def norm20(w):
    return _normalize(w, RESULT_MANTISSA_WIDTH, RESULT_MAX_EXPONENT)


def norm44(n):
    limit = 1 << NORM_MANTISSA_WIDTH
    for e in range(NORM_MAX_EXPONENT + 1):
        m = rne(n, e)
        if m < limit:
            return m, e
    return limit - 1, NORM_MAX_EXPONENT


def pass2_entry(l, m, e, w_in):
    product = (l[0] * m[0] + l[1] * m[1], l[0] * m[1] - l[1] * m[0])
    s = PASS2_SHIFT - e
    return (sat(w_in[0] + rne(product[0], s), W_WIDTH), sat(w_in[1] + rne(product[1], s), W_WIDTH))


def sat_unsigned_add(total, term, width=N_WIDTH):
    return min(total + term, (1 << (width - 1)) - 1)


# Gain of each sequence and error of its compensation sum

def circular_gain():
    return math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(CIRCULAR_STEPS))


def hyperbolic_gain():
    gain = 1.0
    for p, k in enumerate(HYPERBOLIC_SHIFT):
        t = 1 - 2.0 ** -k if p < NEGATIVE_STEPS else 2.0 ** -k
        gain *= math.sqrt(1 - t * t)
    return gain


def comp_value(terms):
    return sum(sign * 2.0 ** -k for sign, k in terms)


def hyperbolic_reach():
    angle = 0.0
    for p, k in enumerate(HYPERBOLIC_SHIFT):
        t = 1 - 2.0 ** -k if p < NEGATIVE_STEPS else 2.0 ** -k
        angle += math.atanh(t)
    return angle


# Package generator

def _sv_list(values):
    return "'{" + ", ".join(str(v) for v in values) + "}"


def package_text():
    negative = ", ".join(str(k) for k in HYPERBOLIC_SHIFT[:NEGATIVE_STEPS])
    positive = ", ".join(str(k) for k in HYPERBOLIC_SHIFT[NEGATIVE_STEPS:])
    lines = [
        "// Generated by model/qrd_arith.py (python3 model/qrd_arith.py --package); do not edit",
        "package qrd_arith_pkg;",
        "",
        "  // Formats",
        f"  localparam int E_WIDTH = {E_WIDTH};",
        f"  localparam int E_FRAC = {E_FRAC};",
        f"  localparam int L_WIDTH = {L_WIDTH};",
        f"  localparam int L_FRAC = {L_FRAC};",
        f"  localparam int Z_WIDTH = {Z_WIDTH};",
        f"  localparam int Z_FRAC = {Z_FRAC};",
        f"  localparam int A_WIDTH = {A_WIDTH};",
        f"  localparam int A_FRAC = {A_FRAC};",
        f"  localparam int W_WIDTH = {W_WIDTH};",
        f"  localparam int W_FRAC = {W_FRAC};",
        f"  localparam int N_WIDTH = {N_WIDTH};",
        f"  localparam int N_FRAC = {N_FRAC};",
        f"  localparam int Q_WIDTH = {Q_WIDTH};",
        f"  localparam int Q_FRAC = {Q_FRAC};",
        "",
        "  // Initial factor and first update",
        f"  localparam int INITIAL_DIAGONAL = {INITIAL_DIAGONAL};",
        f"  localparam int FIRST_UPDATE_SHIFT = {FIRST_UPDATE_SHIFT};",
        f"  localparam int PROJECTION_SHIFT = {PROJECTION_SHIFT};",
        "",
        "  // Datapath widths",
        f"  localparam int VECTORING_WIDTH = {VECTORING_WIDTH};",
        f"  localparam int VECTORING_GUARD = {VECTORING_GUARD};",
        f"  localparam int PHASE_ROTATOR_WIDTH = {PHASE_ROTATOR_WIDTH};",
        f"  localparam int ANGLE_ROTATOR_WIDTH = {ANGLE_ROTATOR_WIDTH};",
        f"  localparam int ROTATOR_GUARD = {ROTATOR_GUARD};",
        f"  localparam int COMP_EXTRA = {COMP_EXTRA};",
        "",
        "  // Micro-rotation sequences",
        f"  localparam int CIRCULAR_STEPS = {CIRCULAR_STEPS};",
        f"  localparam int HYPERBOLIC_STEPS = {HYPERBOLIC_STEPS};",
        f"  localparam int NEGATIVE_STEPS = {NEGATIVE_STEPS};",
        "  // Positions 0..3 hold j+2 of the negative-index steps",
        "  localparam int HYPERBOLIC_SHIFT [HYPERBOLIC_STEPS] = '{",
        f"    {negative},",
        f"    {positive}",
        "  };",
        "",
        "  // Gain compensation, sum of sign * (v >>> shift); a negative shift is a left shift",
        f"  localparam int COMP_TERMS = {COMP_TERMS};",
        f"  localparam int CIRCULAR_COMP_SHIFT [COMP_TERMS] = {_sv_list(k for _, k in CIRCULAR_COMP)};",
        f"  localparam int CIRCULAR_COMP_SIGN [COMP_TERMS] = {_sv_list(s for s, _ in CIRCULAR_COMP)};",
        f"  localparam int HYPERBOLIC_COMP_SHIFT [COMP_TERMS] = {_sv_list(k for _, k in HYPERBOLIC_COMP)};",
        f"  localparam int HYPERBOLIC_COMP_SIGN [COMP_TERMS] = {_sv_list(s for s, _ in HYPERBOLIC_COMP)};",
        "",
        "  // Check term, result words and norm word",
        f"  localparam int CHECK_MANTISSA_WIDTH = {CHECK_MANTISSA_WIDTH};",
        f"  localparam int CHECK_MAX_EXPONENT = {CHECK_MAX_EXPONENT};",
        f"  localparam int RESULT_MANTISSA_WIDTH = {RESULT_MANTISSA_WIDTH};",
        f"  localparam int RESULT_MAX_EXPONENT = {RESULT_MAX_EXPONENT};",
        f"  localparam int NORM_MANTISSA_WIDTH = {NORM_MANTISSA_WIDTH};",
        f"  localparam int NORM_MAX_EXPONENT = {NORM_MAX_EXPONENT};",
        "",
        f"  // Downdate acceptance floor in format N (2^{FLOOR_LOG2})",
        f"  localparam logic [63:0] DOWNDATE_FLOOR = 64'd{DOWNDATE_FLOOR};",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--package', action='store_true', help='write rtl/qrd_arith_pkg.sv')
    parser.add_argument('--check', action='store_true', help='fail if rtl/qrd_arith_pkg.sv differs')
    parser.add_argument('--gains', action='store_true', help='print the sequence gains')
    args = parser.parse_args()
    path = Path(__file__).resolve().parent.parent / 'rtl' / 'qrd_arith_pkg.sv'
    if args.package:
        path.write_text(package_text())
    if args.check and path.read_text() != package_text():
        print(f'{path} is out of date; run python3 model/qrd_arith.py --package', file=sys.stderr)
        return 1
    if args.gains:
        for name, gain, terms in (('circular', circular_gain(), CIRCULAR_COMP),
                                  ('hyperbolic', hyperbolic_gain(), HYPERBOLIC_COMP)):
            error = comp_value(terms) * gain - 1
            print(f'{name:10s} gain {gain:.6f} compensation error {error:+.2e}')
        reach = math.tanh(hyperbolic_reach())
        print(f'hyperbolic reach: ratio 1 - {1 - reach:.2e}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
