Run 035: trials of the metal-only change of release 2.1
=======================================================

The ECO stage (``flow/eco2.tcl`` with ``scripts/eco2_patch.py``) was tried on
release 2.0's routed database (run 030e's layout, final DEF
``ec70a6acb980...``) until the change closed on spares alone. Each trial ran
the whole stage at 4 threads: choice of spares, wiring, incremental global
and detailed routing of the touched nets, extraction as sign-off extracts,
and hold repair. Figures are the stage's own, at SS for setup and FF for
hold, functional mode.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Spares
     - Setup WNS
     - Hold WNS
     - Slew violations
   * - a
     - first patch: AO222 and NOR2 a bit, the clear decoded again, merge at the
       read data register's D pin, spares nearest their ideal places
     - 151
     - −1,091.6 ps
     - +2.1 ps
     - 107
   * - b
     - buffers on long nets, one per 40 um cluster of loads
     - out of buffers (124 taken)
     -
     -
     -
   * - c
     - OA332 and inverters, each function with the ways to make it from any kind
       of a group, cells chosen one at a time from the registers they tap
     - 147 + 33 buffers
     - −148.3 ps
     - +0.6 ps
     - 0
   * - d
     - the word into the bridge's reply register a cycle later (RTL commit
       d7e7b56), the counters' reset net tapped, not decoded again
     - 135 + 59 buffers
     - −89.3 ps
     - −1.8 ps
     - 2
   * - e
     - the reset at the last gate of each bit, flops chosen first, the change on
       a buffer beside each tapped driver of 2.0
     - 135 + 71 buffers
     - −389.0 ps
     - +0.3 ps
     - 39
   * - f
     - buffers from every kind that passes its input, none further than 45 um
     - 135 + 82 buffers
     - −14.5 ps
     - +0.6 ps
     - 13
   * - g
     - strong buffers first, trees halved along the longer side for nets of six
       loads or more over 100 um
     - 135 + 99 buffers, 2 delay cells
     - +14.7 ps
     - +0.9 ps
     - 0

What limited each trial:

- a: a group holds one AO222, so the sixteen type bits took sixteen groups
  across the band, and an ``INVx1`` drove ten loads across the block
  (1,255 ps of slew). The spare mix of the plan was sized by 1.1's change,
  not by its kinds.
- c: the read data register had 58 ps of setup slack in 2.0. The merge gate
  and its wire in front of its D pin cost 207 ps on bit 9, so the RTL was
  changed to answer the word a cycle later through the reply register, which
  has over 600 ps of slack.
- d: the change's own copy of the ``CTRL`` clear decode spread over four
  groups; the counters' own reset net ends that. Its new loads slowed the
  counters' clock gate enables by up to 74 ps, which the buffer beside the
  driver in e mends.
- e: the buffers nearest a driver were taken early, so buffers 300 um away
  were used, each a long wire of its own (a 45 um limit in f).
- f: the reset net's root buffer, a ``BUFx2``, drove ten loads over 262 um.

The run of ``make eco2`` on the rebuilt 2.0 (run 036) repeats trial g
exactly. No router violation was left in any trial that routed.
