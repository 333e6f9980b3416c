#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Placement grows the scan netlist by its port buffers, taps and repair buffers, and the clock tree
# adds a little more. Three points either side of the target cover that, and a larger gap means the
# core no longer fits the netlist it was sized for.
UTILIZATION_TOLERANCE = 3.0

# The clock pins stand at the middle of the partition's east edge, within this distance of its centre.
CLOCK_CENTRE_UM = 2.0

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

FACTS_TCL = r"""
read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
if {[string match *.odb $::env(CHECK_INPUT)]} {
  read_db $::env(CHECK_INPUT)
} else {
  read_def $::env(CHECK_INPUT)
}
set block [ord::get_db_block]
set out [open $::env(CHECK_FACTS) w]
proc um {value} { return [ord::dbu_to_microns $value] }
proc box {b} { return "[um [$b xMin]]\t[um [$b yMin]]\t[um [$b xMax]]\t[um [$b yMax]]" }
puts $out "DIE\t[box [$block getDieArea]]"
puts $out "CORE\t[box [$block getCoreArea]]"
proc plain {name} { return [string map {\\ {}} $name] }
proc net_name {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "-" }
  return [plain [[$iterm getNet] getName]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  puts $out "INST\t$name\t[$master getName]\t[$master isBlock]\t[box [$inst getBBox]]\t[$inst getOrient]\t[$inst getPlacementStatus]"
  if {[string match SDF* [$master getName]]} {
    foreach pin {SI QN CLK} {
      puts $out "SCANPIN\t$name\t$pin\t[net_name [$inst findITerm $pin]]"
    }
  }
  # Cells that pass a signal or clock on unchanged: buffers, inverters and clock gates
  if {[regexp {^(BUF|HB|INV|ICG)} [$master getName]]} {
    set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
    set output [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]
    puts $out "PASS\t$name\t[net_name [$inst findITerm $input]]\t[net_name [$inst findITerm $output]]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      puts $out "DRIVER\t[net_name $iterm]\t$name"
    }
    if {[$master isBlock] && [string match scan_* [[$iterm getMTerm] getName]]} {
      puts $out "BLOCKPIN\t$name\t[[$iterm getMTerm] getName]\t[net_name $iterm]"
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out "PIN\t[$bterm getName]\t[$bterm getSigType]\t[[$shape getTechLayer] getName]\t[box $shape]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }
}
# A routed layout is read for its cells alone.
if {![info exists ::env(CHECK_CELLS_ONLY)]} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set top 0
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      set top [expr {max($top, [[$shape getTechLayer] getRoutingLevel])}]
    }
    puts $out "WIRE\t[plain [$net getName]]\t$top"
  }
}
close $out
"""


def read_settings(level):
    """The flow's plain 'set name value' lines of flow/LEVEL/setup.tcl."""
    settings = {}
    for line in (ROOT / "flow" / level / "setup.tcl").read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if found:
            settings[found[1]] = found[2].strip("{}")
    return settings


def gather(level, source, cells_only=False):
    """Facts of the layout, read from a DEF or an odb by OpenROAD."""
    lefs = sorted(str(path) for path in PLATFORM.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    if level == "frm_top":
        lefs += [str(PLATFORM / "lef" / "fakeregfile_64x64.lef"), str(ROOT / "build" / "frm_lane" / "views" / "frm_lane.lef")]
    missing = [name for name in lefs if not Path(name).exists()]
    if missing:
        raise SystemExit(f"FLOORPLAN CHECK FAIL: cannot read {', '.join(missing)}")
    with tempfile.TemporaryDirectory() as scratch:
        script, facts = Path(scratch) / "facts.tcl", Path(scratch) / "facts.tsv"
        script.write_text(FACTS_TCL)
        environment = dict(os.environ, CHECK_TECH_LEF=str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"),
                           CHECK_LEFS=" ".join(lefs), CHECK_INPUT=str(source), CHECK_FACTS=str(facts))
        if cells_only:
            environment["CHECK_CELLS_ONLY"] = "1"
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                                capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not facts.exists():
            print(result.stdout[-3000:], result.stderr[-3000:])
            raise SystemExit("FLOORPLAN CHECK FAIL: OpenROAD could not read the layout")
        rows = [line.split("\t") for line in facts.read_text().splitlines()]
    layout = {"insts": [], "pins": [], "scan": {}, "wires": {}, "passes": {}, "drivers": {}, "block_pins": {}}
    for row in rows:
        kind, *fields = row
        if kind in ("DIE", "CORE"):
            layout[kind.lower()] = [float(value) for value in fields]
        elif kind == "INST":
            name, master, block, *box, orient, status = fields
            layout["insts"].append({"name": name, "master": master, "block": block == "1",
                                    "box": [float(value) for value in box], "orient": orient, "status": status})
        elif kind == "SCANPIN":
            layout["scan"].setdefault(fields[0], {})[fields[1]] = fields[2]
        elif kind == "PIN":
            name, kind_of, layer, *box, net = fields
            layout["pins"].append({"name": name, "type": kind_of, "layer": layer, "box": [float(value) for value in box], "net": net})
        elif kind == "WIRE":
            layout["wires"][fields[0]] = int(fields[1])
        elif kind == "PASS":
            name, source, sink = fields
            layout["passes"][sink] = (name, source)
        elif kind == "DRIVER":
            layout["drivers"][fields[0]] = fields[1]
        elif kind == "BLOCKPIN":
            layout["block_pins"][(fields[0], fields[1])] = fields[2]
    return layout


class Report:
    def __init__(self, level, pending):
        self.failures = 0
        self.open = 0
        self.level = level
        self.pending = pending

    def item(self, name, passed, text):
        key = f"floorplan.{self.level}.{name}"
        if not passed and key in self.pending:
            print(f"OPEN {name}: {text} (listed in signoff/pending as {key})")
            self.open += 1
            return
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        self.failures += not passed


def read_pending(path):
    # Open items are rows of signoff/pending whose key has no colon, such as floorplan.frm_lane.scan_chains
    if not path:
        return set()
    rows = [line.split()[0] for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    return {row for row in rows if row.startswith("floorplan.")}


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def side_of(box, die):
    """The die edge that a pin touches."""
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found[1]) if found else 0


def check_utilization(report, layout, settings):
    # The core is sized for the final cells, which the clock tree and hold cells grow from the
    # synthesized netlist by final_growth, so the placed design is held to the target over that.
    core = layout["core"]
    used = sum(area(inst["box"]) for inst in layout["insts"])
    percent = 100 * used / area(core)
    target = 100 * float(settings["target_utilization"]) / float(settings.get("final_growth", 1))
    report.item("utilization", abs(percent - target) <= UTILIZATION_TOLERANCE,
                f"{percent:.1f}% of the core (target {target:.1f} +- {UTILIZATION_TOLERANCE:g})")


def check_final_utilization(report, layout, settings):
    # Routed layout: fill and decap cells are left out, taps, clock tree and hold cells count.
    core = layout["core"]
    used = sum(area(inst["box"]) for inst in layout["insts"] if not re.match(r"(FILLER|DECAP)", inst["master"]))
    percent = 100 * used / area(core)
    target = 100 * float(settings["target_utilization"])
    report.item("final_utilization", percent <= target,
                f"{percent:.2f}% of the core ({used:.0f} over {area(core):.0f} um2, at most {target:.0f}%)")


def check_keepouts(report, layout, settings):
    halo = float(settings.get("macro_halo", 0))
    macros = [inst for inst in layout["insts"] if inst["block"]]
    crowded = []
    for macro in macros:
        xl, yl, xh, yh = macro["box"]
        zone = (xl - halo, yl - halo, xh + halo, yh + halo)
        for inst in layout["insts"]:
            if inst["block"]:
                continue
            box = inst["box"]
            if box[0] < zone[2] and box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]:
                crowded.append(f"{inst['name']} by {macro['name']}")
    report.item("keepouts", not crowded, f"{len(crowded)} cells inside a {halo:g} um macro halo" + (f", e.g. {crowded[0]}" if crowded else ""))


def check_pin_sides(report, layout, wanted):
    """wanted: [(prefix pattern, side)]; the first pattern that matches a pin binds."""
    die, wrong, counted = layout["die"], [], 0
    for pin in layout["pins"]:
        if pin["type"] in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in wanted if re.match(pattern, pin["name"])), None)
        if side is None:
            wrong.append(f"{pin['name']} has no side")
            continue
        counted += 1
        if side_of(pin["box"], die) != side:
            wrong.append(f"{pin['name']} on the {side_of(pin['box'], die)} edge, not {side}")
    report.item("pin_sides", not wrong, f"{counted} signal pins checked" + (f", {len(wrong)} misplaced, e.g. {wrong[0]}" if wrong else ""))


def check_bit_order(report, layout, bus, axis):
    """Bits of a bus rise along the edge (axis 1: south to north, 0: west to east)."""
    pins = sorted((bit_of(pin["name"]), (pin["box"][axis] + pin["box"][axis + 2]) / 2) for pin in layout["pins"]
                  if re.match(rf"{bus}\[\d+\]$", pin["name"]))
    out_of_order = sum(1 for first, second in zip(pins, pins[1:]) if second[1] <= first[1])
    report.item(f"bit_order/{bus}", bool(pins) and not out_of_order,
                f"{len(pins)} pins, {out_of_order} out of order" if pins else "no pins")


def check_clock_centre(report, layout):
    die = layout["die"]
    centre = (die[1] + die[3]) / 2
    clocks = [pin for pin in layout["pins"] if pin["name"] in ("ck_lf", "ck_ls", "ck_ring", "ck_scan")]
    far = [pin["name"] for pin in clocks if abs((pin["box"][1] + pin["box"][3]) / 2 - centre) > CLOCK_CENTRE_UM]
    report.item("clock_pins", len(clocks) == 4 and not far, f"{len(clocks)} clock pins, {len(far)} beyond {CLOCK_CENTRE_UM:g} um of the east edge centre")


def check_macro_columns(report, layout):
    macros = [inst for inst in layout["insts"] if inst["master"] == "fakeregfile_64x64"]
    columns = sorted({round(inst["box"][0], 2) for inst in macros})
    wrong = []
    for inst in macros:
        column = columns.index(round(inst["box"][0], 2))
        wanted = "R0" if column == 0 else "MY"
        if inst["orient"] != wanted:
            wrong.append(f"{inst['name']} in {inst['orient']}, column {'AB'[min(column, 1)]} wants {wanted}")
    report.item("macro_columns", len(macros) == 16 and len(columns) == 2 and not wrong,
                f"{len(macros)} macros in {len(columns)} columns" + (f", {len(wrong)} wrongly turned, e.g. {wrong[0]}" if wrong else ""))


def check_channel(report, layout, settings):
    lanes = [inst for inst in layout["insts"] if inst["master"] == "frm_lane"]
    macros = [inst for inst in layout["insts"] if inst["master"] == "fakeregfile_64x64"]
    if not lanes or not macros:
        report.item("channel", False, "no partitions or macros to measure")
        return
    width = min(inst["box"][0] for inst in macros) - max(inst["box"][2] for inst in lanes)
    limit = float(settings["channel_width"])
    report.item("channel", 0 < width <= limit + 0.01, f"{width:.2f} um between the partitions and the macros (at most {limit:g})")


def check_layers(report, layout, settings):
    top_signal, top_supply = settings["top_signal_layer"], settings["top_supply_layer"]
    limit = LAYER_ORDER.index(top_signal)
    high = [pin["name"] for pin in layout["pins"] if pin["type"] not in ("POWER", "GROUND") and LAYER_ORDER.index(pin["layer"]) > limit]
    high += [net for net, level in layout["wires"].items() if level - 1 > limit]
    report.item("signal_layers", not high, f"signal pins and wires up to {top_signal}" + (f"; {len(high)} above, e.g. {high[0]}" if high else ""))
    supply = {pin["layer"] for pin in layout["pins"] if pin["type"] in ("POWER", "GROUND")}
    report.item("supply_pins", supply == {top_supply}, f"supply pins on {', '.join(sorted(supply)) or 'no layer'} (wanted {top_supply})")


def source_net(layout, net):
    """The net that drives this one through buffers, inverters and clock gates."""
    seen = set()
    while net in layout["passes"] and net not in seen:
        seen.add(net)
        net = layout["passes"][net][1]
    return net


def first_stage(name):
    """Every synchronizer (frm_sync2, frm_rst_sync) names its first stage meta."""
    return re.search(r"/meta(\[\d+\])?\$", name) is not None


def check_chains(report, layout, own_bits, partitions):
    """Follows each own chain from its scan_in port through SI and QN to its scan_out port, and each
    partition chain through the partition's own ports."""
    scan = layout["scan"]
    if not scan:
        report.item("scan_chains", False, "no scan flops")
        return
    port_net = {pin["name"]: pin["net"] for pin in layout["pins"]}
    by_si = {}
    for name, pins in scan.items():
        if pins.get("SI", "-") != "-":
            by_si.setdefault(source_net(layout, pins["SI"]), []).append(name)
    problems, lengths, chained = [], [], set()
    shared = [flops for flops in by_si.values() if len(flops) > 1]
    if shared:
        problems.append(f"{len(shared)} nets drive more than one SI, e.g. {shared[0][0]}")
    for bit in own_bits:
        net, end = port_net.get(f"scan_in[{bit}]", "-"), source_net(layout, port_net.get(f"scan_out[{bit}]", "-"))
        order = []
        while net in by_si and by_si[net][0] not in chained:
            flop = by_si[net][0]
            chained.add(flop)
            order.append(flop)
            net = scan[flop].get("QN", "-")
        if not order or net != end or end == "-":
            problems.append(f"chain {bit} is not complete ({len(order)} flops from scan_in[{bit}])")
            continue
        lengths.append(len(order))
        roots = {source_net(layout, scan[flop].get("CLK", "-")) for flop in order}
        trees = {layout["drivers"].get(root, root) for root in roots}
        if len(trees) != 1:
            problems.append(f"chain {bit} mixes {len(trees)} clock trees ({', '.join(sorted(trees))}) without a lockup latch")
        if first_stage(order[-1]):
            problems.append(f"chain {bit} ends on the synchronizer first stage {order[-1]}")
    for partition in partitions:
        for bit in range(4):
            top_bit = 4 * int(partition[-1]) + bit
            inside = layout["block_pins"].get((partition, f"scan_in[{bit}]"), "-")
            outside = layout["block_pins"].get((partition, f"scan_out[{bit}]"), "-")
            if source_net(layout, inside) != port_net.get(f"scan_in[{top_bit}]") or \
                    source_net(layout, port_net.get(f"scan_out[{top_bit}]", "-")) != outside:
                problems.append(f"{partition} chain {bit} does not run from scan_in[{top_bit}] to scan_out[{top_bit}]")
    mux_flops = [name for name in scan if name.startswith("u_lane_clk_mux/")]
    if mux_flops:
        problems.append(f"{len(mux_flops)} lane clock mux flops are scanned, e.g. {mux_flops[0]}")
    off_chain = len(scan) - len(chained)
    if off_chain:
        problems.append(f"{off_chain} scan flops on no chain")
    passing = f", {4 * len(partitions)} partition chains passed through" if partitions else ""
    report.item("scan_chains", not problems,
                f"{len(lengths)} of {len(own_bits)} own chains complete (lengths {lengths}){passing}"
                + (f"; {len(problems)} faults, e.g. {problems[0]}" if problems else ", each on one clock tree"))
    for problem in problems[1:6]:
        print(f"  {problem}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["frm_lane", "frm_top"])
    parser.add_argument("layout", nargs="?", help="placed .odb or .def; default build/LEVEL/3_place.odb")
    parser.add_argument("--settings", help="setup.tcl to read in place of flow/LEVEL/setup.tcl")
    parser.add_argument("--pending", help="list of open items, such as signoff/pending")
    parser.add_argument("--final", action="store_true", help="the routed layout's utilization alone")
    arguments = parser.parse_args()
    source = Path(arguments.layout or ROOT / "build" / arguments.level / "3_place.odb")
    if not source.exists():
        print(f"FLOORPLAN CHECK FAIL: no layout at {source}")
        return 1
    settings = read_settings(arguments.level)
    if arguments.settings:
        settings.update({key: value for key, value in (re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line).groups()
                        for line in Path(arguments.settings).read_text().splitlines() if re.match(r"\s*set\s+\w+\s+\S+\s*$", line))})
    layout = gather(arguments.level, source.resolve(), cells_only=arguments.final)
    report = Report(arguments.level, read_pending(arguments.pending))

    if arguments.final:
        if arguments.level != "frm_lane":
            print("FLOORPLAN CHECK FAIL: --final applies to frm_lane")
            return 1
        check_final_utilization(report, layout, settings)
        verdict = "FAIL" if report.failures else "OPEN" if report.open else "PASS"
        print(f"FLOORPLAN CHECK {verdict}: {arguments.level} final, {report.failures} items missed, {report.open} open")
        return 1 if report.failures else 0

    if arguments.level == "frm_lane":
        check_utilization(report, layout, settings)
        check_pin_sides(report, layout, [(r"line_", "west"), (r".", "east")])
        check_bit_order(report, layout, "line_data", 1)
        check_bit_order(report, layout, "wr_data", 1)
        check_clock_centre(report, layout)
        check_chains(report, layout, range(4), [])
    else:
        check_keepouts(report, layout, settings)
        check_pin_sides(report, layout, [(r"line_", "west"), (r"odu_", "east"),
                                         (r"(ring_|scan_|ck_|rst_|test_mode)", "north")])
        check_bit_order(report, layout, "line_data", 1)
        check_bit_order(report, layout, "odu_data", 1)
        check_macro_columns(report, layout)
        check_channel(report, layout, settings)
        check_chains(report, layout, range(16, 20), [f"u_lane{k}" for k in range(4)])
    check_layers(report, layout, settings)

    verdict = "FAIL" if report.failures else "OPEN" if report.open else "PASS"
    print(f"FLOORPLAN CHECK {verdict}: {arguments.level}, {report.failures} items missed, {report.open} open")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
