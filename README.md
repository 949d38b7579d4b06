# Mazurka-OFD

Mazurka-OFD is the options quote-feed decoder of the feed-handler ASIC: four lanes cut packets into messages, extract and scale their fields, update the last bid and ask of 16,384 series in sixteen SEC-DED tables, and send one 128-bit record per message out on two record ports.
It is built in ASAP7 as one flat block, `mazurka_ofd`, of about 50,000 placed cells and 20 SRAM macros, clocked at 1.06 GHz (943 ps) at the slow corner.

![Placed layout](doc/figures/placed.png)

The picture is made by `make figures` from the detailed placement and is not committed until the flow has placed the full design.

## Targets and results

The figures come from the runs recorded in `runs/`. A figure that is not measured yet says so.

| Target | Specification | Measured |
|---|---|---|
| Feed clock at SS, 0.63 V, 100 C | 943 ps, setup and hold met | not measured yet |
| Hold at FF | met | not measured yet |
| Fabric clock | 2.5 ns | not measured yet |
| Scan shift clock | 10 ns | not measured yet |
| Sustained workload | 1.8 messages per cycle | not measured yet |
| Latency without contention | 14 cycles at most (11 planned) | not measured yet |
| Placed cells | about 50,000 (100,000 at most) | not measured yet |
| Utilization at the floorplan | 52% | not measured yet |
| Outline | about 1.5 wide to 1 tall | not measured yet |
| SLVT share | 28% of instances at most | not measured yet |
| Static IR drop | 3% per rail | not measured yet |
| Scan chains | 16 on `feed_clk`, 1 on `fabric_clk` | not measured yet |
| DRC and LVS | clean | not measured yet |

## Testing

The test command is:

```sh
make ci
```

It runs the sign-off checks of the sources and the testbench, the flow through global placement with the scan chains stitched, the equivalence proof of that netlist against the RTL, the early sign-off of the placed layout, and the project's own checks of constraints, macros, supplies, floorplan and scan. `make test-checks` runs those checks on the bad inputs in `tests/cases/` and expects each to fail. `.ci/run` prepares a fresh machine and calls `make ci`.

A whole sign-off run is `signoff run signoff/mazurka_ofd.toml` from the repository root. It judges the detailed placement until the flow routes the block, and a routed layout is named with `-D def=... -D gds=...`. Items that are not met yet are listed in `signoff/pending` with their figures or reasons.

## Tools

The sign-off command `signoff` judges the block, configured by `signoff/mazurka_ofd.toml` with the locked limits in `signoff/mazurka_ofd.limits.toml`. OpenROAD draws the pictures and runs the project's own layout checks, and KLayout merges the GDS. The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are given in [tools/README.rst](tools/README.rst). The flow needs `FLOW_HOME` and `PDK_ROOT` to point at the installed flow scripts and process kits.

## Status

The block is not signed off. The specification, the plan with its design review, the RTL, the reference model and the testbench are in place. On the global placement, the bench, the equivalence proof, the early sign-off and the project's floorplan and constraint checks pass.

Open are the routed layout and its sign-off run, the mutant score of the bench, and every other item of `signoff/pending`.
