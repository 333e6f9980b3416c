#!/usr/bin/env python3
import argparse
import re
import sys

# The kit's cell models exist for RVT only and share the function of the LVT and SLVT cells, whose
# delays come from the SDF. Cells on the line clock paths into the five muxes and in the lane clock
# trees take the bench's own models instead, whose 1 fs precision keeps the SDF delays whole (the
# kit's models round every delay to 10 ps).
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL)$")
OWN_MODELS = [
    (re.compile(r"^BUFx\d+f?_ASAP7_75t_"), "rate_switch_buffer"),
    (re.compile(r"^(INVx\d+|CKINVDCx\d+(p\d+)?)_ASAP7_75t_"), "rate_switch_inverter"),
    (re.compile(r"^NAND2x\d+_ASAP7_75t_"), "rate_switch_nand2"),
]
LANE_CLOCKS = ("ck_lf", "ck_ls")
INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*)$")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


# NETLIST
def plain_name(name):
    # Icarus splits SDF paths and port references at every dot, so dots and brackets
    # inside escaped instance names are replaced in the netlist and the SDF alike.
    return name.replace(".", "_").replace("[", "_").replace("]", "_")


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().split("\n")
        name = None
        for line in lines:
            match = re.match(r"^module (\w+)", line)
            if match:
                name = match.group(1)
                modules[name] = []
            if name is not None:
                modules[name].append(line)
            if line.startswith("endmodule"):
                name = None
    return modules


def instances(lines):
    # Yields (first line index, last line index, type, name, {pin: net}).
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match or lines[index].startswith(" wire") or lines[index].startswith(" input") \
                or lines[index].startswith(" output") or lines[index].startswith(" assign"):
            index += 1
            continue
        first = index
        text = lines[index]
        while not text.rstrip().endswith(";"):
            index += 1
            text += lines[index]
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(text)}
        yield first, index, match.group(1), match.group(2).strip(), pins
        index += 1


def clock_path(cells):
    # From the line clock ports through buffers and inverters into each mux, through the mux's NAND
    # stages, and on through the lane clock tree. Flops, register files, partitions and other loads
    # end the walk.
    loads = {}
    for _, _, cell, name, pins in cells:
        for pin, net in pins.items():
            if pin != "Y":
                loads.setdefault(net, []).append((cell, name))
    outputs = {name: pins.get("Y") for _, _, _, name, pins in cells}
    mux_path = ("u_lane_clk_mux/u_lf_", "u_lane_clk_mux/u_ls_", "u_lane_clk_mux/u_func_nand",
                "u_lane_clk_mux/u_tm_nand", "u_lane_clk_mux/u_out_nand")
    found = set()
    frontier = list(LANE_CLOCKS)
    while frontier:
        net = frontier.pop()
        for cell, name in loads.get(net, []):
            plain = name.lstrip("\\")
            if name in found:
                continue
            in_mux = plain.startswith("u_lane_clk_mux/")
            if in_mux and not plain.startswith(mux_path):
                continue
            if re.match(r"^(BUF|INV|CKINV)", cell) or (in_mux and cell.startswith("NAND2")):
                found.add(name)
                frontier.append(outputs[name])
    return found


def own_model(cell):
    for pattern, model in OWN_MODELS:
        if pattern.match(cell):
            return model
    return None


def declared_nets(lines):
    nets = set()
    for line in lines:
        match = re.match(r"^ (wire|input|output)( \[\d+:\d+\])? (\\\S+ |\S+);", line)
        if match:
            nets.add(match.group(3).strip())
    return nets


def write_netlist(arguments):
    modules = read_modules([arguments.lane, arguments.top])
    table = []
    output = ["`timescale 1ns/1fs", ""]
    counts = {"physical": 0, "own": 0, "threshold": 0, "renamed": 0}
    per_module = {}
    for module in ("frm_lane", "frm_top"):
        if module not in modules:
            sys.exit(f"error: module {module} missing from the netlists")
        lines = modules[module]
        cells = list(instances(lines))
        nets = declared_nets(lines)
        clock_cells = clock_path(cells)
        if len([name for name in clock_cells if "u_out_nand" in name]) != 1:
            sys.exit(f"error: no path from the line clocks to u_lane_clk_mux/u_out_nand in {module}")
        drop = set()
        rename = {}
        for first, last, cell, name, _ in cells:
            if PHYSICAL.match(cell):
                drop.update(range(first, last + 1))
                counts["physical"] += 1
                continue
            per_module[module] = per_module.get(module, 0) + 1
            new_cell = cell
            if name in clock_cells:
                new_cell = own_model(cell)
                if new_cell is None:
                    sys.exit(f"error: {module} clock path cell {name} is a {cell}, which has no own model")
                counts["own"] += 1
                table.append(f"model {module} {plain_name(name.lstrip(chr(92)))} {cell} {new_cell}")
            elif THRESHOLD.search(cell):
                new_cell = THRESHOLD.sub("_ASAP7_75t_R", cell)
                counts["threshold"] += 1
            new_name = name
            if name.startswith("\\"):
                new_name = "\\" + plain_name(name[1:])
            # Icarus refuses an instance that has the name of a net in its module (the hold cells).
            if name in nets:
                new_name = name + "_cell"
                counts["renamed"] += 1
                table.append(f"rename {module} {name.lstrip(chr(92))} {new_name.lstrip(chr(92))}")
            rename[first] = (cell, name, new_cell, new_name)
        for index, line in enumerate(lines):
            if index in drop:
                continue
            if index in rename:
                cell, name, new_cell, new_name = rename[index]
                line = line.replace(f" {cell} {name} ", f" {new_cell} {new_name} ", 1)
            output.append(line)
        output.append("")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    with open(arguments.names, "w") as handle:
        handle.write("\n".join(table) + "\n")
    # The design holds four partitions and the top's own cells, one of them per partition.
    design = 4 * per_module["frm_lane"] + per_module["frm_top"] - 4
    print("NETLIST lane_instances {} top_instances {} design_instances {}".format(
        per_module["frm_lane"], per_module["frm_top"], design))
    print("NETLIST physical_dropped {physical} own_models {own} threshold_mapped {threshold} "
          "renamed {renamed}".format(**counts))


# SDF
# The SDF is reduced to what Icarus reads fast: one value per transition (max at SS, min at FF) in ns,
# one unconditional IOPATH per arc (the worst of its COND entries where only those exist), no
# TIMINGCHECK, and the cell types and names of the prepared netlist. Icarus cannot place an
# INTERCONNECT across the partition boundary and looks each one up in linear time, so every wire
# delay is added to the arcs that start at its load pin instead, with the edge that the arc's
# unateness pairs with each output transition.
TRIPLE = re.compile(r"\(([-\d.]*)(?::([-\d.]*))?(?::([-\d.]*))?\)")
NEGATIVE = re.compile(r"^(INV|CKINV|NAND|NOR|AOI|OAI|rate_switch_inverter|rate_switch_nand2)")
POSITIVE = re.compile(r"^(BUF|HB|AND|OR|AO|OA|MAJ|ICG|rate_switch_buffer)")


def pick(text, side):
    values = []
    for low, middle, high in TRIPLE.findall(text):
        chosen = low if side == "min" else (high if high != "" else low)
        values.append(None if chosen == "" else float(chosen) / 1000.0)
    return values


def worst(values, side):
    known = [value for value in values if value is not None]
    if not known:
        return None
    return min(known) if side == "min" else max(known)


def merge(old, new, side):
    if old is None:
        return new
    return [worst([a, b], side) for a, b in zip(old, new)]


def delay_text(values):
    return " ".join("()" if value is None else f"({value:.6f})" for value in values)


def sdf_name(name):
    # OpenSTA escapes every special character of a flat name; the result is the prepared netlist's name.
    plain = name.replace("\\/", "\x00").replace("\\", "").replace("\x00", "/")
    return plain_name(plain)


def sdf_path(path, renamed):
    # OpenSTA writes '/' between levels and '\/' inside a flat name.
    parts = re.split(r"(?<!\\)/", path)
    module = "frm_lane" if len(parts) > 1 and re.match(r"^u_lane[0-3]$", parts[0]) else "frm_top"
    plain = []
    for index, part in enumerate(parts):
        name = sdf_name(part)
        if index == len(parts) - 1:
            name = renamed.get((module, name), name)
        plain.append(re.sub(r"([^A-Za-z0-9_])", r"\\\1", name))
    return "/".join(plain)


def split_pin(path):
    parts = re.split(r"(?<!\\)/", path)
    return "/".join(parts[:-1]), parts[-1]


def wire_for_arc(cell, source, wire, side):
    # Returns the wire delays that precede an output rise and an output fall.
    rise, fall = (wire + [None])[:2]
    if fall is None:
        fall = rise
    edge = re.match(r"^\((posedge|negedge) ", source)
    if edge:
        value = rise if edge.group(1) == "posedge" else fall
        return value, value
    if cell.startswith(("SDF", "DFFH", "DFFLQN")) or (cell.startswith("DFF") and "CLK" in source):
        value = fall if cell.startswith("DFFL") else rise
        return value, value
    if NEGATIVE.match(cell):
        return fall, rise
    if POSITIVE.match(cell):
        return rise, fall
    value = worst([rise, fall], side)
    return value, value


def write_sdf(arguments):
    models = {}
    renamed = {}
    with open(arguments.names) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "model":
                models[(fields[1], fields[2])] = fields[4]
            elif fields and fields[0] == "rename":
                renamed[(fields[1], plain_name(fields[2]))] = fields[3]
    side = arguments.side

    # A load pin without an arc (flop data and scan pins, register file pins) cannot carry its wire
    # delay, so the smallest such delay of a net moves to the driver's arcs and the net's other loads
    # keep the rest of theirs.
    wires = {}
    nets = {}
    arc_pins = set()
    arc_outputs = set()
    instance = ""
    with open(arguments.sdf) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INTERCONNECT"):
                source, sink, rest = re.match(r"\(INTERCONNECT (\S+) (\S+) (.*)$", text).groups()
                wires[split_pin(sink)] = (pick(rest, side) + [None])[:2]
                nets.setdefault(split_pin(source), []).append(split_pin(sink))
            elif text.startswith("(INSTANCE"):
                instance = text[len("(INSTANCE"):].rstrip(")").strip()
            elif text.startswith("(IOPATH"):
                source, sink = re.match(r"\(IOPATH (\([^()]*\)|\S+) (\S+)", text).groups()
                arc_pins.add((instance, re.sub(r"^\((posedge|negedge) (\S+)\)$", r"\2", source)))
                arc_outputs.add((instance, sink))
    driver_wire = {}
    residual = {}
    for driver, loads in nets.items():
        arcless = [wires[load] for load in loads if load not in arc_pins]
        if not arcless:
            continue
        if driver not in arc_outputs:
            shared = [None, None]
        else:
            shared = [worst(column, "min") for column in zip(*arcless)]
        for load in loads:
            if load not in arc_pins:
                error = (worst(wires[load], "max") or 0.0) - (worst(shared, "max") or 0.0)
                pin = re.sub(r"\[\d+\]$", "", load[1]) if load[0] else "port"
                residual[pin] = max(residual.get(pin, 0.0), error)
        if driver not in arc_outputs:
            continue
        driver_wire[driver] = shared
        for load in loads:
            if load in arc_pins:
                wires[load] = [None if value is None else max(0.0, value - (extra or 0.0))
                               for value, extra in zip(wires[load], shared)]

    # One file per annotation scope: Icarus finds each cell by a linear search of its scope, so the
    # partitions' cells are annotated from their own instance rather than through the top.
    outputs = {}
    for scope in ("top", "u_lane0", "u_lane1", "u_lane2", "u_lane3"):
        outputs[scope] = open(f"{arguments.output}_{scope}.sdf", "w")
        design = "frm_top" if scope == "top" else "frm_lane"
        outputs[scope].write(f'(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "{design}")\n (DIVIDER /)\n'
                             ' (TIMESCALE 1ns)\n')
    counts = {"cells": 0, "iopath": 0, "cond_only": 0, "wires": len(wires), "folded": 0,
              "model_cells_left_out": 0}
    used = set()
    state = {"type": None, "instance": None, "plain": {}, "cond": {}}

    def flush():
        cell_type = state["type"]
        if cell_type is None or cell_type in ("frm_top", "frm_lane", "fakeregfile_64x64"):
            if cell_type == "fakeregfile_64x64":
                counts["model_cells_left_out"] += 1
            return
        instance = state["instance"]
        match = re.match(r"^(u_lane[0-3])/(.*)$", instance)
        module, local = ("frm_lane", match.group(2)) if match else ("frm_top", instance)
        new_type = models.get((module, sdf_name(local)))
        if new_type is None:
            new_type = THRESHOLD.sub("_ASAP7_75t_R", cell_type)
        arcs = dict(state["cond"])
        arcs.update(state["plain"])
        lines = []
        for (source, sink), values in arcs.items():
            pin = re.sub(r"^\((posedge|negedge) (\S+)\)$", r"\2", source)
            wire = wires.get((instance, pin))
            if wire is not None:
                used.add((instance, pin))
                before = wire_for_arc(cell_type, source, wire, side)
                values = [value if value is None or extra is None else value + extra
                          for value, extra in zip(values, before + (None,) * (len(values) - 2))]
            extra = driver_wire.get((instance, sink))
            if extra is not None:
                values = [value if value is None or add is None else value + add
                          for value, add in zip(values, extra + [None] * (len(values) - 2))]
            lines.append(f"    (IOPATH {source} {sink} {delay_text(values)})")
            counts["iopath"] += 1
            if (source, sink) not in state["plain"]:
                counts["cond_only"] += 1
        if not lines:
            return
        counts["cells"] += 1
        scope = match.group(1) if match else "top"
        path = sdf_path(instance, renamed)
        if match:
            path = path[len(scope) + 1:]
        outputs[scope].write(f' (CELL\n  (CELLTYPE "{new_type}")\n  (INSTANCE {path})\n  (DELAY\n   (ABSOLUTE\n'
                             + "\n".join(lines) + "\n   )\n  )\n )\n")

    timing = False
    conditional = False
    with open(arguments.sdf) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(CELLTYPE"):
                flush()
                state = {"type": text.split('"')[1], "instance": "", "plain": {}, "cond": {}}
                timing = False
            elif text.startswith("(INSTANCE"):
                state["instance"] = text[len("(INSTANCE"):].rstrip(")").strip()
            elif text.startswith("(TIMINGCHECK"):
                timing = True
            elif timing:
                continue
            elif text.startswith("(COND"):
                conditional = True
            elif text.startswith("(IOPATH"):
                source, sink, rest = re.match(r"\(IOPATH (\([^()]*\)|\S+) (\S+) (.*)$", text).groups()
                key = (source, sink)
                if conditional:
                    state["cond"][key] = merge(state["cond"].get(key), pick(rest, side), side)
                else:
                    state["plain"][key] = pick(rest, side)
                conditional = False
    flush()
    for output in outputs.values():
        output.write(")\n")
        output.close()

    counts["folded"] = len(used)
    print("SDF cells {cells} iopaths {iopath} from_cond_only {cond_only} wires {wires} folded {folded} "
          "register_file_cells_left_out {model_cells_left_out}".format(**counts)
          + f" moved_to_drivers {len(driver_wire)}")
    print("SDF wire delay left out, largest per load pin (ps): "
          + " ".join(f"{pin} {1000.0 * error:.1f}" for pin, error in sorted(residual.items())))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
netlist = commands.add_parser("netlist")
netlist.add_argument("--lane", required=True)
netlist.add_argument("--top", required=True)
netlist.add_argument("--output", required=True)
netlist.add_argument("--names", required=True)
sdf = commands.add_parser("sdf")
sdf.add_argument("--sdf", required=True)
sdf.add_argument("--names", required=True)
sdf.add_argument("--side", choices=("min", "max"), required=True)
sdf.add_argument("--output", required=True, help="prefix of the five files")
arguments = parser.parse_args()
if arguments.command == "netlist":
    write_netlist(arguments)
else:
    write_sdf(arguments)
