# Mazurka-OFD

Mazurka-OFD is the options quote-feed decoder of the feed-handler ASIC. Four lanes cut packets into messages, extract and scale their fields by each type's layout, update the last bid and ask of 16,384 series in sixteen SEC-DED tables, and send one 128-bit record per message on two record ports, with the layouts, scales, counters and a table window behind an AHB-Lite port.
It is built in ASAP7 as one flat block, `mazurka_ofd`, with 20 SRAM macros, clocked at 1.06 GHz (943 ps) at the slow corner. Release 1.1 adds a first-error log of the tables (`ERR_POISONED`, `ERR_CORRECTED`) as an ECO on release 1.0's routed layout (see Release 1.1).

<img src="doc/figures/routed.png" alt="Routed layout of run 024" width="500">

The picture is the routed layout of run 024, release 1.0, drawn by `make figures`. The logic covers the band below the table row evenly, and the channels between the tables stay clear.

**The block is not signed off: neither release 1.0 nor release 1.1 is signed off.** In the release run of both (run 027, `make signoff` on a clean checkout of commit c866ede), the sign-off command printed SIGNOFF PASS for 1.0 and SIGNOFF FAIL for 1.1 on its mutation check alone (25 of 30 caught, 26 needed); with a bench phase that logs every table, that check caught 26 of 30 on the same layout (run 028), and a whole sign-off run of 1.1 on run 027's layout with that bench printed SIGNOFF PASS, 31 checks (run 029, commit bbd6d8b). The project's own checks fail on three figures of each layout. The open items stand in `signoff/pending` with their figures and causes, and are listed under Status and Release 1.1.

## Targets and results

Every figure comes from the layout of run 024, built by commit a464fad's flow from the RTL frozen at commit 98975e5, and from sign-off run 025, which rebuilt that layout from a clean checkout of commit a464fad (the final DEF is byte for byte run 024's). Timing is at SS with 5% OCV and the specification's uncertainty. Table and ring timing rests on the kit's typical-only SRAM views and is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | sign-off run 025 |
| Feed clock setup at SS | 943 ps, met | met, +16.3 ps | sign-off run 025 |
| Hold at SS, TT and FF | met | met at every corner and mode, worst +2.03 ps | sign-off run 025 |
| Fabric clock, scan shift clock | 2.5 ns, 10 ns | met | sign-off run 025 |
| Sustained workload | 1.8 messages per cycle | 2.000 | bench run `workload`, sign-off run 025 |
| Latency without contention | 14 cycles at most | 11 cycles | bench run `r2` |
| Size | about 50,000 cells first estimated, about 96,000 in the corrected plan | 83,427 cells and 20 macros at synthesis, 91,014 placed, 94,174 after the ECO | run 024 |
| Utilization at the floorplan | 52% | 52.0% | floorplan check, run 025 |
| Outline | about 1.5 wide to 1 tall, die at most 134,000 um2 | core 442.476 by 294.840 um (1.501), die 133,663 um2 | sign-off run 025 |
| SLVT share | 28% of instances at most | 10.6% (10,028 of 94,174 cells) | SLVT script, run 025 |
| Feed clock skew at SS, registers and macros | 30 ps | 34.3 ps (tables within 2.2 ps and rings within 1.9 ps of each other; sign-off's port-register skew 13.8 ps) | clock report, run 025 |
| Feed clock insertion delay at SS | 300 ps | 335.4 ps (the latest register; tables and rings within 5 ps of the registers' median) | clock report, run 025 |
| Static IR drop | 3% per rail | 2.08% (14.5 mV) on VDD, 2.02% on VSS, at 143.8 mW | sign-off run 025 |
| Scan chains | 16 on `feed_clk`, 1 on `fabric_clk` | 16 and 1, 17,076 flops, shift simulation passes | floorplan check and scan shift run, run 025 |
| DRC, LVS, routing | no class beyond a stock block's, no short | clean | sign-off run 025 |
| Mutants, coverage | 85% of 30, 70% of 20; 90% | 26 of 30, 19 of 20; lines 99.2%, branches 98.5% | sign-off run 025 |
| Wire-capacitance correlation | 90% of nets over 20 um within 15% | 69.4% | correlation script on sign-off's extraction, run 025 |
| Stage-slack correlation | each stage within 30 ps of extracted | every stage within 14 ps of the flow's and sign-off's extraction | correlation script, run 025 |

## Status

Closed: the sign-off command's every check (run 025), the stage-slack correlation, the record order between lanes (specification, review case S5 and bench run `r1`), the corrected planned size, the frozen outline, the flow library split from the block's own files (run 012 rebuilt run 010's DEF byte for byte), extraction as sign-off extracts it in the flow and in the hand-off SPEF, and the hand-off views: stand-alone SDC files that name the reference registers found on the final layout, timing figures within 1 ps of sign-off at every corner and mode, a LEF whose supply and signal pins are open on their own layers, the scan chain list and the LEF check. RTL freeze stands at commit 98975e5.

Open, each with its best figure and cause in `signoff/pending`:

- Wire-capacitance correlation: 69.4% against 90%. Three attempts were made, each judged against sign-off's own extraction. Attempt 1 (run 013) took each layer's capacitance from the kit's extraction rules at the neighbour spacing fitted to run 010, 57.0%. Attempt 2 (runs 014 to 020) fitted the spacing to runs 010 and 013 together, which removed the bias but not the spread, 58.0% on run 020. Attempt 3 (runs 022 and 024) spreads the logic evenly over the band below the tables, so that each wire's neighbours are alike across the block, with the table refitted to that routing, 69.4%. Sign-off's extraction does not read metal fill, so fill can't change the figure. What remains varies from one net to the next by about 15% within each coupling-share bin, which one figure per layer can't follow (`runs/022-wire-environment.rst`).
- Feed clock skew: 34.3 ps at SS against 30 ps. The tables and rings now sit inside the registers' spread on balanced trees of their own, so the register tree sets the figure. On run 020's denser placement the same trees met it (29.3 ps, run 023b); the even placement of attempt 3 spreads the registers over the whole band and costs about 5 ps (`runs/023-macro-clock-spine.rst`).
- Feed clock insertion delay: 335.4 ps at SS against 300 ps, the latest register. The trunk and root take about 115 ps from the west pin and gated registers sit five stages below the root; on the denser placement it was 309.9 ps.

The wire figure is the specification's and the clock targets are the plan's, so the even placement stays, and the plan's clock figures are reported against it.

## Release 1.0

Release 1.0 is not signed off. Its release run is run 025: `make signoff` on a clean checkout of commit a464fad, with `build/` linked to an empty folder, which rebuilt the layout of run 024 byte for byte and passed the sign-off command (SIGNOFF PASS, 28 checks), and then `make handoff` in the same checkout (`runs/025-release-signoff.rst`). The release bars (`signoff run signoff/mazurka_ofd.toml --release`) were not run, because three rows stay open: the wire-capacitance correlation (69.4% against 90%), and the feed clock's skew (34.3 ps against 30) and insertion delay (335.4 ps against 300), each with its cause under Status.

## Release 1.1

Release 1.1 adds the table error log: two read-only registers, `ERR_POISONED` at 0x0D8 and `ERR_CORRECTED` at 0x0DC, that hold the series and side of the first uncorrectable (corrected) update read since the last clear, and `CTRL` bit 1, which clears them (`doc/interface.rst`, Table error log). It was brought in as a late change on 1.0's routed layout:

- 1.0's RTL, model, testbench and scripts stay as they are, and `make` still builds 1.0's final DEF byte for byte (run 024's hash, checked by `make eco1-start`). The change to the RTL is `eco/1-rtl.patch`, the model's and the bench's `eco/2-bench.patch`; `make eco1-src` applies them to a copy in `build/eco1/src`, and `eco/design.json` describes the patched design.
- `make eco1` synthesizes the patched RTL with the flow's own script and runs the ECO stage (`flow/eco1.tcl`, `scripts/eco1_patch.py`) on 1.0's final database: it copies the new registers and their cones, rewires the read data and the AHB map by a few gates, places the new cells on free sites with 1.0's cells locked, stitches the 48 new flops into feed chains, routes only what changed and repairs on sign-off's extraction (`doc/eco1.rst`, `runs/026-eco1-layout.rst`).
- `signoff/mazurka_ofd_eco1.toml` includes the locked limits unchanged and adds a `[frozen]` table from 1.0's final DEF (ports, pins, pin order, outline and placement kept; no exception was needed), its own goals (no 1.0 cell moved or removed, at most 706 cells added, setup and hold met) and the 16 mutants of the new logic as faults.
- The review of the change before layout, sixteen findings with their fixes, is in `doc/design_review.rst`.

<img src="doc/figures/eco1_cells.png" alt="The ECO's 617 new cells, marked in red on the layout of run 027" width="500">

The picture (`make eco1-figure`) marks the ECO's 617 new cells on 1.1's layout, whose final DEF the release run 027 rebuilt byte for byte: the log's cells in the middle of the band, the taps beside the sixteen tables' result registers, the read data merge beside `config_rdata` and the map's gates near the AHB pins on the west edge.

Release 1.1 is not signed off. Its release run is run 027 (`runs/027-release-1.1.rst`), on commit c866ede; `make signoff` now runs the two sign-off commands one after the other (commit 7d237e4), because side by side they ran the machine out of memory in that run and the ECO's was run again alone. Its figures against 1.0's:

| Figure | 1.0 | 1.1 | Source |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS, 29 checks | SIGNOFF FAIL on mutants (25 of 30, 26 needed), 29 checks passed; with run 028's bench SIGNOFF PASS, 31 checks | runs 027, 029 |
| Setup, func, SS / TT / FF | +16.28 / +174.15 / +248.63 ps | +16.23 / +173.21 / +248.15 ps | run 027 |
| Hold, func and shift, SS / TT / FF | +7.40 / +5.84 / +2.03 ps | +9.18 / +6.66 / +2.07 ps | run 027 |
| Static IR drop, power | 2.08%, 143.75 mW | 2.08%, 144.16 mW | run 027 |
| Cells added, 1.0 cells moved or removed | | 617 (goal 706), 0 moved, 0 removed, 61 swapped to SLVT in place | frozen figures, run 027 |
| Nets routed again | | 1,488 | frozen figures, run 027 |
| Feed clock skew and insertion delay at SS | 34.3 ps, 335.4 ps | 36.1 ps, 338.4 ps | clock report, run 027 |
| Wire-capacitance correlation | 69.4% | 67.3% | correlation script, run 027 |

Run 027's one sign-off failure for 1.1, the mutation check, had a survivor in the new logic (word bit 0 of table 12 in the poisoned log), which no bench run logged. r10 now logs one event from every table in both logs with four words that set each word bit both ways, and on run 027's layout the bench, coverage, gate-level runs, the 17 faults and the mutation check then passed, 26 of 30 and 19 of 20 (run 028, `runs/028-eco1-bench-table-phase.rst`); the other four survivors lie in 1.0's logic. A whole sign-off run of 1.1 with that bench, on run 027's layout, then printed SIGNOFF PASS with 31 checks (run 029, `runs/029-eco1-signoff.rst`); it is not a clean-checkout release run. Open for 1.1, in `signoff/pending`: the three rows of 1.0 with 1.1's own figures. 1.0 still builds: `make final` (or `make`) gives run 024's final DEF byte for byte, `make signoff` signs it off first, and `make handoff` writes 1.0's views; `make eco1` builds 1.1 on it and `make eco1-handoff` writes 1.1's views (`doc/integration.rst`).

## Testing

The test command, which `.ci/run` calls after preparing a fresh machine, is:

```sh
make ci
```

It runs the sign-off checks of the sources and the testbench (lock, design, bench, mutants and coverage), the flow through global placement with the scan chains stitched, the project's checks of constraints, macros and supplies on that layout, the equivalence proof of its netlist against the RTL, the early sign-off and the floorplan and scan check, and for release 1.1 the ECO configuration's lock, design and bench groups, the start check on a bad DEF and the proof of the patched synthesis against the patched RTL. `make test-checks`, `make test-own-checks` and `make test-correlate` run the project's checks on bad inputs and expect each to fail. CI passed in 811 s on commit 8f24fe9.

## Building and sign-off

`make` builds the layout from the sources through GDS and the clock report. `make signoff` builds 1.0's GDS and 1.1's, runs the whole sign-off of each (`signoff run signoff/mazurka_ofd.toml`, then `signoff/mazurka_ofd_eco1.toml`) and the project's own checks of both: the clock report, the correlation figures on sign-off's extraction (the stage slack for 1.0 alone), the floorplan and scan check, the scan shift simulation, the four-state reset check, the SLVT share and the IR feed points. It fails while any of them does, and `SIGNOFF_RECORD=1` has the ECO's run write its line into `runs/signoff.csv`. `make handoff` writes the views for chip integration (`doc/integration.rst`). The flow library, the block's own files and how to run each stage are described in `doc/flow.rst`.

## Documents

- `doc/interface.rst`: ports, registers, formats and behaviour, the specification that the model and the bench are written from.
- `doc/plan.rst`: the plan, with pipeline, units, size, floorplan, clocking, the RC table, the stage margins and the budgets.
- `doc/design_review.rst`: the review tables of the plan and of release 1.1.
- `doc/eco1.rst`: the ECO of release 1.1, its RTL change and layout stage.
- `doc/flow.rst`: the flow library for the next block.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/README.rst`: the table of runs and the records of the runs that decided something.
- `tb/README.rst`: the testbench runs.

## Tools

The sign-off command `signoff` judges the block, configured by `signoff/mazurka_ofd.toml` with the locked limits in `signoff/mazurka_ofd.limits.toml`; the project needs it installed. The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are given in [tools/README.rst](tools/README.rst). OpenROAD extracts the routed stages, draws the pictures and runs the project's own layout checks, KLayout merges the GDS, and Verilator runs the testbench. The flow needs `FLOW_HOME` and `PDK_ROOT` to point at the installed flow scripts and process kits.
