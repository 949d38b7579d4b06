# Mazurka-OFD

Mazurka-OFD is the options quote-feed decoder of the feed-handler ASIC. Four lanes cut packets into messages, extract and scale their fields by each type's layout, update the last bid and ask of 16,384 series in sixteen SEC-DED tables, and send one 128-bit record per message on two record ports, with the layouts, scales, counters, a table window, a first-error log of the tables and the last dropped type of each lane behind an AHB-Lite port.
It is built in ASAP7 as one flat block, `mazurka_ofd`, with 20 SRAM macros, clocked at 1.06 GHz (943 ps) at the slow corner. This checkout's sources are release 2.1, a metal-only change on release 2.0's layout that adds `LAST_DROPPED` from 2.0's spare cells and reads 0x4F464421 in `ID`. Releases 2.0, 1.1 and 1.0 are rebuilt from it byte for byte (see Releases).

<img src="doc/figures/eco2_spares.png" alt="Release 2.1's layout with the spare cells that its change uses marked in red" width="500">

The picture is release 2.1's routed layout with the 250 spare cells that the change uses marked in red, drawn by `make eco2-figure` from the final DEF of run 036b. They lie in 20 of the 32 groups, the western columns where the tapped registers stand, because a group holds two flip-flops and one to three of each gate (`doc/eco2.rst`, run 035).

**Release 2.1 is not signed off.** Its release run (run 036b: `make gds synth` and `make signoff` on a clean checkout of commit dbe7cb1) rebuilt release 2.0's final DEF byte for byte in its tree and the ECO's final DEF as in the working checkout. At this commit the sign-off command was still running there, at two jobs so that it could share the machine: the 26 checks that had ended all passed (design, size, structure, frozen, equivalence with 2.1's synthesis, RTL, LVS, placement, grid, crossings, slack at every corner and mode, electrical, parasitics, corners, IR, power, macros, bench, coverage, routing, exceptions, clocks, constrained, SDC, gate-level runs, mutants with 2.0's four known survivors), and DRC, faults and record had not ended, so there is no verdict. The project's own checks were run beside it (see Status). The project's insertion-delay and wire-capacitance rows stay open as in 2.0 (see Status), so 2.1 is not signed off whatever the command prints.

## Targets and results

Every figure comes from release 2.1's layout and its release run 036b (`make gds synth` and `make signoff` in a clean checkout of commit dbe7cb1, then `make handoff` on the same build from commit 37f2f87), unless another run is named. The final DEF is `48fe299559098fa6...`. Timing is at SS with 5% OCV and the specification's uncertainty. Table and ring timing rests on the kit's typical-only SRAM views and is an estimate.

| Target | Specification | Measured, release 2.1 | Source |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | no verdict: run 036b had not ended at this commit; the 26 checks that ended passed, DRC, faults and record not ended | sign-off run 036b |
| Metal-only change | base layers, pins and outline of 2.0 | frozen check passed (5 of 5) from 2.0's final DEF | sign-off run 036b |
| Feed clock setup at SS | 943 ps, met | met, +14.5 ps (slack check 36 of 36; 2.0 +15.6 ps) | sign-off run 036b |
| Hold at SS, TT and FF | met | met (slack check); worst +0.82 ps at FF in the hand-off's timer, 2.0 +1.5 ps | sign-off and hand-off, run 036b |
| Equivalence | final netlist equal to 2.1's synthesis and RTL | passed, every new flop paired with its RTL register | sign-off run 036b |
| Spare cells | 2.0's only | 250 of 1,088 used (135 logic cells, 21 flops among them, 99 buffers, 2 delay cells, 14 high ties), 838 free, in 20 of 32 groups | ECO stage and hand-off spare list, run 036b |
| Nets rerouted | | 229 nets of 2.0 and 250 new | ECO stage, run 036b |
| Scan chains | full scan | 16 and 1, 17,145 flops (2.0's 17,124 and the 21 new), traced in the final DEF | hand-off chain trace, run 036b |
| Stage-slack correlation | each stage within 30 ps | every stage within 24.6 ps of the flow's and sign-off's extraction (synthesis of 2.0 +24.6, the ECO stage −5.4 against sign-off) | correlation script, run 036b |
| Wire-capacitance correlation | 90% of nets over 20 um within 15% | 62.4% of 17,678 nets on sign-off's extraction, open | correlation script, run 036b |
| Feed clock insertion delay at SS | 300 ps | 367.3 ps (2.0's tree kept), open | clock report, run 036b |
| Feed clock skew at SS | 30 ps | 28.1 ps | clock report, run 036b |
| Clock slew, every clock-network pin | 75 ps at every corner and mode | 66.5 ps at SS, 59.1 ps at TT, 56.6 ps at FF; sinks at TT 42.4 ps against 60 | clock report, run 036b |
| Scan shift, reset, SLVT share, IR feed points | as 2.0 | pass: 17,145 flops shifted, 4 resets, 12.8% SLVT, 54 points a rail | own checks, run 036b |
| Floorplan and spares | as the plan | pass with `--after-change` (250 used, every free spare tied off); the check of dbe7cb1 failed on used spares | floorplan check on run 036b's DEF, commit 6c3968f |

2.0's figures (run 032b) stand in `runs/032-release-2.0.rst`; 2.0 against 2.1 is in `runs/036-release-2.1.rst`.

## Status

Closed for 2.1: the register in the RTL, model and bench (every earlier phase, 2.0's draw and coverage pass; faults 18 to 31), the metal-only layout on spares alone with setup and hold met, the scan chains with the new flops, the revision bit on its spare tie (`ID` 0x4F464421, read on the final netlist), the stage-slack correlation (the synthesis figure restored, run 033), and the rebuild of 2.0, 1.1 and 1.0 byte for byte.

Open, in `signoff/pending`:

- Feed clock insertion delay: 367.3 ps at SS against 300 ps. 2.1 keeps 2.0's tree, which a metal-only change can't rebuild. Why 2.0's tree has about 540 more buffers than 1.0's, and what the next base-layer revision should do, is in run 034.
- Wire-capacitance correlation: 62.4% against 90%, as in 2.0 (four attempts, runs 013 to 031).

Noted and not changed: the spare mix of the plan was sized by 1.1's change, and its kinds forced this change to spread over 20 groups (run 035). The hold slack of some scan links of 2.0 fell by about a picosecond (run 036).

## Releases

| Release | What it is | `ID` | Built by | Signed off |
|---|---|---|---|---|
| 1.0 | the first layout (run 024) | 0x4F464401 | `make release-1.0` | no: every sign-off check passed but the record check, for the tree lacked its record file (run 036a); three project rows open |
| 1.1 | the table error log as an ECO on 1.0's layout (run 027) | 0x4F464401 | `make release-1.1` | no: SIGNOFF PASS, 30 checks passed (run 036a), three project rows open |
| 2.0 | a new base-layer revision with the log in the RTL, spares, revision field and a slew-limited clock tree (run 032) | 0x4F464420 | `make release-2.0` | no: SIGNOFF PASS, 28 checks passed (run 032b), three project rows open |
| 2.1 | `LAST_DROPPED` as a metal-only change on 2.0's spares | 0x4F464421 | `make` | no: run 036b, two project rows open |

Release 2.0 is built from a tree of sources of its own: `release/2.0/tree.patch` turns this checkout into 2.0's sources, `release/2.0/files.sha256` checks each of their files, and `make release-2.0` builds 2.0's final DEF in `build/release/2.0/tree` and checks it against run 032's hash (it matched in run 036). Releases 1.0 and 1.1 are built the same way from one tree of their own (`release/1.1`), and `make release-1.0` and `make release-1.1` check their final DEFs against run 024's and run 027's hashes (both matched in run 036, on a clean checkout of commit 5f86dcf). `make release-signoff` signs off 1.0 and 1.1 in their tree (`doc/flow.rst`, Releases).

Release 2.1 keeps every cell of 2.0 where it stands, with its master and orientation, fill included; only the wires and vias of M1 to M7 change, and sign-off's frozen check judges that from 2.0's final DEF. What it adds:

- `LAST_DROPPED` at 0x0E0: each lane's last type dropped by a disabled type and a bit per lane for "dropped since the clear", cleared with the counters (the clear wins) and by a feed reset (`doc/interface.rst`, Last dropped type). The word reaches the bridge's reply register a cycle after the read mux, through a select register of its own, so that 2.0's read data path is left alone (`doc/eco2.rst`).
- The change in `rtl/`, the model and the bench, with phases for every type on every lane, drops on all lanes at once, the clear race, enabled and malformed messages, each reset in mid-traffic and the first read after it (`tb/README.rst`). Its mutants are faults 19 to 30 of the sign-off configuration, and fault 31 damages the ECO in the final DEF.
- The ECO stage (`flow/eco2.tcl`, `scripts/eco2_patch.py`): 135 cells of logic, 21 flip-flops among them, and 99 buffers and 2 delay cells, all chosen by query from 2.0's free spares, each function made from whichever kind of a group serves it. Each new flip-flop is clocked from the ungated leaf of its nearest register and joins the feed chain of its nearest chain flip-flop. Metal revision bit 0 moves to its spare tie. The stage stops on any router violation.
- A review of the change with fourteen findings (`doc/design_review.rst`, Review of release 2.1).

## Testing

The test command, which `.ci/run` calls after preparing a fresh machine, is:

```sh
make ci
```

It runs the project's checks on their bad cases (the floorplan, placement and correlation checks, the router-violation stop and the hand-off chain trace's spare-flop check), 2.1's sign-off groups of the sources and the testbench (lock, design, bench, mutants and coverage), the proof of 2.1's synthesis against its RTL, the flow through global placement on 2.1's RTL with the scan chains stitched and the spare cells placed, the project's checks of constraints, macros and supplies on that layout, the equivalence proof of its netlist, the early sign-off and the floorplan and scan check. For releases 2.0, 1.0 and 1.1 it rebuilds their trees of sources and checks every file (with a bad list that must fail), and for 1.1 it runs the ECO configuration's lock, design and bench groups, the start check on a bad DEF and the proof of 1.1's patched synthesis in its tree. The ECO of 2.1 itself needs 2.0's routed layout, which takes longer than CI allows, so CI does not run it; the faults of the configuration run in `make signoff`. `make test-checks`, `make test-own-checks`, `make test-correlate`, `make test-release-tree`, `make test-router-stop`, `make test-trace-spare` and `make test-clock-slew` run the project's checks on bad inputs and expect each to fail. CI passed in 1132 s on commit 80674f5, from a clean clone with an empty HOME.

## Building and sign-off

`make` builds release 2.1: 2.0's final layout in its tree (`make release-2.0`), the ECO on it (`make eco2`), the GDS and the clock report. `make signoff` builds the GDS, runs the whole sign-off (`signoff run signoff/mazurka_ofd.toml`) and the project's own checks: the clock report with its slew limit and bad case, the correlation figures on sign-off's extraction, the floorplan and scan check, the scan shift simulation on the ECO's chain list, the four-state reset check, the SLVT share and the IR feed points. It fails while any of them does, and `SIGNOFF_RECORD=1` has the sign-off command write its line into `runs/signoff.csv`. `make handoff` writes the views for chip integration, the list of spare cells used and free among them (`doc/integration.rst`), and `make eco2-figure` the picture above. The flow library, the block's own files, the releases and how to run each stage are described in `doc/flow.rst`.

## Documents

- `doc/interface.rst`: ports, registers, formats and behaviour, the specification that the model and the bench are written from.
- `doc/plan.rst`: the plan, with pipeline, units, size, floorplan, spare cells, clocking and the clock slew limit, the RC table, the stage margins, the budgets and the revisions.
- `doc/eco2.rst`: the metal-only change of release 2.1, its RTL, patch, choice of spares, clock, scan, routing and sign-off.
- `doc/design_review.rst`: the review tables of the plan and of releases 1.1, 2.0 and 2.1.
- `doc/eco1.rst`: the ECO of release 1.1, its RTL change and layout stage.
- `doc/flow.rst`: the flow library for the next block, and how releases 1.0, 1.1 and 2.0 are rebuilt.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `runs/README.rst`: the table of runs and the records of the runs that decided something.
- `tb/README.rst`: the testbench runs, faults and survivors.

## Tools

The sign-off command `signoff` judges the block, configured by `signoff/mazurka_ofd.toml` with the locked limits in `signoff/mazurka_ofd.limits.toml`; the project needs it installed. The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are given in [tools/README.rst](tools/README.rst). OpenROAD extracts the routed stages, draws the pictures and runs the project's own layout checks, KLayout merges the GDS, and Verilator runs the testbench. The flow needs `FLOW_HOME` and `PDK_ROOT` to point at the installed flow scripts and process kits, and `rsync` and `patch` to rebuild the releases' trees.
