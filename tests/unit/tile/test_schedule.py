#!/usr/bin/env python3
"""Schedule tables: the committed tables pass the check, a conflicting copy fails it."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]


def run(*options):
    return subprocess.run([sys.executable, str(ROOT / 'model' / 'schedule.py'), '--quiet', *options],
                          cwd=ROOT, capture_output=True, text=True)


def main():
    passed = failed = 0
    good = run('--check')
    if good.returncode == 0:
        passed += 1
    else:
        failed += 1
        print(good.stderr)
    bad = run('--demo-conflict')
    if bad.returncode != 0 and 'share cycle' in bad.stderr:
        passed += 1
    else:
        failed += 1
        print('the conflicting tables passed the check')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
