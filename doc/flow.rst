Layout flow
===========

The layout flow takes a block from RTL to a filled, routed DEF in ASAP7. It
is a small library in ``flow/`` that a block drives with four Tcl files of its
own and its design description. The library holds the stage scripts, the
technology set-up (``flow/techsetup.py``), the stage reports
(``flow/reports.tcl``), the power grid, the hand-off and picture scripts and
the make rules (``flow/flow.mk``). It names no instance, port or macro of any
block. Everything that names the synthesis and layout tools stays in
``tools/``, and the stage scripts use OpenROAD's commands only.

The library was brought up on Mazurka-OFD, so the reasons given in its
comments cite that block's runs. Mazurka-OFD's own files are in ``block/``.

Stages
------

Each stage reads the database of the stage before it and writes its own
into ``$(BUILD_DIR)/pnr``. Every stage reads the technology set-up, and the
stages that time or repair read the functional SDC too.

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Script
     - Writes
     - Block files read
   * - technology set-up
     - ``tech``, on every run
     - ``flow/techsetup.py``
     - ``tech/tech.tcl``, ``tech/synth_settings.tcl``
     - ``design.json``
   * - synthesis
     - ``synth``
     - ``tools/synth.tcl``
     - ``synth/TOP.v``
     - ``design.json``
   * - floorplan, taps, power grid
     - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/pdn.tcl``
     - ``1_floorplan.odb``
     - ``setup.tcl``, ``floorplan.tcl``
   * - scan swap
     - (with ``gplace``)
     - ``flow/scan_swap.tcl``
     - ``2_scan_swap.odb``
     - ``setup.tcl``
   * - global placement
     - (with ``gplace``)
     - ``flow/global_place.tcl``
     - ``3_global_place.odb``
     - ``setup.tcl``
   * - scan stitch
     - ``gplace``
     - ``flow/scan_stitch.tcl``
     - ``4_scan_stitch.odb``, ``4_scan_stitch.chains.txt``
     - ``setup.tcl``
   * - repair and detailed placement
     - ``place``
     - ``flow/detail_place.tcl``
     - ``5_detail_place.odb``
     - ``setup.tcl``
   * - clock tree, repair, legalization
     - ``cts``
     - ``flow/cts.tcl``
     - ``6_cts.odb``
     - ``setup.tcl``, ``clock.tcl``
   * - global routing and repair
     - ``grt``
     - ``flow/global_route.tcl``
     - ``7_grt.odb``
     - ``setup.tcl``
   * - detailed routing, extraction
     - ``route``
     - ``flow/detail_route.tcl``
     - ``8_route.odb``, ``8_route.spef``
     -
   * - ECO on the extracted layout
     - ``eco``
     - ``flow/eco.tcl``
     - ``9_eco.odb``, ``9_eco.spef``
     - ``setup.tcl``, ``eco.tcl``
   * - fill, final views
     - ``final``
     - ``flow/fill.tcl``
     - ``10_final.odb``, ``final/TOP.def``, ``final/TOP.v``
     -

A stage reruns only when the hash of its inputs changes. Its stamp
(``1_floorplan.sha`` and so on) covers the database before it, the set-up,
the SDC, its scripts, the layout tool's options where it repairs, and the
block files in the last column. An edit to ``block/clock.tcl`` therefore
reruns the clock tree and the stages after it, and leaves placement alone.

Stages that place, repair or time write ``STAGE.summary.txt`` with the worst
setup and hold slack, the cell classes and the utilization, and reports of
the worst setup and hold paths, the paths into the macros that the block
names in ``request_masters``, and the slew, capacitance and fanout
violators.

The block's Makefile adds what rests on its own scripts: ``gds`` (the merge
of the final DEF with the kit's cell layouts), ``clocks`` (the clock report,
also run by ``cts``), ``handoff``, ``ci`` and ``signoff``. ``figures`` draws
the placed and routed layout into ``doc/figures/``.

What a block provides
---------------------

A block provides a folder with exactly four files, ``setup.tcl``,
``floorplan.tcl``, ``clock.tcl`` and ``eco.tcl``, named to make by
``BLOCK_DIR`` (``block`` unless set). Make stops with the file's name if one
of them is missing. It also provides its design description and its
constraints. The description is ``$(BLOCK_DIR)/design.json``, or
``design.json`` at the repository root where the folder has none, as for
Mazurka-OFD. Paths in it are taken from the repository root.

The library reads these fields of the description:

.. list-table::
   :header-rows: 1

   * - Field
     - Use
     - Mazurka-OFD
   * - ``top``
     - top module, and the name of every view
     - ``mazurka_ofd``
   * - ``files``
     - RTL for synthesis
     - 18 files in ``rtl/``
   * - ``clocks``
     - the shortest ``period_ns`` sets the stage margins
     - 0.943 ns (``feed_clk``)
   * - ``macros``
     - macro masters, whose LEF and Liberty come from the platform
     - ``fakeram7_2048x39``, ``fakeregfile_128x64``
   * - ``flow.sdc``
     - the first entry is the functional SDC, which the timing stages read
     - ``constraints/func.sdc``

The functional SDC must hold the scan enable at 0 with ``set_case_analysis``.
The repair steps lift it while they run, so that the enable's tree and the
shift paths are repaired too, and set it again.

``setup.tcl`` is sourced by every stage that needs the block's names. It must
set the variables below, and it may set more for the block's own files.

.. list-table::
   :header-rows: 1

   * - Variable
     - Use
     - Mazurka-OFD
   * - ``scan_enable_port``
     - port that becomes SE of every scan flop
     - ``scan_en``
   * - ``scan_in_port``, ``scan_out_port``
     - bus ports of the chains, one bit per chain
     - ``scan_in``, ``scan_out``
   * - ``scan_chains``
     - clock port and chain count, in chain order
     - ``{feed_clk 16 fabric_clk 1}``
   * - ``placement_density``
     - target density of global placement
     - 0.6
   * - ``request_masters``
     - macros whose input paths the stage reports list
     - ``fakeram7_2048x39``

``floorplan.tcl`` is sourced once the netlist is linked. It derives the
outline and calls ``start_floorplan core_width rows margin``, which makes the
core and die, the tracks, the set-up's layers and RC, and reads the SDC. It
then places every pin and every macro (as FIRM) and sets ``halo``, the
keep-out in um around each macro that the tap command cuts the rows by. The
library then adds the taps, a tap in every narrow row that has none, and the
power grid, with M5 straps over each macro of the description that join its
M4 supply pins to the M6 straps. Mazurka-OFD's floorplan check
(``make check-floorplan``) also reads ``utilization``, ``aspect`` and
``halo`` from this file.

``clock.tcl`` is sourced on the detailed placement with the constraints read
and ideal clocks. It must build the trees (``clock_tree_synthesis``), and it
may take macro clock pins off before and hang them on the tree after, as
Mazurka-OFD does. The library then reads the SDC again with the built tree,
propagates the clocks and repairs.

``eco.tcl`` is sourced on the routed database with its extracted parasitics,
before the ECO decides whether anything fails. It must set ``slew_margin``
(percent under each limit) and ``hold_margin`` (ps). The ECO repairs and
reroutes only when a figure misses these margins, so a change that the block
makes here must be routed by the block itself.

Technology set-up
-----------------

``flow/techsetup.py`` runs on every make call and writes
``$(BUILD_DIR)/tech/tech.tcl`` for the layout and ``synth_settings.tcl`` for
synthesis. It stops with a message if the kit lacks a file or cell that it
expects.

It derives these from the installed kit (``$FLOW_HOME/platforms/asap7``) and
the design description on every run:

- the Liberty files of the slow, fast and typical corners for LVT, RVT and
  SLVT, from the platform's ``config.mk``, and the LEF and Liberty of the
  macros in ``design.json``;
- the cell list at SS, the site and row height, the tap cell and the fillers;
- the clock gates (``ICGx*`` LVT) and the hold buffers (``HB*`` LVT);
- the platform's own cell bars (``DONT_USE_CELLS``);
- the layer and via RC and the mean signal wire RC from the platform's
  ``setRC.tcl``, and the resistance of M8 and M9 from its extraction rules;
- the stage setup margins in ps, from the shortest clock period.

It only removes or tightens the following:

- it bars the negative-edge flops, the latches, ``DFFHQx4`` (no scan twin),
  ``DFFASRHQN*`` and every RVT or SLVT flop, scan flop and clock gate, on top
  of the platform's bars, so registers and gates stay LVT;
- it keeps the HB delay cells barred until hold repair, which frees them
  alone;
- it caps the SLVT cells at 28% of the instances, swapping the ones with most
  slack back to LVT after each repair;
- it routes signals on M2 to M7 and clocks on M4 to M7, keeps M1 for pin
  access and M8 and M9 for power;
- it estimates clock wires with M5's RC, where the trees run, instead of the
  platform's clock mean.

The clock buffers (``BUFx12`` and ``BUFx8``, LVT), the tie cells and the tap
distance (25 um) are fixed in the script, and the clock buffers are checked
against the kit's cells.

RC table
--------

These are the values that the set-up writes today, with resistance in
kohm/um (kohm per cut for vias) and capacitance in fF/um. The platform's ``setRC.tcl`` states that its values
come from its own correlation on aes, cva6, ibex and riscv32i. We compared
them with the extracted layout of run 010 (``make correlate``), where 52.2%
of the 15,106 nets over 20 um came within 15% of the extracted capacitance,
against a target of 90%. The last column gives the median of
estimate over extracted for the nets whose top layer it is.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance
     - Capacitance
     - Source
     - Run 010, median
   * - M1
     - 0.0704175
     - 1e-10
     - ``setRC.tcl`` (the platform's fix for a negative fit)
     -
   * - M2
     - 0.0462311
     - 0.184542
     - ``setRC.tcl``
     - 1.770 (4 nets)
   * - M3
     - 0.0363251
     - 0.153955
     - ``setRC.tcl``
     - 1.284
   * - M4
     - 0.0203083
     - 0.189434
     - ``setRC.tcl``
     - 1.001
   * - M5
     - 0.0193005
     - 0.171593
     - ``setRC.tcl``
     - 0.970
   * - M6
     - 0.0118619
     - 0.176146
     - ``setRC.tcl``
     - 0.967
   * - M7
     - 0.0125311
     - 0.147030
     - ``setRC.tcl``
     - 0.976
   * - M8
     - 0.00844656
     -
     - ``rcx_patterns.rules``, power only
     -
   * - M9
     - 0.00889465
     -
     - ``rcx_patterns.rules``, power only
     -
   * - V1 to V3
     - 0.0172
     -
     - ``setRC.tcl``
     -
   * - V4, V5
     - 0.0118
     -
     - ``setRC.tcl``
     -
   * - V6, V7
     - 0.0082
     -
     - ``setRC.tcl``
     -
   * - V8
     - 0.0063
     -
     - ``setRC.tcl``
     -
   * - signal wire, mean
     - 0.0323151
     - 0.173323
     - ``setRC.tcl``
     - 0.976 (all nets)
   * - clock wire
     - as M5
     - as M5
     - the set-up
     -

Stage margins
-------------

The setup margins are shares of the shortest clock period (943 ps for
Mazurka-OFD), set in ``STAGE_MARGIN_PCT`` of ``flow/techsetup.py`` since the
first set-up, ahead of run 001. Each is the slack that we expect the later
stages to take away. The hold and slew
margins are set in the stage scripts and, for the ECO, in the block's
``eco.tcl``. Hold margins add to the SDC's hold uncertainty (8 ps for
Mazurka-OFD), and hold repair mends only the ends that miss. The last column compares each
stage's slack, less its margin, with the flow's extracted slack on run 010
(+40.4 ps), as ``make correlate`` gives it. The correlation target is 30 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Slew
     - Hold and slew since
     - Run 010, less margin, against extracted
   * - synthesis
     - 8%, 75 ps
     -
     -
     -
     - not compared (synthesis reports ideal clocks)
   * - detailed placement
     - 5%, 47 ps
     -
     -
     -
     - 80.5 - 47 = 33.5 ps, -6.9 ps
   * - clock tree
     - 3%, 28 ps
     - 0 ps
     -
     - run 005
     - 8.4 - 28 = -19.6 ps, -60.0 ps
   * - global routing
     - 2%, 19 ps
     - 0 ps
     - 15%
     - run 005 (hold), run 008 (slew)
     - 26.3 - 19 = 7.3 ps, -33.1 ps
   * - ECO (``drt``)
     - 1%, 9 ps
     - 5 ps
     - 15%
     - run 008 (slew), run 010 (hold)
     - 40.4 - 9 = 31.4 ps, -9.0 ps

The clock tree and global routing stages miss the correlation target on run
010, so their setup margins are open (``signoff/pending``). The ECO's hold
margin went from 2 ps in run 008 to 5 ps in run 010, after the sign-off of run
008 found three ring inputs 0.35 ps short of hold (``runs/009-signoff-margins.rst``).

Running the flow
----------------

Every target is run from the repository root. The outputs go under
``BUILD_DIR`` (``build`` unless set): ``tech/``, ``synth/``, ``pnr/`` and
``final/``. Everyone builds under ``build``, so each of us works in a folder
of our own below it, for example::

    make final BUILD_DIR=build/mine THREADS=8

``THREADS`` is the thread count of every tool (8 unless set). Layouts of
record are made at 8 threads, and at 8 the same inputs gave the same final
DEF byte for byte in runs 010 and 012. Layouts at other counts have not been
compared.

A target builds every stage before it whose inputs changed, so ``make cts``
on a fresh folder runs synthesis through the clock tree. A folder can start
from another's synthesis by copying its ``synth/`` folder, if the stamp
``synth/inputs.sha`` equals the one that the new folder would compute (make
then skips synthesis). To redo one stage on the database that is there,
remove its stamp (``rm build/mine/pnr/6_cts.sha``) and make its target, and
the stages after it follow. To run a stage without checking the ones before
it, name the database that it reads with ``-o``::

    make route BUILD_DIR=build/mine -o build/mine/pnr/7_grt.odb

Note that ``make -n`` still runs every recipe line that calls make itself.
The ``signoff`` recipe runs the sign-off command in such a line, so
``make -n signoff`` starts a whole sign-off run.

A new block
-----------

A new block adds its folder with the four files, its ``design.json`` and its
SDC, and runs ``make final BLOCK_DIR=its-folder``. Nothing in ``flow/`` or
``tools/`` changes. A block in a repository of its own copies both folders
and writes a Makefile like this one, which includes ``tools/tools.mk`` and
``flow/flow.mk`` and adds its own ``gds`` and ``clocks`` rules, because
``scripts/merge_gds.py`` and ``scripts/clock_report.tcl`` name Mazurka-OFD's
top, macros and clocks.

The library assumes what Mazurka-OFD has: the ASAP7 platform, macros with
their supply on M4, a flop per register that the scan swap can replace
(``DFFHQNx1`` to ``x3`` become ``SDFHx1`` to ``x3``) and scan chains on bus
ports. A block that differs in any of these needs a change
to the library, which then reruns Mazurka-OFD to show that its DEF is
unchanged, as run 012 did.
