#!/usr/bin/env python3
import argparse
import os
import sys

LIMIT = 5.0
GROUPS = [
    "line bus", "buffer writes", "map_apply", "ring in", "ring out",
    "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "rate_sel and resets",
]
CLOCKS = {"FUNC800": ["CK_LF", "CK_RING"], "FUNC600": ["CK_LS", "CK_RING"], "SCAN_SHIFT": ["CK_SCAN"]}
CHECKS = {"slow": "setup", "fast": "hold"}


def read_session(path):
    slack = {}
    latency = {}
    if not os.path.exists(path):
        raise RuntimeError(f"missing session result {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "result done":
        raise RuntimeError(f"session stopped before its result line: {path}")
    for line in lines[1:-1]:
        words = line.split("\t")
        if words[0] == "slack" and len(words) in (4, 5):
            value = None if words[3] == "none" else float(words[3])
            slack[words[1]] = (value, words[4] if len(words) == 5 else "")
        elif words[0] == "latency" and len(words) == 3:
            latency[words[1]] = float(words[2])
        else:
            raise RuntimeError(f"unparsed line in {path}: {line}")
    return slack, latency


def read_gaps(path):
    gaps = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 5:
            raise RuntimeError(f"{path}:{number}: expected 'mode | group | check | limit ps | reason'")
        mode, group, check, limit, reason = fields
        if check not in ("setup", "hold", "insertion SS", "insertion FF") or not reason:
            raise RuntimeError(f"{path}:{number}: unknown check '{check}' or no reason")
        gaps[(mode, group, check)] = (None if limit == "one side" else float(limit), reason)
    return gaps


def cell(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--gaps", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    try:
        gaps = read_gaps(args.gaps)
        sessions = {}
        for mode in args.modes:
            for corner in CHECKS:
                for side in ("flat", "views"):
                    sessions[side, mode, corner] = read_session(os.path.join(args.work, f"{side}_{mode}_{corner}.txt"))
    except (RuntimeError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    rows = []
    failures = []
    used = set()

    def judge(mode, group, check, view, flat):
        if view is None and flat is None:
            return "", "no path"
        gap = None if view is None or flat is None else view - flat
        if gap is not None and abs(gap) <= LIMIT:
            return f"{gap:+.1f}", "ok"
        shown = "one side only" if gap is None else f"{gap:+.1f}"
        for key in ((mode, group, check), ("*", group, check)):
            if key not in gaps:
                continue
            used.add(key)
            limit = gaps[key][0]
            if (gap is None and limit is None) or (gap is not None and limit is not None and abs(gap) <= limit):
                return shown, "explained"
            failures.append(f"FAIL {mode} {group} {check}: gap {shown} ps beyond its explanation ({limit} ps)")
            return shown, "FAIL"
        failures.append(f"FAIL {mode} {group} {check}: view {cell(view)} ps, flat {cell(flat)} ps, gap {shown} ps")
        return shown, "FAIL"

    for mode in args.modes:
        for group in GROUPS:
            row = [mode, group]
            for corner, check in CHECKS.items():
                view = sessions["views", mode, corner][0].get(group, (None, ""))[0]
                flat = sessions["flat", mode, corner][0].get(group, (None, ""))[0]
                gap, status = judge(mode, group, check, view, flat)
                row += [cell(view), cell(flat), gap, status]
            rows.append(row)
        for clock in CLOCKS[mode]:
            group = f"{clock} insertion"
            row = [mode, group]
            for corner, label in (("slow", "insertion SS"), ("fast", "insertion FF")):
                view = sessions["views", mode, corner][1].get(clock)
                flat = sessions["flat", mode, corner][1].get(clock)
                gap, status = judge(mode, group, label, view, flat)
                row += [f"{view:.1f}" if view is not None else "none", f"{flat:.1f}" if flat is not None else "none",
                        gap, status]
            rows.append(row)

    header = ["mode", "port group", "setup SS views", "setup SS flat", "gap", "status",
              "hold FF views", "hold FF flat", "gap", "status"]
    with open(args.table, "w") as table:
        table.write("Lane views against flat timing\n==============================\n\n")
        table.write("Generated by scripts/view_compare.sh and not edited by hand. Slack and insertion delay are\n")
        table.write("in ps at the partition boundary, the worst over u_lane0 to u_lane3. The views side reads\n")
        table.write(f"{args.build}/frm_top/6_final.odb with the lane's views from {args.views}.\n")
        table.write(f"The flat side reads the top and lane netlists with their SPEF from {args.build}.\n")
        table.write("A gap is the views' figure minus the flat one, so a positive gap reads the views better.\n")
        table.write(f"A gap over {LIMIT:.0f} ps passes only where {args.gaps} explains it. The insertion rows\n")
        table.write("give the mean latency at the partitions' flops.\n\n")
        table.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            table.write(f"   * - {row[0]}\n")
            for value in row[1:]:
                table.write(f"     - {value}\n" if value != "" else "     -\n")

    for key in gaps:
        if (key[0] in args.modes or (key[0] == "*" and len(args.modes) == 3)) and key not in used:
            failures.append(f"FAIL explained gap {' '.join(key)} matches no gap over {LIMIT:.0f} ps: remove it")
    for row in rows:
        print(" ".join(f"{value:>14}" if index > 1 else f"{value:<22}" for index, value in enumerate(row)))
    for failure in failures:
        print(failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
