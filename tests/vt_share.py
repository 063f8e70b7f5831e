#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)", re.I)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        print(f"SLVT SHARE FAIL: {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for name, flavour in CELL.findall(text):
        if not PHYSICAL.match(name):
            counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"SLVT SHARE FAIL: no ASAP7 cell found in {arguments.netlist}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, SRAM {counts['SRAM']}")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"SLVT SHARE {verdict}: {share:.2f}% against {arguments.limit:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
