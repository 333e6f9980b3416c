#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="SLVT share limit in percent")
    args = parser.parse_args()

    counts = dict.fromkeys(FLAVOURS.values(), 0)
    physical = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match:
                continue
            if match.group(1).startswith(PHYSICAL):
                physical += 1
                continue
            counts[FLAVOURS[match.group(2)]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL {args.level}: no standard cells found in {args.netlist}")
        return 1

    # RESULT
    for flavour, count in counts.items():
        print(f"{args.level} {flavour} {count} cells {100.0 * count / total:.1f}%")
    print(f"{args.level} {total} logic cells, {physical} fill, decap and tap cells left out")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} {args.level}: SLVT {share:.1f}% of cells, limit {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
