#!/usr/bin/env python3
import argparse
import os
import re
import sys

LIMIT = 5.0
# An explanation's gap must be within this of the measured one, and its terms must add up to its gap
# within the rounding of their figures. A term named remainder is what the measured terms leave.
STATED_TOLERANCE = 1.0
ROUNDING = 0.05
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
        if words[0] == "slack" and (len(words) == 4 and words[3] == "none" or len(words) == 6):
            value = None if words[3] == "none" else float(words[3])
            share = float(words[5]) if len(words) == 6 else 0.0
            slack[words[1]] = (value, words[4] if len(words) == 6 else "", share)
        elif words[0] == "latency" and len(words) == 3:
            latency[words[1]] = float(words[2])
        else:
            raise RuntimeError(f"unparsed line in {path}: {line}")
    return slack, latency


def parse_terms(text, where):
    terms = []
    for term in text.split(";"):
        match = re.fullmatch(r"\s*(.*\S)\s+([-+][0-9]+\.[0-9])\s*", term)
        if not match:
            raise RuntimeError(f"{where}: term '{term.strip()}' is not 'name +x.x'")
        terms.append((match.group(1), float(match.group(2))))
    return terms


def read_gaps(path):
    gaps = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 6:
            raise RuntimeError(f"{where}: expected 'mode | group | check | gap ps | terms | reason'")
        mode, group, check, gap, terms, reason = fields
        if check not in ("setup", "hold", "insertion SS", "insertion FF") or not reason:
            raise RuntimeError(f"{where}: unknown check '{check}' or no reason")
        if gap == "one side":
            if terms != "none":
                raise RuntimeError(f"{where}: a gap of one side has no terms")
            gaps[(mode, group, check)] = (None, [], reason)
            continue
        if not re.fullmatch(r"[-+][0-9]+\.[0-9]", gap):
            raise RuntimeError(f"{where}: gap '{gap}' is not '+x.x' or 'one side'")
        terms = parse_terms(terms, where)
        for name, value in terms:
            if name.startswith("remainder") and abs(value) > LIMIT:
                raise RuntimeError(f"{where}: a remainder of {value:+.1f} ps is a gap of its own, find its cause")
        total = sum(value for _, value in terms)
        if abs(total - float(gap)) > ROUNDING * (len(terms) + 1):
            raise RuntimeError(f"{where}: the terms add up to {total:+.1f} ps, not to the gap {gap} ps")
        gaps[(mode, group, check)] = (float(gap), terms, reason)
    return gaps


def cell(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gaps", required=True)
    parser.add_argument("--check-gaps", action="store_true")
    parser.add_argument("--work")
    parser.add_argument("--table")
    parser.add_argument("--build")
    parser.add_argument("--views")
    parser.add_argument("--modes", nargs="+")
    args = parser.parse_args()

    try:
        gaps = read_gaps(args.gaps)
        if args.check_gaps:
            print(f"{args.gaps}: {len(gaps)} explanations, terms add up")
            return 0
        if not (args.work and args.table and args.build and args.views and args.modes):
            raise RuntimeError("--work, --table, --build, --views and --modes are needed for a table")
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

    def judge(mode, group, check, view, flat, reference):
        if view is None and flat is None:
            return "", "no path"
        gap = None if view is None or flat is None else view - flat - reference
        if gap is not None and abs(gap) <= LIMIT:
            return f"{gap:+.1f}", "ok"
        shown = "one side only" if gap is None else f"{gap:+.1f}"
        for key in ((mode, group, check), ("*", group, check)):
            if key not in gaps:
                continue
            used.add(key)
            stated, terms, _ = gaps[key]
            if gap is None and stated is None:
                return shown, "explained"
            if gap is not None and stated is not None and abs(gap - stated) <= STATED_TOLERANCE:
                return shown, "explained"
            stated_text = "one side" if stated is None else f"{stated:+.1f} ps"
            failures.append(f"FAIL {mode} {group} {check}: gap {shown} ps, explained as {stated_text}: "
                            f"measure the terms again")
            return shown, "FAIL"
        failures.append(f"FAIL {mode} {group} {check}: view {cell(view)} ps, flat {cell(flat)} ps, "
                        f"reference {reference:+.1f} ps, gap {shown} ps")
        return shown, "FAIL"

    for mode in args.modes:
        for group in GROUPS:
            row = [mode, group]
            for corner, check in CHECKS.items():
                view, _, view_share = sessions["views", mode, corner][0].get(group, (None, "", 0.0))
                flat, _, flat_share = sessions["flat", mode, corner][0].get(group, (None, "", 0.0))
                reference = view_share - flat_share if view is not None and flat is not None else 0.0
                gap, status = judge(mode, group, check, view, flat, reference)
                row += [cell(view), cell(flat), f"{reference:+.1f}", gap, status]
            rows.append(row)
        for clock in CLOCKS[mode]:
            group = f"{clock} insertion"
            row = [mode, group]
            for corner, label in (("slow", "insertion SS"), ("fast", "insertion FF")):
                view = sessions["views", mode, corner][1].get(clock)
                flat = sessions["flat", mode, corner][1].get(clock)
                gap, status = judge(mode, group, label, view, flat, 0.0)
                row += [f"{view:.1f}" if view is not None else "none", f"{flat:.1f}" if flat is not None else "none",
                        "", gap, status]
            rows.append(row)

    header = ["mode", "port group", "setup SS views", "setup SS flat", "reference", "gap", "status",
              "hold FF views", "hold FF flat", "reference", "gap", "status"]
    with open(args.table, "w") as table:
        table.write("Lane views against flat timing\n==============================\n\n")
        table.write("Generated by scripts/view_compare.sh and not edited by hand. Slack and insertion delay are\n")
        table.write("in ps at the partition boundary, the worst over u_lane0 to u_lane3. The views side reads\n")
        table.write(f"{args.build}/frm_top/6_final.odb with the lane's views from {args.views}.\n")
        table.write(f"The flat side reads the top and lane netlists with their SPEF from {args.build}.\n")
        table.write("A port budget counts from a register near the mean clock arrival, which can differ between\n")
        table.write("the two sides. The reference column is the views' share of that arrival in the slack less the\n")
        table.write("flat one, and the gap is the views' figure minus the flat one minus the reference, so a\n")
        table.write(f"positive gap reads the views better. A gap over {LIMIT:.0f} ps passes only where {args.gaps}\n")
        table.write(f"explains it within {STATED_TOLERANCE:.0f} ps. The insertion rows give the mean latency at the partitions' flops.\n\n")
        table.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            table.write(f"   * - {row[0]}\n")
            for value in row[1:]:
                table.write(f"     - {value}\n" if value != "" else "     -\n")

    for key in gaps:
        if (key[0] in args.modes or (key[0] == "*" and len(args.modes) == 3)) and key not in used:
            failures.append(f"FAIL explained gap {' '.join(key)} matches no gap over {LIMIT:.0f} ps: remove it")
    for row in rows:
        print(" ".join(f"{value:>12}" if index > 1 else f"{value:<22}" for index, value in enumerate(row)))
    for failure in failures:
        print(failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
