import argparse
import random
import re
import sys

CHAINS = {"frm_lane": 4, "frm_top": 20}
MIN_COMPARE = 128    # pattern bits seen at scan_out for the longest delay searched
PHYSICAL_ONLY = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_[A-Z]+\s.*\(\);\s*$")
THRESHOLD = re.compile(r"^(\s*\w+_ASAP7_75t_)(L|SL)(\s)", re.M)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# CHAIN LISTS
def read_chains(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"chain list {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            tree = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] tree (\S+) flops (\d+)", line)
            partition = re.fullmatch(
                r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] partition (\S+) chain (\d+)", line)
            if tree:
                bit, into, out, root, count = tree.groups()
                current = {"kind": "tree", "root": root, "listed": int(count), "flops": []}
            elif partition:
                bit, into, out, instance, inner = partition.groups()
                current = {"kind": "partition", "instance": instance, "inner": int(inner)}
            else:
                fail(f"chain list {path} line {number}: unparsed '{line}'")
            if not bit == into == out:
                fail(f"chain list {path} line {number}: chain {bit} runs from scan_in[{into}] to scan_out[{out}]")
            if int(bit) in chains:
                fail(f"chain list {path} line {number}: chain {bit} listed twice")
            chains[int(bit)] = current
        elif current is not None and current["kind"] == "tree" and len(fields) == 1:
            current["flops"].append(fields[0])
        else:
            fail(f"chain list {path} line {number}: unparsed '{line}'")
    return chains


# NETLIST COPY
# The kit's cell models cover the RVT cells only. The LVT and SLVT cells have the same function
# and pins, so the copy names them as RVT, and the physical-only cells are left out.
def instance_pattern(name):
    written = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name
    return re.compile(r"(\w+)(\s+)" + re.escape(written) + r"(\s+\()(.*?)(\);)", re.S)


def find_instance(text, name):
    found = list(instance_pattern(name).finditer(text))
    if len(found) != 1:
        fail(f"edit: instance {name} found {len(found)} times in the netlist")
    return found[0]


def pin_net(body, pin, name):
    found = re.search(r"\." + pin + r"\((.*?)\)\s*(,|$)", body, re.S)
    if not found:
        fail(f"edit: instance {name} has no pin {pin}")
    return found.group(1)


def set_pin(text, name, pin, net):
    match = find_instance(text, name)
    body = re.sub(r"(\." + pin + r"\().*?(\)\s*(,|$))", lambda m: m.group(1) + net + m.group(2),
                  match.group(4), count=1, flags=re.S)
    return text[:match.start(4)] + body + text[match.end(4):]


def edit_netlist(text, edit, chains):
    operation, *values = edit.split()
    if operation == "bypass":
        # The stage after the given one takes its scan input, so the chain is one stage shorter.
        chain, stage = int(values[0]), int(values[1])
        flops = chains[chain]["flops"]
        if not 1 <= stage < len(flops):
            fail(f"edit: chain {chain} has no stage {stage} with a stage after it")
        through = pin_net(find_instance(text, flops[stage - 1]).group(4), "SI", flops[stage - 1])
        return set_pin(text, flops[stage], "SI", through)
    if operation == "swap_inputs":
        first, second = (f"scan_in_buffer{value}" for value in values)
        first_net = pin_net(find_instance(text, first).group(4), "A", first)
        second_net = pin_net(find_instance(text, second).group(4), "A", second)
        text = set_pin(text, first, "A", second_net)
        return set_pin(text, second, "A", first_net)
    if operation == "invert_output":
        found = [match for match in re.finditer(r"^\s*(BUF\w+)\s+(\S+)\s+\((.*?)\);", text, re.M | re.S)
                 if re.search(r"\.Y\(scan_out\[" + values[0] + r"\]\)", match.group(3))]
        if len(found) != 1:
            fail(f"edit: {len(found)} buffers drive scan_out[{values[0]}]")
        return text[:found[0].start(1)] + "INVx2_ASAP7_75t_R" + text[found[0].end(1):]
    fail(f"edit: unknown netlist operation '{edit}'")


def command_netlist(arguments):
    try:
        lines = open(arguments.source).read().splitlines(keepends=True)
    except OSError as error:
        fail(f"netlist {arguments.source}: {error.strerror}")
    text = THRESHOLD.sub(r"\1R\3", "".join(line for line in lines if not PHYSICAL_ONLY.match(line)))

    # Instances that share a name with a net are illegal in Verilog, so the copy renames them.
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(2) not in nets:
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}{match.group(2)}_instance{match.group(3)}"

    text = re.sub(r"^(\s*\w+_ASAP7_75t_R\s+)([A-Za-z_]\w*)(\s+\()", rename, text, flags=re.M)
    if renamed:
        print(f"NOTE {arguments.source}: {renamed} instances renamed that share a name with a net")
    if arguments.edit:
        chains = read_chains(arguments.chains) if arguments.chains else {}
        for edit in arguments.edit:
            text = edit_netlist(text, edit, chains)
    open(arguments.target, "w").write(text)


def command_list(arguments):
    # One flop line goes and the count with it, so the listing is whole but one stage short.
    chain, stage = int(arguments.chain), int(arguments.stage)
    lines = open(arguments.source).read().splitlines()
    header = [index for index, line in enumerate(lines) if re.fullmatch(rf"chain {chain} .* flops \d+", line)]
    if len(header) != 1:
        fail(f"edit: chain {chain} has no flop count in {arguments.source}")
    index = header[0]
    count = int(lines[index].split()[-1])
    if not 1 <= stage <= count:
        fail(f"edit: chain {chain} has no stage {stage}")
    lines[index] = re.sub(r"\d+$", str(count - 1), lines[index])
    del lines[index + stage]
    open(arguments.target, "w").write("\n".join(lines) + "\n")


# PATTERNS
# Every chain gets its own pattern, so a swap of two chains of equal length is seen as well: a
# walking one, a walking zero, then random runs of 1 to 31 equal bits from the chain's own seed.
# Runs rather than random bits keep the flops still most of the time, which is what sets the
# run time of the simulation.
def chain_pattern(chain, cycles):
    place = 8 + chain
    bits = [1 if index == place else 0 for index in range(64)]
    bits += [0 if index == place else 1 for index in range(64)]
    generator = random.Random(7919 * (chain + 1))
    value = 0
    while len(bits) < cycles:
        value ^= 1
        bits += [value] * generator.randint(1, 31)
    return bits[:cycles]


def longest_listed(chains, lane_chains):
    lengths = [0]
    for chain in chains.values():
        if chain["kind"] == "tree":
            lengths.append(chain["listed"])
    for chain in lane_chains.values():
        if chain["kind"] == "tree":
            lengths.append(chain["listed"])
    return max(lengths)


def command_patterns(arguments):
    chains = read_chains(arguments.chains)
    lane_chains = read_chains(arguments.lane_chains) if arguments.lane_chains else {}
    longest = longest_listed(chains, lane_chains)
    cycles = 2 * longest + 2 * MIN_COMPARE
    count = CHAINS[arguments.level]
    patterns = [chain_pattern(chain, cycles) for chain in range(count)]
    with open(arguments.target, "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(count))) + "\n")
    print(cycles)


# PROBES
# The bench prints the state of every listed flop once the shift is done, which checks the order
# of each chain as well as its length.
def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def scan_flops(path):
    text = open(path).read()
    return {name.lstrip("\\") for name in re.findall(r"^\s*SDFH\w+\s+(\S+)\s+\(", text, re.M)}


def chain_stages(bit, chains, lane_chains):
    chain = chains.get(bit)
    if chain is None:
        return None, []
    if chain["kind"] == "tree":
        return None, chain["flops"]
    inner = lane_chains.get(chain["inner"])
    return chain["instance"], inner["flops"] if inner and inner["kind"] == "tree" else []


def command_probes(arguments):
    chains = read_chains(arguments.chains)
    lane_chains = read_chains(arguments.lane_chains) if arguments.lane_chains else {}
    level_flops = scan_flops(arguments.netlist)
    lane_flops = scan_flops(arguments.lane_netlist) if arguments.lane_netlist else set()
    root = "scan_shift_tb.g_top.dut" if arguments.level == "frm_top" else "scan_shift_tb.g_lane.dut"
    lines = ["// Generated by scripts/scan_shift_check.py (probes) from the chain lists.",
             "module scan_shift_probes;", "",
             "  int state;", "",
             "  initial begin",
             "    @(scan_shift_tb.shift_done);",
             "    state = $fopen(scan_shift_tb.state_file, \"w\");"]
    for bit in range(CHAINS[arguments.level]):
        instance, flops = chain_stages(bit, chains, lane_chains)
        present = lane_flops if instance else level_flops
        path = f"{root}.{instance}" if instance else root
        for stage, name in enumerate(flops, 1):
            if name in present:
                lines.append(f"    $fdisplay(state, \"{bit} {stage} %b\", {path}.{escaped(name)}.QN);")
    lines += ["    $fclose(state);", "  end", "", "endmodule", ""]
    open(arguments.target, "w").write("\n".join(lines))


# CHECK
def describe(chain):
    if chain is None:
        return "(not listed)"
    if chain["kind"] == "tree":
        return f"(tree {chain['root']})"
    return f"({chain['instance']} chain {chain['inner']})"


def listed_length(chain, lane_chains):
    if chain is None:
        return None
    if chain["kind"] == "tree":
        if len(chain["flops"]) != chain["listed"]:
            return None
        return chain["listed"]
    inner = lane_chains.get(chain["inner"])
    if inner is None or inner["kind"] != "tree" or len(inner["flops"]) != inner["listed"]:
        return None
    return inner["listed"]


def delays(observed, expected_even, expected_odd, cycles):
    found = []
    for delay in range(1, cycles - MIN_COMPARE + 1):
        expected = expected_odd if delay % 2 else expected_even
        if observed[delay:] == expected[:cycles - delay]:
            found.append(delay)
    return found


def read_run(label, result_path, state_path, count, cycles):
    try:
        results = [line.strip().lower() for line in open(result_path)]
        states = {}
        for line in open(state_path):
            bit, stage, value = line.split()
            states[(int(bit), int(stage))] = value.lower()
    except (OSError, ValueError) as error:
        return {"label": label, "error": f"unreadable result: {error}"}
    if len(results) != cycles or any(len(line) != count for line in results):
        return {"label": label, "error": f"simulation gave {len(results)} of {cycles} cycles"}
    return {"label": label, "results": results, "states": states}


def judge_chain(run, bit, column, applied, inverted, listed, flops, cycles):
    if "error" in run:
        return {"reasons": [run["error"]], "measured": "none", "in_order": 0, "defined": "none"}
    observed = "".join(line[column] for line in run["results"])
    reasons = []

    # A stage inverts, so the pattern comes out true after an even count and inverted after an odd one.
    matches = delays(observed, applied, inverted, cycles)
    if len(matches) == 1:
        measured = str(matches[0])
        if listed is not None and matches[0] != listed:
            reasons.append("length")
    elif matches:
        measured = "ambiguous"
        reasons.append(f"pattern found at {len(matches)} delays")
    else:
        measured = "none"
        opposite = delays(observed, inverted, applied, cycles)
        if opposite:
            reasons.append(f"pattern with the wrong polarity at {opposite[0]} cycles")
        else:
            reasons.append("pattern not found")
    if listed is not None:
        late_unknown = sum(1 for value in observed[listed:] if value not in "01")
        if late_unknown:
            reasons.append(f"{late_unknown} unknown bits after the flush")

    # After the last cycle stage k holds the bit applied k cycles before the end, inverted k times.
    absent = 0
    in_order = 0
    first_wrong = None
    for stage in range(1, len(flops) + 1):
        value = run["states"].get((bit, stage))
        expected = str(int(applied[cycles - stage]) ^ (stage % 2)) if stage <= cycles else "?"
        if value is None:
            absent += 1
        elif value == expected:
            in_order += 1
        elif first_wrong is None:
            first_wrong = stage
    if absent:
        reasons.append(f"{absent} listed flops not in the netlist")
    if first_wrong is not None:
        reasons.append(f"{len(flops) - absent - in_order} stages out of order from stage {first_wrong}")
    defined = max(observed.rfind("x"), observed.rfind("z")) + 1
    return {"reasons": reasons, "measured": measured, "in_order": in_order, "defined": str(defined)}


def command_check(arguments):
    chains = read_chains(arguments.chains)
    lane_chains = read_chains(arguments.lane_chains) if arguments.lane_chains else {}
    count = CHAINS[arguments.level]
    patterns = [line.strip() for line in open(arguments.pattern)]
    cycles = len(patterns)
    runs = [read_run(label, result, state, count, cycles) for label, result, state in arguments.runs]

    # A chain passes when every run shows the listed length and order. Only the four-state run
    # tells the cycle from which scan_out is defined.
    passed = 0
    for bit in range(count):
        column = count - 1 - bit
        applied = "".join(line[column] for line in patterns)
        inverted = applied.translate(str.maketrans("01", "10"))
        chain = chains.get(bit)
        listed = listed_length(chain, lane_chains)
        instance, flops = chain_stages(bit, chains, lane_chains)
        verdicts = [judge_chain(run, bit, column, applied, inverted, listed, flops, cycles) for run in runs]

        reasons = []
        if chain is None:
            reasons.append("not in the chain list")
        elif listed is None:
            reasons.append("chain list count differs from its flop lines")
        for run, verdict in zip(runs, verdicts):
            if verdict["reasons"]:
                reasons.append(f"{run['label']}: {', '.join(verdict['reasons'])}")
        for key in ("measured", "in_order"):
            if len({verdict[key] for verdict in verdicts}) > 1:
                reasons.append(f"runs disagree on {key.replace('_', ' ')}")
        first = verdicts[0] if verdicts else {"measured": "none", "in_order": 0}
        four_state = [verdict["defined"] for run, verdict in zip(runs, verdicts) if run["label"] == "icarus"]
        line = (f"chain {bit} {describe(chain)} listed {listed if listed is not None else 'none'} "
                f"measured {first['measured']} stages in order {first['in_order']} "
                f"defined from cycle {four_state[0] if four_state else 'unknown (two-state runs only)'} "
                f"in {len(runs)} runs")
        if reasons or not runs:
            print(f"FAIL {line} ({'; '.join(reasons) or 'no runs'})")
        else:
            print(f"PASS {line}")
            passed += 1
    print(f"scan shift: {passed} chains passed, {count - passed} failed")
    sys.exit(0 if passed == count else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("source")
    netlist.add_argument("target")
    netlist.add_argument("--chains")
    netlist.add_argument("--edit", action="append")
    netlist.set_defaults(run=command_netlist)

    listing = commands.add_parser("list")
    listing.add_argument("source")
    listing.add_argument("target")
    listing.add_argument("chain")
    listing.add_argument("stage")
    listing.set_defaults(run=command_list)

    for name, run in (("patterns", command_patterns), ("probes", command_probes), ("check", command_check)):
        command = commands.add_parser(name)
        command.add_argument("level", choices=sorted(CHAINS))
        command.add_argument("--chains", required=True)
        command.add_argument("--lane-chains")
        if name == "patterns":
            command.add_argument("--target", required=True)
        elif name == "probes":
            command.add_argument("--netlist", required=True)
            command.add_argument("--lane-netlist")
            command.add_argument("--target", required=True)
        else:
            command.add_argument("--pattern", required=True)
            command.add_argument("--run", nargs=3, action="append", default=[], dest="runs",
                                 metavar=("LABEL", "RESULT", "STATE"))
        command.set_defaults(run=run)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
