#!/usr/bin/env python3
"""Scan chain list of the final layout, traced through the DEF's nets from scan_in to scan_out."""

import argparse
import re
import sys
from pathlib import Path

from scan_chains import FABRIC_CHAINS, FEED_CHAINS, read_chains

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_ENABLE = "scan_en"
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Fault(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    return outputs


def read_def(path):
    masters = {}
    pins = {}
    ports = {}
    section = None
    net = None
    in_connections = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets":
                    break
                section = None
                continue

            if section == "components":
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    masters[words[1]] = words[2]
                continue

            # Connections come first in a net and end at its first '+' or ';'.
            if line.startswith("    - "):
                net = line.split()[1]
                in_connections = True
            elif not in_connections or not line.lstrip().startswith("("):
                in_connections = False
                continue
            text = re.split(r"\s[+;]", line, maxsplit=1)
            for inst, pin in PAIR.findall(text[0]):
                if inst == "PIN":
                    ports[pin] = net
                else:
                    pins.setdefault(inst, {})[pin] = net
            if len(text) > 1:
                in_connections = False
    if not masters or not ports:
        raise Fault(f"no components or nets in {path}")

    loads = {}
    for inst, pin_nets in pins.items():
        for pin, pin_net in pin_nets.items():
            loads.setdefault(pin_net, []).append((inst, pin))
    for port, port_net in ports.items():
        loads.setdefault(port_net, []).append(("PIN", port))
    return masters, pins, ports, loads


class Layout:
    def __init__(self, masters, pins, ports, loads, outputs):
        self.masters = masters
        self.pins = pins
        self.loads = loads
        self.port_of_net = {net: port for port, net in ports.items()}
        self.ports = ports
        self.outputs = outputs
        self.roots = {}

    def output_net(self, inst):
        master = self.masters[inst]
        for pin in self.outputs.get(master, ()):
            if pin in self.pins[inst]:
                return self.pins[inst][pin]
        return None

    def driver(self, net):
        for inst, pin in self.loads.get(net, ()):
            if inst != "PIN" and pin in self.outputs.get(self.masters[inst], ()):
                return inst
        return None

    def downstream(self, net):
        # Scan inputs and scan-out ports behind a net, through buffers and inverters, with
        # the number of inversions on the way.
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, ()):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity))
                    continue
                master = self.masters[inst]
                if pin in self.outputs.get(master, ()):
                    continue
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, parity))
                elif BUFFER.match(master) or INVERTER.match(master):
                    after = self.output_net(inst)
                    if after:
                        stack.append((after, parity ^ bool(INVERTER.match(master))))
        return found

    def root(self, net):
        # The port behind a clock or enable net, through buffers, inverters and clock gates,
        # with the number of inversions on the way
        path = []
        parity = 0
        while net is not None and net not in self.roots and net not in dict(path):
            path.append((net, parity))
            if net in self.port_of_net:
                self.roots[net] = (self.port_of_net[net], 0)
                break
            inst = self.driver(net)
            master = self.masters.get(inst, "")
            if CLOCK_GATE.match(master):
                net = self.pins[inst].get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[inst].get("A")
                parity ^= bool(INVERTER.match(master))
            else:
                net = None
        port, tail = self.roots.get(net, (None, 0))
        total = parity ^ tail
        for visited, before in path:
            self.roots.setdefault(visited, (port, total ^ before))
        return self.roots[path[0][0]] if path else (port, tail)


def trace_chain(layout, index):
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    net = layout.ports.get(scan_in)
    if net is None:
        raise Fault(f"{scan_in} drives nothing")

    flops = []
    seen = set()
    held = 0
    while True:
        targets = layout.downstream(net)
        if len(targets) != 1:
            where = flops[-1]["instance"] if flops else scan_in
            names = ", ".join(unescape(name) for _, name, _ in targets) or "nothing"
            raise Fault(f"chain {index} after {unescape(where)} reaches {names}")
        kind, name, parity = targets[0]
        if flops:
            flops[-1]["inverts"] = 1 ^ parity
        else:
            held ^= parity
        if kind == "port":
            if name != scan_out:
                raise Fault(f"chain {index} ends on {name}")
            break
        if name in seen:
            raise Fault(f"chain {index} loops at {unescape(name)}")
        seen.add(name)
        if flops:
            held ^= flops[-1]["inverts"]
        flops.append({"instance": name, "cell": layout.masters[name], "held": held})
        net = layout.pins[name].get("QN")
        if net is None:
            raise Fault(f"chain {index} stops at {unescape(name)}, whose QN is open")

    clocks = set()
    for flop in flops:
        clock, inverted = layout.root(layout.pins[flop["instance"]].get("CLK"))
        if inverted:
            raise Fault(f"CLK of {unescape(flop['instance'])} is the inverse of {clock}")
        clocks.add(clock)
        enable, inverted = layout.root(layout.pins[flop["instance"]].get("SE"))
        if enable != SCAN_ENABLE or inverted:
            raise Fault(f"SE of {unescape(flop['instance'])} comes from {enable or 'no port'}"
                        f"{' inverted' if inverted else ''}, not {SCAN_ENABLE}")
    if len(clocks) != 1 or None in clocks:
        raise Fault(f"chain {index} is clocked by {', '.join(sorted(map(str, clocks)))}")
    inverts = flops[-1]["held"] ^ flops[-1]["inverts"]
    return {"index": index, "scan_in": scan_in, "scan_out": scan_out, "clock": clocks.pop(),
            "enable": SCAN_ENABLE, "flops": flops, "inverts": inverts}


def write_list(chains, def_name, path):
    lines = [
        f"# Scan chains of the final layout, traced through the nets of {def_name}",
        f"# Shift with {SCAN_ENABLE} at 1. Every chain shifts on the rising edge of its clock.",
        "# Chain lines: chain, scan-in port, scan-out port, shift clock, scan enable, flops, and",
        "#   inverts (1: scan_out gives the complement of the bit that entered at scan_in).",
        "# Flop lines, from scan-in to scan-out: position, instance, cell, inverts (1: the chain",
        "#   inverts between this flop and the next), and held (1: the flop holds the complement",
        "#   of the bit that entered at scan_in).",
    ]
    for chain in chains:
        lines.append(f"chain {chain['index']} {chain['scan_in']} {chain['scan_out']} {chain['clock']} "
                     f"{chain['enable']} {len(chain['flops'])} {chain['inverts']}")
        for position, flop in enumerate(chain["flops"], 1):
            lines.append(f"  {position} {unescape(flop['instance'])} {flop['cell']} "
                         f"{flop['inverts']} {flop['held']}")
    Path(path).write_text("\n".join(lines) + "\n")


def compare(chains, report):
    faults = []
    stitched = {chain["index"]: chain for chain in read_chains(report)}
    if sorted(stitched) != [chain["index"] for chain in chains]:
        faults.append(f"chains {sorted(stitched)} in {report}, {len(chains)} traced")
    for chain in chains:
        entry = stitched.get(chain["index"])
        if entry is None:
            continue
        last = unescape(chain["flops"][-1]["instance"])
        if (entry["clock"], entry["flops"], entry["last"]) != (chain["clock"], len(chain["flops"]), last):
            faults.append(f"chain {chain['index']}: {entry['flops']} flops on {entry['clock']} ending at "
                          f"{entry['last']} in the stitch report, {len(chain['flops'])} on {chain['clock']} "
                          f"ending at {last} traced")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the pin directions")
    parser.add_argument("--stitch-report", required=True, help="chain report of the scan stitch")
    parser.add_argument("--out", required=True, help="chain list to write")
    args = parser.parse_args()

    try:
        outputs = read_outputs(args.lef)
        layout = Layout(*read_def(args.def_file), outputs)
        chains = [trace_chain(layout, index) for index in range(FEED_CHAINS + FABRIC_CHAINS)]
    except (OSError, Fault) as error:
        print(f"FAIL trace: {error}")
        return 1

    failed = False
    # A free spare flop has its D on its group's low tie and joins no chain. A change that uses
    # one drives its D and stitches it in, and it then counts as any scan flop.
    on_chains = {unescape(flop["instance"]) for chain in chains for flop in chain["flops"]}
    spares = [name for name, master in layout.masters.items()
              if SCAN_FLOP.match(master) and unescape(name).startswith("spare_")
              and re.match(r"spare_\d+_tie_\d+$", layout.pins[name].get("D") or "")]
    spares_on_chains = [name for name in spares if unescape(name) in on_chains]
    scan_flops = sum(1 for master in layout.masters.values() if SCAN_FLOP.match(master)) - len(spares)
    chained = sum(len(chain["flops"]) for chain in chains)
    ports = sum(1 for port in layout.ports if port.startswith("scan_in["))
    print(f"{'PASS' if chained == scan_flops else 'FAIL'} flops: {chained} of {scan_flops} scan flops "
          f"in {len(chains)} chains")
    failed |= chained != scan_flops
    print(f"{'FAIL' if spares_on_chains else 'INFO'} spares: {len(spares)} free spare scan flops, "
          f"{len(spares_on_chains)} of them on a chain")
    failed |= bool(spares_on_chains)
    if ports != len(chains):
        print(f"FAIL ports: {ports} scan_in ports for {len(chains)} chains")
        failed = True

    for clock in ("feed_clk", "fabric_clk"):
        lengths = [len(chain["flops"]) for chain in chains if chain["clock"] == clock]
        print(f"INFO {clock}: {len(lengths)} chains of {min(lengths, default=0)} to "
              f"{max(lengths, default=0)} flops")
    if [chain["clock"] for chain in chains] != ["feed_clk"] * FEED_CHAINS + ["fabric_clk"] * FABRIC_CHAINS:
        print(f"FAIL clocks: chains 0 to {FEED_CHAINS - 1} must shift on feed_clk and the rest on fabric_clk")
        failed = True

    try:
        faults = compare(chains, args.stitch_report)
    except OSError as error:
        faults = [str(error)]
    for fault in faults:
        print(f"FAIL stitch_report: {fault}")
    if not faults:
        print(f"PASS stitch_report: every chain's clock, length and last flop as in {args.stitch_report}")
    failed |= bool(faults)

    write_list(chains, Path(args.def_file).name, args.out)
    print(f"INFO list: {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
