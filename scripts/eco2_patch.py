#!/usr/bin/env python3
"""Writes the cell and wiring list of ECO 2 (release 2.1) for the metal-only stage (flow/eco2.tcl)."""

import argparse
import re
import sys
from collections import Counter

INV, NAND2, NOR2, AND2, AND4, OR2, AO21, AO222, OA332, BUF4, SDFH = (
    f"{cell}_ASAP7_75t_L" for cell in
    ("INVx1", "NAND2x1", "NOR2x1", "AND2x2", "AND4x1", "OR2x2", "AO21x1", "AO222x2", "OA332x1", "BUFx4f", "SDFHx1"))

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
LANES = range(4)
TYPE_BITS = range(4)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def db_name(name):
    # The database writes brackets of a flat name escaped, as DEF does.
    return clean(name).replace("[", "\\[").replace("]", "\\]")


def read_instances(path):
    instances = {}
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
            instances[clean(match.group(2))] = match.group(1)
    return instances


# Ways to make each function of the change from the spare cells: the cell, its pins for the
# function's inputs (a list where one input takes two pins), and the pins tied high. Pins
# that a way leaves out stay on their low tie. The stage takes the free spare nearest the
# cell's place among all ways, so that the change uses every kind a group holds.
WAYS = {
    "inv": [(INV, dict(a="A"), []), (NAND2, dict(a="A"), ["B"]), ("XOR2x1_ASAP7_75t_L", dict(a="A"), ["B"])],
    "buf": [("BUFx2_ASAP7_75t_L", dict(a="A"), []), (BUF4, dict(a="A"), [])],
    "nor2": [(NOR2, dict(a="A", b="B"), [])],
    "nand2": [(NAND2, dict(a="A", b="B"), [])],
    "and2": [(AND2, dict(a="A", b="B"), []), (AO21, dict(a="A1", b="A2"), []),
             (AO222, dict(a="A1", b="A2"), []), ("OA21x2_ASAP7_75t_L", dict(a="A1", b="B"), []),
             (AND4, dict(a="A", b="B"), ["C", "D"]), (OA332, dict(a="A1", b="B1"), ["C1"])],
    "and3": [(AND4, dict(a="A", b="B", c="C"), ["D"]), (OA332, dict(a="A1", b="B1", c="C1"), [])],
    "or2": [(OR2, dict(a="A", b="B"), []), ("OR3x1_ASAP7_75t_L", dict(a="A", b="B"), []),
            ("OA21x2_ASAP7_75t_L", dict(a="A1", b="A2"), ["B"]), (AO21, dict(a="A1", b="B"), ["A2"]),
            (AO222, dict(a="A1", b="B1"), ["A2", "B2"]), (OA332, dict(a="A1", b="A2"), ["B1", "C1"])],
    # d | (s & t)
    "merge": [(AO21, dict(s="A1", t="A2", d="B"), []), (AO222, dict(s="A1", t="A2", d="B1"), ["B2"]),
              (OA332, dict(d=["A1", "B1"], s="A2", t="B2"), ["C1"])],
    # (a | b) & (c | d), the complement of the type mux
    "mux_n": [(OA332, dict(a="A1", b="A2", c="B1", d="B2"), ["C1"])],
    "flop": [(SDFH, dict(d="D"), [])],
}


def tcl_pins(pins):
    return "{" + " ".join(f"{name} {{{' '.join(pin) if isinstance(pin, list) else pin}}}"
                          for name, pin in pins.items()) + "}"


class Patch:
    def __init__(self, instances):
        self.instances = instances
        self.lines = []
        self.cells = []

    def register(self, prefix):
        matches = [name for name, master in self.instances.items()
                   if name.startswith(prefix + "$") and master.startswith(("SDFH", "DFF"))]
        if len(matches) != 1:
            raise SystemExit(f"FAIL registers: {len(matches)} registers named {prefix} in the start netlist")
        return db_name(matches[0])

    def qn(self, prefix):
        return f"{{pin {{{self.register(prefix)}}} QN}}"

    def cell(self, label, function, inputs, output=None, kind="logic"):
        name = f"eco2_{label}"
        if name in (cell[0] for cell in self.cells):
            raise SystemExit(f"FAIL patch: {name} twice")
        self.cells.append((name, function, kind))
        self.lines.append(f"eco_cell {name} {function} {kind}")
        for master, pins, ties in WAYS[function]:
            if set(pins) != set(inputs):
                raise SystemExit(f"FAIL patch: {function} takes {sorted(pins)}, not {sorted(inputs)}")
            self.lines.append(f"eco_way {name} {master} {tcl_pins(pins)} {{{' '.join(ties)}}}")
        for pin, ref in inputs.items():
            self.lines.append(f"eco_connect {name} {pin} {ref}")
        net = output or f"{name}_y"
        self.lines.append(f"eco_output {name} {{new {net}}}")
        return f"{{new {net}}}"

    def gate_output(self, name, kind):
        master = self.instances.get(name, "")
        if not master.startswith(kind):
            raise SystemExit(f"FAIL netlist: {name} is {master or 'missing'}, not an {kind} of 2.0's counter reset")
        return f"{{pin {{{db_name(name)}}} Y}}"

    def rewire(self, register, pin, ref):
        self.lines.append(f"eco_rewire {{{register}}} {pin} {ref}")

    def and_tree(self, label, literals):
        level = 0
        while len(literals) > 1:
            grouped = []
            for index in range(0, len(literals), 3):
                group = literals[index:index + 3]
                if len(group) == 1:
                    grouped.append(group[0])
                else:
                    function = "and3" if len(group) == 3 else "and2"
                    grouped.append(self.cell(f"{label}_{level}_{index // 3}", function, dict(zip("abc", group))))
            literals = grouped
            level += 1
        return literals[0]


def build(patch):
    request = patch.qn("u_bridge.config_req")
    write = patch.qn("u_bridge.config_write")
    address = [patch.qn(f"u_bridge.config_addr[{bit}]") for bit in range(10)]

    stored_n = {4 * lane + bit: f"{{new eco2_last_dropped_type_{lane}_{bit}_qn}}" for lane in LANES for bit in TYPE_BITS}
    stored_n.update({16 + lane: f"{{new eco2_dropped_since_clear_{lane}_qn}}" for lane in LANES})

    # Read select, word 0x038 outside the layout table
    # The read mux takes address bits 9:6 only as "the layout table or not", and the select
    # decodes them the same way, as the RTL does.
    bit6 = patch.cell("select_bit6", "inv", dict(a=address[6]))
    layout = patch.cell("select_layout", "and3", dict(a=address[9], b=address[8], c=address[7]))
    not_layout = patch.cell("select_not_layout", "nand2", dict(a=layout, b=bit6))
    read = patch.cell("select_read", "nor2", dict(a=request, b=address[5]))
    ones = patch.cell("select_ones", "nor2", dict(a=address[4], b=address[3]))
    select = patch.and_tree("select", [write, address[2], address[1], address[0], read, ones, not_layout])
    patch.cell("last_dropped_select", "flop", dict(d=select), output="eco2_last_dropped_select_qn", kind="flop")
    selects = [patch.cell(f"select_copy_{copy}", "inv", dict(a="{new eco2_last_dropped_select_qn}"))
               for copy in range(2)]

    # Merge into the bridge's reply register
    # The reply takes the word a cycle after the read mux, so the field is ORed into the
    # reply register's D pin with the registered select: D | (select & field).
    for bit in range(20):
        register = patch.register(f"u_bridge.reply_rdata[{bit}]")
        field = patch.cell(f"read_field_{bit}", "inv", dict(a=stored_n[bit]))
        old = f"{{pin {{{register}}} D}}"
        merged = patch.cell(f"read_merge_{bit}", "merge", dict(d=old, s=selects[bit % 2], t=field), kind="merge")
        patch.rewire(register, "D", merged)

    # Counter clear, CTRL bit 0, joined with the feed reset
    # 2.0's counters already have that net, the OR of the clear's write decode and the feed
    # reset in front of their synchronous reset. Sign-off's equivalence check proves it.
    reset = patch.gate_output("u_config._05586_", "OR2")

    # The register, lane by lane
    # Each flop holds its bit, and its QN the complement. The reset is the latest input, so
    # it comes in at the last gate, a NOR with the complement of the hold mux.
    for lane in LANES:
        event_n = patch.qn(f"g_lane[{lane}].u_framer.ev_dropped")
        event = patch.cell(f"event_lane{lane}", "inv", dict(a=event_n))
        for bit in TYPE_BITS:
            flop = f"last_dropped_type_{lane}_{bit}"
            type_n = patch.qn(f"g_lane[{lane}].u_framer.win_type[{bit}]")
            own = f"{{new eco2_{flop}_qn}}"
            mux_n = patch.cell(f"type_mux_n_{lane}_{bit}", "mux_n", dict(a=event_n, b=type_n, c=event, d=own))
            next_value = patch.cell(f"type_next_{lane}_{bit}", "nor2", dict(a=reset, b=mux_n))
            patch.cell(flop, "flop", dict(d=next_value), output=f"eco2_{flop}_qn", kind="flop")
        flop = f"dropped_since_clear_{lane}"
        own = f"{{new eco2_{flop}_qn}}"
        hold_n = patch.cell(f"seen_hold_n_{lane}", "and2", dict(a=event_n, b=own))
        next_value = patch.cell(f"seen_next_{lane}", "nor2", dict(a=reset, b=hold_n))
        patch.cell(flop, "flop", dict(d=next_value), output=f"eco2_{flop}_qn", kind="flop")

    # Address map of the AHB slave
    # A well-formed transfer to word 0x038 is steered to the start state where 2.0 refuses it
    # for the map alone: a word transfer taken in the idle or second error state, with the
    # feed domain and the fabric domain out of reset. Every other transfer there keeps its ERROR.
    state = [patch.register(f"u_ahb.state[{bit}]") for bit in range(3)]
    high_ports = ["ahb_hsel", "ahb_hready", "ahb_htrans[1]", "ahb_hsize[1]",
                  "ahb_haddr[5]", "ahb_haddr[6]", "ahb_haddr[7]"]
    low_ports = ["ahb_hsize[0]", "ahb_hsize[2]"] + [f"ahb_haddr[{bit}]" for bit in (0, 1, 2, 3, 4, 8, 9, 10, 11)]
    literals = [f"{{port {name}}}" for name in high_ports]
    for index in range(0, len(low_ports) - 1, 2):
        literals.append(patch.cell(f"map_low_{index // 2}", "nor2",
                                   dict(a=f"{{port {low_ports[index]}}}", b=f"{{port {low_ports[index + 1]}}}")))
    literals.append(patch.cell("map_low_last", "inv", dict(a=f"{{port {low_ports[-1]}}}")))
    literals += [f"{{pin {{{state[0]}}} QN}}", f"{{pin {{{state[1]}}} QN}}"]
    literals.append(patch.qn("u_bridge.u_feed_reset_sync.stage2"))
    literals.append(patch.cell("map_fabric", "inv", dict(a=patch.qn("u_fabric_reset.stage2"))))
    steer = patch.and_tree("map", literals)
    keep = patch.cell("map_keep", "inv", dict(a=steer))
    start = {0: 1, 1: 0, 2: 0}
    for bit, register in enumerate(state):
        old = f"{{pin {{{register}}} D}}"
        if start[bit]:
            merged = patch.cell(f"map_state_{bit}", "or2", dict(a=old, b=steer))
        else:
            merged = patch.cell(f"map_state_{bit}", "and2", dict(a=old, b=keep))
        patch.rewire(register, "D", merged)

    # Metal revision 1: bit 0 leaves its low tie for the high spare tie beside it
    patch.lines.append("eco_revision 0 {u_config.u_rev_tie.g_bit\\[0\\].g_low.u_tie} revision_spare_0")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of release 2.0")
    parser.add_argument("--out", required=True, help="Tcl list for the layout stage")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    patch = Patch(read_instances(args.netlist))
    build(patch)
    for name in ("revision_spare_0", "u_config.u_rev_tie.g_bit[0].g_low.u_tie"):
        if name not in patch.instances:
            raise SystemExit(f"FAIL netlist: no {name} in the start netlist")

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco2_patch.py from release 2.0's final netlist; do not edit\n")
        out.write("\n".join(patch.lines) + "\n")
    kinds = Counter(function for _, function, _ in patch.cells)
    lines = [f"cells of the patch   {len(patch.cells)}"]
    lines += [f"  {master:24s} {count}" for master, count in sorted(kinds.items())]
    lines.append(f"rewired pins         {sum(1 for line in patch.lines if line.startswith('eco_rewire'))}")
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
