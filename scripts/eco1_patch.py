#!/usr/bin/env python3
"""Writes the cell and wiring list of ECO 1 for the layout stage (flow/eco1.tcl)."""

import argparse
import os
import re
import sys
from collections import defaultdict, deque

# Output pins of the kit's cells that synthesis uses
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL)")
CLOCK_PORTS = {"feed_clk", "fabric_clk"}

# Cells of the hand-made rewiring, from those that synthesis itself uses
INV, NAND2, NOR2, AND2, AND3, AND4, AND5, OR2, OR3 = (
    f"{cell}_ASAP7_75t_R" for cell in
    ("INVx1", "NAND2x1", "NOR2x1", "AND2x2", "AND3x1", "AND4x1", "AND5x1", "OR2x2", "OR3x1"))
# The read data register had 50 ps of setup slack in 1.0, so its merge gate is the fast flavour.
FAST_NOR2, FAST_OR3 = "NOR2x1_ASAP7_75t_SL", "OR3x2_ASAP7_75t_SL"
AND_BY_WIDTH = {2: AND2, 3: AND3, 4: AND4, 5: AND5}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]']+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def db_name(name):
    # The database writes brackets of a flat name escaped, as DEF does.
    return clean(name).replace("[", "\\[").replace("]", "\\]")


def read_netlist(path):
    cells = {}
    ports = {}
    current = None
    for line in open(path):
        match = PORT.match(line)
        if match:
            direction, high, low, name = match.groups()
            name = clean(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "wire", "input", "output"):
            current = clean(match.group(2))
            cells[current] = {"master": match.group(1), "pins": {}}
            continue
        if current is not None:
            for pin, net in PIN.findall(line):
                cells[current]["pins"][pin] = clean(net)
            if line.strip().startswith(");"):
                current = None
    return cells, ports


class Patch:
    def __init__(self):
        self.lines = []
        self.cells = []
        self.count = 0

    def cell(self, name, master, kind):
        self.lines.append(f"eco_cell {{{name}}} {master} {kind}")
        self.cells.append((name, master, kind))

    def connect(self, inst, pin, ref):
        self.lines.append(f"eco_connect {{{inst}}} {pin} {ref}")

    def rewire(self, inst, pin, net):
        self.lines.append(f"eco_rewire {{{inst}}} {pin} {{{net}}}")

    def gate(self, master, inputs, label, near=None):
        self.count += 1
        name = f"eco1_{label}_{self.count}"
        net = f"eco1_{label}_{self.count}_y"
        self.cell(name, master, "rewire")
        if near:
            self.lines.append(f"eco_near {{{name}}} {{{near}}}")
        pins = ["A"] if master.startswith("INV") else ["A", "B", "C", "D", "E"]
        for pin, ref in zip(pins, inputs):
            self.connect(name, pin, ref)
        self.connect(name, "Y", f"{{new {{{net}}}}}")
        return f"{{new {{{net}}}}}"

    def invert(self, ref, label):
        return self.gate(INV, [ref], label)

    def and_all(self, refs, label):
        # A balanced tree of AND gates of up to five inputs
        refs = list(refs)
        while len(refs) > 1:
            grouped = []
            while refs:
                width = min(5, len(refs)) if len(refs) != 6 else 3
                group, refs = refs[:width], refs[width:]
                grouped.append(group[0] if width == 1 else self.gate(AND_BY_WIDTH[width], group, label))
            refs = grouped
        return refs[0]


def qn(register):
    return f"{{pin {{{db_name(register)}}} QN}}"


def port(name):
    return f"{{port {{{clean(name)}}}}}"


def find_register(cells, prefix):
    matches = [name for name in cells if name.startswith(prefix + "$") and SEQUENTIAL.match(cells[name]["master"])]
    if len(matches) != 1:
        raise SystemExit(f"FAIL registers: {len(matches)} registers named {prefix} in the patched netlist")
    return matches[0]


def copy_cones(cells, ports, old_cells, patch):
    drivers = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    new_sequential = sorted(name for name, cell in cells.items()
                            if SEQUENTIAL.match(cell["master"]) and name not in old_cells)
    copied = set(new_sequential)
    queue = deque(new_sequential)
    references = {}
    twins = {}
    while queue:
        name = queue.popleft()
        cell = cells[name]
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                continue
            if net in references:
                continue
            if net in ("1'b0", "1'b1"):
                raise SystemExit(f"FAIL netlist: constant on {name}/{pin}; the stage takes ties as cells")
            if net in ports:
                if net in CLOCK_PORTS:
                    references[net] = "{clock_leaf}"
                elif net == "scan_en":
                    references[net] = "{scan_enable}"
                else:
                    references[net] = port(net)
                continue
            if net not in drivers:
                raise SystemExit(f"FAIL netlist: nothing drives {net} at {name}/{pin}")
            driver, driver_pin = drivers[net]
            if driver in copied:
                references[net] = f"{{new {{eco1_{db_name(net)}}}}}"
            elif SEQUENTIAL.match(cells[driver]["master"]):
                if cells[driver]["master"].startswith("ICG"):
                    # A gated clock of 1.0 reaches the new flop as it reaches a register of 1.0 on it.
                    # The new flop stands beside the register of 1.0 on that clock whose name
                    # is closest to its own, and takes that register's leaf of the tree.
                    siblings = [load for load, load_pin in loads[net]
                                if load in old_cells and load_pin == "CLK" and not cells[load]["master"].startswith("ICG")]
                    if not siblings:
                        raise SystemExit(f"FAIL clock: no register of 1.0 on the gated clock {net}")
                    twin = max(sorted(siblings), key=lambda other: len(os.path.commonprefix([other, name])))
                    references[net] = f"{{pin {{{db_name(twin)}}} CLK}}"
                    twins[name] = twin
                else:
                    references[net] = f"{{pin {{{db_name(driver)}}} {driver_pin}}}"
            else:
                copied.add(driver)
                queue.append(driver)
                references[net] = f"{{new {{eco1_{db_name(net)}}}}}"

    # Cells, then their pins
    combinational = sorted(copied - set(new_sequential))
    for name in new_sequential:
        master = cells[name]["master"]
        kind = "icg" if master.startswith("ICG") else "flop"
        if kind == "flop":
            drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_L$", master)
            if not drive:
                raise SystemExit(f"FAIL flops: {name} is a {master}, which has no scan twin here")
            master = f"SDFHx{drive.group(1)}_ASAP7_75t_L"
        patch.cell(db_name(name), master, kind)
    for name in combinational:
        patch.cell(f"eco1_{db_name(name)}", cells[name]["master"], "logic")
    for name, twin in sorted(twins.items()):
        patch.lines.append(f"eco_near {{{db_name(name)}}} {{{db_name(twin)}}}")
    for name in new_sequential + combinational:
        target = db_name(name) if name in new_sequential else f"eco1_{db_name(name)}"
        for pin, net in sorted(cells[name]["pins"].items()):
            if pin in OUTPUT_PINS:
                if net in loads or net in ports:
                    patch.connect(target, pin, f"{{new {{eco1_{db_name(net)}}}}}")
            else:
                patch.connect(target, pin, references[net])
    return new_sequential, combinational


def rewire_read_path(cells, patch):
    # 1.0 reads 0 at word addresses 0x036 and 0x037, so the selected log word is ORed into the
    # read data register, bits 31, 14 and 13:0. The read mux decodes bits 9:6 only as "the
    # layout table or not", so its word 6 and 7 of group 3 answer at every address with
    # bits 9:6 other than 0001, and the select must decode the same way to stay equivalent.
    request = qn(find_register(cells, "u_bridge.config_req"))
    write = qn(find_register(cells, "u_bridge.config_write"))
    address = [qn(find_register(cells, f"u_bridge.config_addr[{bit}]")) for bit in range(10)]
    ones = [patch.invert(address[bit], "select") for bit in (1, 2, 4, 5)]
    zeros = [address[3]]
    layout = patch.gate(AND4, [address[9], address[8], address[7], patch.invert(address[6], "select")], "select")
    not_layout = patch.invert(layout, "select")
    read = patch.gate(NOR2, [request, patch.invert(write, "select")], "select")
    base = patch.and_all(ones + zeros + [not_layout, read], "select")
    not_poisoned = patch.gate(NAND2, [base, address[0]], "select")
    not_corrected = patch.gate(NAND2, [base, patch.invert(address[0], "select")], "select")

    for bit in range(16):
        data_bit = 31 if bit == 15 else bit
        register = db_name(find_register(cells, f"u_config.config_rdata[{data_bit}]"))
        # The merge stands at the register, so that 1.0's read mux keeps its short wire to it.
        poisoned = patch.gate(FAST_NOR2, [not_poisoned, entry_qn(cells, 0, bit)], "read", register)
        corrected = patch.gate(FAST_NOR2, [not_corrected, entry_qn(cells, 1, bit)], "read", register)
        merged = patch.gate(FAST_OR3, [f"{{pin {{{register}}} D}}", poisoned, corrected], "read", register)
        patch.rewire(register, "D", merged[len("{new {"):-2])


def cells_by_entry(cells, kind, bit):
    return find_register(cells, f"u_error_log.g_log[{kind}].entry[{bit}]")


def entry_qn(cells, kind, bit):
    return f"{{pin {{{db_name(cells_by_entry(cells, kind, bit))}}} QN}}"


def rewire_address_map(cells, patch):
    # A well-formed transfer to word 0x036 or 0x037 goes to the start state, where 1.0 refused
    # it. Its other registers do not depend on the map there.
    state = [find_register(cells, f"u_ahb.state[{bit}]") for bit in range(3)]
    high = ["ahb_hsel", "ahb_hready", "ahb_htrans[1]", "ahb_hsize[1]"] + [f"ahb_haddr[{bit}]" for bit in (3, 4, 6, 7)]
    low = ["ahb_hsize[0]", "ahb_hsize[2]"] + [f"ahb_haddr[{bit}]" for bit in (0, 1, 5, 8, 9, 10, 11)]
    literals = [port(name) for name in high]
    literals += [patch.invert(port(name), "map") for name in low]
    # idle or second error cycle, state[1:0] == 0
    literals += [qn(state[0]), qn(state[1])]
    literals += [qn(find_register(cells, "u_bridge.u_feed_reset_sync.stage2"))]
    literals += [patch.invert(qn(find_register(cells, "u_fabric_reset.stage2")), "map")]
    steer = patch.and_all(literals, "map")
    keep = patch.invert(steer, "map")
    start = {0: 1, 1: 0, 2: 0}
    for bit, register in enumerate(state):
        register = db_name(register)
        if start[bit]:
            merged = patch.gate(OR2, [f"{{pin {{{register}}} D}}", steer], "map")
        else:
            merged = patch.gate(AND2, [f"{{pin {{{register}}} D}}", keep], "map")
        patch.rewire(register, "D", merged[len("{new {"):-2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--original", required=True, help="synthesis of release 1.0")
    parser.add_argument("--out", required=True, help="Tcl list for the layout stage")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    cells, ports = read_netlist(args.patched)
    old_cells, _ = read_netlist(args.original)
    patch = Patch()
    new_sequential, combinational = copy_cones(cells, ports, old_cells, patch)
    copied = len(patch.cells)
    rewire_read_path(cells, patch)
    rewire_address_map(cells, patch)

    units = defaultdict(int)
    for name, cell in cells.items():
        if name.startswith("u_error_log."):
            units["u_error_log"] += 1
    own = units["u_error_log"] + sum(1 for name in new_sequential if not name.startswith("u_error_log."))

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco1_patch.py from the synthesis of the patched RTL; do not edit\n")
        out.write("\n".join(patch.lines) + "\n")
    flops = sum(1 for name in new_sequential if not cells[name]["master"].startswith("ICG"))
    lines = [
        f"new registers        {flops}",
        f"new clock gates      {len(new_sequential) - flops}",
        f"copied logic         {len(combinational)}",
        f"rewiring gates       {len(patch.cells) - copied}",
        f"cells of the patch   {len(patch.cells)}",
        f"synthesis count      {own} (u_error_log {units['u_error_log']}, new registers elsewhere {own - units['u_error_log']})",
    ]
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
