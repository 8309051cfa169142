#!/usr/bin/env python3
"""Accuracy after downdates with g close to the floor (accuracy study, Findings).

Each window is one of the study's windows with the 30 dB packet, or with --two
both packets, raised to the highest level at which its share still has g above
the target in float64 and no element of its cancel vector reaches 0.999. A
window is kept if every raised share is then at most 1 percent above the target
(with --two, at most --limit floors), and it is run through the array exactly
as in the study.
"""

import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import accuracy as ac  # noqa: E402
import qrd_arith as qa  # noqa: E402

FLOOR = 2.0 ** -10
EPILOG = """\
w, w shape and |v|^2 are the largest errors of the study after the raised
downdates, over both signatures and every kept window. g error is the largest
|g - g_float| / g_float over the raised cancels, where g is the array's check
value after row 16 and g_float = 1 - x^H P x in float64 against the covariance
before that downdate. The "g / floor" column gives the target, and with --two
also the range that the second share reached.
"""


def shares(seed, levels):
    """Float64 g and largest element of each packet's cancel vector."""
    snapshots, packets = ac.make_window(np.random.default_rng(seed), packet_snr_db=levels)
    u_f = np.array([ac.to_complex(ac.quantize(u), qa.E_FRAC) for u in snapshots])
    covariance = ac.DELTA * np.eye(ac.ELEMENTS) + u_f.T @ u_f.conj()
    residual = u_f.copy()
    out = []
    for _, _, symbols in packets:
        x = ac.cancel_vector(residual, symbols)
        x_f = ac.to_complex(ac.quantize(x), qa.E_FRAC)
        g = 1 - float(np.real(x_f.conj() @ np.linalg.solve(covariance, x_f)))
        out.append((g, float(np.abs(x).max())))
        covariance = covariance - np.outer(x_f, x_f.conj())
        residual = residual - np.outer(symbols, x_f) / np.sqrt(np.sum(np.abs(symbols) ** 2))
    return out


def tune(seed, levels, index, target):
    """Bisect one packet's level in dB toward g = target, never clipping x."""
    low, high = 20.0, 40.0
    for _ in range(40):
        mid = 0.5 * (low + high)
        trial = list(levels)
        trial[index] = mid
        g, peak = shares(seed, trial)[index]
        if g > target and peak < 0.999:
            low = mid
        else:
            high = mid
    levels = list(levels)
    levels[index] = low
    return levels


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--floors', type=float, default=2.0, help='g of each raised share, in floors')
    parser.add_argument('--two', action='store_true', help='raise both packets')
    parser.add_argument('--limit', type=float, default=4.0, help='with --two, largest g kept, in floors')
    parser.add_argument('--windows', type=int, default=16, help='windows tried, from seed 1')
    args = parser.parse_args()
    start = time.time()

    target = args.floors * FLOOR
    raised = (0, 1) if args.two else (0,)
    limit = args.limit * FLOOR if args.two else 1.01 * target
    kept = 0
    errors = []
    checks = []
    peaks = ac.Peaks()
    for seed in range(1, args.windows + 1):

        # levels, float64 only
        levels = [ac.PACKET_SNR_DB[0]] * 2 if args.two else list(ac.PACKET_SNR_DB)
        for _ in range(4 if args.two else 1):
            for index in raised:
                levels = tune(seed, levels, index, target)
        found = shares(seed, levels)
        if any(found[k][1] >= 0.999 or found[k][0] > limit for k in raised):
            continue
        kept += 1

        # fixed-point run
        stages, downdates, window_peaks = ac.run_window(seed, packet_snr_db=levels)
        for name, value in window_peaks.values.items():
            peaks.note(name, value)
        names = [f'after {levels[k]} dB packet' for k in raised]
        errors += [e for stage, _, e in stages if stage in names]
        checks += [downdates[k] for k in raised]

    accepted = sum(d['accepted'] for d in checks)
    g_error = max(abs(d['g'] - d['g float']) / d['g float'] for d in checks)
    floors = f'{args.floors:g}'
    if args.two:
        second = [d['g float'] / FLOOR for d in checks[1::2]]
        floors += f', then {min(second):.2g} to {max(second):.2g}'
    row = ('two' if args.two else 'one', floors, f'{kept} of {args.windows}',
           f"{max(e['w'] for e in errors):.1e}", f"{max(e['w shape'] for e in errors):.1e}",
           f"{max(e['v'] for e in errors):.1e}", f'{g_error:.1e}')
    print(ac.rst_table(('near-floor downdates', 'g / floor', 'windows', 'w', 'w shape', '|v|^2', 'g error'), [row]))

    used = max(peaks.values[name] / span for name, span in ac.RANGES.items())
    print(f"\n{accepted} of {len(checks)} raised cancels accepted, L entries at most "
          f"{peaks.values['L entries (L)']:.3g}, largest use of a range {used:.3f}, {time.time() - start:.0f} s")
    return 0


if __name__ == '__main__':
    sys.exit(main())
