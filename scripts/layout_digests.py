#!/usr/bin/env python3
"""Layout DEF digests against the release list"""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def listed_digests(release_list):
    """{DEF path: digest} from the list-table rows of the release list."""
    rows = re.findall(r"\* - ``(build/\S+\.def)``\s*\n\s*- [^\n]*\n\s*- ([0-9a-f]{16})", Path(release_list).read_text())
    if not rows:
        sys.exit(f"layout-digests: FAIL no DEF digest found in {release_list}")
    return dict(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-list", default="doc/releases.rst")
    parser.add_argument("--build", default="build", help="the folder that stands for build/ in the list")
    parser.add_argument("--only", default="", help="check only DEFs of the part whose build folders begin with this name and '_'")
    args = parser.parse_args()

    failures = 0
    checked = 0
    for path, digest in listed_digests(args.release_list).items():
        if args.only and not Path(path).parts[1].startswith(args.only + "_"):
            continue
        local = Path(args.build) / Path(path).relative_to("build")
        checked += 1
        if not local.exists():
            print(f"layout-digests: {path}: missing")
            failures += 1
            continue
        found = hashlib.sha256(local.read_bytes()).hexdigest()[:16]
        verdict = "equal" if found == digest else "DIFFERENT"
        print(f"layout-digests: {path}: {found} against {digest}, {verdict}")
        failures += found != digest
    if checked == 0:
        print("layout-digests: FAIL no DEF of the release list was checked")
        return 1
    if failures:
        print(f"layout-digests: FAIL {failures} of {checked} DEFs missing or different")
        return 1
    print(f"layout-digests: PASS {checked} DEFs equal to the release list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
