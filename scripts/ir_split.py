#!/usr/bin/env python3
import argparse
import json
import sys


def drop(path):
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    if "ir_drop_pct" not in figures:
        raise KeyError(f"{path} has no ir_drop_pct figure")
    return float(figures["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lane_report", help="report.json of the lane's sign-off run")
    parser.add_argument("top_report", help="report.json of the top's sign-off run")
    parser.add_argument("--limit", type=float, default=3.0, help="drop allowed from the bumps to a lane cell, percent")
    args = parser.parse_args()

    # DROPS
    # A lane cell sees the top's drop at the partition's pins plus the lane's own drop behind them.
    try:
        lane = drop(args.lane_report)
        top = drop(args.top_report)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL ir split: {error}")
        return 1

    total = lane + top
    print(f"lane {lane:.2f}%, top {top:.2f}%, sum {total:.2f}% of the supply")
    verdict = "PASS" if total <= args.limit else "FAIL"
    print(f"{verdict} ir split: {total:.2f}% against {args.limit:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
