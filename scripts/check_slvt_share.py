#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or routed DEF."""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_components(path):
    masters = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT, help="largest SLVT share allowed")
    args = parser.parse_args()

    try:
        masters = read_components(args.def_file)
    except OSError as error:
        print(f"FAIL inputs: {error}")
        return 1

    # Taps, fill and decap carry no logic, and macros have no threshold voltage, so the
    # share is taken over the other standard cells.
    by_vt = Counter()
    left_out = 0
    for master, count in masters.items():
        match = VT_SUFFIX.search(master)
        if match and not PHYSICAL.match(master):
            by_vt[match.group(1)] += count
        else:
            left_out += count
    cells = sum(by_vt.values())
    if cells == 0:
        print(f"FAIL slvt_share: no standard cells in {args.def_file}")
        return 1

    share = 100.0 * by_vt["SL"] / cells
    for vt in ("L", "R", "SL"):
        print(f"INFO {VT_NAMES[vt].lower()}_cells: {by_vt[vt]} ({100.0 * by_vt[vt] / cells:.1f}%)")
    print(f"INFO left_out: {left_out} taps, fill, decap and macros")
    passed = share <= args.limit_pct
    print(f"{'PASS' if passed else 'FAIL'} slvt_share: {by_vt['SL']} of {cells} cells are SLVT "
          f"({share:.1f}%, limit {args.limit_pct:g}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
