Mazurka-OFD integration notes
=============================

Mazurka-OFD is hardened in ASAP7 as one flat block, ``mazurka_ofd``, with a
die of 447.228 by 299.160 um from release 3.0 on (446.796 by 299.160 um in
releases 1.0 to 2.1). It contains the sixteen SEC-DED tables
(``fakeram7_2048x39``) and the four lane rings (``fakeregfile_128x64``).
The chip top places it as one hard macro from the views below. Its ports
and registers are specified in the *Mazurka-OFD interface* document.

Views
-----

Release 3.0 is a new base-layer revision with 2.1's function, reading
0x4F464430 in ``ID``, and a write-back queue in each table, which changes
only when updates are granted (interface, Update order). Its footprint
changes: the outline is derived from 3.0's own netlist and capped at the
specification's die area, so the die is 0.432 um wider than 2.x's (447.228
by 299.160 um), the south pins are spread again over the wider edge, and the
cells, spares and clock tree are new. The west pins stand where they stood
in 2.x, around the feed clock pin at 66.780 um with a pitch of 0.672 um. The
pin sides, order and layers are 2.0's. A top that holds 2.x must take 3.0's
abstract and place it again. 3.0's views come from ``make handoff`` on the
layout of its release run (run 042d), which was not run at this commit. The
figures below are 2.0's and 2.1's.

Release 2.1 is a metal-only change on release 2.0's layout that adds
``LAST_DROPPED`` and reads 0x4F464421 in ``ID`` (``doc/eco2.rst``). Its
die, ports, pins, cells and base layers are 2.0's; only the wires and vias
of M1 to M7 differ, so a top that holds 2.0 takes 2.1's views in its place.
The hand-off's spare list marks the spares that 2.1 uses, and its chain
list has the 21 new flip-flops on the feed chains. The views below were
measured on 2.0 and are written again for 2.1 by ``make handoff``.

Release 2.0 is a new base-layer revision with the table error log of 1.1
in its RTL, a revision field in ``ID`` (0x4F464420), spare cells and a
clock tree held to a slew limit (``doc/plan.rst``, Spare cells, Clock slew
and Revisions). It keeps 1.0's die, ports, pin sides, pin order and layers.
The west pins stand 3.88 um higher than in 1.0 and 1.1, because the clock
pin's height is now derived from the floorplan (66.780 um against 62.9 um)
and the other west pins keep their pitch around it. The south pins are
where they were. The views below are 2.0's. Releases 1.0 and 1.1 are rebuilt
from this checkout by ``make release-1.1`` (``doc/flow.rst``, Releases), and
their own views come from the make of their tree
(``make -C build/release/1.1/tree handoff`` for 1.0, ``eco1-handoff`` for
1.1), as each release was handed off.

``make handoff`` writes the views into ``build/handoff/``. It builds the
final layout first if any stage of the flow is out of date. The corners are
the kit's: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and
0 C.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
     - Mode
   * - ``mazurka_ofd.gds``
     - the final layout, a copy of ``build/final/mazurka_ofd.gds``
     -
     -
   * - ``mazurka_ofd.lef``
     - abstract of the final layout, with the pins and a blockage of every
       layer from M1 to M9 over the whole outline except on the pins (see
       Abstract)
     -
     -
   * - ``mazurka_ofd.v``
     - the final scan-inserted netlist, without fillers and taps
     -
     - ``func`` and ``shift``
   * - ``mazurka_ofd_SS.lib``
     - timing view, an estimate (see below)
     - SS
     - ``func``
   * - ``mazurka_ofd_TT.lib``
     - timing view on the SS parasitics, an estimate
     - TT
     - ``func``
   * - ``mazurka_ofd_FF.lib``
     - timing view, an estimate
     - FF
     - ``func``
   * - ``mazurka_ofd_SS.spef``
     - extracted parasitics of the final layout, as sign-off extracts it
     - SS and TT
     - every mode
   * - ``mazurka_ofd_FF.spef``
     - the same parasitics (the kit has one extraction model)
     - FF
     - every mode
   * - ``mazurka_ofd_func_SS.sdc``, ``mazurka_ofd_func_TT.sdc``,
       ``mazurka_ofd_func_FF.sdc``
     - functional constraints that read without the sign-off command, one
       file for each corner (see Constraints)
     - SS, TT, FF
     - ``func``
   * - ``mazurka_ofd_shift_SS.sdc``, ``mazurka_ofd_shift_TT.sdc``,
       ``mazurka_ofd_shift_FF.sdc``
     - the same for scan shift
     - SS, TT, FF
     - ``shift``
   * - ``mazurka_ofd_scan_chains.txt``
     - the scan chains, traced in the final DEF (see Scan)
     -
     - ``shift``
   * - ``mazurka_ofd_spares.txt``
     - the spare cells and the metal revision's tie cells with their
       spares, as the final DEF places them (see Spare cells)
     -
     -

The tables and rings have no layout in the kit, so the GDS holds them as
empty cells, and DRC and LVS treat them as black boxes by their LEF. The
kit models them at the typical corner only (0.7 V, 25 C), and the block's
constraints derate their cell delays by 10%. Every timing view therefore
rests on typical-only SRAM models and is an estimate, the SS and FF views
included.

``make handoff`` also checks the abstract, the chain list and the
constraints, and stops on any fault. ``scripts/check_lef.py`` holds the
abstract to the final DEF. Every port must be a LEF pin with the same
direction, layer, die edge and shapes, the macro must be the size of the
die, and VDD and VSS must be M9 pins as in the layout. On every layer from
M1 to M9 the blockages and the pins together must cover the whole die, and
no blockage may overlap any part of a pin, signal or supply, on the pin's
own layer. ``scripts/trace_scan_chains.py`` holds the chain list to the
chain report of the scan stitch. Each stand-alone SDC file is read on the
netlist with its corner's libraries in a plain openroad session, with
``SIGNOFF_HOME`` unset and no sign-off command on the ``PATH``, and any
warning or error while it is read fails the check (a port name that
matches nothing, for example). On the layout of run 020 all of them pass.

Each timing view is written in a run of its own, with only that corner
loaded. With several corners loaded, every view would get the slow corner's
clock-to-output, which would hide hold misses at the top. The views are
written from a copy of ``func.sdc`` without its ``set_driving_cell`` line,
because the model would otherwise count the driver of the clock port into
every arc (about 25 ps). The top gives its own drivers. Without drivers
the ports switch with ideal edges, so the view runs report no timing
figures. The figures come from separate runs with the drivers (see Timing
figures). The views carry the block's clock insertion delay as clock tree
path arcs, so the top's tree can be balanced against them. Path exceptions
given with ``-to`` are not carried into the model. In this block those are
only the crossing bounds of the AHB-Lite bridge, which lie between
registers inside the block.

The kit's extraction rules hold a single model, so the SS and FF parasitics
are the same, and the TT view is written from the SS file.

Abstract
~~~~~~~~

The layout tool writes the abstract with a blockage over the whole die on
every layer that the block uses, its own pins included. A pin under a
blockage of its own layer cannot be reached, so ``scripts/cut_lef_pins.py``
then cuts each layer's blockage away from every pin shape on that layer,
exactly to the shape, and leaves the rest of the die blocked. The signal
pins on M4 and M5 are then open from their die edge, and the VDD and VSS
straps on M9 over their whole length, on M9 itself and through V9 from the
pad layer. M8 stays blocked over the whole die, because the block's own M8
mesh lies under the straps and a strap is reached on M9. On the layout of
run 020 the blockages are cut around 125 pins on M4, 564 on M5 and 82
straps on M9.

Constraints
~~~~~~~~~~~

The block's own SDC files, ``constraints/func.sdc`` and
``constraints/shift.sdc``, count every port budget from the clock pin of
the register whose arrival is nearest the mean over the block's registers
(see Port budgets). They find that register on the layout with the
sign-off command's helper, which the chip top does not have. The hand-off
SDC files name it instead. ``scripts/handoff_sdc.py`` writes them from the
block's files. It drops the lines that find and source the helper, and
names the register found at that corner with the standard
``-reference_pin`` option, for example::

   set feed_reference [get_pins {u_merger.g_lane[2].g_slot[6].stored_payload[20]$_DFF_P_/CLK}]
   set_input_delay -clock feed_clk -reference_pin $feed_reference -max 380 $lane_inputs
   set_input_delay -clock feed_clk -reference_pin $feed_reference -min 0 $lane_inputs

Everything else is the block's file line for line. A comment names the
corner, the final DEF by the first 12 characters of its sha256 and the
reference register's early and late clock arrival there, and a line at the
top names the generator. The register is found in the timing runs of each
corner and mode (see Timing figures), as sign-off finds it: with the clocks
propagated and the drivers, loads and derates of the SDC set, each
rising-edge register's arrival is taken midway between early and late, and
the register nearest the mean of them is taken, the macros and clock gates
left out. It differs by corner, so each corner and mode has a file of its
own. On the layout of run 020 (DEF sha256 ``e85f5ffb571b``) the reference
register's arrivals are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - SS (early, late)
     - TT (early, late)
     - FF (early, late)
   * - ``feed_clk``
     - ``func``
     - 260.61, 306.45 ps
     - 204.81, 238.72 ps
     - 174.38, 202.91 ps
   * - ``fabric_clk``
     - ``func``
     - 84.98, 97.35 ps
     - 63.98, 73.11 ps
     - 52.45, 59.81 ps

Because a budget counts from a register's own clock pin, the timer takes
that register's late arrival on setup paths and its early arrival on hold
paths, and gives back the pessimism of the clock path that the reference
register shares with the launching or capturing one. A budget written as a
fixed number could do neither, and read port paths up to 28 ps (the early
to late spread at FF) off sign-off. Timed in openroad on the layout of run
020 with the stand-alone functional files, with neither the sign-off
command nor its helper reachable, the block reads exactly sign-off run
021's worst setup and hold at each corner (SS 31.10 and 13.39 ps, TT
188.11 and 6.88 ps, FF 261.03 and 1.37 ps). The shift files were read
cleanly but not timed in openroad, for the reason given under Timing
figures.

A chip top that times the block by its Liberty views does not need these
files, because the views' arcs already hold the block's clock latency.

Clocks
------

The two clocks are asynchronous in both modes. Each enters the block on
the west edge and has its own tree inside.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Uncertainty (setup, hold)
     - Drives
   * - ``feed_clk``
     - 943 ps
     - 10 ns
     - 28 ps, 8 ps
     - everything but the AHB-Lite slave and the fabric side of the bridge
   * - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - 28 ps, 8 ps
     - AHB-Lite slave and the fabric side of the bridge

Resets
------

``feed_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the
port. Each is synchronized by two stages inside the block and used as a
synchronous reset, so both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``feed_rst_n``
     - 16 ``feed_clk`` cycles and 4 ``fabric_clk`` cycles
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles and 8 ``feed_clk`` cycles

The AHB-Lite master must present its first address phase no earlier than
the fourth rising edge of ``fabric_clk`` after ``fabric_rst_n`` rises. The
count includes one edge for a synchronizer stage that resolves late. A
master that leaves reset together with the block and starts at once would
reach a slave still in reset. After a feed reset, a transfer is served once
its address phase falls at least 4 ``fabric_clk`` cycles after the third
``feed_clk`` edge that follows the rise of ``feed_rst_n``. An earlier one
may end with ERROR.

The tables are cleared after every feed reset, and the lanes stay not
ready until then. The interface gives the edge at which ``lane{i}_ready``
rises. The packet engine can present a beat in the first cycle in which
``lane{i}_ready`` is 1.

Record order
------------

Record port p carries the records of lanes 2p and 2p+1. Each lane's records
leave in its message order. Records of different lanes have no mutual
order, also when they carry one series, and nothing in a record shows which
of two is newer. All messages of one series must therefore arrive on one
lane, so that the lane's last record carries the newest value, or software
must read the table window for the newest value. The interface document
gives the rule and an example under Records, in Order between lanes.

Port budgets
------------

Each budget is the external delay that the block allows at its port in
functional mode. It counts from the mean arrival of the clock at the
block's own registers, not from the edge at the clock port. For example, a
lane input may change up to 380 ps after ``feed_clk`` reaches the block's
registers. The minimum delay is 0 on every port. In shift mode every port
has half of the 10 ns period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``lane{i}_valid``, ``_start``, ``_end``, ``_byte_valid``, ``_data``
     - ``feed_clk``
     - 380 ps
     -
   * - ``lane{i}_ready``
     - ``feed_clk``
     -
     - 420 ps
   * - ``rec{p}_ready``
     - ``feed_clk``
     - 380 ps
     -
   * - ``rec{p}_valid``, ``rec{p}_data``
     - ``feed_clk``
     -
     - 420 ps
   * - AHB-Lite (``ahb_*``)
     - ``fabric_clk``
     - 1.25 ns
     - 1.25 ns
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``feed_clk``
     - 50% of the period
     - 50% of the period
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``fabric_clk``
     - 50% of the period
     - 50% of the period

The block is judged with every input driven by a ``BUFx4_ASAP7_75t_L`` and
a load of 5 fF on every output. The timing views take the top's real
drivers and loads, but a weaker driver or a heavier load is outside what
the block's own checks cover.

``feed_rst_n`` and ``fabric_rst_n`` reach only the first stage of their
synchronizers. Their wire inside the block is bounded to 943 ps, and they
have no hold check.

Spare cells
-----------

The block holds 1,088 spare cells in 32 groups over the logic band, for
metal-only changes (``doc/plan.rst``, Spare cells). Every input is tied low
and every output is open, the spare flops take no clock and join no chain,
and the spare gates and ties are marked don't-touch. The netlist carries
them, and an equivalence check of the netlist against the RTL sees them as
logic without loads. ``mazurka_ofd_spares.txt`` lists each with its master
and place. The four tie cells of ``ID`` bits 3:0 stand beside group 19, each
with a spare tie cell of the other level, so a metal revision moves a bit's
net from one to the other and raises the metal revision (2.1 reads
0x4F464421).

Pins
----

Every pin is on the south or the west edge. The north edge is taken by the
row of tables, and the east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - south
     - M5
     - 564
     - from west to east: lane 0, lane 1, lane 2, lane 3, record port 0,
       record port 1, spread evenly over the core width
   * - west
     - M4
     - 125
     - from south to north: AHB-Lite, clocks, resets, scan, in the band
       below the table row

Each interface is in bus order, with the handshake first, then framing,
then data from bit 0 up. A lane is ``valid``, ``ready``, ``start``,
``end``, ``byte_valid[0]`` to ``[7]`` and ``data[0]`` to ``[63]``, and a
record port is ``valid``, ``ready`` and ``data[0]`` to ``[127]``. The west
edge holds, from the south:

#. ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
   ``ahb_hready``, ``ahb_haddr[11:0]``, ``ahb_hwdata[31:0]``
#. ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
#. ``fabric_clk``, ``feed_clk``, ``fabric_rst_n``, ``feed_rst_n``
#. ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``

Each bus is placed from bit 0 up.

Power
-----

The block has one supply, VDD and VSS. Its grid has M1 and M2 rails, M5
and M6 straps, an M7 landing and a mesh of M8 and M9 that carries power
only. Signals inside the block use M2 to M7. The supply pins are the M9
straps, which run north to south, 1.6 um wide, with one VDD and one VSS
strap in every 10.8 um (41 of each). The abstract blocks every layer over
the block except on the pins, so the top routes no signal across it and
reaches the straps on M9 or through V9 from above (see Abstract).

The chip feeds each rail at points on its M9 straps, as from the chip's
bumps. Sign-off run 021 fed each rail at 54 points, in 9 columns and 6 rows
about 50 um apart. Each point sits on the strap nearest its place on the
50 um grid, so the columns are 43.2 um to 54 um apart. VDD starts at x
7.36 um, y 12.08 um. The VSS grid is shifted by 25 um in x and y before its
points move to the nearest VSS strap, and starts at x 36.56 um, y 37.08 um.
The full list stands under ``[power]`` in ``signoff/mazurka_ofd.toml``, and
``make ir-sources`` writes it from the layout again when the outline moves.

Drops of the levels add, so the chip's IR budget is divided between
them. This block takes 3% of the supply on each rail, which is 21 mV at the
typical 0.70 V, measured from its feed points. Its analysis assumes 3.5 mW
on each table and 1.2 mW on each ring. The chip's own drop down to the feed
points comes on top of the block's share.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 021, layout of run 020
   * - Static IR drop, worst rail
     - 2.13% (14.9 mV), against 3%
   * - Power on the workload
     - 142.9 mW

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 0 to 15
     - ``feed_clk``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
   * - 16
     - ``fabric_clk``
     - ``scan_in[16]``, ``scan_out[16]``

``scan_en`` must be 0 in functional operation. While it is 1, every chain
shifts on the rising edge of its clock and every clock gate is held open.
No chain mixes clocks. The chains are stitched by location in the layout,
so only the final netlist shifts. The RTL ties ``scan_out`` low, and a
chip-level simulation of the RTL sees 0 there.

Every scan flop of the kit drives the chain from its QN output, so the
chain inverts at each flop. ``mazurka_ofd_scan_chains.txt`` gives every
chain as a chain line followed by one line for each flop, from ``scan_in``
to ``scan_out``. It is traced through the nets of the final DEF, so it
follows the buffers that repair added. Lines that start with ``#`` are
comments. The chain line holds the chain, the scan-in port, the scan-out
port, the shift clock, the scan enable, the number of flops and a 1 when
``scan_out`` gives the complement of the bit that entered at ``scan_in``.
A flop line holds the position (1 next to ``scan_in``), the instance, the
cell, a 1 where the chain inverts between this flop and the next, and a 1
where the flop holds the complement of the bit that entered at ``scan_in``.
In the netlist view the same instance names are escaped identifiers, with
a leading backslash. For example, in the layout of run 020::

   chain 0 scan_in[0] scan_out[0] feed_clk scan_en 1059 1
     1 g_lane[0].u_framer.in_data[30]$_DFF_P_ SDFHx1_ASAP7_75t_L 1 0
     2 g_lane[1].u_framer.in_data[24]$_DFF_P_ SDFHx1_ASAP7_75t_L 1 1

In that layout the 16 chains on ``feed_clk`` hold 1,059 flops each and
invert, and chain 16 holds 132 flops and does not invert (17,076 flops in
all).

Timing figures
--------------

``make handoff`` times the final layout once for each corner and mode, in
a run of its own with only that corner loaded, and prints the worst setup
and hold slack. Each run reads the mode's SDC as it stands, drivers
included, on the hand-off parasitics with propagated clocks, as sign-off
does. The figures, the measured arrivals and the five worst paths of each
path group are kept in ``build/handoff-work/timing_MODE_CORNER.*``. Functional
mode is timed in openroad on the final DEF, with the timer that sign-off
uses. Shift mode is timed in the layout tool, because openroad passes no
clock edge through a clock gate whose scan enable is held at 1 and then
leaves the gated registers untimed. On the layout of run 020 openroad read
the TT hold of shift mode at 8.72 ps, where sign-off reads 6.88 ps.

On the layout of run 020 the figures agree with sign-off run 021 within
1 ps at every corner and mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Setup, hand-off run
     - Setup, sign-off
     - Hold, hand-off run
     - Hold, sign-off
   * - SS
     - ``func``
     - 31.10 ps
     - 31.10 ps
     - 13.39 ps
     - 13.39 ps
   * - TT
     - ``func``
     - 188.11 ps
     - 188.11 ps
     - 6.88 ps
     - 6.88 ps
   * - FF
     - ``func``
     - 261.03 ps
     - 261.04 ps
     - 1.37 ps
     - 1.37 ps
   * - SS
     - ``shift``
     - 630.90 ps
     - 630.85 ps
     - 13.36 ps
     - 13.39 ps
   * - TT
     - ``shift``
     - 732.52 ps
     - 732.49 ps
     - 6.75 ps
     - 6.88 ps
   * - FF
     - ``shift``
     - 789.84 ps
     - 789.82 ps
     - 2.09 ps
     - 1.37 ps

Earlier hand-off runs took their figures from the view runs, which read
the constraints without drivers, and reported hold at -1.3 ps (SS),
-4.6 ps (TT) and -5.5 ps (FF). At every corner the worst path was a port
path, from ``scan_in[13]`` through a hold buffer into
``u_config.g_layout[8].entry[114]$_SDFF_PP0_/SI``, which sign-off reads at
+22.30, +9.79 and +4.87 ps. Without its driver the port switches with an
ideal edge. The data then leaves the port earlier by the driver's delay,
and the hold buffer is faster with the sharp edge. The clock port loses its
driver too, but that moves the reference register and the capturing flop
nearly alike. At FF, in the layout tool:

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Without drivers
     - With drivers
   * - reference register's clock, early
     - 171.55 ps
     - 174.91 ps
   * - ``scan_in[13]``, delay of the driver
     - 0.00 ps
     - 6.61 ps
   * - hold buffer ``hold16940`` (``HB3xp67_ASAP7_75t_L``)
     - 38.46 ps
     - 43.70 ps
   * - data at the SI pin
     - 210.04 ps
     - 225.25 ps
   * - capturing flop's clock, late
     - 201.32 ps
     - 205.65 ps
   * - hold slack
     - -5.47 ps
     - +5.41 ps

With the drivers set, the same path reads +22.32 ps at SS and +10.91 ps at
TT in the layout tool. The other candidates change nothing on this layout.
Clock reconvergence pessimism removal is on in every run, the constraints
propagate the clocks themselves before they measure the arrivals, the two
modes read the same hold, and the SS and FF parasitics are the same apart
from their date line, so the TT runs lose nothing by reading the SS file.

What remains is a difference in the layout tool's timer, which times shift
mode:

- FF hold reads 2.09 ps against 1.37 ps (0.72 ps). The layout tool puts
  the clock at the ring's ``wclk`` pin 0.8 ps earlier than sign-off, behind
  ``macro_clock_buffer_1``, so sign-off's worst path (into
  ``g_lane[2].u_framer.u_ring.u_regfile/waddr_in[3]``) reads 2.27 ps
  there. The next path, into ``g_bank[9].u_update.ecc_word[8]$_DFF_P_/SI``,
  reads 2.09 ps in both.
- TT hold reads 6.75 ps against 6.88 ps, and setup is within 0.05 ps at
  every corner.
- The layout tool measures the mean arrival on its own timer and takes
  another register as the port budgets' reference. In functional mode that
  moved the worst TT setup, a port path, to 189.18 ps against 188.11 ps,
  which is why that mode is timed in openroad. In shift mode the ports'
  setup budgets are half the 10 ns period, and sign-off's worst port hold
  path lies at least 2 ps above the worst hold at every corner.

Status
------

The views of release 1.0 come from the layout of run 024, which the release
run 025 rebuilt from a clean checkout of commit a464fad and which sign-off
passed there (SIGNOFF PASS). On that layout the hand-off timing figures agree
with sign-off's within 0.2 ps at every corner and mode
(``runs/025-release-signoff.rst``). The worked figures above are from run
020's layout, where the causes were found. The block is not signed off as a
whole, because the project's own figures for the feed clock's skew and
insertion delay and for the wire-capacitance correlation stay open. They are
listed with their figures and causes in ``signoff/pending`` and summed up in
the README.

The timing figures of the hand-off runs agree with sign-off's within 1 ps
at every corner and mode (see Timing figures). The timing views themselves
are written without drivers, so the top must time the block with its own
drivers, and their SRAM timing stays an estimate.
