#!/usr/bin/env python3
"""Wire capacitance from the per-layer RC on routed lengths, against the extracted SPEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIPPED_USES = {"POWER", "GROUND"}
SPEF_UNITS = {"PF": 1000.0, "FF": 1.0, "NF": 1e6, "UF": 1e9}


def fail(message):
    print(f"ERROR correlate_wires: {message}", file=sys.stderr)
    sys.exit(2)


def plain_name(name):
    return name.replace("\\", "")


def layer_capacitance(tech_tcl):
    values = {}
    with open(tech_tcl) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)(.*)", line)
            if not match:
                continue
            cap = re.search(r"-capacitance\s+(\S+)", match.group(2))
            if cap:
                values[match.group(1)] = float(cap.group(1))
    if not values:
        fail(f"{tech_tcl} gives no set_layer_rc capacitance")
    return values


def def_tokens(handle):
    for line in handle:
        yield from line.split()


def read_def(path):
    """Routed length in um per layer of every non-supply net, streamed from the DEF."""
    design = None
    dbu = None
    nets = {}
    after_via = 0
    with open(path) as handle:
        tokens = def_tokens(handle)
        for token in tokens:
            if token == "DESIGN" and design is None:
                design = next(tokens)
            elif token == "UNITS":
                words = [next(tokens) for _ in range(3)]
                if words[:2] != ["DISTANCE", "MICRONS"]:
                    fail(f"unexpected UNITS line in {path}")
                dbu = float(words[2])
            elif token == "NETS":
                break
        else:
            fail(f"{path} has no NETS section")
        if dbu is None:
            fail(f"{path} gives no UNITS DISTANCE MICRONS")

        name = None
        use = "SIGNAL"
        lengths = defaultdict(float)
        routing = False
        layer = None
        previous = None
        for token in tokens:
            if token == "-":
                name = plain_name(next(tokens))
                use = "SIGNAL"
                lengths = defaultdict(float)
                routing = False
            elif token == ";":
                if name is not None and use not in SKIPPED_USES:
                    nets[name] = (use, {key: value / dbu for key, value in lengths.items()})
                name = None
                routing = False
            elif token == "END":
                break
            elif token == "+":
                key = next(tokens)
                routing = key in ROUTE_KEYS
                if key == "USE":
                    use = next(tokens)
                if routing:
                    layer = next(tokens)
                    previous = None
            elif not routing:
                continue
            elif token == "NEW":
                layer = next(tokens)
                previous = None
            elif token == "(":
                x = next(tokens)
                y = next(tokens)
                closing = next(tokens)
                if closing != ")":
                    next(tokens)
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    # Points after a via lie on a layer that only the via's definition names.
                    target = layer if layer is not None else "?"
                    if layer is None:
                        after_via += 1
                    lengths[target] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
            elif token == "RECT":
                while next(tokens) != ")":
                    pass
            elif token == "VIRTUAL":
                next(tokens)
                x, y = next(tokens), next(tokens)
                next(tokens)
                previous = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                next(tokens)
            elif token == "TAPER":
                continue
            else:
                layer = None
    return design, nets, after_via


def read_spef(path, wanted):
    """Wire capacitance in fF of the wanted nets: the sum of each net's *CAP lines, and its *D_NET total."""
    design = None
    scale = None
    pin_cap = None
    names = {}
    caps = {}
    current = None
    in_cap = False
    with open(path) as handle:
        for line in handle:
            if current is not None:
                if in_cap:
                    words = line.split()
                    if not words:
                        continue
                    if words[0].startswith("*"):
                        in_cap = False
                    else:
                        current[1] += float(words[-1]) * scale
                        continue
                if line.startswith("*CAP"):
                    in_cap = True
                elif line.startswith("*END"):
                    caps[current[0]] = (current[1], current[2])
                    current = None
                continue
            if line.startswith("*D_NET"):
                if scale is None:
                    fail(f"{path} gives no *C_UNIT before its nets")
                _, key, total = line.split()[:3]
                name = names.get(key, plain_name(key))
                if name in wanted:
                    current = [name, 0.0, float(total) * scale]
                    in_cap = False
            elif line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                continue
            elif line.startswith("*") and line[1:2].isdigit():
                key, _, value = line.strip().partition(" ")
                value = plain_name(value.strip())
                if value in wanted:
                    names[key] = value
            elif line.startswith("*DESIGN_FLOW"):
                match = re.search(r'"PIN_CAP\s+(\w+)"', line)
                pin_cap = match.group(1) if match else None
            elif line.startswith("*DESIGN "):
                design = line.split('"')[1] if '"' in line else line.split()[1]
            elif line.startswith("*C_UNIT"):
                _, number, unit = line.split()[:3]
                if unit.upper() not in SPEF_UNITS:
                    fail(f"unknown *C_UNIT {unit} in {path}")
                scale = float(number) * SPEF_UNITS[unit.upper()]
    return design, pin_cap, caps


def quantile(values, share):
    position = share * (len(values) - 1)
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def top_layer(lengths):
    used = [layer for layer, length in lengths.items() if length > 0 and layer != "?"]
    return max(used, key=lambda layer: int(re.sub(r"\D", "", layer) or 0)) if used else "?"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the same layout")
    parser.add_argument("--tech", required=True, help="tech.tcl of the technology set-up")
    parser.add_argument("--min-length", type=float, default=20.0, help="um of routed wire")
    parser.add_argument("--tolerance-pct", type=float, default=15.0)
    parser.add_argument("--share-pct", type=float, default=90.0)
    parser.add_argument("--nets", help="write every compared net here, tab-separated")
    arguments = parser.parse_args()

    # Inputs
    for path in (arguments.def_file, arguments.spef, arguments.tech):
        if not Path(path).is_file():
            fail(f"no file {path}")
    rc = layer_capacitance(arguments.tech)

    def_design, nets, after_via = read_def(arguments.def_file)
    long_nets = {name: value for name, value in nets.items() if sum(value[1].values()) > arguments.min_length}
    if not long_nets:
        fail(f"no net in {arguments.def_file} has more than {arguments.min_length:g} um of routed wire")

    spef_design, pin_cap, caps = read_spef(arguments.spef, long_nets)
    if def_design and spef_design and def_design != spef_design:
        fail(f"the DEF is of {def_design} and the SPEF of {spef_design}")

    # Estimate and compare
    rows = []
    no_rc = []
    missing = []
    totals_with_pins = 0
    for name, (use, lengths) in long_nets.items():
        if name not in caps:
            missing.append(name)
            continue
        unknown = [layer for layer, length in lengths.items() if length > 0 and layer not in rc]
        if unknown:
            no_rc.append((name, unknown))
            continue
        estimate = sum(length * rc[layer] for layer, length in lengths.items())
        wire, total = caps[name]
        if abs(total - wire) > max(1e-4, 0.01 * total):
            totals_with_pins += 1
        if wire <= 0:
            no_rc.append((name, ["no extracted capacitance"]))
            continue
        rows.append((name, use, top_layer(lengths), sum(lengths.values()), estimate, wire, estimate / wire))

    if not rows:
        fail("no long net of the DEF is in the SPEF; are they of the same layout?")

    # Share within the tolerance
    tolerance = arguments.tolerance_pct / 100.0
    within = sum(1 for row in rows if abs(row[6] - 1.0) <= tolerance)
    share = 100.0 * within / len(rows)
    ratios = sorted(row[6] for row in rows)

    # Report
    print(f"DEF   {arguments.def_file} ({len(nets)} nets, {len(long_nets)} over {arguments.min_length:g} um)")
    print(f"SPEF  {arguments.spef} (PIN_CAP {pin_cap or 'not given'})")
    print("Compared: the sum of each net's *CAP lines in fF (ground and coupling, coupling taken whole),")
    print("against the sum over layers of routed length times the set-up's capacitance per um.")
    print("Pin loads are in neither, and vias add no capacitance to the estimate.")
    print()
    print(f"{'top layer':<10} {'nets':>7} {'within':>8} {'p10':>7} {'median':>7} {'p90':>7}")
    groups = defaultdict(list)
    for row in rows:
        groups[row[2]].append(row[6])
    for group in sorted(groups, key=lambda layer: int(re.sub(r"\D", "", layer) or 0)):
        values = sorted(groups[group])
        inside = sum(1 for value in values if abs(value - 1.0) <= tolerance)
        print(f"{group:<10} {len(values):>7} {100.0 * inside / len(values):>7.1f}% "
              f"{quantile(values, 0.1):>7.3f} {quantile(values, 0.5):>7.3f} {quantile(values, 0.9):>7.3f}")
    print(f"{'all':<10} {len(rows):>7} {share:>7.1f}% "
          f"{quantile(ratios, 0.1):>7.3f} {quantile(ratios, 0.5):>7.3f} {quantile(ratios, 0.9):>7.3f}")
    print()

    print("Farthest off (estimate over extracted):")
    for name, use, top, length, estimate, wire, ratio in sorted(rows, key=lambda row: -abs(row[6] - 1.0))[:5]:
        print(f"  {ratio:7.3f}  {estimate:8.3f} fF est  {wire:8.3f} fF ext  {length:8.1f} um  {top}  {use}  {name}")
    print()

    notes = []
    if missing:
        notes.append(f"{len(missing)} long nets are not in the SPEF (first {missing[0]})")
    if no_rc:
        notes.append(f"{len(no_rc)} long nets have wire that the set-up gives no capacitance for "
                     f"(first {no_rc[0][0]} on {', '.join(no_rc[0][1])})")
    if after_via:
        notes.append(f"{after_via} segments follow a via inside one path and are on no known layer")
    if totals_with_pins:
        notes.append(f"{totals_with_pins} *D_NET totals differ from their *CAP sums, so they hold pin loads")
    for note in notes:
        print(f"note: {note}")

    if arguments.nets:
        with open(arguments.nets, "w") as out:
            out.write("net\tuse\ttop_layer\tlength_um\testimate_ff\textracted_ff\tratio\n")
            for row in sorted(rows, key=lambda row: row[6]):
                out.write("{}\t{}\t{}\t{:.2f}\t{:.4f}\t{:.4f}\t{:.4f}\n".format(*row))

    # Nets that cannot be compared would otherwise leave the figure unjudged, so they fail it.
    unjudged = len(missing) + len(no_rc)
    summary = (f"{within} of {len(rows)} nets ({share:.1f}%) within {arguments.tolerance_pct:g}%, "
               f"median ratio {quantile(ratios, 0.5):.3f}, p10 {quantile(ratios, 0.1):.3f}, p90 {quantile(ratios, 0.9):.3f}")
    if share < arguments.share_pct:
        print(f"FAIL wire_capacitance: {summary}, at least {arguments.share_pct:g}% needed")
        return 1
    if unjudged > 0.01 * len(long_nets):
        print(f"FAIL wire_capacitance: {summary}, but {unjudged} long nets could not be compared")
        return 1
    print(f"PASS wire_capacitance: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
