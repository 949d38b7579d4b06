004: choice of EXTRACTORS
=========================

EXTRACTORS sets the field units per lane, from 4 to 8. The rule is to take
the value that comes nearest 50,000 placed cells among those at which the
workload still sustains 1.8 messages per cycle and each lane still accepts
one message per cycle. Every value gives more than 50,000 cells, so the
smallest value that passes is the one to take.

We built the same RTL (the commit that added the lane front end) with the
top's default changed in a scratch copy, through ``make place`` at four
threads, and ran the testbench on each value. The workload's main quote has
six fields (series, code, both deltas, both sizes), as the feed's two-sided
quote has.

.. list-table::
   :header-rows: 1

   * - EXTRACTORS
     - Synthesis cells
     - Placed cells
     - Placed WNS (ps)
     - Workload (records per cycle)
     - ``r2`` (one record per cycle on one lane)
   * - 4
     - 78,641
     - 85,482
     - +78.2
     - 2.000
     - fails, 10 errors
   * - 5
     - not built
     - not built
     -
     - 2.000
     - fails, 10 errors
   * - 6
     - 83,447
     - 91,170
     - +73.6
     - 2.000
     - passes

At 4 and 5 a six-field quote takes two cycles in the extractor, so a lane
alone delivers 0.5 messages per cycle and the ``r2`` run fails its one
record per cycle. The workload does not show it, because the two record
ports cap the block at 2.0 and each lane then only needs 0.5. So the
workload alone would have chosen 4, and the lane rate of the requirements
rules it out. EXTRACTORS stays at 6.

What failed at 4, from the ``r2`` log::

    BENCH FAIL
    Assertion failed in tb_mazurka_ofd.finish_run: 10 errors in run r2

The placed count at 6 is 91,170 cells (logic 81,803, repeaters 9,352), 1.8
times the 50,000 planned, with the tree and hold repair still to come. Run
001 gives the count by unit. The miss is open in ``signoff/pending``.
