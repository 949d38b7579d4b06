#!/usr/bin/env python3
"""List the spare cells and the metal revision's tie cells of a DEF, for the hand-off."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", type=int, required=True, help="planned number of spare groups")
    parser.add_argument("--per-group", type=int, help="planned cells in each group; by default all groups must be alike")
    args = parser.parse_args()

    units = None
    in_components = False
    in_nets = False
    entry = ""
    net_entry = ""
    # A spare with a pin on any net but its group's low ties carries a change.
    used = set()
    cells = []
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if in_nets:
                net_entry += " " + line.strip()
                if net_entry.rstrip().endswith(";"):
                    words = net_entry.split()
                    net_entry = ""
                    if len(words) > 1 and not re.match(r"spare_\d+_tie_\d+$", words[1]):
                        for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", " ".join(words)):
                            used.add(instance.replace("\\", ""))
                continue
            if not in_components:
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            words = entry.split()
            entry = ""
            name = words[1].replace("\\", "")
            if not name.startswith(("spare_", "revision_spare_", "u_config.u_rev_tie.")):
                continue
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            if not placed:
                print(f"FAIL spare_list: {name} is not placed")
                return 1
            cells.append((name, words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4)))
    if units is None:
        print("FAIL spare_list: the DEF gives no units")
        return 1

    groups = {}
    for name, master, x, y, orient in cells:
        match = re.match(r"spare_(\d+)_", name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(name)
    sizes = sorted({len(names) for names in groups.values()})
    if len(groups) != args.groups or len(sizes) != 1 or (args.per_group and sizes != [args.per_group]):
        print(f"FAIL spare_list: {len(groups)} groups of {sizes} cells, planned {args.groups} alike")
        return 1
    revision = [cell for cell in cells if cell[0].startswith(("u_config.u_rev_tie.", "revision_spare_"))]
    if len(revision) != 8:
        print(f"FAIL spare_list: {len(revision)} revision tie cells and their spares, planned 8")
        return 1

    with open(args.out, "w") as out:
        out.write("# Spare cells and the metal revision's tie cells of mazurka_ofd, from the final DEF\n")
        out.write("# A free spare has every input tied low and every output open (doc/plan.rst, Spare cells);\n")
        out.write("# a used one carries a metal-only change (doc/eco2.rst).\n")
        out.write("# instance master x_um y_um orientation state\n")
        for name, master, x, y, orient in sorted(cells):
            state = "used" if name in used else "free"
            out.write(f"{name} {master} {x / units:.3f} {y / units:.3f} {orient} {state}\n")
    spares = [cell for cell in cells if cell not in revision]
    taken = sum(1 for cell in spares if cell[0] in used)
    print(f"PASS spare_list: {len(spares)} spare cells in {len(groups)} groups ({taken} used, "
          f"{len(spares) - taken} free) and {len(revision)} revision tie cells with their spares written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
