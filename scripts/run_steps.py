#!/usr/bin/env python3
"""Run make targets one after another, count them, and end with the totals."""

import subprocess
import sys
import time


def main():
    make, steps = sys.argv[1], sys.argv[2:]
    passed, failed = [], []
    for step in steps:
        print(f"ci: {step} started", flush=True)
        start = time.monotonic()
        status = subprocess.call([make, "--no-print-directory", step])
        minutes = (time.monotonic() - start) / 60
        if status == 0:
            passed.append(step)
            print(f"ci: {step} passed in {minutes:.1f} min", flush=True)
        else:
            failed.append(step)
            print(f"ci: {step} FAILED (exit {status}) in {minutes:.1f} min", flush=True)
    if failed:
        print(f"ci: failed steps: {' '.join(failed)}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
