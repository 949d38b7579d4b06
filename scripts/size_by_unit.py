#!/usr/bin/env python3
"""Cells, registers and area of the synthesized netlist by unit, part and top-level path (generates the plan's size tables)."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s+\($")
CONNECTION = re.compile(r"^\.(\w+)\((.*)\),?$")
OUTPUT_PORT = re.compile(r"^\s*output\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
GROUP_COPY = re.compile(r"^g_\w+\[\d+\]$")
INDEX = re.compile(r"\[\d+\]")
REGISTER_SUFFIX = re.compile(r"(\[\d+\])?\$_\w+$")
CLOCKS = ("feed_clk", "fabric_clk", "scan_en")

KINDS = (
    ("registers", re.compile(r"^(DFF|SDF)")),
    ("clock gates", re.compile(r"^ICG")),
    ("adder cells", re.compile(r"^(FA|HA|MAJ)")),
    ("inverters and buffers", re.compile(r"^(INV|BUF)")),
)
COUNTED = ["registers", "clock gates", "adder cells", "inverters and buffers", "other logic"]

LANE_UNITS = {"g_lane[*].u_framer", "g_lane[*].u_extractor", "g_lane[*].u_price_scale"}
CONFIG_UNITS = {"u_config", "u_bridge", "u_ahb", "u_fabric_reset"}
RESET_UNITS = {"u_feed_reset", "u_fabric_reset"}
UPDATE_UNIT = "g_bank[*].u_update"
TOP = "(top level)"

# Parts of a unit by the RTL names of their registers, the rest being its control
PARTS = {
    "g_lane[*].u_framer": [("staging slots", r"g_slot"), ("window register", r"win_"),
                           ("end queue", r"(g_end|ends_)"), ("input register", r"in_")],
    "g_lane[*].u_extractor": [("field registers", r"fld_"), ("descriptor registers", r"(unit_desc|g_upper)"),
                              ("window register", r"lay_window")],
    "g_lane[*].u_price_scale": [("partial products", r"(bid|ask)_(low|high)"), ("scaled prices", r"msg_(bid|ask)$"),
                                ("fields carried along", r"(mul|msg)_")],
    UPDATE_UNIT: [("read stage", r"read_"), ("correction stage", r"ecc_"), ("result and hold", r"(result|hold_)")],
    "u_merger": [("ring slots", r"g_lane\[\*\]\.g_slot"), ("record registers", r"g_port")],
    "u_config": [("layout table", r"g_layout"), ("scale table", r"g_scale"), ("counters", r"g_counter"),
                 ("write staging", r"g_stage")],
    "u_xbar": [("grant history", r"(g_history|granted_)"), ("return stages", r"g_return")],
}


class Fault(Exception):
    pass


# LEF sizes and pin directions

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"size": None, "block": False, "outputs": set()}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    masters[name]["size"] = float(words[1]) * float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1].rstrip(";") == "BLOCK"
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None and words[1].rstrip(";") == "OUTPUT":
                    masters[name]["outputs"].add(pin.split("[")[0])
    return masters


# Flat netlist

def read_netlist(path):
    instances = []
    outputs = set()
    current = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if current is None:
                match = OUTPUT_PORT.match(line)
                if match:
                    outputs.add(match.group(2))
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current = (match.group(1), match.group(2).lstrip("\\"), {})
                continue
            text = line.strip()
            if text.startswith(");"):
                instances.append(current)
                current = None
                continue
            match = CONNECTION.match(text)
            if match:
                nets = match.group(2).strip()
                if nets.startswith("{"):
                    nets = nets.strip("{} ").split(",")
                else:
                    nets = [nets]
                current[2][match.group(1)] = [net.strip().lstrip("\\").strip() for net in nets if net.strip()]
    return instances, outputs


def unit_of(name):
    path = name.split(".")
    if len(path) == 1:
        return None
    if GROUP_COPY.match(path[0]) and len(path) > 2:
        return INDEX.sub("[*]", path[0]) + "." + path[1]
    return INDEX.sub("[*]", path[0])


def copy_of(name):
    path = name.split(".")
    return path[0] if len(path) > 1 else "top"


def register_of(name):
    path = name.split(".")
    inside = path[2:] if GROUP_COPY.match(path[0]) and len(path) > 2 else path[1:]
    return INDEX.sub("[*]", REGISTER_SUFFIX.sub("", ".".join(inside)))


def kind_of(master, masters):
    if masters[master]["block"]:
        return "macros"
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return "other logic"


def part_of(unit, register):
    for part, pattern in PARTS.get(unit, []):
        if re.match(pattern, register):
            return part
    return "control"


def scan_twin(master):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_L$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_L" if match else master


# Connectivity

class Design:
    def __init__(self, instances, ports, masters):
        self.instances = instances
        self.masters = masters
        self.units = [unit_of(name) for _, name, _ in instances]
        self.kinds = [kind_of(master, masters) for master, _, _ in instances]
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = ports
        for index, (master, _, pins) in enumerate(instances):
            outputs = masters[master]["outputs"]
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.driver[net] = index
                    elif net not in CLOCKS:
                        self.loads[net].append(index)

    def is_port(self, net):
        return net.split("[")[0] in self.ports

    def outputs(self, index):
        master, _, pins = self.instances[index]
        return [net for pin, nets in pins.items() if pin in self.masters[master]["outputs"] for net in nets]

    def inputs(self, index):
        master, _, pins = self.instances[index]
        return [net for pin, nets in pins.items() if pin not in self.masters[master]["outputs"] for net in nets
                if net not in CLOCKS and not net.startswith("1'")]

    def combinational(self, index):
        return self.kinds[index] not in ("registers", "macros", "clock gates")


def topological(nodes, successors):
    waiting = Counter()
    for node in nodes:
        for successor in successors[node]:
            waiting[successor] += 1
    order = [node for node in nodes if waiting[node] == 0]
    position = 0
    while position < len(order):
        for successor in successors[order[position]]:
            waiting[successor] -= 1
            if waiting[successor] == 0:
                order.append(successor)
        position += 1
    if len(order) != len(nodes):
        raise Fault(f"{len(nodes) - len(order)} cells lie on a combinational loop")
    return order


# Top-level cells
# Synthesis leaves some logic outside every unit after optimizing across the borders. Each such
# cell is put on a path by the units that its inputs come from and its outputs go to, traced
# through the other top-level cells.

def trace_top(design):
    top = [index for index, unit in enumerate(design.units) if unit is None]
    top_set = set(top)
    successors = {index: set() for index in top}
    predecessors = {index: set() for index in top}
    sources = {index: set() for index in top}
    sinks = {index: set() for index in top}
    for index in top:
        for net in design.outputs(index):
            if design.is_port(net):
                sinks[index].add("port")
            for load in design.loads.get(net, []):
                if load in top_set:
                    successors[index].add(load)
                    predecessors[load].add(index)
                else:
                    sinks[index].add(design.units[load])
        for net in design.inputs(index):
            source = design.driver.get(net)
            if source is None:
                sources[index].add("port")
            elif source not in top_set:
                sources[index].add(design.units[source])

    order = topological(top, successors)
    fan_in = {}
    for index in order:
        found = set(sources[index])
        for predecessor in predecessors[index]:
            found |= fan_in[predecessor]
        fan_in[index] = found
    fan_out = {}
    for index in reversed(order):
        found = set(sinks[index])
        for successor in successors[index]:
            found |= fan_out[successor]
        fan_out[index] = found
    return {index: path_of(fan_in[index] - RESET_UNITS, fan_out[index]) for index in top}


def path_of(inputs, outputs):
    if inputs & {"u_merger", "g_lane[*].u_price_scale", "u_xbar"} and outputs & {UPDATE_UNIT, "u_xbar"}:
        return "crossbar request path (ring heads, pair arbiters, bank selects)"
    if UPDATE_UNIT in inputs and outputs & {"u_merger", "u_xbar"}:
        return "crossbar return path (result selects)"
    if inputs <= {"u_merger"} and outputs <= {"port", "u_merger"}:
        return "record port outputs of the merger"
    if inputs <= LANE_UNITS and outputs <= LANE_UNITS | {"u_merger"}:
        return "fields and window signals between lane units"
    if inputs <= CONFIG_UNITS | {"port"}:
        return "configuration, lookups and table window"
    return "other"


# Parts of each unit
# A logic cell belongs to a part when every register of its own unit that it reaches, through
# logic of that unit, is in that part.

def trace_parts(design):
    parts = {}
    for index, unit in enumerate(design.units):
        if unit is not None and design.kinds[index] == "registers":
            parts[index] = part_of(unit, register_of(design.instances[index][1]))

    logic = [index for index, unit in enumerate(design.units) if unit is not None and design.combinational(index)]
    successors = {index: set() for index in logic}
    reached = {index: set() for index in logic}
    for index in logic:
        unit = design.units[index]
        for net in design.outputs(index):
            for load in design.loads.get(net, []):
                if design.units[load] != unit:
                    reached[index].add("other units")
                elif load in parts:
                    reached[index].add(parts[load])
                elif load in successors:
                    successors[index].add(load)
                else:
                    reached[index].add("control")
            if design.is_port(net):
                reached[index].add("other units")

    for index in reversed(topological(logic, successors)):
        for successor in successors[index]:
            reached[index] |= reached[successor]
    for index in logic:
        inside = reached[index] - {"other units"}
        if len(inside) == 1:
            parts[index] = inside.pop()
        elif inside:
            parts[index] = "several parts"
        else:
            parts[index] = "to other units"
    return parts


# Tables

def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def number(value):
    return f"{value:,.0f}"


def unit_table(design):
    counts = defaultdict(Counter)
    area = Counter()
    scan_area = Counter()
    copies = defaultdict(set)
    for index, (master, name, _) in enumerate(design.instances):
        unit = design.units[index] or TOP
        kind = design.kinds[index]
        counts[unit][kind] += 1
        copies[unit].add(copy_of(name))
        if kind != "macros":
            area[unit] += design.masters[master]["size"]
            scan_area[unit] += design.masters[scan_twin(master)]["size"]

    rows = []
    for unit in sorted(counts, key=lambda unit: (unit == TOP, unit)):
        cells = sum(counts[unit][kind] for kind in COUNTED)
        per_copy = number(cells / len(copies[unit])) if len(copies[unit]) > 1 else ""
        rows.append([f"``{unit}``", len(copies[unit]), number(cells), per_copy]
                    + [number(counts[unit][kind]) for kind in COUNTED]
                    + [counts[unit]["macros"], number(area[unit]), number(scan_area[unit])])
    totals = Counter()
    for unit in counts:
        totals.update(counts[unit])
    rows.append(["total", "", number(sum(totals[kind] for kind in COUNTED)), ""]
                + [number(totals[kind]) for kind in COUNTED]
                + [totals["macros"], number(sum(area.values())), number(sum(scan_area.values()))])
    header = (["Unit", "Copies", "Cells", "Per copy"] + [kind.capitalize() for kind in COUNTED]
              + ["Macros", "Area (um2)", "With scan flops (um2)"])
    return list_table(header, rows)


def top_table(design, paths):
    cells = Counter(paths.values())
    area = Counter()
    for index, path in paths.items():
        area[path] += design.masters[design.instances[index][0]]["size"]
    rows = [[path, number(count), number(area[path])] for path, count in cells.most_common()]
    rows.append(["total", number(sum(cells.values())), number(sum(area.values()))])
    return list_table(["Top-level cells on the path", "Cells", "Area (um2)"], rows)


def part_table(design, parts):
    registers = Counter()
    logic = Counter()
    area = Counter()
    for index, part in parts.items():
        key = (design.units[index], part)
        if design.kinds[index] == "registers":
            registers[key] += 1
        else:
            logic[key] += 1
        area[key] += design.masters[design.instances[index][0]]["size"]
    order = {unit: [part for part, _ in PARTS.get(unit, [])] + ["control", "several parts", "to other units"]
             for unit, _ in area}
    rows = []
    for unit, part in sorted(area, key=lambda key: (key[0], order[key[0]].index(key[1]))):
        rows.append([f"``{unit}``", part, number(registers[(unit, part)]), number(logic[(unit, part)]),
                     number(area[(unit, part)])])
    return list_table(["Unit", "Part", "Registers", "Logic cells", "Area (um2)"], rows)


def register_listing(design):
    bits = defaultdict(Counter)
    for index, (_, name, _) in enumerate(design.instances):
        if design.kinds[index] == "registers":
            bits[design.units[index] or TOP][register_of(name)] += 1
    lines = []
    for unit in sorted(bits):
        lines.append(f"{unit}: {sum(bits[unit].values())} register bits")
        lines += [f"  {count:6d}  {register}" for register, count in sorted(bits[unit].items())]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or glob (repeatable)")
    parser.add_argument("--parts", action="store_true", help="also count each unit by its parts")
    parser.add_argument("--registers", action="store_true", help="also list each unit's registers by RTL name")
    args = parser.parse_args()

    try:
        patterns = args.lef or [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/*.lef")]
        lef_paths = [path for pattern in patterns for path in sorted(glob.glob(os.path.expandvars(pattern)))]
        if not lef_paths:
            raise Fault("no LEF found (set FLOW_HOME or give --lef)")
        if not os.path.exists(args.netlist):
            raise Fault(f"no netlist at {args.netlist}")
        masters = read_lefs(lef_paths)
        instances, ports = read_netlist(args.netlist)
        if not instances:
            raise Fault(f"no cell instance in {args.netlist}")
        absent = sorted({master for master, _, _ in instances} - set(masters))
        if absent:
            raise Fault(f"{len(absent)} cell types without a LEF, such as " + ", ".join(absent[:4]))
        design = Design(instances, ports, masters)
        tables = [unit_table(design), top_table(design, trace_top(design))]
        if args.parts:
            tables.append(part_table(design, trace_parts(design)))
    except Fault as fault:
        print(f"size_by_unit: {fault}", file=sys.stderr)
        return 1

    print("\n\n".join(tables))
    if args.registers:
        print()
        print(register_listing(design))
    return 0


if __name__ == "__main__":
    sys.exit(main())
