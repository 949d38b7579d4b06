# Mazurka-OFD

Mazurka-OFD is the options quote-feed decoder of the feed-handler ASIC. Four lanes cut packets into messages, extract and scale their fields by each type's layout, update the last bid and ask of 16,384 series in sixteen SEC-DED tables, and send one 128-bit record per message on two record ports, with the layouts, scales, counters, a table window, a first-error log of the tables and the last dropped type of each lane behind an AHB-Lite port.
It is built in ASAP7 as one flat block, `mazurka_ofd`, with 20 SRAM macros, clocked at 1.06 GHz (943 ps) at the slow corner. This checkout's sources are release 3.0, the base-layer revision after 2.0 and its metal-only change 2.1: 2.1's function, `ID` 0x4F464430, synthesis at its aim, an outline derived from its own netlist, a re-weighted spare mix, a new feed clock tree, and a write-back queue in each table so that a lane alone keeps one message per cycle. Releases 2.1, 2.0, 1.1 and 1.0 are rebuilt from it byte for byte (see Releases).

<img src="doc/figures/routed.png" alt="Release 3.0's routed layout, run 042c" width="500">

The picture is 3.0's routed layout of run 042c (commit 6e7bef7, the final DEF `ccfa5e0f677676b3...` that the release run 042d rebuilt on a clean checkout of 2de0fa3), drawn from its final DEF by `flow/picture.tcl` as `make figures` draws it: the sixteen tables in a row along the north edge, the four rings above their lanes' pins, and the logic spread over the band below.

**Release 3.0 passes the sign-off command but is not signed off in full.** Its release run (042d, a clean checkout of 2de0fa3) gives SIGNOFF PASS with 29 checks, and its final DEF is the one that this commit builds. Three project rows stay open in `signoff/pending`: a lane whose every message reads a new word of one bank pair gets 0.499 records per cycle against one message per cycle, the feed clock insertion delay is 324.3 ps against 300 ps, and the wire-capacitance figure misses 90%. Release 2.1 has SIGNOFF PASS (run 037a) with two project rows open.

## Targets and results

Figures come from run 042d, the release run (`make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=4`; `make handoff` was not run) on a clean checkout of commit 2de0fa3 with `build/` on an empty folder, unless another run is named; its final DEF is the one that `make` builds at this commit. Timing is at SS with 5% OCV and the specification's uncertainty. Table and ring timing rests on the kit's typical-only SRAM views and is an estimate.

| Target | Specification | Measured, release 3.0 | Source |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, levels and record not applicable; the record was written into `runs/signoff.csv`) | sign-off, run 042d |
| Lane rate | one message per cycle a lane | 1.000 records per cycle on random series, the banks in turn and one side at a time, at EXTRACTORS 4 to 8 (0.888 on random series before the write-back queue); 0.499 where every message reads a new word of one bank pair, open | `make rates`, bench run r2 |
| Workload | 1.8 messages per cycle | 2.000 (bench workload, EXTRACTORS 6); the six-field quote on four lanes 2.000 at EXTRACTORS 6 and 1.989 at 4 and 5 | bench, `make rates` |
| Latency without contention | 14 cycles | valid set at the 11th edge after the last beat's capture | bench runs r2 and r10 |
| Feed clock setup at SS | 943 ps, met | met, +16.3 ps (TT +168.3 ps, FF +247.2 ps; the flow's ECO +15.5 ps; 2.1 +14.5 ps) | sign-off slack check |
| Hold at SS, TT and FF | met | met, +9.5 / +4.8 / +2.0 ps at SS / TT / FF in both modes (2.1 +0.82 ps at FF) | sign-off slack check |
| Synthesis | at 943 ps less its 75 ps aim | 94,201 cells (sign-off counts 94,181; 81,477 without the queues, 2.1 84,165), estimated at 943 ps and aimed at 868 ps, +27.2 ps by its estimate | `make synth` |
| Outline | 52% utilization at 1.5:1, at most 134,000 um2 | core 442.908 x 294.840 um, 53.3% at the floorplan, because 52% would pass the die limit; die 447.228 x 299.160 um = 133,793 um2 (2.1 133,663) | floorplan |
| Spare cells | 1.1's and 2.1's changes, in no more than 2.0's area | 992 in 32 groups of 31, 3.703 um2 a group against 3.718 | spare stage |
| Feed clock tree | smaller than 2.0's, 75 ps slew, 30 ps skew | 1,559 buffers and delay cells and 344 gates (2.1: 1,835 and 280); fabric_clk 6 buffers (2.1: 13) | clock report |
| Feed clock skew at SS | 30 ps | 29.9 ps (33.3 ps at FF with the macros, no target) | clock report |
| Feed clock insertion delay at SS | 300 ps | 324.3 ps, open (2.1 367.3 ps; 297.2 ps on run 041d before the write-back queues) | clock report |
| Clock slew, every clock-network pin | 75 ps at every corner and mode | 72.3 ps at SS, 68.4 ps at TT, 68.1 ps at FF in both modes; registers' clock pins at TT 49.2 ps against sign-off's 60 | clock report, sign-off clock check |
| Stage-slack correlation | each stage within 30 ps | every stage within 30 ps of the flow's extraction and of sign-off: placement -14.7 ps, tree +3.3, global route -1.9, routed before the ECO -16.1, synthesis -28.3 with its 40 ps margin | correlation script |
| Wire-capacitance correlation | 90% of nets over 20 um within 15% | 57.5% of 20,650 nets, open (67.5% on run 041c before the queues; the fifth attempt reached 88.0%, run 040) | correlation script |
| SLVT share | at most 28% | 20.8% of placed cells after the ECO | ECO stage, own check |
| Static IR drop | within 3% per rail | 2.09% (14.6 mV) on the worse rail | sign-off IR check |
| Power | (no target) | 144.8 mW at TT with the macros' 131.9 mW (2.1 143.75 mW); clock network 5.35 mW by sign-off's clock power (2.1 4.93 mW) | sign-off power check |

2.1's figures (run 037a) stand in `runs/037-release-2.1-verdict.rst`, and run 042 in `runs/042-write-back-queue.rst` gives 3.0's layouts and its release run. The integration notes give 2.0's and 2.1's views and figures; 3.0's views come from `make handoff`, which was not run on 042d's layout at this commit.

## Status

Closed for 3.0: the identity (`ID` 0x4F464430, the metal field on low ties), synthesis at its aim with a check that fails on the integer share, the set-up's figures printed and checked, the derived outline (capped at the die limit), the re-weighted spare mix, the feed clock tree built without the skew bound (skew 29.9 ps at SS, slew met at every corner and at the registers' clock pins), the fabric tree for its registers (6 buffers), the bench with the expected `ID` from `design.json` and AHB-Lite bursts over `LAST_DROPPED`, the rebuild of 2.1, 2.0, 1.1 and 1.0 from their trees, and the lane rate: a write-back queue of four words per table lets a lane alone keep one message per cycle on random series, on the banks in turn and one side at a time, at every EXTRACTORS value, where it fell to 0.888 records per cycle before (runs r2 and `lone`). The interface states when records, drops, transfers cut by a fabric reset, `STATUS` and the lanes' ready after the table clearing take effect.

Open, in `signoff/pending`:

- Lane rate on one bank pair: 0.499 records per cycle when every message reads a new word of one bank pair (`lone_bank` of `make rates`, a listed miss). Each such message needs a read and a write-back on the same two single-port tables, the kit's only 2048x39 macro, so the queue takes the first seven at one per cycle and then three in every six cycles. The interface states the limit (Update order).
- Feed clock insertion delay: 324.3 ps at SS against 300 ps. The queues add 3,264 registers and 64 gates in the tables' row and the tree is later as a whole (registers' median 308.0 ps); the ECO sizes the tree for latency only within 20 ps of its aim (run 042).
- Wire-capacitance correlation: 57.5% of 20,650 nets against 90% (67.5% of 17,249 on run 041c, before the queues). The fifth attempt, a spacing rule on long nets built in from placement on, reached 88.0% with a table fitted to another trial but was not adopted (run 040).

Also short of a figure, and listed where its check lives: the six-field quote on four lanes gives 1.989 records per cycle at EXTRACTORS 4 and 5, where the ports lose a cycle whenever two lanes meet on one bank pair (`tests/rates_misses.txt`; 1.8 is met), and utilization at the floorplan is 53.3% against 52%, because 52% would pass the die limit with the queues' cells (`doc/plan.rst`, Floorplan). The review of the write-back queue found no fault in its function and left two findings open (`doc/design_review.rst`, Q-2 and Q-3); the review of 3.0's plan left nine (R3-1 and others).

## Releases

| Release | What it is | `ID` | Built by | Signed off |
|---|---|---|---|---|
| 1.0 | the first layout (run 024) | 0x4F464401 | `make release-1.0` | no: SIGNOFF PASS, 28 checks with the record (run 037b); three project rows open |
| 1.1 | the table error log as an ECO on 1.0's layout (run 027) | 0x4F464401 | `make release-1.1` | no: SIGNOFF PASS, 30 checks (run 036a); three project rows open |
| 2.0 | a new base-layer revision with the log in the RTL, spares, revision field and a slew-limited clock tree (run 032) | 0x4F464420 | `make release-2.0` | no: SIGNOFF PASS, 28 checks (run 032b); three project rows open |
| 2.1 | `LAST_DROPPED` as a metal-only change on 2.0's spares (run 036) | 0x4F464421 | `make release-2.1` | no: SIGNOFF PASS, 29 checks (run 037a, clean checkout of 187a7ba); two project rows open |
| 3.0 | a new base-layer revision with 2.1's function and the tables' write-back queue (runs 041 and 042) | 0x4F464430 | `make` | no: SIGNOFF PASS, 29 checks (run 042d, clean checkout of 2de0fa3); three project rows open |

Each earlier release is built from a tree of sources of its own. `release/NAME/tree.patch` turns this checkout into that release's sources, `release/NAME/files.sha256` checks each of their files, `release/NAME/signoff.csv` is the record that its sign-off compares with, and `release/NAME/final.sha256` holds the hash that its final DEF must match. `make release-2.0` builds 2.0's final DEF in `build/release/2.0/tree` (run 032's hash); `make release-2.1` builds 2.0 first and then 2.1's metal-only change in `build/release/2.1/tree` on it, through a link in that tree's build folder (run 036b's hash); `make release-1.0` and `make release-1.1` build 1.0 and 1.1 from one tree (runs 024 and 027). In run 037 the hashes of 2.0, 2.1 and 1.0 matched on clean checkouts. `make release-signoff` signs off 1.0 and 1.1 in their tree (`doc/flow.rst`, Releases). After a change to a file that the patches cover, `scripts/release_patch.sh` writes them again. The metal-only stages of 1.1 and 2.1 (`mk/eco1.mk`, `flow/eco1.tcl`, `scripts/eco1_patch.py`; `mk/eco2.mk`, `flow/eco2.tcl`, `scripts/eco2_patch.py`) stay in this checkout outside 3.0's build; they run in their releases' trees, as at commits d0597c9 (1.1) and 187a7ba (2.1).


## Testing

The test command, which `.ci/run` calls after preparing a fresh machine, is:

```sh
make ci
```

It runs the project's checks on their bad cases (the floorplan, placement and correlation checks, synthesis's aim check, the set-up's clock check, the router-violation stop and the hand-off chain trace's spare-flop check), 3.0's sign-off groups of the sources and the testbench (lock, design, bench, mutants and coverage), the lane-rate runs of the testbench at EXTRACTORS 4 to 8 (`make rates`, with its listed misses in `tests/rates_misses.txt`), the unit bench of the crossbar and the tables (`make test-queue`), the proof of 3.0's synthesis against its RTL, the flow through global placement on 3.0's RTL with the scan chains stitched and the spare cells placed, the project's checks of constraints, macros and supplies on that layout, the equivalence proof of its netlist, the early sign-off and the floorplan and scan check. For releases 2.1, 2.0, 1.0 and 1.1 it rebuilds their trees of sources and checks every file (with a bad list that must fail), and for 1.1 it runs the ECO configuration's lock, design and bench groups, the start check on a bad DEF and the proof of 1.1's patched synthesis in its tree. The layouts of the releases take longer than CI allows, so CI builds none of them; the faults of the configuration run in `make signoff`. `make test-checks`, `make test-own-checks`, `make test-correlate`, `make test-synth-aim`, `make test-tech-clocks`, `make test-release-tree`, `make test-router-stop`, `make test-trace-spare` and `make test-clock-slew` run the project's checks on bad inputs and expect each to fail. CI passed in 1308 s on commit 7df7b85, from a clean clone with an empty HOME; the later commit changes only this README.

## Building and sign-off

`make` builds release 3.0: synthesis, the layout flow to the final DEF, the GDS and the clock report. `make signoff` builds the GDS and the synthesis, runs the whole sign-off (`signoff run signoff/mazurka_ofd.toml`) and the project's own checks: the clock report with its slew limit and bad case, the correlation figures on sign-off's extraction, the floorplan and scan check, the scan shift simulation, the four-state reset check, the SLVT share and the IR feed points. It fails while any of them does, and `SIGNOFF_RECORD=1` has the sign-off command write its line into `runs/signoff.csv`. `make handoff` writes the views for chip integration and the list of spare cells (`doc/integration.rst`), and `make figures` the pictures of the placed and routed layout. The flow library, the block's own files, the releases and how to run each stage are described in `doc/flow.rst`.

## Documents

- `doc/interface.rst`: ports, registers, formats and behaviour, the specification that the model and the bench are written from.
- `doc/plan.rst`: the plan, with pipeline, units, size, floorplan, spare cells, clocking and the clock slew limit, the RC table, the stage margins, the budgets and the revisions.
- `doc/eco2.rst`: the metal-only change of release 2.1, its RTL, patch, choice of spares, clock, scan, routing and sign-off, which builds in 2.1's tree.
- `doc/design_review.rst`: the review tables of the plan and of releases 1.1, 2.0, 2.1 and 3.0.
- `doc/eco1.rst`: the ECO of release 1.1, its RTL change and layout stage.
- `doc/flow.rst`: the flow library for the next block, how the set-up's figures are checked, and how the earlier releases are rebuilt.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/README.rst`: the table of runs and the records of the runs that decided something.
- `tb/README.rst`: the testbench runs, faults and survivors.

## Tools

The sign-off command `signoff` judges the block, configured by `signoff/mazurka_ofd.toml` with the locked limits in `signoff/mazurka_ofd.limits.toml`; the project needs it installed. The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are given in [tools/README.rst](tools/README.rst). OpenROAD extracts the routed stages, draws the pictures and runs the project's own layout checks, KLayout merges the GDS, and Verilator runs the testbench. The flow needs `FLOW_HOME` and `PDK_ROOT` to point at the installed flow scripts and process kits, and `rsync` and `patch` to rebuild the releases' trees.
