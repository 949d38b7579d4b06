# Mazurka-OFD

Mazurka-OFD is the options quote-feed decoder of the feed-handler ASIC. Four lanes cut packets into messages, extract and scale their fields by each type's layout, update the last bid and ask of 16,384 series in sixteen SEC-DED tables, and send one 128-bit record per message on two record ports, with the layouts, scales, counters and a table window behind an AHB-Lite port.
It is built in ASAP7 as one flat block, `mazurka_ofd`, with 20 SRAM macros, clocked at 1.06 GHz (943 ps) at the slow corner.

<img src="doc/figures/routed.png" alt="Routed layout of run 020" width="500">

The picture is the routed layout of run 020, drawn by `make figures`.

**The block is not signed off, and release 1.0 is not signed off.** The whole closing run (sign-off run 021, on a clean checkout of commit 67060a4) printed SIGNOFF PASS from the sign-off command, but `make signoff` still fails on three of the project's own figures. The open items stand in `signoff/pending` with their figures and causes, and are listed under Status.

## Targets and results

Every figure comes from the layout of run 020, built by commit 67060a4 from the RTL frozen at commit 98975e5, and from sign-off run 021, which rebuilt that layout from a clean checkout of the same commit (the final DEF is byte for byte run 020's). Timing is at SS with 5% OCV and the specification's uncertainty. Table and ring timing rests on the kit's typical-only SRAM views and is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | sign-off run 021 |
| Feed clock setup at SS | 943 ps, met | met, +31.1 ps | sign-off run 021 |
| Hold at SS, TT and FF | met | met at every corner and mode, worst +1.37 ps | sign-off run 021 |
| Fabric clock, scan shift clock | 2.5 ns, 10 ns | met | sign-off run 021 |
| Sustained workload | 1.8 messages per cycle | 2.000 | bench run `workload`, sign-off run 021 |
| Latency without contention | 14 cycles at most | 11 cycles | bench run `r2` |
| Size | about 50,000 cells first estimated, about 96,000 in the corrected plan | 83,427 cells and 20 macros at synthesis, 89,594 placed, 93,354 after the ECO | run 020 |
| Utilization at the floorplan | 52% | 52.0% | floorplan check, run 021 |
| Outline | about 1.5 wide to 1 tall, die at most 134,000 um2 | core 442.476 by 294.840 um (1.501), die 133,663 um2 | sign-off run 021 |
| SLVT share | 28% of instances at most | 16.5% | SLVT script, run 021 |
| Feed clock skew at SS, registers and macros | 30 ps | 78.6 ps (registers alone 31.6 ps; sign-off's register figure 29.2 ps) | clock report, run 021 |
| Feed clock insertion delay at SS | 300 ps | 337.5 ps (registers alone 306.1 ps) | clock report, run 021 |
| Static IR drop | 3% per rail | 2.13% (14.9 mV) at 142.9 mW | sign-off run 021 |
| Scan chains | 16 on `feed_clk`, 1 on `fabric_clk` | 16 and 1, 17,076 flops, shift simulation passes | floorplan check and scan shift run, run 021 |
| DRC, LVS, routing | no class beyond a stock block's, no short | clean | sign-off run 021 |
| Mutants, coverage | 85% of 30, 70% of 20; 90% | 26 of 30, 19 of 20; lines 99.2%, branches 98.5% | sign-off run 021 |
| Wire-capacitance correlation | 90% of nets over 20 um within 15% | 58.0% | correlation script on sign-off's extraction, run 021 |
| Stage-slack correlation | each stage within 30 ps of extracted | every stage within 15 ps of the flow's and sign-off's extraction | correlation script, run 021 |

## Status

Closed: the sign-off command's every check (run 021), the stage-slack correlation, the record order between lanes (specification, review case S5 and bench run `r1`), the corrected planned size, the frozen outline, the flow library split from the block's own files (run 012 rebuilt run 010's DEF byte for byte), extraction as sign-off extracts it in the flow and in the hand-off SPEF, and the hand-off views with the scan chain list and the LEF check. RTL freeze stands at commit 98975e5.

Open, each with its best figure and cause in `signoff/pending`:

- Feed clock skew: 78.6 ps at SS against 30 ps. The registers alone spread over 31.6 ps; the 24 macro clock pins, whose branches are hung on estimated wires, end up to 40 ps off the registers around them (`runs/014-clock-tree.rst`).
- Feed clock insertion delay: 337.5 ps at SS against 300 ps. The registers alone end at 306.1 ps; in a trial on run 010's placement the trunk, designed and SLVT, and the root still took 138 ps from the west pin.
- Wire-capacitance correlation: 58.0% against 90%. The estimate is unbiased, but coupling to neighbours, half of a net's capacitance, varies about fivefold between nets, and no per-layer figure follows it (`runs/013-wire-capacitance.rst`).

Noticed and left alone: the placer keeps the table channels nearly empty and gathers logic mid-band, which neither the wire spread nor the clock tree pointed to, so the placement was not changed for it.

## Release 1.0

Release 1.0 is not signed off. Its candidate is commit 67060a4: the closing run 021 rebuilt the layout from a clean checkout of it and passed the sign-off command, and `make handoff` then wrote all twelve views in the same checkout at commit 655e500, which changes only the hand-off rules and documents (`runs/021-closing-signoff.rst`). The release bars (`signoff run signoff/mazurka_ofd.toml --release`) were not run, because three rows stay open: the feed clock's skew (78.6 ps against 30) and insertion delay (337.5 ps against 300), and the wire-capacitance correlation (58.0% against 90%), each with its cause under Status.

## Testing

The test command, which `.ci/run` calls after preparing a fresh machine, is:

```sh
make ci
```

It runs the sign-off checks of the sources and the testbench (lock, design, bench, mutants and coverage), the flow through global placement with the scan chains stitched, the project's checks of constraints, macros and supplies on that layout, the equivalence proof of its netlist against the RTL, the early sign-off and the floorplan and scan check. `make test-checks`, `make test-own-checks` and `make test-correlate` run the project's checks on bad inputs and expect each to fail. CI took about 10 minutes on commit 48ae028.

## Building and sign-off

`make` builds the layout from the sources through GDS and the clock report. `make signoff` then runs the whole sign-off (`signoff run signoff/mazurka_ofd.toml`) and the project's own checks: the clock report, both correlation figures on sign-off's extraction, the floorplan and scan check, the scan shift simulation, the four-state reset check, the SLVT share and the IR feed points. It fails while any of them does, and `SIGNOFF_RECORD=1` has it write `runs/signoff.csv`. `make handoff` writes the views for chip integration (`doc/integration.rst`). The flow library, the block's own files and how to run each stage are described in `doc/flow.rst`.

## Documents

- `doc/interface.rst`: ports, registers, formats and behaviour, the specification that the model and the bench are written from.
- `doc/plan.rst`: the plan, with pipeline, units, size, floorplan, clocking, the RC table, the stage margins and the budgets.
- `doc/design_review.rst`: the review table.
- `doc/flow.rst`: the flow library for the next block.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/README.rst`: the table of runs and the records of the runs that decided something.
- `tb/README.rst`: the testbench runs.

## Tools

The sign-off command `signoff` judges the block, configured by `signoff/mazurka_ofd.toml` with the locked limits in `signoff/mazurka_ofd.limits.toml`; the project needs it installed. The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are given in [tools/README.rst](tools/README.rst). OpenROAD extracts the routed stages, draws the pictures and runs the project's own layout checks, KLayout merges the GDS, and Verilator runs the testbench. The flow needs `FLOW_HOME` and `PDK_ROOT` to point at the installed flow scripts and process kits.
