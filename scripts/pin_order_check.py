#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INTERFACE = os.path.join(ROOT, "doc", "interface.rst")
COMMITTED = os.path.join(ROOT, "handoff")

# Layers from the specification's floorplan: signals up to M6 in a partition and M7 at the top,
# supplies on M6 in a partition and on M8 and M9 at the top.
SIGNAL_LAYERS = {"frm_lane": 6, "frm_top": 7}
SUPPLY_LAYERS = {"frm_lane": {"M6"}, "frm_top": {"M8", "M9"}}
CENTRE_TOLERANCE = 1.0
# A top pin lands on the M4 track nearest the partition pin, which can be one 0.048 um track away.
LEVEL_TOLERANCE = 0.0485


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, problems, text):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
        else:
            print(f"PASS {name}: {text}")


def bus(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# PORT TABLES
# Each row of the interface document's port table names one or more ports, their direction, width and edge.
def expected_ports(level):
    with open(INTERFACE) as document:
        text = document.read()
    section = re.search(rf"^Ports of {level}\n=+\n(.*?)(?=^\S[^\n]*\n=+\n)", text, re.S | re.M)
    if not section:
        raise ValueError(f"no section 'Ports of {level}' in {INTERFACE}")
    rows = re.findall(r"^   \* - (.*?)\n     -[ ]?(.*?)\n     -[ ]?(.*?)\n     -[ ]?(.*?)\n     -[ ]?(.*?)\n", section.group(1), re.M)
    ports = {}
    for names, direction, width, _clock, edge in rows[1:]:
        names = re.findall(r"``(\w+)``", names)
        directions = [part.strip() for part in direction.split(",")]
        widths = width.replace(" each", "").split(",")
        if len(directions) == 1:
            directions *= len(names)
        if len(widths) == 1:
            widths *= len(names)
        if not names or len(directions) != len(names) or len(widths) != len(names):
            raise ValueError(f"unreadable port row in {INTERFACE}: {names} {direction} {width}")
        for name, way, count in zip(names, directions, widths):
            count = int(count.strip().replace(",", ""))
            bits = [name] if count == 1 else bus(name, 0, count - 1)
            for bit in bits:
                ports[bit] = {"direction": {"in": "input", "out": "output"}[way], "edge": edge.split(",")[0].strip()}
    if not ports:
        raise ValueError(f"no port rows under 'Ports of {level}' in {INTERFACE}")
    return ports


# PIN ORDER FILE
def read_pins(path):
    layout = {"die": None, "pins": [], "blocks": {}, "straps": [], "unparsed": [], "first": ""}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if number == 1:
                layout["first"] = line.strip()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "die" and len(fields) == 5:
                    layout["die"] = [float(value) for value in fields[1:]]
                elif fields[0] == "pin" and len(fields) == 8:
                    layout["pins"].append({"name": fields[1], "direction": fields[2], "edge": fields[3], "layer": fields[4],
                                           "x": float(fields[5]), "y": float(fields[6]), "order": int(fields[7])})
                elif fields[0] == "block" and len(fields) == 8:
                    layout["blocks"][fields[1]] = {"master": fields[2], "box": [float(value) for value in fields[4:]]}
                elif fields[0] == "strap" and len(fields) == 7:
                    layout["straps"].append({"name": fields[1], "layer": fields[2]})
                else:
                    layout["unparsed"].append(f"line {number}: {line.strip()}")
            except ValueError:
                layout["unparsed"].append(f"line {number}: {line.strip()}")
    return layout


def along(pin):
    return pin["y"] if pin["edge"] in ("west", "east") else pin["x"]


def edge_names(pins, edge):
    return [pin["name"] for pin in sorted((pin for pin in pins.values() if pin["edge"] == edge), key=along)]


def compare_sequence(actual, wanted, edge):
    for position, (have, want) in enumerate(zip(actual, wanted), 1):
        if have != want:
            return [f"{edge} edge position {position} holds {have}, the specification puts {want} there"]
    if len(actual) != len(wanted):
        return [f"{edge} edge holds {len(actual)} pins, the specification {len(wanted)}"]
    return []


def ascending(pins, names):
    positions = [along(pins[name]) for name in names if name in pins]
    return all(a < b for a, b in zip(positions, positions[1:]))


# COMMON ITEMS
def check_common(report, level, layout, wanted):
    report.item("generated", [] if layout["first"].startswith("# Generated by") else ["first line does not say how the file was generated"],
                "first line names its generator")
    report.item("parse", layout["unparsed"] + ([] if layout["die"] else ["no die line"]),
                f"{len(layout['pins'])} pins, {len(layout['blocks'])} blocks, {len(layout['straps'])} supply straps")

    seen = {}
    duplicates = []
    for pin in layout["pins"]:
        if pin["name"] in seen:
            duplicates.append(f"{pin['name']} is listed twice")
        seen[pin["name"]] = pin
    missing = [f"{name} is missing" for name in wanted if name not in seen]
    extra = [f"{name} is not a port of the specification" for name in seen if name not in wanted]
    report.item("ports", duplicates + missing + extra, f"each of the {len(wanted)} ports of the interface document once")

    wrong = [f"{name} is {pin['direction']}, the specification says {wanted[name]['direction']}"
             for name, pin in seen.items() if name in wanted and pin["direction"] != wanted[name]["direction"]]
    report.item("directions", wrong, "as in the interface document")

    wrong = [f"{name} is on the {pin['edge']} edge, the specification says {wanted[name]['edge']}"
             for name, pin in seen.items() if name in wanted and pin["edge"] != wanted[name]["edge"]]
    report.item("edges", wrong, "every port on the edge of the interface document")

    top = SIGNAL_LAYERS[level]
    wrong = [f"{pin['name']} is on {pin['layer']}" for pin in seen.values()
             if not re.fullmatch(r"M(\d+)", pin["layer"]) or int(pin["layer"][1:]) > top]
    supplies = {strap["name"] for strap in layout["straps"]}
    wrong += [f"supply strap of {strap['name']} on {strap['layer']}" for strap in layout["straps"]
              if strap["layer"] not in SUPPLY_LAYERS[level]]
    wrong += [f"no supply pin {name}" for name in ("VDD", "VSS") if name not in supplies]
    report.item("layers", wrong, f"signals up to M{top}, supplies on {' and '.join(sorted(SUPPLY_LAYERS[level]))}")

    wrong = []
    for edge in ("west", "north", "east", "south"):
        ranked = sorted((pin for pin in seen.values() if pin["edge"] == edge), key=along)
        wrong += [f"{pin['name']} has order {pin['order']} and is pin {rank} of the {edge} edge"
                  for rank, pin in enumerate(ranked, 1) if pin["order"] != rank]
    report.item("order_column", wrong, "order numbers follow the positions")
    return seen


# PARTITION
def check_lane(report, layout, pins):
    die = layout["die"]
    centre = (die[1] + die[3]) / 2
    slice_a = bus("line_data", 0, 127)
    slice_b = bus("line_data", 128, 255)
    report.item("line_bus_order", compare_sequence(edge_names(pins, "west"), slice_a + ["line_valid", "line_fs"] + slice_b, "west"),
                "line_data 127:0 lowest bit south, line_valid and line_fs, then 255:128")
    wrong = [f"{name} is at y {pins[name]['y']:.3f}, north of the centre" for name in slice_a if name in pins and pins[name]["y"] > centre]
    wrong += [f"{name} is at y {pins[name]['y']:.3f}, south of the centre" for name in slice_b if name in pins and pins[name]["y"] < centre]
    report.item("line_bus_halves", wrong, "slice a in the south half, slice b in the north half")

    clocks = ["ck_lf", "ck_ls", "ck_ring", "ck_scan"]
    wrong = [f"{name} is {pins[name]['y'] - centre:+.3f} um from the centre of the east edge" for name in clocks
             if name in pins and abs(pins[name]["y"] - centre) > CENTRE_TOLERANCE]
    report.item("clock_pins", wrong, f"the four clock pins within {CENTRE_TOLERANCE} um of the centre of the east edge")

    clock_low = min((pins[name]["y"] for name in clocks if name in pins), default=centre)
    clock_high = max((pins[name]["y"] for name in clocks if name in pins), default=centre)
    write_a = bus("wr_data", 0, 127) + [f"wr_{name}[0]" for name in ("valid", "fs", "mfs", "lock")] + bus("wr_mfas", 0, 7)
    write_b = bus("wr_data", 128, 255) + [f"wr_{name}[1]" for name in ("valid", "fs", "mfs", "lock")] + bus("wr_mfas", 8, 15)
    wrong = [f"{name} of slice a is not south of the clock pins" for name in write_a if name in pins and pins[name]["y"] >= clock_low]
    wrong += [f"{name} of slice b is not north of the clock pins" for name in write_b if name in pins and pins[name]["y"] <= clock_high]
    for low, high in ((0, 127), (128, 255)):
        if not ascending(pins, bus("wr_data", low, high)):
            wrong.append(f"wr_data[{high}:{low}] is not in bit order")
    for low, high in ((0, 7), (8, 15)):
        if not ascending(pins, bus("wr_mfas", low, high)):
            wrong.append(f"wr_mfas[{high}:{low}] is not in bit order")
    report.item("write_ports", wrong, "slice a's write port south of the clock pins, slice b's north, each in bit order")


# TOP
def check_top(report, layout, pins, lane):
    die = layout["die"]
    partitions = [layout["blocks"].get(f"u_lane{k}") for k in range(4)]
    wanted = []
    for k in range(4):
        base = 256 * k
        wanted += bus("line_data", base, base + 127) + [f"line_valid[{k}]", f"line_fs[{k}]"] + bus("line_data", base + 128, base + 255)
    report.item("line_bus_order", compare_sequence(edge_names(pins, "west"), wanted, "west"),
                "per partition line_data lowest bit south, line_valid[k] and line_fs[k] between the slices, u_lane0 south")

    wrong = [f"no block u_lane{k}" for k in range(4) if not partitions[k]]
    for k, block in enumerate(partitions):
        if not block:
            continue
        low, high = block["box"][1], block["box"][3]
        names = bus("line_data", 256 * k, 256 * k + 255) + [f"line_valid[{k}]", f"line_fs[{k}]"]
        wrong += [f"{name} at y {pins[name]['y']:.3f} is not beside u_lane{k} ({low:.3f} to {high:.3f})"
                  for name in names if name in pins and not low <= pins[name]["y"] <= high]
    report.item("line_bus_partitions", wrong, "each partition's 258 line pins beside it")

    if lane is not None:
        lane_pins = {pin["name"]: pin for pin in lane["pins"]}
        wrong = []
        for k, block in enumerate(partitions):
            if not block:
                continue
            pairs = [(f"line_data[{256 * k + bit}]", f"line_data[{bit}]") for bit in range(256)]
            pairs += [(f"line_valid[{k}]", "line_valid"), (f"line_fs[{k}]", "line_fs")]
            for top_name, lane_name in pairs:
                if top_name not in pins or lane_name not in lane_pins:
                    wrong.append(f"{top_name} or the partition's {lane_name} is missing")
                    continue
                offset = pins[top_name]["y"] - block["box"][1] - lane_pins[lane_name]["y"]
                if abs(offset) > LEVEL_TOLERANCE:
                    wrong.append(f"{top_name} is {offset:+.3f} um from u_lane{k}/{lane_name}")
        report.item("line_bus_level", wrong, "each line pin level with the partition pin that it feeds")

    wanted = []
    for s in range(8):
        if s == 4:
            wanted += ["odu_valid", "odu_ready"]
        wanted += bus("odu_data", 128 * s, 128 * s + 127) + [f"odu_fs[{s}]", f"odu_mfs[{s}]"]
    report.item("odu_bus_order", compare_sequence(edge_names(pins, "east"), wanted, "east"),
                "odu_data in bit order lowest bit south, odu_fs[s] and odu_mfs[s] after slice s")
    centre = (die[1] + die[3]) / 2
    wrong = [f"{name} is {pins[name]['y'] - centre:+.3f} um from the centre of the east edge" for name in ("odu_valid", "odu_ready")
             if name in pins and abs(pins[name]["y"] - centre) > CENTRE_TOLERANCE]
    report.item("odu_handshake", wrong, f"odu_valid and odu_ready within {CENTRE_TOLERANCE} um of the centre")

    control = ["ck_lf", "ck_ls", "ck_core", "ck_ring", "ck_scan", "rst_lane_n", "rst_core_n", "rst_ring_n", "test_mode", "scan_en"]
    ring_scan = bus("ring_in_data", 0, 7) + ["ring_in_sop"] + bus("ring_out_data", 0, 7) + ["ring_out_sop"] + \
        bus("scan_in", 0, 19) + bus("scan_out", 0, 19)
    macros = [block["box"][0] for block in layout["blocks"].values() if block["master"] != "frm_lane"]
    channel_west = max((block["box"][2] for block in partitions if block), default=die[0])
    channel_east = min(macros, default=die[2])
    wrong = [f"{name} at x {pins[name]['x']:.3f} is not over the channel ({channel_west:.3f} to {channel_east:.3f})"
             for name in control if name in pins and not channel_west <= pins[name]["x"] <= channel_east]
    last_control = max((pins[name]["x"] for name in control if name in pins), default=0)
    wrong += [f"{name} is west of a clock, reset or test pin" for name in ring_scan if name in pins and pins[name]["x"] <= last_control]
    for name, width in (("ring_in_data", 8), ("ring_out_data", 8), ("scan_in", 20), ("scan_out", 20)):
        if not ascending(pins, bus(name, 0, width - 1)):
            wrong.append(f"{name} is not in bit order")
    report.item("north_pins", wrong, "clock, reset and test pins over the channel, then ring and scan pins in bit order")


def check(level, path, lane_path=None):
    report = Report()
    try:
        wanted = expected_ports(level)
        layout = read_pins(path)
        lane = read_pins(lane_path) if lane_path else None
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        print(f"PIN ORDER CHECK FAIL: {level}, input unreadable")
        return 1
    if level == "frm_top" and lane is None:
        print("FAIL input: frm_top needs the partition's pin order (--lane)")
        print(f"PIN ORDER CHECK FAIL: {level}, input missing")
        return 1

    pins = check_common(report, level, layout, wanted)
    if layout["die"]:
        if level == "frm_lane":
            check_lane(report, layout, pins)
        else:
            check_top(report, layout, pins, lane)
    verdict = "PASS" if report.failures == 0 else "FAIL"
    print(f"PIN ORDER CHECK {verdict}: {level} ({path}), {report.failures} items failed")
    return 0 if verdict == "PASS" else 1


# SELF-TEST
# Each bad copy of the committed files must fail on the item named beside it.
def swap(lines, first, second):
    def name(line):
        fields = line.split()
        return fields[1] if len(fields) > 1 and fields[0] == "pin" else None
    out = []
    for line in lines:
        if name(line) == first:
            line = line.replace(f" {first} ", f" {second} ", 1)
        elif name(line) == second:
            line = line.replace(f" {second} ", f" {first} ", 1)
        out.append(line)
    return out


def self_test():
    lane_file = os.path.join(COMMITTED, "frm_lane", "frm_lane_pins.txt")
    top_file = os.path.join(COMMITTED, "frm_top", "frm_top_pins.txt")
    with open(lane_file) as source:
        lane_lines = source.readlines()
    with open(top_file) as source:
        top_lines = source.readlines()

    cases = [
        ("lane line bits 5 and 6 swapped", "frm_lane", swap(lane_lines, "line_data[5]", "line_data[6]"), "line_bus_order"),
        ("lane line bits 127 and 128 swapped", "frm_lane", swap(lane_lines, "line_data[127]", "line_data[128]"), "line_bus_halves"),
        ("top line bits 300 and 301 swapped", "frm_top", swap(top_lines, "line_data[300]", "line_data[301]"), "line_bus_order"),
        ("top line bits of partitions 0 and 3 swapped", "frm_top", swap(top_lines, "line_data[0]", "line_data[768]"),
         "line_bus_partitions"),
        ("top ODU bits 10 and 11 swapped", "frm_top", swap(top_lines, "odu_data[10]", "odu_data[11]"), "odu_bus_order"),
        ("lane write bits of both slices swapped", "frm_lane", swap(lane_lines, "wr_data[3]", "wr_data[200]"), "write_ports"),
        ("lane wr_lock[1] missing", "frm_lane", [line for line in lane_lines if " wr_lock[1] " not in line], "ports"),
        ("lane ck_lf listed twice", "frm_lane", lane_lines + [line for line in lane_lines if line.startswith("pin ck_lf ")], "ports"),
        ("top scan_in[0] on the west edge", "frm_top",
         [line.replace(" north ", " west ", 1) if line.startswith("pin scan_in[0] ") else line for line in top_lines], "edges"),
        ("lane line that does not parse", "frm_lane", lane_lines + ["pin line_data[9] input\n"], "parse"),
    ]
    caught = 0
    with tempfile.TemporaryDirectory() as folder:
        lane_copy = os.path.join(folder, "lane_good.txt")
        with open(lane_copy, "w") as out:
            out.writelines(lane_lines)
        print("self-test: the committed files")
        good = check("frm_lane", lane_file) == 0 and check("frm_top", top_file, lane_file) == 0
        for number, (title, level, lines, item) in enumerate(cases):
            path = os.path.join(folder, f"bad_{number}.txt")
            with open(path, "w") as out:
                out.writelines(lines)
            lane_used = lane_copy if level == "frm_top" else None
            print(f"self-test: {title}")
            captured = io.StringIO()
            with contextlib.redirect_stdout(captured):
                status = check(level, path, lane_used)
            failed_items = [line for line in captured.getvalue().splitlines() if line.startswith("FAIL ")]
            hit = status != 0 and any(line.startswith(f"FAIL {item}:") for line in failed_items)
            for line in failed_items:
                print(f"  {line}")
            print(f"  {'failed as expected' if hit else 'NOT CAUGHT'} on {item}")
            caught += hit
    passed = good and caught == len(cases)
    print(f"pin order self-test: {'PASS' if passed else 'FAIL'}, committed files "
          f"{'pass' if good else 'fail'}, {caught} of {len(cases)} bad copies failed on their item")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?", choices=["frm_lane", "frm_top"])
    parser.add_argument("pins", nargs="?", help="pin order file of the level")
    parser.add_argument("--lane", help="the partition's pin order file, for frm_top")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.level or not args.pins:
        parser.error("give LEVEL and PINS, or --self-test")
    return check(args.level, args.pins, args.lane)


if __name__ == "__main__":
    sys.exit(main())
