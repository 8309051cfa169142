#!/usr/bin/env python3
"""Accuracy of the fixed-point datapath against float64 (doc/accuracy.rst)."""

import argparse
import sys
import time

import numpy as np

import qrd_arith as qa
import qrd_model as qm

ELEMENTS = 16
SNAPSHOTS = qm.SNAPSHOTS_PER_WINDOW
DELTA = 1 / 64
NOISE_DBFS = -54
INTERFERER_INR_DB = (40, 30, 20)
PACKET_SNR_DB = (30, 10)
SIGNATURE_AMPLITUDE = 2 ** -0.5

RANGES = {
    'gamma (A)': 2.0 ** (qa.A_WIDTH - 1 - qa.A_FRAC),
    'a (A)': 2.0 ** (qa.A_WIDTH - 1 - qa.A_FRAC),
    'z in updates (Z)': 2.0 ** (qa.Z_WIDTH - 1 - qa.Z_FRAC),
    'z in downdates (Z)': 2.0 ** (qa.Z_WIDTH - 1 - qa.Z_FRAC),
    'L entries (L)': 2.0 ** (qa.L_WIDTH - 1 - qa.L_FRAC),
    'vectoring cell': 2.0 ** (qa.VECTORING_WIDTH - 1 - qa.A_FRAC - qa.VECTORING_GUARD),
    'phase rotator': 2.0 ** (qa.PHASE_ROTATOR_WIDTH - 1 - qa.L_FRAC - qa.ROTATOR_GUARD),
    'angle rotator': 2.0 ** (qa.ANGLE_ROTATOR_WIDTH - 1 - qa.L_FRAC - qa.ROTATOR_GUARD),
    'w (W)': 2.0 ** (qa.W_WIDTH - 1 - qa.W_FRAC),
    '|v|^2 (N)': 2.0 ** (qa.N_WIDTH - 1 - qa.N_FRAC),
    '|w|^2 (Q)': 2.0 ** (qa.Q_WIDTH - 1 - qa.Q_FRAC),
}
PROBE_SCALE = {
    'vectoring': 2.0 ** -(qa.A_FRAC + qa.VECTORING_GUARD),
    'phase_rotator': 2.0 ** -(qa.L_FRAC + qa.ROTATOR_GUARD),
    'angle_rotator': 2.0 ** -(qa.L_FRAC + qa.ROTATOR_GUARD),
}
PROBE_NAME = {'vectoring': 'vectoring cell', 'phase_rotator': 'phase rotator', 'angle_rotator': 'angle rotator'}


def steering(theta):
    return np.exp(1j * np.pi * np.arange(ELEMENTS) * np.sin(theta))


def quantize(values):
    scale = 1 << qa.E_FRAC
    re = np.clip(np.round(values.real * scale), -32768, 32767).astype(int)
    im = np.clip(np.round(values.imag * scale), -32768, 32767).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def to_complex(values, frac):
    return np.array([complex(a, b) for a, b in values]) / 2.0 ** frac


def factor_matrix(rows):
    factor = np.zeros((ELEMENTS, ELEMENTS), dtype=complex)
    for r, (re, im) in enumerate(rows):
        factor[r, :r + 1] = (re + 1j * im) / 2.0 ** qa.L_FRAC
    return factor


def make_window(rng, noise_dbfs=NOISE_DBFS, packet_snr_db=PACKET_SNR_DB):
    """Snapshots of one window with its interferers and packets."""
    sigma = 10 ** (noise_dbfs / 20)
    noise = rng.standard_normal((SNAPSHOTS, ELEMENTS)) + 1j * rng.standard_normal((SNAPSHOTS, ELEMENTS))
    snapshots = sigma / np.sqrt(2) * noise
    for inr in INTERFERER_INR_DB:
        theta = rng.uniform(-np.pi / 3, np.pi / 3)
        symbols = np.exp(2j * np.pi * rng.random(SNAPSHOTS))
        snapshots += sigma * 10 ** (inr / 20) * np.outer(symbols, steering(theta))
    packets = []
    for snr in packet_snr_db:
        theta = rng.uniform(-np.pi / 3, np.pi / 3)
        symbols = np.exp(2j * np.pi * rng.random(SNAPSHOTS))
        channel = sigma * 10 ** (snr / 20) * steering(theta) * np.exp(2j * np.pi * rng.random())
        snapshots += np.outer(symbols, channel)
        packets.append((snr, theta, symbols))
    return snapshots, packets


def cancel_vector(residual, symbols):
    """Least-squares estimate of the packet's share of the window."""
    energy = np.sum(np.abs(symbols) ** 2)
    return residual.T @ symbols.conj() / np.sqrt(energy)


class Peaks:
    def __init__(self):
        self.values = {name: 0.0 for name in RANGES}

    def note(self, name, value):
        self.values[name] = max(self.values[name], float(value))

    def note_probe(self, probe):
        for key, name in PROBE_NAME.items():
            if key in probe:
                self.note(name, probe[key] * PROBE_SCALE[key])

    def note_trace(self, trace, name):
        for gamma, z_re, z_im in trace:
            self.note('gamma (A)', abs(gamma) / 2.0 ** qa.A_FRAC)
            self.note(name, max(np.abs(z_re).max(), np.abs(z_im).max()) / 2.0 ** qa.Z_FRAC)

    def note_factor(self, rows):
        for re, im in rows:
            self.note('L entries (L)', max(np.abs(re).max(), np.abs(im).max()) / 2.0 ** qa.L_FRAC)

    def note_held(self, held):
        for re, im in held:
            self.note('a (A)', max(abs(re), abs(im)) / 2.0 ** qa.A_FRAC)


def weight_errors(rows, covariance, signature_q, peaks):
    s = to_complex(signature_q, qa.E_FRAC)
    reference = np.linalg.solve(covariance, s)
    weights, v_norm, w_norm = qm.request(rows, signature_q)
    w = to_complex(weights, qa.W_FRAC)
    v_fixed = v_norm / 2.0 ** qa.N_FRAC
    v_float = float(np.real(s.conj() @ reference))
    fit = np.vdot(w, reference) / np.vdot(w, w)
    peaks.note('w (W)', max(np.abs(w.real).max(), np.abs(w.imag).max()))
    peaks.note('|v|^2 (N)', v_fixed)
    peaks.note('|w|^2 (Q)', w_norm / 2.0 ** qa.Q_FRAC)
    return {
        'w': np.linalg.norm(w - reference) / np.linalg.norm(reference),
        'w shape': np.linalg.norm(fit * w - reference) / np.linalg.norm(reference),
        'v': abs(v_fixed - v_float) / v_float,
    }


def run_window(seed, noise_dbfs=NOISE_DBFS, packet_snr_db=PACKET_SNR_DB):
    rng = np.random.default_rng(seed)
    snapshots, packets = make_window(rng, noise_dbfs, packet_snr_db)
    u_q = [quantize(u) for u in snapshots]
    u_f = np.array([to_complex(u, qa.E_FRAC) for u in u_q])
    covariance = DELTA * np.eye(ELEMENTS) + u_f.T @ u_f.conj()
    peaks = Peaks()
    qa.probe = {}

    rows = None
    held = qm.first_projection(u_q[0])
    for n in range(SNAPSHOTS):
        next_elems = qm.elements_to_arrays(u_q[n + 1]) if n + 1 < SNAPSHOTS else None
        trace = []
        rows, held = qm.update(rows, held, next_elems, first=(n == 0), trace=trace)
        peaks.note_trace(trace, 'z in updates (Z)')
        peaks.note_held(held)
    peaks.note_factor(rows)

    signatures = [quantize(SIGNATURE_AMPLITUDE * steering(theta)) for _, theta, _ in packets]
    stages = []

    def measure(stage):
        for (snr, _, _), signature in zip(packets, signatures):
            errors = weight_errors(rows, covariance, signature, peaks)
            stages.append((stage, snr, errors))

    measure('updates')

    downdates = []
    residual = u_f.copy()
    cancels = []
    for snr, _, symbols in packets:
        x = cancel_vector(residual, symbols)
        x_q = quantize(x)
        x_f = to_complex(x_q, qa.E_FRAC)
        residual = residual - np.outer(symbols, x_f) / np.sqrt(np.sum(np.abs(symbols) ** 2))
        cancels.append((f'{snr} dB packet', x_q))
    cancels.append((f'{packets[0][0]} dB packet again', cancels[0][1]))

    for name, x_q in cancels:
        x_f = to_complex(x_q, qa.E_FRAC)
        g_float = 1 - float(np.real(x_f.conj() @ np.linalg.solve(covariance, x_f)))
        accepted, held_a, g = qm.downdate_check(rows, x_q)
        peaks.note_held(held_a)
        trace = []
        done, new_rows, _ = qm.downdate(rows, x_q, trace=trace)
        assert done == accepted
        record = {
            'cancel': name, 'accepted': accepted, 'g': g / 2.0 ** qa.N_FRAC, 'g float': g_float,
            'norm': float(np.sum(np.abs(x_f) ** 2)), 'max element': float(np.abs(x_f).max()),
            'unchanged': None,
        }
        if accepted:
            peaks.note_trace(trace, 'z in downdates (Z)')
            rows = new_rows
            covariance = covariance - np.outer(x_f, x_f.conj())
            peaks.note_factor(rows)
            measure(f'after {name}')
        else:
            record['unchanged'] = all(np.array_equal(a[0], b[0]) and np.array_equal(a[1], b[1])
                                      for a, b in zip(rows, new_rows))
        downdates.append(record)

    peaks.note_probe(qa.probe)
    qa.probe = None
    return stages, downdates, peaks


def summary(windows, noise_dbfs=NOISE_DBFS, first_seed=1):
    stages = []
    downdates = []
    peaks = Peaks()
    for seed in range(first_seed, first_seed + windows):
        s, d, p = run_window(seed, noise_dbfs)
        stages += s
        downdates += d
        for name, value in p.values.items():
            peaks.note(name, value)
    return stages, downdates, peaks


def rst_table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = ' '.join('=' * w for w in widths)
    lines = [rule, ' '.join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append(' '.join(str(x).ljust(w) for x, w in zip(row, widths)))
    lines.append(rule)
    return '\n'.join(lines)


def report(stages, downdates, peaks):
    rows = []
    for stage in dict.fromkeys(s for s, _, _ in stages):
        for snr in PACKET_SNR_DB:
            group = [e for s, p, e in stages if s == stage and p == snr]
            if group:
                rows.append((stage, f'{snr} dB', f"{max(e['w'] for e in group):.1e}",
                             f"{max(e['w shape'] for e in group):.1e}", f"{max(e['v'] for e in group):.1e}"))
    out = [rst_table(('factor', 'steered to', 'w', 'w shape', '|v|^2'), rows), '']

    rows = []
    for name in dict.fromkeys(d['cancel'] for d in downdates):
        group = [d for d in downdates if d['cancel'] == name]
        accepted = sum(d['accepted'] for d in group)
        unchanged = [d['unchanged'] for d in group if d['unchanged'] is not None]
        g_error = max(abs(d['g'] - d['g float']) / abs(d['g float']) for d in group)
        rows.append((name, f'{accepted} of {len(group)}',
                     'yes' if unchanged and all(unchanged) else ('-' if not unchanged else 'NO'),
                     f"{min(d['norm'] for d in group):.2f} to {max(d['norm'] for d in group):.2f}",
                     f"{min(d['g float'] for d in group):.3g} to {max(d['g float'] for d in group):.3g}",
                     f'{g_error:.1e}'))
    out.append(rst_table(('cancel', 'accepted', 'factor kept', '|x|^2', 'g (float)', 'g error'), rows))
    out.append('')

    rows = [(name, f'{peaks.values[name]:.3g}', f'{limit:g}', f'{peaks.values[name] / limit:.3f}')
            for name, limit in RANGES.items()]
    out.append(rst_table(('value', 'largest', 'range', 'used'), rows))
    return '\n'.join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--windows', type=int, default=16)
    parser.add_argument('--noise', type=float, default=NOISE_DBFS, help='noise per element in dBFS')
    args = parser.parse_args()
    start = time.time()
    stages, downdates, peaks = summary(args.windows, args.noise)
    print(report(stages, downdates, peaks))
    print(f'\n{args.windows} windows, noise {args.noise:g} dBFS, {time.time() - start:.0f} s')
    return 0


if __name__ == '__main__':
    sys.exit(main())
