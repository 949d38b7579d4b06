014: the feed clock's trunk, tree cells and macro branches
=========================================================

The plan holds ``feed_clk`` to 30 ps of skew and 300 ps of insertion delay at
SS, over the registers and the 24 macro clock pins. Run 010 gave 46.5 ps and
368.9 ps. Its worst path ran from the west pin through two tree buffers to the
root (162 ps at the root's output), down four levels of the tree, and through
two repeaters and a branch buffer to table 6. The figures here come from
``scripts/clock_report.tcl`` (no OCV derates) unless a line says otherwise.

Attempt 1: a designed trunk
---------------------------

After the tree is built, the clock script replaces the tree builder's chain
from the pin to the root with ``BUFx16f`` cells, one beside the pin and the
others evenly along the way to the root, at most 120 um apart. The trunk nets keep to
M6 and M7 with double spacing and are left alone by repair. The span comes
from the cell's stage delay in the kit's SS tables. With about 0.15 fF/um of
M6 it costs 0.50 ps/um at a 60 um span, 0.39 at 100 um and 0.37 at 120 um, and
``BUFx24`` is slower than ``BUFx16f`` at every span under 150 um. We judged
this on trial layouts from run 010's placement, read with sign-off's
extraction:

.. list-table::
   :header-rows: 1

   * - Trial on run 010's placement
     - Root output
     - Latest register (with the SDC's derates)
   * - run 010's tree, LVT
     - 162 ps
     - not read
   * - designed LVT trunk, three ``BUFx16f``
     - 158 ps
     - 372 ps
   * - same, tree and trunk SLVT
     - 138 ps
     - 332 ps
   * - same, root level removed
     - not read
     - 326 ps, register spread 38 ps against 29

The trunk saves only 4 ps at the root. Each 100 um stage still costs 37 to 46 ps
at SS, and the root stands about 200 um from the pin, so about 150 ps of the
insertion delay is spent before the tree.

Attempt 2: SLVT tree cells
--------------------------

The tree and the trunk use the kit's SLVT buffers (``BUFx12``, ``BUFx8``,
``BUFx16f``), which are 15% faster at the same load. That took 40 ps off the
latest register on the same placement. Removing the root level saved another
6 ps but spread the registers further, so the root stays. Clock gates stay LVT.
This departs from the first plan's LVT tree, and doc/plan.rst says so.

Attempt 3: macro branches moved on the extracted layout
-------------------------------------------------------

The macros set both extremes in every run: tables and rings lie up to 40 ps
off the registers around them, because the branch taps are chosen on
estimated wires. We tried an ECO step that measured each macro's error on the
extracted layout and moved its branch to the tap whose extracted arrival,
with the branch's own measured delay scaled to the new distance, came nearest.

.. list-table::
   :header-rows: 1

   * - Run
     - Branch moves
     - Skew
     - Insertion delay
   * - 013
     - none
     - 64.3 ps
     - 344.5 ps
   * - 014
     - one round
     - 58.1 ps
     - 315.3 ps
   * - 015
     - one round
     - 69.5 ps
     - 326.4 ps
   * - 016 (ECO of 015)
     - two rounds
     - 85.0 ps
     - 330.2 ps

The prediction missed by up to 40 ps wherever a branch moved to a tap with
another number of repeaters, and a second round made it worse. The step was
dropped.

Result
------

Run 020 is the layout of the committed flow. Its trunk of three ``BUFx16f``
cells feeds the tree builder's root and the two copies that it made of it.

.. list-table::
   :header-rows: 1

   * - Run 020
     - SS
     - FF
   * - skew, registers and macros
     - 78.6 ps (target 30)
     - 48.4 ps
   * - insertion delay, registers and macros
     - 337.5 ps (target 300)
     - 224.2 ps
   * - skew, registers alone
     - 31.6 ps
     - 22.8 ps
   * - insertion delay, registers alone
     - 306.1 ps
     - 204.0 ps
   * - worst clock slew, any tree pin
     - 92.2 ps (an ICG clock pin on one leaf)
     - 72.3 ps

Sign-off's clock check, which holds register clock pins to 60 ps at the
typical corner, passed on run 019, whose tree is the same below the root.

Both targets stay open in ``signoff/pending``. The registers alone come within
2 ps of the skew target and 6 ps of the insertion target, and the macros,
whose branches are hung on estimated wires, set both extremes (table 12 at
258.9 ps, table 0 at 337.5 ps). In the SLVT trial 138 ps went to the trunk and
the root, and the tree below the root took five more cell stages of 26 to 50
ps each. Meeting 300 ps with the macros would take branches balanced on routed
wires, which attempt 3 did not achieve, or a pin nearer the middle of the
sinks, which the pin plan does not allow.

Runs 013 to 019 carried a step of the root-level trial by mistake: the roots'
loads went onto the last trunk buffer and the roots were removed. Where the
tree builder had copied the root, as in runs 014, 017 and 018, the last trunk
buffer then drove up to 16 tree buffers across the die (141 ps of clock slew
in run 018). Run 020 removes that step and takes the chain up to the buffers
that carry the root's name.
