#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Tolerances. Constraints and clock insertion come from the same netlist, SPEF and cell libraries as
# the view, so only the view's five decimals and the delay calculator's iteration separate them.
# write_timing_model builds each output table from the port driver's own table at lumped loads, added
# to the arrival at the pin with no load less the driver's delay into its port net. The check sets the
# port net aside, so a view reads part of that net's wire delay over the check, the same at every load:
# on the top before its port ECO, 3.8 ps of scan_out[5]'s 6.4 ps and 2.1 ps of scan_out[8]'s 3.1 ps at
# SS. The flow moves an output's driver beside its pin where that wire delay is over 3 ps at SS
# (flow/eco_ports.tcl).
# Outputs are timed at the table's own loads, so no interpolation error adds to that.
TOLERANCE_PS = 3.0
TOLERANCE_FF = 0.001

TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition"}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense", "when"}
EDGES = {"rising_edge", "falling_edge"}


class LibertyError(Exception):
    pass


# LIBERTY PARSER
# Strict: every statement is a group, a simple attribute or a complex attribute, and anything else
# stops the check with its line number.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|(\\\n)|([^\s(){}:;,"]+))', re.S)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if not text[position:].strip():
                break
            raise LibertyError(f"line {line}: cannot read {text[position:position + 30]!r}")
        token_line = line + text[position:match.start(match.lastindex)].count("\n")
        line += text[position:match.end()].count("\n")
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string:
            tokens.append(("string", string[1:-1], token_line))
        elif punctuation:
            tokens.append(("punct", punctuation, token_line))
        else:
            tokens.append(("word", word, token_line))
    return tokens


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None, tokens[-1][2] if tokens else 0)

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end":
            raise LibertyError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise LibertyError(f"line {token[2]}: expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def arguments():
        take("(")
        values = []
        while peek()[1] != ")":
            kind, value, line = take()
            if kind == "punct" and value != ",":
                raise LibertyError(f"line {line}: unexpected {value!r} in arguments")
            if value != ",":
                values.append(value)
        take(")")
        return values

    def body(group):
        while True:
            kind, name, line = peek()
            if kind == "end":
                raise LibertyError("unexpected end of file")
            if name == "}" and kind == "punct":
                take("}")
                return
            if kind != "word":
                raise LibertyError(f"line {line}: unexpected {name!r}")
            take()
            following = peek()
            if following[1] == ":":
                take(":")
                value_kind, value, value_line = take()
                if value_kind == "punct":
                    raise LibertyError(f"line {value_line}: attribute {name} has no value")
                # write_timing_model ends some simple attributes (area) at the line break, without a semicolon.
                if peek()[1] == ";":
                    take(";")
                elif peek()[2] == value_line and peek()[1] != "}":
                    raise LibertyError(f"line {value_line}: attribute {name} is not closed")
                group.attributes[name] = value
            elif following[1] == "(":
                values = arguments()
                if peek()[1] == "{":
                    take("{")
                    child = Group(name, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek()[1] == ";":
                        take(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise LibertyError(f"line {line}: {name} is neither an attribute nor a group")

    kind, name, line = take()
    if name != "library":
        raise LibertyError(f"line {line}: the file does not start with a library group")
    library = Group("library", arguments(), line)
    take("{")
    body(library)
    if position != len(tokens):
        raise LibertyError(f"line {peek()[2]}: text after the library group")
    return library


def numbers(values, line):
    try:
        return [float(item) for item in ",".join(values).replace(" ", "").split(",") if item != ""]
    except ValueError:
        raise LibertyError(f"line {line}: a table holds a value that is not a number")


# LIBERTY ARCS
def liberty_arcs(library, design):
    cells = library.children("cell")
    if [cell.arguments for cell in cells] != [[design]]:
        raise LibertyError(f"expected the one cell {design}, found {[cell.arguments for cell in cells]}")
    cell = cells[0]
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            for child in group.groups:
                if child.kind != "pin":
                    raise LibertyError(f"line {child.line}: bus {group.arguments[0]} holds a {child.kind} group")
                pins.append(child)
        else:
            raise LibertyError(f"line {group.line}: cell group {group.kind} is not read by the check")
    arcs = {}
    directions = {}
    conditions = {}
    for pin in pins:
        name = pin.arguments[0]
        if name in directions:
            raise LibertyError(f"line {pin.line}: pin {name} appears twice")
        directions[name] = pin.attributes.get("direction")
        if "capacitance" not in pin.attributes:
            raise LibertyError(f"line {pin.line}: pin {name} has no capacitance")
        arcs[(name, "-", "capacitance", "-", "-")] = float(pin.attributes["capacitance"])
        edges = {}
        for timing in pin.groups:
            if timing.kind != "timing":
                raise LibertyError(f"line {timing.line}: pin {name} holds a {timing.kind} group")
            unknown = set(timing.attributes) - TIMING_ATTRIBUTES
            if unknown or timing.complex:
                raise LibertyError(f"line {timing.line}: timing of {name} has {sorted(unknown) + sorted(timing.complex)}")
            related = timing.attributes.get("related_pin", "-")
            kind = timing.attributes.get("timing_type", "combinational")
            if kind.endswith("clock_tree_path"):
                kind = f"{kind}/{timing.attributes.get('timing_sense')}"
            # Each clock-to-output arc is followed by its early twin. The twin carries a condition on
            # test_mode and the nominal arc one on scan_en; a view without conditions is read in order.
            if kind in EDGES:
                when = timing.attributes.get("when", "")
                count = edges.setdefault((related, kind), [])
                count.append(when)
                early = "test_mode" in when if when else len(count) == 2
                if len(count) > 2 or (when and "scan_en" not in when and not early):
                    raise LibertyError(f"line {timing.line}: {name} has a third {kind} arc from {related} or an unknown condition {when!r}")
                conditions[(name, related, kind + ("/early" if early else ""))] = when
                if early:
                    kind += "/early"
            for table in timing.groups:
                if table.kind not in TABLES:
                    raise LibertyError(f"line {table.line}: table {table.kind} of {name} is not read by the check")
                values = numbers([item for row in table.complex.get("values", [[]]) for item in row], table.line)
                if table.arguments == ["scalar"]:
                    if len(values) != 1:
                        raise LibertyError(f"line {table.line}: scalar table of {name} holds {len(values)} values")
                    loads = ["-"]
                elif set(table.complex) == {"index_1", "values"}:
                    loads = [f"{load:.5f}" for load in numbers(table.complex["index_1"][0], table.line)]
                elif set(table.complex) == {"index_1", "index_2", "values"}:
                    # Rows over the first index (the clock pin's transition), columns over the second.
                    first = numbers(table.complex["index_1"][0], table.line)
                    second = numbers(table.complex["index_2"][0], table.line)
                    loads = [f"{row:.5f}/{column:.5f}" for row in first for column in second]
                else:
                    raise LibertyError(f"line {table.line}: table {table.kind} of {name} has {sorted(table.complex)}")
                if len(loads) != len(values):
                    raise LibertyError(f"line {table.line}: table {table.kind} of {name} has {len(loads)} index points and {len(values)} values")
                for load, value in zip(loads, values):
                    key = (name, related, kind, table.kind, load)
                    if key in arcs:
                        raise LibertyError(f"line {table.line}: arc {key} appears twice")
                    arcs[key] = value
    for (name, related, kind), when in conditions.items():
        twin = kind[:-len("/early")] if kind.endswith("/early") else kind + "/early"
        if (name, related, twin) not in conditions:
            raise LibertyError(f"{name} has a {kind} arc from {related} without its pair")
    return arcs, directions, conditions


# STA ARCS
def index_text(text):
    return "-" if text == "-" else "/".join(f"{float(part):.5f}" for part in text.split("/"))


def sta_arcs(measured, latencies):
    arcs = {}
    endpoints = {}
    clocks = {}
    for number, line in enumerate(Path(measured).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 8:
            raise LibertyError(f"{measured}:{number}: expected 8 fields")
        kind, pin, related, arc, table, load, value, endpoint = fields
        if kind == "clock":
            clocks[pin] = related
            continue
        load = index_text(load)
        if kind == "capacitance":
            arc = "capacitance"
        key = (pin, related, arc, table, load)
        value = float(value)
        if kind == "constraint":
            # The view keeps the worst margin over the endpoints, for setup and for hold alike.
            if key not in arcs or value > arcs[key]:
                arcs[key] = value
                endpoints[key] = endpoint
        elif kind in ("capacitance", "clock_to_output", "combinational"):
            if key in arcs:
                raise LibertyError(f"{measured}:{number}: {key} measured twice")
            arcs[key] = value
        else:
            raise LibertyError(f"{measured}:{number}: unknown kind {kind}")
    if not clocks:
        raise LibertyError(f"{measured}: no clocks listed")

    # CLOCK INSERTION
    # report_clock_latency prints one block per clock and pair of edges; a block whose sink edge is
    # the opposite of the clock's edge is the view's negative-unate clock tree path. There is one
    # report per clock step of a view with tables.
    found = 0
    for step, latency in latencies:
        found += read_latency(latency, step, clocks, arcs)
    if found == 0:
        raise LibertyError(f"{measured}: no clock latency read")
    return arcs, endpoints


def read_latency(latency, step, clocks, arcs):
    clock = None
    edges = None
    found = 0
    for number, line in enumerate(Path(latency).read_text().splitlines(), 1):
        words = line.split()
        if not words or set(line.strip()) == {"-"} or words == ["min", "max"]:
            continue
        if len(words) == 2 and words[0] == "Clock":
            clock = words[1]
            if clock not in clocks:
                raise LibertyError(f"{latency}:{number}: clock {clock} is not in the measurement")
        elif len(words) == 3 and words[1] == "->" and clock:
            edges = (words[0], words[2])
        elif len(words) == 3 and words[2] == "latency" and edges:
            sense = "positive_unate" if edges[0] == edges[1] else "negative_unate"
            for side, value in zip(("min", "max"), words[:2]):
                arcs[(clocks[clock], "-", f"{side}_clock_tree_path/{sense}", f"cell_{edges[1]}", step)] = float(value)
            found += 1
            edges = None
        elif len(words) == 4 and words[2:] == ["source", "latency"]:
            if float(words[0]) != 0.0 or float(words[1]) != 0.0:
                raise LibertyError(f"{latency}:{number}: source latency is not zero")
        elif len(words) == 4 and words[1:3] == ["network", "latency"] and edges:
            float(words[0])
        elif len(words) == 5 and words[2:] == ["internal", "clock", "latency"] and edges:
            # A hardened partition's own insertion, which the latency line below already includes.
            float(words[0])
            float(words[1])
        elif len(words) == 2 and words[1] == "skew":
            float(words[0])
        else:
            raise LibertyError(f"{latency}:{number}: cannot read {line.strip()!r}")
    if found == 0:
        raise LibertyError(f"{latency}: no clock latency read")
    return found


def supply_pins(lef, design):
    pins = set()
    text = Path(lef).read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\b(.*?)^END {re.escape(design)}\b", text, re.S | re.M)
    if not macro:
        raise LibertyError(f"{lef}: no macro {design}")
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", macro.group(1), re.S | re.M):
        if re.search(r"\bUSE (POWER|GROUND)\b", body):
            pins.add(name)
    return pins


# COMPARISON
def compare(arguments):
    library = parse_liberty(Path(arguments.liberty).read_text())
    liberty, directions, conditions = liberty_arcs(library, arguments.design)
    latencies = [("-", arguments.measured + ".latency")] if Path(arguments.measured + ".latency").exists() else \
        sorted((f"{float(path.name.rsplit('_', 1)[1]):.5f}", str(path))
               for path in Path(arguments.measured).parent.glob(Path(arguments.measured).name + ".latency_*"))
    sta, endpoints = sta_arcs(arguments.measured, latencies)
    supplies = supply_pins(arguments.lef, arguments.design)
    # A view with tables has its check arcs timed at a few points of their grid; the others are counted
    # and left out.
    points = {index_text(point) for point in arguments.points.split()}
    unmeasured = [key for key in liberty if key[2].startswith(("setup", "hold")) and key[4] not in points]
    for key in unmeasured:
        del liberty[key]
    rows = []
    for key in sorted(set(liberty) | set(sta)):
        pin, related, arc, table, load = key
        liberty_value = liberty.get(key)
        sta_value = sta.get(key)
        tolerance = TOLERANCE_FF if arc == "capacitance" else TOLERANCE_PS
        if arc == "capacitance" and sta_value is None and pin in supplies and liberty_value == 0.0:
            status = "supply"
            difference = None
        elif liberty_value is None:
            status = "no Liberty arc"
            difference = None
        elif sta_value is None:
            status = "no STA arc"
            difference = None
        else:
            difference = liberty_value - sta_value
            status = "pass" if abs(difference) <= tolerance else "FAIL"
        rows.append({
            "pin": pin, "related": related, "arc": arc, "table": table, "load": load,
            "liberty": liberty_value, "sta": sta_value, "difference": difference, "tolerance": tolerance,
            "status": status, "endpoint": endpoints.get(key, ""),
        })
    # OpenSTA keeps one of two unconditional arcs between the same pins, so a twin without a
    # condition would be lost in the top. Each arc of a pair is listed and fails without its condition.
    for (pin, related, kind), when in sorted(conditions.items()):
        rows.append({
            "pin": pin, "related": related, "arc": kind, "table": "when", "load": "-",
            "liberty": None, "sta": None, "difference": None, "tolerance": None,
            "status": "pass" if when else "no condition", "endpoint": "",
        })
    for pin, direction in directions.items():
        if (pin, "-", "capacitance", "-", "-") not in sta and pin not in supplies:
            raise LibertyError(f"Liberty pin {pin} is no port of the netlist")
    return rows, len(unmeasured)


def text_value(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def write_table(rows, path, title):
    header = ("pin", "related pin", "arc type", "table", "load fF", "Liberty", "STA", "difference", "status")
    lines = [title, "\t".join(header)]
    for row in rows:
        lines.append("\t".join((row["pin"], row["related"], row["arc"], row["table"], row["load"],
                                text_value(row["liberty"]), text_value(row["sta"]), text_value(row["difference"]),
                                row["status"])))
    Path(path).write_text("\n".join(lines) + "\n")


def arc_group(row):
    if row["table"] == "when":
        return "clock to output conditions"
    if row["arc"] == "capacitance":
        return "pin capacitance"
    if row["arc"].startswith(("setup", "hold")):
        return row["arc"].split("_")[0] + " (derated)"
    if "clock_tree_path" in row["arc"]:
        return "clock insertion"
    if row["arc"] == "combinational":
        return "combinational " + ("slew" if "transition" in row["table"] else "delay")
    side = "early twin" if row["arc"].endswith("/early") else "nominal"
    return f"clock to output {'slew' if 'transition' in row['table'] else 'delay'}, {side}"


def summarize(rows):
    groups = {}
    tables = {}
    for row in rows:
        group = groups.setdefault(arc_group(row), {"arcs": 0, "failed": 0, "unmatched": 0, "worst": None,
                                                    "lowest": None, "highest": None, "spread": 0.0})
        group["arcs"] += 1
        if row["status"] == "FAIL":
            group["failed"] += 1
        elif row["status"] == "no condition":
            group["failed"] += 1
        elif row["status"].startswith("no "):
            group["unmatched"] += 1
        difference = row["difference"]
        if difference is None:
            continue
        if group["worst"] is None or abs(difference) > abs(group["worst"]["difference"]):
            group["worst"] = row
        group["lowest"] = difference if group["lowest"] is None else min(group["lowest"], difference)
        group["highest"] = difference if group["highest"] is None else max(group["highest"], difference)
        if row["load"] != "-":
            tables.setdefault((arc_group(row), row["pin"], row["related"], row["arc"], row["table"]), []).append(difference)
    # How much the difference changes over the loads of one table.
    for (name, *_), differences in tables.items():
        groups[name]["spread"] = max(groups[name]["spread"], max(differences) - min(differences))
    return groups


def command_compare(arguments):
    try:
        rows, unmeasured = compare(arguments)
    except (LibertyError, OSError, ValueError) as error:
        print(f"liberty_check: {arguments.level} {arguments.corner}: cannot check: {error}")
        Path(arguments.summary).write_text(json.dumps({"error": str(error)}))
        return 1
    write_table(rows, arguments.table, f"# Generated by scripts/liberty_check.py: {arguments.liberty} against "
                f"{arguments.measured}. Liberty minus STA in ps (fF for capacitance).")
    groups = summarize(rows)
    failing = [row for row in rows if row["status"] not in ("pass", "supply")]
    digest = hashlib.sha256(Path(arguments.liberty).read_bytes()).hexdigest()[:12]
    summary = {"level": arguments.level, "corner": arguments.corner, "liberty": arguments.liberty,
               "sha256": digest, "groups": groups, "failing": failing, "arcs": len(rows),
               "points": arguments.points, "unmeasured": unmeasured}
    Path(arguments.summary).write_text(json.dumps(summary, indent=1))
    for name, group in sorted(groups.items()):
        worst = group["worst"]
        where = f"{worst['pin']} {worst['related']} {worst['arc']} {worst['table']} {worst['load']}" if worst else ""
        print(f"liberty_check: {arguments.level} {arguments.corner} {name}: {group['arcs']} arcs, {group['failed']} over "
              f"tolerance, {group['unmatched']} unmatched, worst {text_value(worst and worst['difference'])} at {where}")
    verdict = "PASS" if not failing else "FAIL"
    print(f"liberty_check: {arguments.level} {arguments.corner}: {verdict}, {len(rows)} arcs, {len(failing)} failing, "
          f"{unmeasured} check table entries off the timed points ({arguments.points})")
    return 0 if not failing else 1


def read_arcs(arguments):
    library = parse_liberty(Path(arguments.liberty).read_text())
    liberty, _, _ = liberty_arcs(library, arguments.design)
    return liberty


def output_arc(key):
    return key[2].split("/")[0] in EDGES or key[2] == "combinational"


def command_loads(arguments):
    try:
        liberty = read_arcs(arguments)
    except (LibertyError, OSError) as error:
        print(f"liberty_check: cannot read {arguments.liberty}: {error}", file=sys.stderr)
        return 1
    loads = sorted({float(key[4].split("/")[-1]) for key in liberty if output_arc(key) and key[4] != "-"})
    print(" ".join(f"{load:.5f}" for load in loads))
    return 0


# The clock steps of a view's tables, none for a view written at one edge.
def command_steps(arguments):
    try:
        liberty = read_arcs(arguments)
    except (LibertyError, OSError) as error:
        print(f"liberty_check: cannot read {arguments.liberty}: {error}", file=sys.stderr)
        return 1
    steps = sorted({float(key[4].split("/")[0]) for key in liberty if output_arc(key) and key[4].count("/") == 1})
    print(" ".join(f"{step:g}" for step in steps))
    return 0


# The grid points at which the input constraints are timed: the first clock and data step, the last clock
# step with the first data step, and the last of both. A transposed table or a derating that drifts
# along the data steps shows at one of them.
def command_points(arguments):
    try:
        liberty = read_arcs(arguments)
    except (LibertyError, OSError) as error:
        print(f"liberty_check: cannot read {arguments.liberty}: {error}", file=sys.stderr)
        return 1
    grid = {key[4] for key in liberty if key[2].startswith(("setup", "hold"))}
    if grid <= {"-"}:
        print("-")
        return 0
    clocks = sorted({float(point.split("/")[0]) for point in grid})
    data = sorted({float(point.split("/")[1]) for point in grid})
    print(" ".join(f"{clock:g}/{datum:g}" for clock, datum in ((clocks[0], data[0]), (clocks[-1], data[0]), (clocks[-1], data[-1]))))
    return 0


# SELF-TEST COPY
# The first value of the table is shifted, the one at the first index point of a table.
def command_shift(arguments):
    text = Path(arguments.liberty).read_text()
    table_head = r'\(\w+\)\s*\{((?:\s*index_\d\("[^"]*"\);)*)\s*values\("'
    if arguments.arc == "setup":
        match = re.search(r'(pin\("([^"]+)"\)\s*\{[^{}]*?timing\(\)\s*\{\s*related_pin\s*:\s*"([^"]+)";\s*'
                          r'timing_type\s*:\s*(setup_rising);\s*rise_constraint' + table_head + r')([-0-9.]+)', text)
        table = "rise_constraint"
    else:
        # The early twin follows its nominal arc, the first rising_edge group of an output pin. Its slew is
        # shifted rather than its delay, which may already fail in the view under check.
        match = re.search(r'(pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output;\s*capacitance\s*:\s*[0-9.]+;\s*'
                          r'timing\(\)\s*\{\s*related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*rising_edge;(?:\s*when\s*:\s*"[^"]*scan_en[^"]*";)?'
                          r'(?:\s*\w+\(\w+\)\s*\{[^{}]*\})+\s*\}\s*'
                          r'timing\(\)\s*\{\s*related_pin\s*:\s*"\3";\s*timing_type\s*:\s*(rising_edge);(?:\s*when\s*:\s*"[^"]*test_mode[^"]*";)?'
                          r'\s*cell_rise\(\w+\)\s*\{[^{}]*\}\s*rise_transition' + table_head + r')([-0-9.]+)', text)
        table = "rise_transition"
    if not match:
        print(f"liberty_check: no {arguments.arc} arc found to shift", file=sys.stderr)
        return 1
    first = [numbers([value], 0)[0] for value in re.findall(r'index_\d\("([^"]*)"\)', match.group(5))]
    index = "/".join(f"{value:.5f}" for value in first) or "-"
    shifted = float(match.group(6)) + 20.0
    Path(arguments.output).write_text(text[:match.start(6)] + f"{shifted:.5f}" + text[match.end(6):])
    kind = match.group(4) + ("/early" if arguments.arc == "early" else "")
    print(f"{match.group(2)}\t{match.group(3)}\t{kind}\t{table}\t{index}")
    return 0


# RECORD
def command_record(arguments):
    summaries = [json.loads(Path(path).read_text()) for path in arguments.summaries]
    checked = sorted({summary["level"] for summary in summaries if "level" in summary})
    unchecked = sorted({"frm_lane", "frm_top"} - set(checked))
    lines = [
        "Liberty views against the layout",
        "================================",
        "",
        f"Generated by scripts/liberty_check.sh from the views in {arguments.views} against the netlists and SPEF",
        f"in the hand-off folders under {arguments.database}.",
        "",
        "We compare every arc of a level's Liberty views, one per corner, with timing of the same level's",
        "hand-off netlist and SPEF at that corner, in OpenROAD under the conditions of flow/abstract.tcl: the",
        "main mode with the lane clock mux and test controls free, the corner's port transitions, no driving",
        "cell, no port delays and no uncertainty. Setup and hold arcs are timed from a zero input delay on",
        "every clock, for each capture edge, with the derates of the level's clocks.sdc, as the view's check",
        "arcs are written. Clock-to-output arcs are timed without derates and without the wire of the port",
        "net at each load of the view's tables, one session per load. The nominal arc is compared with the",
        "latest arrival at the port over the paths that a clock edge launches, and its early twin with the",
        "earliest. Clock insertion comes from report_clock_latency with the partitions' internal latency.",
        "Every arc in either set must meet its partner within "
        f"{TOLERANCE_PS:g} ps ({TOLERANCE_FF:g} fF for pin capacitance), an",
        "arc on one side alone fails, and so does a clock-to-output arc without its condition. The",
        "derivation of the tolerance stands in scripts/liberty_check.py. Full tables are written to",
        "build/liberty_check/.",
        "",
        "A view with tables over the transitions at its pins is timed at its own steps, so no table is",
        "interpolated. The clock-to-output arcs and the insertion are timed at every clock step and load.",
        "The check arcs are timed at three points of their grid: the first clock and data step, the last",
        "clock step with the first data step, and the last of both. Their entries at the other points are",
        "counted and not compared.",
        "",
        "The view builds each output table from the arrival at the port in the session that writes it,",
        "plus the port driver's own table at each load less its delay into the port net. A constant",
        "difference over the loads of an output table therefore points at the arrival that the view",
        "started from, and a difference that grows with load at the driver's table.",
        "",
        f"The check took {arguments.elapsed} s of wall time for {', '.join(checked) or 'no level'}."
        + (f" It was not run on {', '.join(unchecked)}." if unchecked else ""),
        "",
    ]
    for summary in summaries:
        if "error" in summary:
            lines += [f"A level could not be checked: {summary['error']}", ""]
            continue
        title = f"{summary['level']} at the {summary['corner']} corner"
        failing = summary["failing"]
        lines += [title, "-" * len(title), "",
                  f"View {summary['liberty']} (sha256 {summary['sha256']}), {summary['arcs']} arcs, "
                  f"{'all within tolerance' if not failing else f'{len(failing)} failing'}"
                  + (f", check arcs timed at {summary['points']} (clock/data ps) and {summary['unmeasured']} "
                     f"check table entries left out." if summary.get("points", "-") != "-" else "."), "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - arcs", "     - compared", "     - over tolerance", "     - unmatched",
                  "     - difference from, to (ps, fF)", "     - change over loads (ps)", "     - largest at"]
        for name, group in sorted(summary["groups"].items()):
            worst = group["worst"]
            where = (f"``{worst['pin']}`` {worst['related']} {worst['arc']} {worst['table']}"
                     + (f" {worst['load']} fF" if worst["load"] != "-" else "")) if worst else ""
            lines += [f"   * - {name}", f"     - {group['arcs']}", f"     - {group['failed']}",
                      f"     - {group['unmatched']}",
                      f"     - {text_value(group['lowest'])}, {text_value(group['highest'])}",
                      f"     - {text_value(group['spread']) if name.startswith(('clock to output', 'combinational')) else '-'}",
                      f"     - {where}"]
        lines.append("")
        if failing:
            lines += ["The first failing arcs, largest difference first:", "",
                      ".. list-table::", "   :header-rows: 1", "",
                      "   * - pin", "     - related pin", "     - arc type", "     - table", "     - load (fF)",
                      "     - Liberty", "     - STA", "     - difference", "     - status"]
            ranked = sorted(failing, key=lambda row: -abs(row["difference"] or 1e9))
            for row in ranked[:arguments.rows]:
                lines += [f"   * - ``{row['pin']}``", f"     - {row['related']}", f"     - {row['arc']}",
                          f"     - {row['table']}", f"     - {row['load']}", f"     - {text_value(row['liberty'])}",
                          f"     - {text_value(row['sta'])}", f"     - {text_value(row['difference'])}",
                          f"     - {row['status']}"]
            lines.append("")
    Path(arguments.output).write_text("\n".join(lines).rstrip() + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare")
    for name in ("liberty", "measured", "lef", "design", "level", "corner", "table", "summary", "points"):
        compare_parser.add_argument(f"--{name}", required=True)
    for name in ("loads", "steps", "points"):
        view_parser = commands.add_parser(name)
        view_parser.add_argument("--liberty", required=True)
        view_parser.add_argument("--design", required=True)
    shift_parser = commands.add_parser("shift")
    shift_parser.add_argument("--liberty", required=True)
    shift_parser.add_argument("--output", required=True)
    shift_parser.add_argument("--arc", choices=("setup", "early"), required=True)
    record_parser = commands.add_parser("record")
    record_parser.add_argument("--database", required=True)
    record_parser.add_argument("--views", required=True)
    record_parser.add_argument("--output", required=True)
    record_parser.add_argument("--rows", type=int, default=12)
    record_parser.add_argument("--elapsed", type=int, required=True)
    record_parser.add_argument("summaries", nargs="+")
    arguments = parser.parse_args()
    handlers = {"compare": command_compare, "loads": command_loads, "steps": command_steps, "points": command_points,
                "shift": command_shift, "record": command_record}
    return handlers[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
