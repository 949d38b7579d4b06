# Mazurka-OFD

Mazurka-OFD is the options quote-feed decoder of the feed-handler ASIC. Four lanes cut packets into messages, extract and scale their fields by each type's layout, update the last bid and ask of 16,384 series in sixteen SEC-DED tables, and send one 128-bit record per message on two record ports, with the layouts, scales, counters, a table window and a first-error log of the tables behind an AHB-Lite port.
It is built in ASAP7 as one flat block, `mazurka_ofd`, with 20 SRAM macros, clocked at 1.06 GHz (943 ps) at the slow corner. This checkout's sources are release 2.0, a new base-layer revision with the error log in its RTL, a revision field in `ID`, 1,088 spare cells for metal-only changes and a clock tree held to a 75 ps slew limit. Releases 1.0 and 1.1 are rebuilt from it byte for byte (see Releases).

<img src="doc/figures/routed.png" alt="Routed layout of release 2.0, run 030e" width="500">

The picture is the routed layout of release 2.0 (run 030e, which the release run 032 rebuilt byte for byte), drawn by `make figures`. The logic covers the band below the table row evenly, and the channels between the tables stay clear.

**Release 2.0 is not signed off.** Its release run (run 032, `make signoff` on a clean checkout of commit cdd0908) rebuilt the layout byte for byte; its sign-off command could not run its fault check for lack of disk space, and the command run again alone on that layout in a second clean checkout of the same commit (run 032b) printed SIGNOFF PASS, 28 checks passed. The project's own checks fail on three figures: the feed clock's insertion delay, the wire-capacitance correlation and the stage-slack correlation, which stand in `signoff/pending` with their figures and causes (see Status). Releases 1.0 and 1.1 are not signed off either.

## Targets and results

Every figure comes from release 2.0's layout of run 030e and from its release run 032, `make signoff` on a clean checkout of commit cdd0908, which rebuilt that layout byte for byte (final DEF `ec70a6acb980...`). Timing is at SS with 5% OCV and the specification's uncertainty. Table and ring timing rests on the kit's typical-only SRAM views and is an estimate.

| Target | Specification | Measured, release 2.0 | Source |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | sign-off run 032b |
| Feed clock setup at SS | 943 ps, met | met, +15.6 ps | sign-off run 032b |
| Hold at SS, TT and FF | met | met at every corner and mode, worst +1.5 ps (FF) | sign-off run 032b |
| Fabric clock, scan shift clock | 2.5 ns, 10 ns | met | sign-off run 032b |
| Sustained workload | 1.8 messages per cycle | 2.000 | bench run `workload`, sign-off run 032b |
| Latency without contention | 14 cycles at most | 11 cycles | bench run `r2` |
| Size | about 50,000 cells first estimated, about 96,000 in the corrected plan | 84,038 cells and 20 macros at synthesis, 97,158 placed (1,092 spare and revision cells among them), under the ceiling of 100,000 | sign-off run 032b |
| Utilization at the floorplan | 52% | 52.0% | floorplan check, run 032 |
| Outline | about 1.5 wide to 1 tall, die at most 134,000 um2 | 1.0's core, 442.476 by 294.840 um (1.501), die 133,663 um2 | sign-off run 032b |
| SLVT share | 28% of instances at most | 12.8% (12,464 of 97,158 cells) | SLVT script, run 032 |
| Clock slew, every clock-network pin | 75 ps (derived in the plan), at every corner and mode | 66.5 ps at SS, 59.1 ps at TT, 56.6 ps at FF; registers and macros at TT 42.3 ps against sign-off's 60 | clock report, run 032 |
| Feed clock skew at SS, registers and macros | 30 ps | 28.1 ps (sign-off's register skew 28.2 ps, port-register skew 9.4 ps) | clock report and sign-off, run 032 |
| Feed clock insertion delay at SS | 300 ps | 367.3 ps, open (see Status) | clock report, run 032 |
| Static IR drop | 3% per rail | 2.08% (14.5 mV) at 143.7 mW | sign-off run 032b |
| Scan chains | 16 on `feed_clk`, 1 on `fabric_clk` | 16 and 1, 17,124 flops, shift simulation passes; the 64 spare flops on no chain by design | floorplan check and scan shift run, run 032 |
| Spare cells | as the plan derives | 32 groups of 34, every point of the band within 34.3 um of a group (40 allowed) | floorplan check, run 032 |
| DRC, LVS, routing | no class beyond a stock block's, no short | clean | sign-off run 032b |
| Mutants, coverage | 85% of 30, 70% of 20; 90% | 26 of 30, 19 of 20; lines 100%, branches 99.25% | sign-off run 032b |
| Faults of the configuration | every fault caught | 18 of 18 caught | sign-off run 032b |
| Wire-capacitance correlation | 90% of nets over 20 um within 15% | 62.4%, open (see Status) | correlation script on sign-off's extraction, run 032 |
| Stage-slack correlation | each stage within 30 ps of extracted | placement to routing within 20.3 ps; synthesis not compared, open (see Status) | correlation script, run 032 |

## Status

Closed for 2.0: the sign-off command's checks (run 032b), the error log in the base layers with every phase of 1.0's and 1.1's bench, the revision field and its ties, the spare cells and their check, the clock slew limit at every corner and mode, the feed clock skew (28.1 ps against 30, met for the first time on the even placement), the derived clock pin, the hand-off views' rules (the spare list joins them), and the rebuild of releases 1.0 and 1.1 byte for byte (run 030).

Open, each with its figure and cause in `signoff/pending`:

- Feed clock insertion delay: 367.3 ps at SS against 300 ps, 32 ps later than 1.0's 335.4 ps. The tree builder holds every net of the tree to the new 75 ps clock-path limit and adds a level where 1.0's tree had 99.9 ps of slew. On 2.0's placement that costs about 34 ps (trials of run 030). Allowing the trunk's `BUFx16f` in the register tree won back 5 ps in a trial and was not taken.
- Wire-capacitance correlation: 62.4% against 90%. Four attempts were made, each judged against sign-off's own extraction: the kit's rules at a fitted spacing (run 013, 57.0%), a refit on two layouts (runs 014 to 020, 58.0%), the even placement (run 022, 69.4% on 1.0), and, for 2.0, a spacing rule on every long net with the table refitted to it (run 031), which reached 82.7% to 84.6% with clean routing but left slew violations and broke the stage-slack correlation by 161 ps at global routing, so it was not adopted. The table stays the one fitted to 1.0's routing, which reads 2.0's nets 5% low at the median.
- Stage-slack correlation: synthesis gives 2.0's netlist its whole-design timing with ideal clocks only (a miss of 36 ps), not the slack with clock trees that the check compares, so its stage can't be judged. Placement, the tree, global routing and routing lie within 20.3 ps of the extracted result.

Noted and not changed: the four mutants of 1.0 logic that survived 1.1's draw survive 2.0's too, with the control mutant of the crossbar's history gate. Each was applied by hand and changes nothing that the ports can show (`tb/README.rst`, Known survivors); each has its closest directed test, and none is killed. The spare cells carry 1.1's change by count, not its clustering, and no metal-only change has been rehearsed on them or on the revision ties.

## Releases

| Release | What it is | `ID` | Built by | Signed off |
|---|---|---|---|---|
| 1.0 | the first layout (run 024) | 0x4F464401 | `make release-1.0` | no: SIGNOFF PASS (run 025), three project rows open |
| 1.1 | the table error log as an ECO on 1.0's layout (run 027) | 0x4F464401 | `make release-1.1` | no: SIGNOFF PASS on run 027's layout (run 029), three project rows open |
| 2.0 | a new base-layer revision with the log in the RTL, spares, revision field and a slew-limited clock tree | 0x4F464420 | `make` | no: SIGNOFF PASS, 28 checks passed (run 032b), three project rows open |

Releases 1.0 and 1.1 are built from one tree of sources, this checkout as 1.1's last commit left it. `release/1.1/tree.patch` turns the checkout into that tree and `release/1.1/files.sha256` checks each of its files. `make release-1.0` and `make release-1.1` build both final DEFs in `build/release/1.1/tree` and check them against run 024's and run 027's hashes. Both matched in run 030. `make release-signoff` runs both sign-offs and their own checks there. It was not run for this release, because their layouts are byte for byte those of runs 025 and 027 (`doc/flow.rst`, Releases). The ECO of 1.1 and its records stay as they were (`doc/eco1.rst`, `runs/026-eco1-layout.rst` to `runs/029-eco1-signoff.rst`).

Release 2.0 keeps 1.0's die, ports, pin sides and order. Its west pins stand 3.88 um higher, because the clock pin's height is now derived from the floorplan (`doc/integration.rst`). What it adds:

- The error log of 1.1 in `rtl/`, with the model and the bench of 1.1 and every phase of 1.0's. `ID` reads 0x4F464420: bits 7:4 are the base revision and bits 3:0 the metal revision, which comes from four kept tie cells that stand beside a spare group with a spare tie of the other level each (`doc/interface.rst`, Identity; `doc/plan.rst`, Revisions).
- 32 groups of 34 spare cells on an 8 by 4 grid over the band, sized by kind from what 1.1's change took, inputs tied low, outputs open, every point of the band within 34.3 um of a group (`doc/plan.rst`, Spare cells; `flow/spares.tcl`). The floorplan check in CI holds the groups, ties and reach, and `make handoff` lists them.

<img src="doc/figures/spares.png" alt="The 32 spare groups marked in red on release 2.0's layout" width="500">

- A clock-path slew limit of 75 ps in both SDC files, derived from the scan flop's SS tables (`doc/plan.rst`, Clock slew). The tree is built to it, and the clock report reads every clock-network pin at SS, TT and FF in both modes and fails over it (`make test-clock-slew` shows it failing).
- A review of the plan with fifteen findings and their fixes (`doc/design_review.rst`, Review of release 2.0).

## Testing

The test command, which `.ci/run` calls after preparing a fresh machine, is:

```sh
make ci
```

It runs the project's checks on their bad cases, the sign-off checks of the sources and the testbench (lock, design, bench, mutants and coverage), the flow through global placement with the scan chains stitched and the spare cells placed, the project's checks of constraints, macros and supplies on that layout, the equivalence proof of its netlist against the RTL, the early sign-off, and the floorplan and scan check with the spare groups and the clock pin. For releases 1.0 and 1.1 it rebuilds their tree of sources and checks every file (with a bad list that must fail), and runs the ECO configuration's lock, design and bench groups, the start check on a bad DEF and the proof of 1.1's patched synthesis against its RTL in that tree. `make test-checks`, `make test-own-checks`, `make test-correlate`, `make test-release-tree` and `make test-clock-slew` run the project's checks on bad inputs and expect each to fail. CI passed in 850 s on commit 2128921, from a clean clone with an empty HOME.


## Building and sign-off

`make` builds release 2.0's layout from the sources through GDS and the clock report. `make signoff` builds the GDS, runs the whole sign-off (`signoff run signoff/mazurka_ofd.toml`) and the project's own checks: the clock report with its slew limit and bad case, the correlation figures on sign-off's extraction, the floorplan and scan check, the scan shift simulation, the four-state reset check, the SLVT share and the IR feed points. It fails while any of them does, and `SIGNOFF_RECORD=1` has the sign-off command write its line into `runs/signoff.csv`. `make handoff` writes the views for chip integration, the list of spare cells among them (`doc/integration.rst`). `make release-1.1` and `make release-signoff` build and sign off releases 1.0 and 1.1. The flow library, the block's own files, the releases and how to run each stage are described in `doc/flow.rst`.

## Documents

- `doc/interface.rst`: ports, registers, formats and behaviour, the specification that the model and the bench are written from.
- `doc/plan.rst`: the plan, with pipeline, units, size, floorplan, spare cells, clocking and the clock slew limit, the RC table, the stage margins, the budgets and the revisions.
- `doc/design_review.rst`: the review tables of the plan, of release 1.1 and of release 2.0.
- `doc/eco1.rst`: the ECO of release 1.1, its RTL change and layout stage.
- `doc/flow.rst`: the flow library for the next block, and how releases 1.0 and 1.1 are rebuilt.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/README.rst`: the table of runs and the records of the runs that decided something.
- `tb/README.rst`: the testbench runs, faults and survivors.

## Tools

The sign-off command `signoff` judges the block, configured by `signoff/mazurka_ofd.toml` with the locked limits in `signoff/mazurka_ofd.limits.toml`; the project needs it installed. The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are given in [tools/README.rst](tools/README.rst). OpenROAD extracts the routed stages, draws the pictures and runs the project's own layout checks, KLayout merges the GDS, and Verilator runs the testbench. The flow needs `FLOW_HOME` and `PDK_ROOT` to point at the installed flow scripts and process kits, and `rsync` and `patch` to rebuild the releases' tree.
