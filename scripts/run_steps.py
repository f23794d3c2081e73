#!/usr/bin/env python3
"""Make targets in sequence"""

import subprocess
import sys
import time


def main():
    args = sys.argv[1:]
    label = "ci"
    if args and args[0].startswith("--label="):
        label = args.pop(0).split("=", 1)[1]
    make, steps = args[0], args[1:]
    passed, failed = [], []
    for step in steps:
        print(f"{label}: {step} started", flush=True)
        start = time.monotonic()
        status = subprocess.call([make, "--no-print-directory", step])
        minutes = (time.monotonic() - start) / 60
        if status == 0:
            passed.append(step)
            print(f"{label}: {step} passed in {minutes:.1f} min", flush=True)
        else:
            failed.append(step)
            print(f"{label}: {step} FAILED (exit {status}) in {minutes:.1f} min", flush=True)
    if failed:
        print(f"{label}: failed steps: {' '.join(failed)}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
