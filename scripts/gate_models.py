#!/usr/bin/env python3
"""Cell models for gate-level runs, one copy per threshold voltage."""

import argparse
import glob
import os
import re
import sys

VTS = ("L", "R", "SL")
PHYSICAL = ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
            "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", default="$FLOW_HOME/platforms/asap7/verilog/stdcell",
                        help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True, help="model file to write")
    args = parser.parse_args()

    folder = os.path.expandvars(args.models)
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        print(f"FAIL models: no RVT cell models in {folder} (is FLOW_HOME set?)")
        return 1
    text = "".join(open(path).read() for path in sources)

    # The kit ships RVT models only. The LVT and SLVT cells have the same function, so each
    # copy renames the cells and leaves out the primitives, which may be defined once.
    primitives = {}
    for body in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M):
        primitives.setdefault(body.split()[1], body)
    cells = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    count = len(re.findall(r"^module\s", cells, re.M))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("// Written by scripts/gate_models.py from the kit's RVT cell models\n")
        out.write("\n".join(primitives.values()) + "\n")
        for vt in VTS:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", cells))

            # Taps, fill and decap have no function and no model.
            for name in PHYSICAL:
                out.write(f"module {name}_ASAP7_75t_{vt};\nendmodule\n")
    print(f"PASS models: {count} cells and {len(primitives)} primitives from {len(sources)} files, "
          f"for {', '.join(VTS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
