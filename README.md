# Mazurka-OFD

Mazurka-OFD is the options quote-feed decoder of the feed-handler ASIC. Four lanes cut packets into messages, extract and scale their fields by each type's layout, update the last bid and ask of 16,384 series in sixteen SEC-DED tables, and send one 128-bit record per message on two record ports, with the layouts, scales, counters and a table window behind an AHB-Lite port.
It is built in ASAP7 as one flat block, `mazurka_ofd`, with 20 SRAM macros, clocked at 1.06 GHz (943 ps) at the slow corner.

![Routed layout](doc/figures/routed.png)

The picture is the routed layout of run 010, drawn by `make figures`.

**The block is not signed off.** The open items stand in `signoff/pending` with their figures.

## Targets and results

Figures come from the runs in `runs/`, on the RTL frozen at commit 98975e5 and the flow of commit 708eb24, and name their run. Timing from the flow is at SS with 5% OCV and the specification's uncertainty; table and ring timing rests on the kit's typical-only SRAM views and is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Feed clock setup at SS | 943 ps, met | met, +45.6 ps | sign-off run 011 on run 010 |
| Hold at SS and FF | met | met at every corner and mode, worst +0.03 ps | sign-off run 011 |
| Fabric clock, scan shift clock | 2.5 ns, 10 ns | met | sign-off run 011 |
| Sustained workload | 1.8 messages per cycle | 2.000 (500 records on each port in 375 cycles) | bench run `workload` |
| Latency without contention | 14 cycles at most | 11 cycles | bench run `r2` |
| Placed cells | about 50,000 first estimated, about 96,000 in the corrected plan | 83,427 cells and 20 macros at synthesis, 91,438 placed, 96,142 after the ECO | runs 004 and 010 |
| Utilization at the floorplan | 52% | 52.0% | floorplan check in CI |
| Outline | about 1.5 wide to 1 tall | core 442.476 by 294.840 um (1.501) | floorplan check in CI |
| SLVT share | 28% of instances at most | 21.4% | SLVT script on run 010 |
| Feed clock skew, insertion delay | 30 ps, 300 ps | 46.5 ps, 368.9 ps | clock report on run 010 |
| Static IR drop | 3% per rail | 2.13% (14.9 mV) at 142.8 mW | sign-off run 011 |
| Scan chains | 16 on `feed_clk`, 1 on `fabric_clk` | 16 and 1, 17,076 flops, shift simulation passes | floorplan check and scan shift run |
| DRC, LVS, routing | no class beyond a stock block's, no short | clean | sign-off run 011 |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 26 of 30, 19 of 20; coverage passes | CI |
| Wire-capacitance correlation | 90% of nets over 20 um within 15% | 52.2% | correlation script on run 010 |
| Stage slack correlation | within 30 ps of extracted | clock tree 60.0 ps, global route 33.1 ps off | correlation script on run 010 |

## Status

RTL freeze is declared at commit 98975e5: from there on an RTL change needs a reason from a report, a review or a failing test, and CI holds the bench to the coverage bars. The outline in `doc/plan.rst` is derived from that netlist.

The whole sign-off run 011 on the final layout (run 010) passed 28 checks; its one failure was the pending row for the run record, which that same run wrote with `--record` and which is now removed. No run has printed SIGNOFF PASS yet, and the project's own clock and correlation figures are missed, so the block is not signed off.

Closed: the specification and plan with their review table, the RTL, the reference model and the testbench with all twelve runs passing, EXTRACTORS chosen (6, `runs/004-extractors.rst`), placement at 0.943 ns, the equivalence proof of the placed netlist, the early sign-off, the floorplan and scan checks, and whole sign-off runs of routed layouts (007, 009 and 011).

Open: the cell count (1.8 times the plan), the feed clock's skew and insertion delay by the project's clock report (which counts the 20 macro clock pins that the sign-off figures leave out), and both correlation figures (`signoff/pending`).

## Testing

The test command is:

```sh
make ci
```

It runs the sign-off checks of the sources and the testbench (bench, mutants and coverage), the flow through global placement with the scan chains stitched, the project's checks of constraints, macros and supplies on that layout, the equivalence proof of its netlist against the RTL, the early sign-off and the floorplan and scan check. `make test-checks` and `make test-own-checks` run the project's checks on their bad inputs and expect each to fail. `.ci/run` prepares a fresh machine and calls `make ci`; it took about 15 minutes here.

`make signoff` builds the layout from the sources through GDS, runs the whole sign-off (`signoff run signoff/mazurka_ofd.toml`) and the project's own checks (clock report, floorplan and scan check, scan shift simulation, four-state reset check, SLVT share), and fails while any of them does. `make handoff` writes the views for chip integration (see `doc/integration.rst`).

## Documents

- `doc/interface.rst`: ports, registers, formats and behaviour, the specification that the model and the bench are written from.
- `doc/plan.rst`: the plan, with pipeline, units, floorplan, clocking and the derived sizes and budgets.
- `doc/design_review.rst`: the review table.
- `runs/README.rst`: the table of runs and the records of the runs that decided something.
- `tb/README.rst`: the testbench runs.
- `doc/integration.rst`: notes for chip integration and the hand-off views.

## Tools

The sign-off command `signoff` judges the block, configured by `signoff/mazurka_ofd.toml` with the locked limits in `signoff/mazurka_ofd.limits.toml`; the project needs it installed. The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are given in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures and runs the project's own layout checks, KLayout merges the GDS, and Verilator runs the testbench. The flow needs `FLOW_HOME` and `PDK_ROOT` to point at the installed flow scripts and process kits.
