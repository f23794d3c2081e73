#!/usr/bin/env python3
"""SPEF copy with one net's capacitance scaled"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a SPEF file with the capacitance of one net scaled, as a bad input for the timing checks.")
    parser.add_argument("spef", help="SPEF file to copy")
    parser.add_argument("out", help="SPEF file to write")
    parser.add_argument("--net", required=True, help="net whose total and per-node capacitance is scaled")
    parser.add_argument("--factor", type=float, required=True, help="scale factor")
    arguments = parser.parse_args()

    # find the net's index in the name map, then scale its *CAP section
    index = None
    scaled = 0
    state = None
    with open(arguments.spef) as source, open(arguments.out, "w") as target:
        for line in source:
            words = line.split()
            if state is None and len(words) == 2 and words[0].startswith("*") and words[1] == arguments.net:
                index = words[0]
            if words[:1] == ["*D_NET"]:
                state = "net" if words[1] in (index, arguments.net) else "other"
                if state == "net":
                    line = f"*D_NET {words[1]} {float(words[2]) * arguments.factor:.6g}\n"
                    scaled += 1
            elif state == "net" and words[:1] == ["*CAP"]:
                state = "cap"
            elif state == "cap" and words[:1] in (["*RES"], ["*END"]):
                state = "net" if words[0] == "*RES" else "other"
            elif state == "cap" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * arguments.factor:.6g}"
                line = " ".join(words) + "\n"
            elif words[:1] == ["*END"]:
                state = "other"
            target.write(line)
    if scaled != 1:
        print(f"spef-scale: FAIL net {arguments.net} found {scaled} times in {arguments.spef}", flush=True)
        return 1
    print(f"spef-scale: capacitance of {arguments.net} scaled by {arguments.factor:g} into {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
