#!/usr/bin/env python3
"""Chain package for the scan shift testbench, from the scan stitch report."""

import argparse
import re
import sys

FEED_CHAINS = 16
FABRIC_CHAINS = 1


def read_chains(path):
    chains = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) < 4 or not fields[0].isdigit():
                continue
            chains.append({"index": int(fields[0]), "clock": fields[1], "flops": int(fields[2]),
                           "last": fields[3].replace("\\", "")})
    return chains


def cut_link(netlist, flop, out):
    # The last flop of the chain takes a constant on SI, so scan_out no longer follows scan_in.
    text = open(netlist).read()
    start = text.find(f"\\{flop} ")
    if start < 0:
        raise SystemExit(f"FAIL cut: no instance {flop} in {netlist}")
    end = text.find(";", start)
    cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"FAIL cut: {flop} has no SI pin")
    with open(out, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    print(f"INFO cut: SI of {flop} tied low in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--out", required=True, help="SystemVerilog package to write")
    parser.add_argument("--netlist", help="netlist to copy with one link cut")
    parser.add_argument("--cut", type=int, help="chain whose last link is cut in the copy")
    parser.add_argument("--cut-out", help="netlist copy with the cut link")
    args = parser.parse_args()

    chains = sorted(read_chains(args.chains), key=lambda chain: chain["index"])
    feed = [chain for chain in chains if chain["clock"] == "feed_clk"]
    fabric = [chain for chain in chains if chain["clock"] == "fabric_clk"]
    indices = [chain["index"] for chain in chains]
    if len(feed) != FEED_CHAINS or len(fabric) != FABRIC_CHAINS or indices != list(range(len(chains))):
        print(f"FAIL chains: {len(feed)} on feed_clk and {len(fabric)} on fabric_clk "
              f"(bits {indices}) in {args.chains}, planned {FEED_CHAINS} and {FABRIC_CHAINS}")
        return 1

    # Every scan flop of the kit drives the chain from QN, so a chain of odd length inverts.
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    fabric_bits = ", ".join("1" if chain["clock"] == "fabric_clk" else "0" for chain in chains)
    inverted = ", ".join(str(chain["flops"] % 2) for chain in chains)
    with open(args.out, "w") as out:
        out.write(f"// Written by scripts/scan_chains.py from {args.chains}\n")
        out.write("package scan_chains_pkg;\n")
        out.write(f"  localparam int CHAINS = {len(chains)};\n")
        out.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"  localparam bit CHAIN_ON_FABRIC [CHAINS] = '{{{fabric_bits}}};\n")
        out.write(f"  localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverted}}};\n")
        out.write("endpackage\n")
    print(f"INFO chains: {len(chains)} chains, {sum(chain['flops'] for chain in chains)} flops, "
          f"{min(chain['flops'] for chain in chains)} to {max(chain['flops'] for chain in chains)} a chain")

    if args.cut is not None:
        if not (args.netlist and args.cut_out) or not 0 <= args.cut < len(chains):
            print("FAIL arguments: --cut needs a chain index, --netlist and --cut-out")
            return 1
        cut_link(args.netlist, chains[args.cut]["last"], args.cut_out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
