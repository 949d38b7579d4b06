#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

TABLE_MASTER = "fakeram7_2048x39"
RING_MASTER = "fakeregfile_128x64"
TABLE_ROW_WIDTH_UM = 16 * 20.33
SITE_UM = 0.054
ROW_UM = 0.27

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05

FEED_CHAINS = 16
FABRIC_CHAINS = 1

SIGNAL_LAYERS = ("M2", "M7")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# DEF orientation of R180 and MX
BID_ORIENT = "S"
ASK_ORIENT = "FS"

SPARE_NAME = re.compile(r"^spare_(\d+)_")
REVISION_TIE_REACH_UM = 5.0

CLOCK_PIN = "feed_clk"
M4_PITCH_UM = 0.048

CHECKS = ["utilization", "aspect", "tables", "rings", "keepouts", "pins",
          "layers", "scan", "spares", "clock_pin"]


class Fault(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF reading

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
                    masters[name] = {"size": None, "class": None, "pins": {}}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1].rstrip(";")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[name]["pins"][pin] = {"dir": None, "use": "SIGNAL"}
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["dir"] = words[1].rstrip(";")
                elif words[0] == "USE" and pin is not None:
                    masters[name]["pins"][pin]["use"] = words[1].rstrip(";")
    return masters


# DEF reading

def def_tokens(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            hash_at = line.find("#")
            if hash_at >= 0:
                line = line[:hash_at]
            words = line.split()
            yield from words
            # END lines carry no semicolon
            if words and words[0] == "END":
                yield ";"


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        elif token.endswith(";") and len(token) > 1:
            current.append(token[:-1])
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def points(words):
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            found.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return found


class Design:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_layers = set()
        self.special_nets = set()


def read_def(path):
    design = Design()
    section = None
    for words in statements(def_tokens(path)):
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] in (
                "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = None
            continue
        if section is None:
            if head == "UNITS":
                design.dbu = float(words[3])
            elif head == "DIEAREA":
                corners = [(float(x), float(y)) for x, y in points(words)]
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                site = words[2]
                x = float(words[3])
                y = float(words[4])
                count_x = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
                count_y = int(words[9]) if len(words) > 9 else 1
                step_x = float(words[11]) if len(words) > 11 else 0.0
                step_y = float(words[12]) if len(words) > 12 else 0.0
                design.rows.append((site, x, y, count_x, count_y, step_x, step_y))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = head
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            read_component(design, words)
        elif section == "PINS":
            read_pin(design, words)
        elif section == "BLOCKAGES":
            read_blockage(design, words)
        elif section == "NETS":
            read_net(design, words)
        elif section == "SPECIALNETS":
            design.special_nets.add(unescape(words[1]))
    scale = design.dbu
    if design.die:
        design.die = tuple(value / scale for value in design.die)
    return design


def read_component(design, words):
    name = unescape(words[1])
    entry = {"master": words[2], "status": None, "at": None, "orient": None, "halo": None}
    index = 3
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER") and index + 6 < len(words):
                entry["status"] = key
                entry["at"] = (float(words[index + 3]) / design.dbu,
                               float(words[index + 4]) / design.dbu)
                entry["orient"] = words[index + 6]
                index += 7
                continue
            if key == "HALO":
                start = index + 2
                if start < len(words) and words[start] == "SOFT":
                    start += 1
                entry["halo"] = tuple(float(value) / design.dbu for value in words[start:start + 4])
                index = start + 4
                continue
        index += 1
    design.components[name] = entry


def read_pin(design, words):
    name = unescape(words[1])
    entry = {"net": None, "dir": None, "use": "SIGNAL", "layer": None, "rect": None,
             "at": None, "status": None}
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            index += 1
            continue
        key = words[index + 1]
        if key == "NET":
            entry["net"] = unescape(words[index + 2])
        elif key == "DIRECTION":
            entry["dir"] = words[index + 2]
        elif key == "USE":
            entry["use"] = words[index + 2]
        elif key == "LAYER" and entry["layer"] is None:
            entry["layer"] = words[index + 2]
            corners = points(words[index + 3:index + 13])
            if len(corners) >= 2:
                entry["rect"] = tuple(float(value) / design.dbu
                                      for value in corners[0] + corners[1])
        elif key in ("PLACED", "FIXED", "COVER") and entry["at"] is None:
            entry["status"] = key
            entry["at"] = (float(words[index + 3]) / design.dbu,
                           float(words[index + 4]) / design.dbu)
        index += 1
    design.pins[name] = entry


def read_blockage(design, words):
    if len(words) < 2 or words[1] != "PLACEMENT":
        return
    soft = "SOFT" in words or "PARTIAL" in words
    for index, word in enumerate(words):
        if word == "RECT":
            corners = points(words[index + 1:index + 9])
            if len(corners) >= 2:
                (x0, y0), (x1, y1) = corners[0], corners[1]
                box = tuple(float(value) / design.dbu for value in (x0, y0, x1, y1))
                design.blockages.append((box, soft))


def read_net(design, words):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        else:
            index += 1
    design.nets[name] = connections
    for position, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and position + 1 < len(words):
            design.net_layers.add(words[position + 1])


# Geometry

def core_box(design):
    if not design.rows:
        raise Fault("the DEF has no rows")
    boxes = []
    for _, x, y, count_x, count_y, step_x, step_y in design.rows:
        width = (count_x - 1) * step_x + SITE_UM * design.dbu
        height = (count_y - 1) * step_y + ROW_UM * design.dbu
        boxes.append((x, y, x + width, y + height))
    scale = design.dbu
    return (min(box[0] for box in boxes) / scale, min(box[1] for box in boxes) / scale,
            max(box[2] for box in boxes) / scale, max(box[3] for box in boxes) / scale)


def footprint(entry, masters):
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = entry["at"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def inside(box, outer, slack=1e-6):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and
            box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


# Settings

def resolve_references(values):
    """A value that is only a reference ($name) takes the value it names, from whichever file sets it."""
    for name, value in list(values.items()):
        for _ in range(8):
            reference = re.match(r"^\$:*([A-Za-z_][A-Za-z0-9_]*)$", value.strip())
            if not reference or reference.group(1) not in values:
                break
            value = values[reference.group(1)]
        values[name] = value


def read_settings(paths):
    """Make and Tcl assignments of the flow settings, and the signal layer range."""
    values = {}
    signal_layers = None
    assignment = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    tcl_set = re.compile(r"^\s*set\s+(?:::env\()?:*([A-Za-z_][A-Za-z0-9_]*)\)?\s+(\S+)")
    layers = re.compile(r"set_routing_layers\b.*-signal\s+\{?\s*(\$?[\w:]+)(?:\s*-\s*(M\d+))?")
    range_text = None
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                line = line.split("#", 1)[0]
                match = layers.search(line)
                if match:
                    range_text = match.group(1) + ("-" + match.group(2) if match.group(2) else "")
                match = assignment.match(line) or tcl_set.match(line)
                if match:
                    values[match.group(1)] = match.group(2).strip().strip('"{}')
    resolve_references(values)
    if range_text is not None:
        if range_text.startswith("$"):
            range_text = values.get(range_text.lstrip("$:"), "")
        match = re.match(r"^(M\d+)-(M\d+)$", range_text)
        if match:
            signal_layers = (match.group(1), match.group(2))
    if signal_layers is None and "MIN_ROUTING_LAYER" in values and "MAX_ROUTING_LAYER" in values:
        signal_layers = (values["MIN_ROUTING_LAYER"], values["MAX_ROUTING_LAYER"])
    return values, signal_layers


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def read_tcl_values(paths):
    """Whole values of the Tcl set commands, braced lists over several lines included."""
    values = {}
    command = re.compile(r"^[ \t]*set[ \t]+([A-Za-z_][A-Za-z0-9_]*)[ \t]+", re.M)
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in command.finditer(text):
            start = match.end()
            if text.startswith("{", start):
                depth = 0
                end = None
                for position in range(start, len(text)):
                    if text[position] == "{":
                        depth += 1
                    elif text[position] == "}":
                        depth -= 1
                        if depth == 0:
                            end = position
                            break
                if end is None:
                    continue
                value = text[start + 1:end]
            else:
                value = text[start:].split("\n", 1)[0].split(";", 1)[0].strip().strip('"')
            values[match.group(1)] = value
    resolve_references(values)
    return values


def tcl_setting(tcl, name):
    value = tcl.get(name, "").strip()
    if not value:
        raise Fault(f"the settings give no {name}")
    return value


def tcl_number(tcl, name):
    value = number(tcl_setting(tcl, name))
    if value is None:
        raise Fault(f"{name} is not a number")
    return value


# Netlist area

def synthesized_area(path, masters):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
    cells = 0.0
    macros = 0.0
    count = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            match = instance.match(line)
            if not match or match.group(1) not in masters:
                continue
            width, height = masters[match.group(1)]["size"]
            if masters[match.group(1)]["class"] == "BLOCK":
                macros += width * height
            else:
                cells += width * height
                count += 1
    return cells, macros, count


# Naming of tables and rings

def indices(name):
    """Bracketed indices of a hierarchical name, else its bare numbers."""
    found = [int(value) for value in re.findall(r"\[(\d+)\]", name)]
    return found or [int(value) for value in re.findall(r"(?<![A-Za-z0-9])(\d+)(?![A-Za-z0-9])", name)]


def table_slot(name):
    lower = name.lower()
    numbers = indices(name)
    side = None
    if "bid" in lower and "ask" not in lower:
        side = "bid"
    elif "ask" in lower and "bid" not in lower:
        side = "ask"
    if side is not None:
        banks = [value for value in numbers if value < 8]
        return (side, banks[-1]) if banks else None
    tables = [value for value in numbers if value < 16]
    if tables:
        return ("bid" if tables[-1] < 8 else "ask"), tables[-1] % 8
    return None


def ring_lane(name):
    numbers = [value for value in indices(name) if value < 4]
    return numbers[-1] if numbers else None


# Pins

SOUTH_ORDER = ["lane0", "lane1", "lane2", "lane3", "rec0", "rec1"]
FIELD_RANK = {"valid": 0, "ready": 0, "start": 1, "end": 1, "byte_valid": 1, "data": 2}
WEST_PATTERN = re.compile(r"^(ahb_\w+|feed_clk|fabric_clk|feed_rst_n|fabric_rst_n|scan_en|scan_in|scan_out)$")
EXPECTED_SOUTH = 4 * (1 + 1 + 1 + 8 + 64 + 1) + 2 * (1 + 128 + 1)
EXPECTED_WEST = (1 + 12 + 2 + 1 + 3 + 32 + 1 + 1 + 1 + 32) + 4 + (1 + 17 + 17)


def split_bus(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def pin_edge(entry, die):
    if entry["at"] is None:
        return None
    x, y = entry["at"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# Scan tracing

SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(S?DFF|SDF|ASYNC_DFF)")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    direction = design.pins.get(pin, {}).get("dir")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                component = design.components.get(instance)
                if component is None:
                    continue
                self.pin_net[(instance, pin)] = net
                master = masters.get(component["master"], {"pins": {}})
                direction = master["pins"].get(pin, {}).get("dir")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.design.components[instance]["master"]

    def inputs(self, instance):
        pins = self.masters[self.master(instance)]["pins"]
        return [pin for pin, entry in pins.items()
                if entry["dir"] == "INPUT" and entry["use"] not in ("POWER", "GROUND")]

    def output(self, instance):
        found = self.outputs(instance)
        return found[0] if len(found) == 1 else None

    def outputs(self, instance):
        pins = self.masters[self.master(instance)]["pins"]
        return [pin for pin, entry in pins.items() if entry["dir"] == "OUTPUT"]

    def is_repeater(self, instance):
        return (self.master(instance) in self.masters and len(self.inputs(instance)) == 1
                and self.output(instance) is not None
                and not FLOP.match(self.master(instance)))

    def clock_root(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = source[0]
            pins = self.inputs(cell)
            follow = "CLK" if "CLK" in pins else (pins[0] if len(pins) == 1 else None)
            if follow is None:
                return None
            net = self.pin_net.get((cell, follow))
        return None

    def next_scan(self, net):
        """Scan inputs and scan-out ports reached from a net through repeaters."""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "PIN":
                    if split_bus(pin)[0] == "scan_out":
                        reached.append(("PIN", pin))
                    continue
                if pin == "SI" and SCAN_FLOP.match(self.master(instance)):
                    reached.append((instance, pin))
                elif self.is_repeater(instance):
                    out = self.pin_net.get((instance, self.output(instance)))
                    if out is not None:
                        pending.append(out)
        return reached


def trace_chains(design, masters, netlist):
    chains = []
    problems = []
    for name, entry in sorted(design.pins.items()):
        base, bit = split_bus(name)
        if base != "scan_in":
            continue
        net = entry["net"] or name
        flops = []
        end = None
        for _ in range(200000):
            reached = netlist.next_scan(net)
            if len(reached) != 1:
                problems.append(f"{name}: {len(reached)} scan loads after {len(flops)} flops")
                break
            instance, pin = reached[0]
            if instance == "PIN":
                end = pin
                break
            flops.append(instance)
            output = netlist.output(instance)
            net = netlist.pin_net.get((instance, output))
        chains.append({"in": name, "bit": bit, "out": end, "flops": flops,
                       "clocks": {netlist.clock_root(flop) for flop in flops}})
    all_flops = [name for name, entry in design.components.items() if FLOP.match(entry["master"])]
    return chains, problems, all_flops


# Checks

class Report:
    def __init__(self):
        self.failed = 0

    def line(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def check_utilization(report, design, masters, settings, synth):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if synth is None or not os.path.exists(synth):
        raise Fault(f"no synthesized netlist ({synth})")
    cells, macros, count = synthesized_area(synth, masters)
    if count == 0:
        raise Fault(f"no standard cells of the kit found in {synth}")
    placed_macros = sum(masters[entry["master"]]["size"][0] * masters[entry["master"]]["size"][1]
                        for entry in design.components.values()
                        if masters.get(entry["master"], {}).get("class") == "BLOCK")
    utilization = 100.0 * (cells + placed_macros) / core_area
    detail = (f"{utilization:.1f}% = ({cells:.0f} um2 of {count} cells + {placed_macros:.0f} um2 of macros)"
              f" / {core_area:.0f} um2 of core, target {UTILIZATION_PCT:.0f}%")
    report.line("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, detail)
    for key, scale in (("CORE_UTILIZATION", 1.0), ("utilization", 100.0)):
        setting = number(settings.get(key))
        if setting is not None:
            report.line("utilization_setting", abs(setting * scale - UTILIZATION_PCT) < 0.5,
                        f"{key} = {setting:g}")


def check_aspect(report, design, settings):
    if design.die is None:
        raise Fault("the DEF has no die area")
    die = design.die
    core = core_box(design)
    for label, box in (("die", die), ("core", core)):
        width = box[2] - box[0]
        height = box[3] - box[1]
        ratio = width / height
        report.line(f"aspect_{label}", abs(ratio - ASPECT) <= ASPECT_TOLERANCE,
                    f"{width:.3f} x {height:.3f} um, width / height = {ratio:.3f}, target {ASPECT}")
    setting = number(settings.get("CORE_ASPECT_RATIO"))
    if setting is not None and setting > 0:
        # ORFS gives the ratio as height over width
        report.line("aspect_setting", abs(1.0 / setting - ASPECT) <= ASPECT_TOLERANCE,
                    f"CORE_ASPECT_RATIO = {setting:g}")
    setting = number(settings.get("aspect"))
    if setting is not None:
        report.line("aspect_setting", abs(setting - ASPECT) <= ASPECT_TOLERANCE, f"aspect = {setting:g}")


def check_tables(report, design, masters):
    core = core_box(design)
    tables = {name: entry for name, entry in design.components.items() if entry["master"] == TABLE_MASTER}
    if len(tables) != 16:
        report.line("tables_count", False, f"{len(tables)} instances of {TABLE_MASTER}, 16 planned")
        return
    report.line("tables_count", True, f"16 instances of {TABLE_MASTER}")
    unplaced = [name for name, entry in tables.items() if entry["at"] is None]
    if unplaced:
        report.line("tables_placed", False, f"not placed: {', '.join(sorted(unplaced))}")
        return
    slots = {}
    for name, entry in tables.items():
        slot = table_slot(name)
        if slot is None or slot in slots:
            report.line("tables_names", False, f"cannot tell bank and side of {name}")
            return
        slots[slot] = name
    boxes = {name: footprint(entry, masters) for name, entry in tables.items()}

    outside = [name for name, box in boxes.items() if not inside(box, core)]
    report.line("tables_inside_core", not outside,
                "all inside the core" if not outside else "outside: " + ", ".join(sorted(outside)))

    tops = [box[3] for box in boxes.values()]
    north_gap = max(core[3] - top for top in tops)
    row_spread = max(tops) - min(tops)
    report.line("tables_north_row", row_spread < 1e-3 and 0 <= north_gap < ROW_UM + 1e-3,
                f"top edges spread {row_spread:.3f} um, {north_gap:.3f} um below the core's north edge")

    wrong = []
    for (side, bank), name in sorted(slots.items()):
        want = BID_ORIENT if side == "bid" else ASK_ORIENT
        got = tables[name]["orient"]
        if got != want:
            wrong.append(f"{side} {bank} ({name}) is {got}, wants {want}")
    report.line("tables_orientation", not wrong,
                "bid tables at R180 (S), ask tables at MX (FS)" if not wrong else "; ".join(wrong))

    channel = math.floor(((core[2] - core[0]) - TABLE_ROW_WIDTH_UM) / 8 / SITE_UM + 1e-6) * SITE_UM
    order = []
    for bank in range(8):
        order += [("bid", bank), ("ask", bank)]
    faults = []
    expected_x = core[0]
    for position, slot in enumerate(order):
        box = boxes[slots[slot]]
        if abs(box[0] - expected_x) > 1e-3:
            faults.append(f"{slot[0]} {slot[1]} at x = {box[0]:.3f}, wants {expected_x:.3f}")
        expected_x = box[2] + (channel if slot[0] == "bid" else 0.0)
    east_gap = core[2] - boxes[slots[("ask", 7)]][2]
    if not -1e-3 <= east_gap < 8 * SITE_UM:
        faults.append(f"ask 7 ends {east_gap:.3f} um from the core's east edge")
    # The rounding remainder may widen the last channel instead, so that ask 7 is flush east.
    last_shift = boxes[slots[("ask", 7)]][0] - (boxes[slots[("bid", 7)]][2] + channel)
    if faults and abs(east_gap) < 1e-3 and -1e-3 < last_shift < 8 * SITE_UM:
        faults = [fault for fault in faults if not fault.startswith("ask 7 at")]
    report.line("tables_row_order", not faults,
                f"bid k, {channel:.3f} um channel, ask k, pairs back to back, flush west and east"
                if not faults else "; ".join(faults))


def lane_spans(design):
    spans = {}
    for name, entry in design.pins.items():
        match = re.match(r"^(lane\d)_", name)
        if match and entry["at"] is not None:
            x = entry["at"][0]
            low, high = spans.get(match.group(1), (x, x))
            spans[match.group(1)] = (min(low, x), max(high, x))
    return spans


def check_rings(report, design, masters):
    core = core_box(design)
    rings = {name: entry for name, entry in design.components.items() if entry["master"] == RING_MASTER}
    if len(rings) != 4:
        report.line("rings_count", False, f"{len(rings)} instances of {RING_MASTER}, 4 planned")
        return
    unplaced = [name for name, entry in rings.items() if entry["at"] is None]
    if unplaced:
        report.line("rings_placed", False, f"not placed: {', '.join(sorted(unplaced))}")
        return
    spans = lane_spans(design)
    band = (core[3] - core[1]) / 4
    faults = []
    lanes = {}
    for name in rings:
        lane = ring_lane(name)
        if lane is None or lane in lanes:
            faults.append(f"cannot tell the lane of {name}")
            continue
        lanes[lane] = name
    for lane, name in sorted(lanes.items()):
        box = footprint(rings[name], masters)
        centre = (box[0] + box[2]) / 2
        span = spans.get(f"lane{lane}")
        if not inside(box, core):
            faults.append(f"{name} lies outside the core")
        if box[1] - core[1] > band:
            faults.append(f"{name} is {box[1] - core[1]:.1f} um above the south edge")
        if span is None:
            faults.append(f"lane {lane} has no placed pins")
        elif not span[0] <= centre <= span[1]:
            faults.append(f"{name} at x = {centre:.1f} is outside lane {lane} pins {span[0]:.1f} to {span[1]:.1f}")
    report.line("rings_over_lanes", not faults,
                "each ring in the south quarter above its lane's pins" if not faults else "; ".join(faults))


def check_keepouts(report, design, masters, settings, global_only):
    halo = None
    for key in ("macro_halo", "MACRO_PLACE_HALO", "halo"):
        if settings.get(key):
            halo = number(settings[key].split()[0])
    macros = {name: entry for name, entry in design.components.items()
              if masters.get(entry["master"], {}).get("class") == "BLOCK" and entry["at"] is not None}
    zones = []
    for name, entry in macros.items():
        box = footprint(entry, masters)
        zones.append((name, box))
        margins = entry["halo"] or ((halo,) * 4 if halo else None)
        if margins:
            left, bottom, right, top = margins
            zones.append((name + " halo", (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    hard = [("blockage", box) for box, soft in design.blockages if not soft]
    if len(zones) == len(macros) and not hard:
        report.line("keepouts_defined", False, "no halo or placement blockage keeps cells off the macros")
    else:
        report.line("keepouts_defined", True,
                    f"{len(zones) - len(macros)} macro halos, {len(hard)} hard placement blockages")
    rows_inside = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        scale = design.dbu
        row = (x / scale, y / scale, (x + (count_x - 1) * step_x) / scale + SITE_UM,
               (y + (count_y - 1) * step_y) / scale + ROW_UM)
        for label, zone in zones + hard:
            if overlap(row, zone):
                rows_inside.append(f"a row at y = {row[1]:.3f} in {label}")
                break
    report.line("keepouts_rows", not rows_inside,
                "no row reaches into a macro, halo or hard blockage" if not rows_inside else
                f"{len(rows_inside)} rows inside, e.g. " + ", ".join(rows_inside[:4]))
    if global_only:
        print("INFO keepouts_clear: not judged on a global placement, whose cells are not legalized yet")
        return
    zones += hard
    buckets = defaultdict(list)
    step = 20.0
    for label, box in zones:
        for column in range(int(box[0] // step), int(box[2] // step) + 1):
            buckets[column].append((label, box))
    offenders = []
    for name, entry in design.components.items():
        master = masters.get(entry["master"])
        if master is None or master["class"] == "BLOCK" or entry["at"] is None:
            continue
        box = footprint(entry, masters)
        nearby = buckets.get(int(box[0] // step), []) + buckets.get(int(box[2] // step), [])
        for label, zone in nearby:
            if overlap(box, zone):
                offenders.append(f"{name} in {label}")
                break
    report.line("keepouts_clear", not offenders,
                "no standard cell inside a macro, halo or hard blockage" if not offenders else
                f"{len(offenders)} cells inside, e.g. " + ", ".join(offenders[:5]))


def check_pins(report, design):
    if design.die is None:
        raise Fault("the DEF has no die area")
    south = []
    west = []
    stray = []
    for name, entry in design.pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        edge = pin_edge(entry, design.die)
        base, bit = split_bus(name)
        interface = re.match(r"^(lane\d|rec\d)_(.*)$", base)
        if interface:
            if edge != "south":
                stray.append(f"{name} on the {edge} edge")
            else:
                south.append((entry["at"][0], interface.group(1), interface.group(2), bit, name))
        elif WEST_PATTERN.match(base):
            if edge != "west":
                stray.append(f"{name} on the {edge} edge")
            else:
                west.append(name)
        else:
            stray.append(f"{name} is no port of the block")
    report.line("pins_sides", not stray,
                f"{len(south)} south, {len(west)} west" if not stray else "; ".join(stray[:8]))
    report.line("pins_count", len(south) == EXPECTED_SOUTH and len(west) == EXPECTED_WEST,
                f"{len(south)} of {EXPECTED_SOUTH} south, {len(west)} of {EXPECTED_WEST} west")

    south.sort()
    faults = []
    sequence = [item[1] for item in south]
    groups = [value for position, value in enumerate(sequence) if position == 0 or sequence[position - 1] != value]
    if groups != [group for group in SOUTH_ORDER if group in groups]:
        faults.append("interfaces from the west run " + ", ".join(groups))
    last = {}
    for x, interface, field, bit, name in south:
        rank = FIELD_RANK.get(field)
        if rank is None:
            faults.append(f"{name} is no lane or record signal")
            continue
        previous = last.get(interface)
        if previous is not None:
            previous_rank, previous_field, previous_bit = previous
            if rank < previous_rank:
                faults.append(f"{name} lies east of a later group of {interface}")
            if field == previous_field and bit < previous_bit:
                faults.append(f"{name} lies east of bit {previous_bit}")
        last[interface] = (max(rank, previous[0]) if previous else rank, field, bit)
    report.line("pins_south_order", not faults,
                "lanes 0 to 3, rec0, rec1, each handshake, framing, data from bit 0"
                if not faults else "; ".join(faults[:8]))


def check_layers(report, design, signal_layers):
    if signal_layers is None:
        report.line("layers_setting", False, "the flow settings give no signal layer range")
    else:
        report.line("layers_setting", tuple(signal_layers) == SIGNAL_LAYERS,
                    f"signals on {signal_layers[0]} to {signal_layers[1]}, planned {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    low = LAYER_ORDER.index(SIGNAL_LAYERS[0])
    high = LAYER_ORDER.index(SIGNAL_LAYERS[1])
    bad_pins = sorted(name for name, entry in design.pins.items()
                      if entry["use"] not in ("POWER", "GROUND") and entry["layer"] is not None
                      and not (entry["layer"] in LAYER_ORDER and low <= LAYER_ORDER.index(entry["layer"]) <= high))
    report.line("layers_pins", not bad_pins,
                "every signal pin on M2 to M7" if not bad_pins else f"{len(bad_pins)} pins off the range, e.g. "
                + ", ".join(bad_pins[:5]))
    if design.net_layers:
        # M1 carries pin access inside the cells
        above = sorted(layer for layer in design.net_layers
                       if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > high)
        report.line("layers_wires", not above,
                    "no signal wire above M7" if not above else "signal wires on " + ", ".join(above))


def check_scan(report, design, masters, netlist):
    chains, problems, all_flops = trace_chains(design, masters, netlist)
    feed = [chain for chain in chains if chain["clocks"] == {"feed_clk"}]
    fabric = [chain for chain in chains if chain["clocks"] == {"fabric_clk"}]
    mixed = [chain["in"] for chain in chains if len(chain["clocks"]) > 1]
    unknown = [chain["in"] for chain in chains if None in chain["clocks"] or not chain["clocks"]]
    open_chains = [chain["in"] for chain in chains if chain["out"] is None]
    report.line("scan_chains_closed", not problems and not open_chains and chains,
                f"{len(chains)} chains traced from scan_in to scan_out" if not (problems or open_chains)
                else "; ".join(problems[:6]) or "no scan_in port")
    report.line("scan_chains_count", len(feed) == FEED_CHAINS and len(fabric) == FABRIC_CHAINS,
                f"{len(feed)} on feed_clk, {len(fabric)} on fabric_clk, planned {FEED_CHAINS} and {FABRIC_CHAINS}")
    report.line("scan_chains_clock", not mixed and not unknown,
                "no chain mixes clocks" if not (mixed or unknown)
                else "mixed: " + ", ".join(mixed) + ("; clock not traced: " + ", ".join(unknown) if unknown else ""))
    fabric_bits = [chain["bit"] for chain in fabric]
    report.line("scan_chains_fabric_bit", fabric_bits == [16],
                f"fabric chain on scan_in[{fabric_bits[0]}]" if len(fabric_bits) == 1 else
                f"fabric chains on bits {fabric_bits}")
    on_chain = {flop for chain in chains for flop in chain["flops"]}
    # Spare flops stay off the chains until a change takes one into use.
    spare_flops = {flop for flop in all_flops if SPARE_NAME.match(flop)} - on_chain
    left = sorted(set(all_flops) - on_chain - spare_flops)
    report.line("scan_every_flop", not left,
                f"{len(on_chain)} flops on chains" if not left else
                f"{len(left)} of {len(all_flops) - len(spare_flops)} flops on no chain, e.g. " + ", ".join(left[:4]))
    print(f"INFO scan_spare_flops: {len(spare_flops)} spare flops on no chain, left out of scan_every_flop")
    lengths = [len(chain["flops"]) for chain in feed]
    if lengths:
        print(f"INFO scan_lengths: feed chains {min(lengths)} to {max(lengths)} flops, fabric "
              + ", ".join(str(len(chain["flops"])) for chain in fabric))


# Spare cells

def short_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def number_list(numbers):
    numbers = sorted(numbers)
    spans = []
    for value in numbers:
        if spans and value == spans[-1][1] + 1:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in spans)


def signal_inputs(masters, master):
    return [pin for pin, entry in masters[master]["pins"].items()
            if entry["dir"] == "INPUT" and entry["use"] not in ("POWER", "GROUND")]


def band_and_obstacles(design, masters, halo):
    """The logic band below the table row, and every other macro with its halo inside it."""
    core = core_box(design)
    tables = [footprint(entry, masters) for entry in design.components.values()
              if entry["master"] == TABLE_MASTER and entry["at"] is not None]
    if not tables:
        raise Fault(f"no placed {TABLE_MASTER}")
    band = (core[0], core[1], core[2], min(box[1] for box in tables) - halo)
    obstacles = []
    for name, entry in sorted(design.components.items()):
        if entry["at"] is None or entry["master"] == TABLE_MASTER:
            continue
        if masters.get(entry["master"], {}).get("class") != "BLOCK":
            continue
        box = footprint(entry, masters)
        box = (max(box[0] - halo, band[0]), max(box[1] - halo, band[1]),
               min(box[2] + halo, band[2]), min(box[3] + halo, band[3]))
        if box[0] < box[2] and box[1] < box[3]:
            obstacles.append((name, box))
    for index, (name, box) in enumerate(obstacles):
        for other, other_box in obstacles[index + 1:]:
            if overlap(box, other_box):
                raise Fault(f"the halos of {name} and {other} overlap")
    return band, obstacles


def farthest_point(band, obstacles, centres):
    """Point of the free band farthest from its nearest centre.

    The distance to the nearest centre is convex over each Voronoi cell, so its maximum over
    the band lies on a vertex of a cell cut by the band: a Voronoi vertex, a crossing of a
    bisector with an edge of the band or an obstacle, or a corner.
    """
    edges = []
    corners = []
    for box in [band] + [box for _, box in obstacles]:
        x0, y0, x1, y1 = box
        corners += [(x0, y0), (x1, y0), (x0, y1), (x1, y1)]
        edges += [("y", y0, x0, x1), ("y", y1, x0, x1), ("x", x0, y0, y1), ("x", x1, y0, y1)]
    candidates = list(corners)
    for first in range(len(centres)):
        ax, ay = centres[first]
        for second in range(first + 1, len(centres)):
            bx, by = centres[second]
            # Bisector: (x - mx) * dx + (y - my) * dy = 0
            mx, my, dx, dy = (ax + bx) / 2, (ay + by) / 2, bx - ax, by - ay
            for axis, fixed, low, high in edges:
                if axis == "y" and abs(dx) > 1e-12:
                    x = mx - (fixed - my) * dy / dx
                    if low <= x <= high:
                        candidates.append((x, fixed))
                elif axis == "x" and abs(dy) > 1e-12:
                    y = my - (fixed - mx) * dx / dy
                    if low <= y <= high:
                        candidates.append((fixed, y))
            for third in range(second + 1, len(centres)):
                cx, cy = centres[third]
                determinant = 2 * (ax * (by - cy) + bx * (cy - ay) + cx * (ay - by))
                if abs(determinant) < 1e-12:
                    continue
                a2, b2, c2 = ax * ax + ay * ay, bx * bx + by * by, cx * cx + cy * cy
                candidates.append(((a2 * (by - cy) + b2 * (cy - ay) + c2 * (ay - by)) / determinant,
                                   (a2 * (cx - bx) + b2 * (ax - cx) + c2 * (bx - ax)) / determinant))
    best = (-1.0, None, None)
    for x, y in candidates:
        if not (band[0] - 1e-6 <= x <= band[2] + 1e-6 and band[1] - 1e-6 <= y <= band[3] + 1e-6):
            continue
        if any(box[0] + 1e-6 < x < box[2] - 1e-6 and box[1] + 1e-6 < y < box[3] - 1e-6
               for _, box in obstacles):
            continue
        distance, nearest = min((math.hypot(x - cx, y - cy), index) for index, (cx, cy) in enumerate(centres))
        if distance > best[0]:
            best = (distance, (x, y), nearest)
    return best


def check_spares(report, design, masters, tcl, netlist, after_change=False):
    words = tcl_setting(tcl, "spare_group").split()
    if len(words) % 2:
        raise Fault("spare_group is no list of masters and counts")
    mix = Counter()
    for master, count in zip(words[0::2], words[1::2]):
        if master not in masters:
            raise Fault(f"spare master {master} has no LEF")
        mix[master] += int(count)
    tie_master = tcl_setting(tcl, "spare_tie_cell")
    if tie_master not in masters:
        raise Fault(f"spare tie cell {tie_master} has no LEF")
    fanout = int(tcl_number(tcl, "spare_tie_fanout"))
    grid = [int(value) for value in tcl_setting(tcl, "spare_grid").split()]
    if len(grid) != 2:
        raise Fault("spare_grid is no pair of columns and rows")
    reach = tcl_number(tcl, "spare_reach")
    halo = tcl_number(tcl, "macro_halo")
    rev_pattern = tcl_setting(tcl, "spare_rev_ties")

    # Count and mix
    # Every input is tied, the clock pins of flops and gates included.
    input_count = sum(count * len(signal_inputs(masters, master)) for master, count in mix.items())
    tie_count = math.ceil(input_count / fanout)
    mix[tie_master] += tie_count
    planned_groups = grid[0] * grid[1]
    groups = defaultdict(list)
    for name in design.components:
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match.group(1))].append(name)
    faults = defaultdict(list)
    for group in range(planned_groups):
        found = Counter(design.components[name]["master"] for name in groups.get(group, []))
        if not found:
            faults["missing"].append(group)
            continue
        for master in sorted(set(mix) | set(found)):
            if found[master] != mix[master]:
                faults[f"{found[master]} {short_name(master)} of {mix[master]}"].append(group)
    extra = sorted(group for group in groups if not 0 <= group < planned_groups)
    if extra:
        faults["beyond the grid"] += extra
    total = sum(len(names) for names in groups.values())
    report.line("spares_count", not faults,
                f"{total} cells in {len(groups)} groups of {sum(mix.values())} ({tie_count} {short_name(tie_master)} "
                f"for {input_count} inputs at {fanout} a tie cell), planned {planned_groups} on a "
                f"{grid[0]} by {grid[1]} grid" if not faults else
                "; ".join(f"group{'s' if len(found) > 1 else ''} {number_list(found)}: {fault}"
                          for fault, found in sorted(faults.items()))[:600])
    if not groups:
        return

    # Ties
    floating = []
    foreign = []
    loads = Counter()
    # After a metal-only change, a spare whose output drives loads carries the change, and
    # only the free ones must still be tied off and open.
    used = set()
    if after_change:
        for names in groups.values():
            for name in names:
                if design.components[name]["master"] == tie_master:
                    continue
                for pin in netlist.outputs(name):
                    net = netlist.pin_net.get((name, pin))
                    if net is not None and netlist.loads.get(net):
                        used.add(name)
    for group, names in sorted(groups.items()):
        for name in sorted(names):
            if design.components[name]["master"] == tie_master or name in used:
                continue
            for pin in netlist.inputs(name):
                net = netlist.pin_net.get((name, pin))
                source = netlist.driver.get(net) if net is not None else None
                if source is None:
                    floating.append(f"{name} {pin}")
                    continue
                match = SPARE_NAME.match(source[0])
                if (source[0] == "PIN" or design.components[source[0]]["master"] != tie_master
                        or not match or int(match.group(1)) != group):
                    foreign.append(f"{name} {pin} from {source[0]}")
                    continue
                loads[source[0]] += 1
    stray = []
    for group, names in sorted(groups.items()):
        for name in sorted(names):
            if design.components[name]["master"] != tie_master:
                continue
            net = netlist.pin_net.get((name, netlist.output(name)))
            for instance, pin in netlist.loads.get(net, []) if net is not None else []:
                match = SPARE_NAME.match(instance)
                if instance == "PIN" or not match or int(match.group(1)) != group:
                    stray.append(f"{name} drives {instance} {pin}")
    overloaded = [f"{tie} ties {count}" for tie, count in sorted(loads.items()) if count > fanout]
    faults = []
    if floating:
        faults.append(f"{len(floating)} inputs floating, e.g. " + ", ".join(floating[:4]))
    if foreign:
        faults.append(f"{len(foreign)} inputs not on a tie cell of their group, e.g. " + ", ".join(foreign[:4]))
    if overloaded:
        faults.append(f"{len(overloaded)} tie cells over {fanout} inputs, e.g. " + ", ".join(overloaded[:4]))
    if stray:
        faults.append(f"{len(stray)} loads outside the group, e.g. " + ", ".join(stray[:4]))
    counts = sorted(loads.values())
    report.line("spares_ties", not faults,
                f"{sum(counts)} inputs on {len(counts)} {short_name(tie_master)} of their own group, "
                f"{counts[0]} to {counts[-1]} a tie cell, at most {fanout}" if not faults and counts else
                "; ".join(faults) or "no spare input found")

    # Outputs
    driving = []
    open_count = 0
    for names in groups.values():
        for name in names:
            if design.components[name]["master"] == tie_master or name in used:
                continue
            for pin in netlist.outputs(name):
                net = netlist.pin_net.get((name, pin))
                if net is not None and netlist.loads.get(net):
                    driving.append(f"{name} {pin} drives {len(netlist.loads[net])}")
                else:
                    open_count += 1
    report.line("spares_outputs", not driving,
                f"{open_count} outputs open" + (f", {len(used)} spares used by a change" if after_change else "")
                if not driving else
                f"{len(driving)} outputs drive loads, e.g. " + ", ".join(sorted(driving)[:4]))

    # Band
    band, obstacles = band_and_obstacles(design, masters, halo)
    unplaced = []
    outside = []
    on_macro = []
    for names in groups.values():
        for name in names:
            entry = design.components[name]
            if entry["at"] is None:
                unplaced.append(name)
                continue
            box = footprint(entry, masters)
            if not inside(box, band):
                outside.append(name)
            for macro, zone in obstacles:
                if overlap(box, zone):
                    on_macro.append(f"{name} on {macro}")
                    break
    faults = []
    if unplaced:
        faults.append(f"{len(unplaced)} not placed, e.g. " + ", ".join(sorted(unplaced)[:4]))
    if outside:
        faults.append(f"{len(outside)} outside the band, e.g. " + ", ".join(sorted(outside)[:4]))
    if on_macro:
        faults.append(f"{len(on_macro)} on a macro or its halo, e.g. " + ", ".join(sorted(on_macro)[:4]))
    report.line("spares_band", not faults,
                f"every cell in the band, x {band[0]:.3f} to {band[2]:.3f} um, y {band[1]:.3f} to "
                f"{band[3]:.3f} um, off the {len(obstacles)} macros below it and their {halo:g} um halos"
                if not faults else "; ".join(faults))

    # Reach from each group's centre, the mean of its cells' centres
    centres = []
    labels = []
    for group, names in sorted(groups.items()):
        boxes = [footprint(design.components[name], masters) for name in names
                 if design.components[name]["at"] is not None]
        if boxes:
            centres.append((sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                            sum(box[1] + box[3] for box in boxes) / (2 * len(boxes))))
            labels.append(group)
    if not centres:
        raise Fault("no spare group is placed")
    distance, point, nearest = farthest_point(band, obstacles, centres)
    report.line("spares_reach", distance <= reach,
                f"farthest point of the free band ({point[0]:.1f}, {point[1]:.1f}) um lies {distance:.1f} um "
                f"from group {labels[nearest]}, limit {reach:g} um")

    # Revision ties
    rev_ties = sorted(name for name in design.components if fnmatch.fnmatchcase(name, rev_pattern))
    if not rev_ties:
        report.line("spares_revision", False, f"no cell matches {rev_pattern}")
        return
    missing = [name for name in rev_ties if design.components[name]["at"] is None]
    if missing:
        report.line("spares_revision", False, "not placed: " + ", ".join(missing[:4]))
        return

    def centre(name):
        box = footprint(design.components[name], masters)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    best = None
    for group, names in sorted(groups.items()):
        highs = [centre(name) for name in names if design.components[name]["master"].startswith("TIEHI")]
        lows = [centre(name) for name in names if design.components[name]["master"] == tie_master]
        if not highs or not lows:
            continue
        worst = 0.0
        for name in rev_ties:
            x, y = centre(name)
            worst = max(worst, min(math.hypot(x - hx, y - hy) for hx, hy in highs),
                        min(math.hypot(x - lx, y - ly) for lx, ly in lows))
        if best is None or worst < best[0]:
            best = (worst, group)
    if best is None:
        report.line("spares_revision", False, "no spare group holds both a TIEHI and a TIELO cell")
        return
    report.line("spares_revision", best[0] <= REVISION_TIE_REACH_UM,
                f"{len(rev_ties)} cells of {rev_pattern} lie within {best[0]:.1f} um of a TIEHI and a "
                f"{short_name(tie_master)} of group {best[1]}, limit {REVISION_TIE_REACH_UM:g} um")


def check_clock_pin(report, design, masters, tcl):
    halo = tcl_number(tcl, "macro_halo")
    band, obstacles = band_and_obstacles(design, masters, halo)
    area = (band[2] - band[0]) * (band[3] - band[1])
    moment = area * (band[1] + band[3]) / 2
    for _, box in obstacles:
        part = (box[2] - box[0]) * (box[3] - box[1])
        area -= part
        moment -= part * (box[1] + box[3]) / 2
    centroid = moment / area
    pin = design.pins.get(CLOCK_PIN)
    if pin is None or pin["at"] is None:
        report.line("clock_pin_height", False, f"no placed pin {CLOCK_PIN}")
        return
    y = pin["at"][1]
    if pin["rect"] is not None:
        y += (pin["rect"][1] + pin["rect"][3]) / 2
    report.line("clock_pin_height", abs(y - centroid) <= M4_PITCH_UM + 1e-6,
                f"{CLOCK_PIN} at y = {y:.3f} um, {y - centroid:+.3f} um from the centroid {centroid:.3f} um "
                f"of {area:,.0f} um2 of free band ({band[1]:.3f} to {band[3]:.3f} um less {len(obstacles)} "
                f"macros with {halo:g} um halos), limit one M4 track ({M4_PITCH_UM} um)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--synth", help="synthesized netlist, for utilization at the floorplan")
    parser.add_argument("--settings", action="append", default=[], help="flow settings file (repeatable)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or glob (repeatable)")
    parser.add_argument("--after-change", action="store_true",
                        help="a final layout after a metal-only change: spares that drive loads are used")
    parser.add_argument("--global-placement", action="store_true",
                        help="the DEF is a global placement: cells are not yet held to the keep-outs")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks: " + ", ".join(CHECKS))
    args = parser.parse_args()

    report = Report()
    # The test cases name their check in one field of the file name, so a name may drop its underscores.
    aliases = {name.replace("_", ""): name for name in CHECKS}
    selected = [aliases.get(name.strip(), name.strip()) for name in args.only.split(",") if name.strip()]
    unknown = [name for name in selected if name not in CHECKS]
    if unknown:
        print(f"FAIL arguments: unknown checks {', '.join(unknown)}")
        return 1

    lef_paths = []
    patterns = args.lef or [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/*.lef")]
    for pattern in patterns:
        lef_paths += sorted(glob.glob(os.path.expandvars(pattern)))
    if not lef_paths:
        print("FAIL inputs: no LEF found (set FLOW_HOME or give --lef)")
        return 1
    if not os.path.exists(args.def_file):
        print(f"FAIL inputs: no DEF at {args.def_file}")
        return 1
    missing = [path for path in args.settings if not os.path.exists(path)]
    if missing:
        print(f"FAIL inputs: no settings file {', '.join(missing)}")
        return 1

    masters = read_lefs(lef_paths)
    design = read_def(args.def_file)
    settings, signal_layers = read_settings(args.settings)
    tcl = read_tcl_values(args.settings)
    absent = sorted({entry["master"] for entry in design.components.values()} - set(masters))
    if absent:
        report.line("inputs", False, "cells without a LEF: " + ", ".join(absent[:6]))

    shared = {}

    def netlist():
        if "netlist" not in shared:
            shared["netlist"] = Netlist(design, masters)
        return shared["netlist"]

    runs = {
        "utilization": lambda: check_utilization(report, design, masters, settings, args.synth),
        "aspect": lambda: check_aspect(report, design, settings),
        "tables": lambda: check_tables(report, design, masters),
        "rings": lambda: check_rings(report, design, masters),
        "keepouts": lambda: check_keepouts(report, design, masters, settings, args.global_placement),
        "pins": lambda: check_pins(report, design),
        "layers": lambda: check_layers(report, design, signal_layers),
        "scan": lambda: check_scan(report, design, masters, netlist()),
        "spares": lambda: check_spares(report, design, masters, tcl, netlist(), args.after_change),
        "clock_pin": lambda: check_clock_pin(report, design, masters, tcl),
    }
    for name in selected:
        try:
            runs[name]()
        except Fault as fault:
            report.line(name, False, f"cannot run: {fault}")
        except (KeyError, TypeError, ValueError, IndexError) as error:
            report.line(name, False, f"cannot run: {type(error).__name__} {error}")

    if report.failed:
        print(f"FLOORPLAN FAIL: {report.failed} checks failed")
    else:
        print("FLOORPLAN PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
