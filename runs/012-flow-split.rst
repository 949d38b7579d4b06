012: the flow split into a library and the block's files
========================================================

Run 012 checks that moving the block's own parts out of ``flow/`` into
``block/`` changed no layout. We built the final DEF twice at eight threads,
once with the flow as it stood at commit 953e099 and once with the split flow
as committed in d2657b5 and 37f7ceb, and compared both with the final DEF of run
010::

    make final BUILD_DIR=build/split-before THREADS=8    (flow of 953e099)
    make final BUILD_DIR=build/split-after THREADS=8     (flow of 37f7ceb)

The first build ran in a clean export of commit 953e099 that wrote into the
same build folder, so that the edits in progress could not reach it. Its
synthesis was copied from ``build/synth``, whose stamp equals the one that
953e099 computes (``48e36520ae89...``). The second build synthesized again,
because the unit count in the synthesis script now takes the macro names
from the set-up, which changes the synthesis stamp. Each build took about two
minutes.

.. list-table::
   :header-rows: 1

   * - View
     - Before the split
     - After the split
     - Run 010
   * - ``final/mazurka_ofd.def``
     - ``5eb0fa99d76f...``
     - ``5eb0fa99d76f...``
     - ``5eb0fa99d76f...``
   * - ``final/mazurka_ofd.v``
     - ``deb3a8b43308...``
     - ``deb3a8b43308...``
     - ``deb3a8b43308...``
   * - ``synth/mazurka_ofd.v``
     - ``7c5ad5a1e0ff...`` (copied)
     - ``7c5ad5a1e0ff...`` (synthesized)
     - ``7c5ad5a1e0ff...``

The full SHA-256 of the final DEF is
``5eb0fa99d76fdfb61114701c9464ef87b03fc3d8756cc3ed1faf999af8bebddf``, so the
split flow gives run 010's layout byte for byte. Every DEF that the stages
write, both SPEF files, the scan chain list, every stage report and summary, and
``cells_by_unit.txt`` are identical between the two builds as well. The
logs differ only in their paths, run times and one message of the scan
stitch, which now counts the flops of each clock in the same words. The ECO
reads as in run 010::

    before   setup WNS    40.4 ps, TNS       0.0 ps, hold WNS    -2.3 ps, slew 0 (headroom 15%), capacitance 0
    after    setup WNS    40.4 ps, TNS       0.0 ps, hold WNS     4.6 ps, slew 0 (headroom 15%), capacitance 0

The technology set-up of the split flow writes one more line in each of its
files (``set macro_cells``, from ``design.json``), and the stage stamps now
list the block files, so no stamp of the two builds matches. ``make final``
run a second time on the split build reran no stage. ``make -n ci`` and
``make -n handoff`` resolve, and the floorplan check passes on the split
build's DEF with its settings now read from ``block/floorplan.tcl``. A block
folder without ``clock.tcl`` stops ``make cts`` with the missing file's name.

Not checked: the GDS merge, the clock report, the hand-off views, the CI
sequence itself, the pictures in ``doc/figures/`` (the picture script was
run once into a scratch file), and any sign-off. Since the DEF and netlist
are those of run 010, the sign-off of run 011 stands for them. A
``make -n signoff`` meant as a dry run started the sign-off command, because
make still runs recipe lines that call make. It was stopped after about 30
minutes, so ``build/signoff/mazurka_ofd`` holds its partial output and not a
whole run. ``doc/flow.rst`` now warns of this.
