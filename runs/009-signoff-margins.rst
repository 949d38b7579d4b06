009 and 010: sign-off of the clean route, and the last margins
==============================================================

Run 009 is ``make signoff`` on the layout of run 008: the whole sign-off run
in both modes at every corner, four jobs. Routing and LVS now pass (no
router marker, no short), and the slew misses are gone. Two real misses were
left::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between:
                 ahb_hwdata[1], ahb_hwdata[20], ahb_hwdata[2]
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.000349 ns (at least 0), g_lane[0].u_framer.in_data[33]$_DFF_P_/QN
                 to g_lane[0].u_framer.u_ring.u_regfile/wdata_in[33]; 3 of 35576 endpoints miss

The three ports had had their buffers from ``buffer_ports``, and a later
repair removed them. The hold misses were ring write-data inputs, 0.35 ps
short after an ECO that had repaired hold to 2 ps on our own extraction.
Run 010 keeps the port buffers as placed (``set_dont_touch`` right after
``buffer_ports``) and repairs hold in the ECO to 5 ps. A partial sign-off of
run 010 (slack, electrical, routing, placement, LVS) then passed every item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (sign-off 009)
     - Run 010 (sign-off, partial)
   * - setup WNS, flow's extraction
     - +40.6 ps
     - +40.4 ps
   * - hold WNS, flow's extraction
     - +2.0 ps
     - +4.6 ps
   * - hold at FF, sign-off
     - -0.35 ps, 3 ends
     - met
   * - ports without a buffer, sign-off
     - 3
     - 0
   * - router violations
     - 0
     - 0
   * - cells after the ECO
     - 95,689
     - 96,142
   * - SLVT share
     - 17.8%
     - 21.4%
   * - feed clock skew, insertion (clock report, SS)
     - 85.9 ps, 401.9 ps
     - 46.5 ps, 368.9 ps

On the earlier layout of run 006, the whole run 007 gave an IR drop of 2.13%
(14.9 mV) at the 54 feed points of each rail, 142.1 mW of power on the
workload, and a clean DRC with no marker beyond the stock blocks' classes on
270 of the die's 1,350 windows. Those checks were not repeated on run 010 in
this session, so the final layout has not been through a whole run.

The project's own checks on run 010 give::

    FLOORPLAN PASS                       (scripts/check_floorplan.py on the final DEF)
    PASS scan_shift: 17 chains, 17076 flops, 1259 shift cycles at 10 ns
    PASS reset_check: 4 resets, 8 control outputs
    PASS slvt_share: 20543 of 96142 cells are SLVT (21.4%, limit 28%)
    feed_clk skew 46.5 ps (target 30 ps)                         FAIL
    feed_clk insertion delay 368.9 ps (target 300 ps)            FAIL

Still open: the clock skew and insertion delay, both correlation figures,
the cell count, and the record of a whole run of the final layout
(``signoff/pending``).
