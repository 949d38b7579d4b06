007: first whole sign-off run on a routed GDS
=============================================

The GDS of run 006 (the first routed layout) went through a whole
``signoff run`` in both modes at every corner, with four jobs, as
``signoff run signoff/mazurka_ofd.toml -j 4`` with the run's DEF, GDS and
netlist named by ``-D``. It took over 75 minutes, because a layout run
shared the machine. Many checks said FAIL only because their rows in
``signoff/pending`` had been written before the block was routed and
nothing failed under them any more. The real misses were these::

    OPEN  lvs          6 of 7 items passed
            fail shorts: 2 shorts: VDD to g_lane[1].u_framer._0453_ ...
    OPEN  electrical   10 of 13 items passed
            fail slew/func/SS: 122 pins over; worst rebuffer622/A 0.3892 ns (at most 0.32)
            fail port_buffers: 88 ports meet logic with no buffer or pad between
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.001777 ns (at least 0), ... to g_lane[3].u_price_scale.msg_has_ask$_DFF_P_/SI;
                 18 of 35576 endpoints miss
    OPEN  routing      4 of 9 items passed
            fail rules/Short/M4: 34 ... VDD and g_lane[1].u_framer._0453_ at 90.251 10.752 um

These passed: lock, size, structure, design, placement, crossings, grid,
equiv, rtl, macros, bench, coverage and gatesim, and the setup slack of
every mode and corner, the IR drop at the 54 feed points of each rail, the
power, the clocks, the constraints and the exceptions, once the stale rows
are left aside.

Diagnosis and fix
-----------------

All the routing markers and both supply shorts sit at lane 1's ring, whose
pins fell at a phase of the M3 and M5 track grids where no track crossed
them. The 122 slew misses were all on the scan enable's buffer tree, which
the flow's repair never saw because the timer gives a net under case
analysis no slew. The AHB-Lite ports had no input buffers. The hold misses
were 1.8 ps on scan-in ends that the flow's own extraction read as met. Run
008 fixes each of these at its cause (``runs/008-clean-route.rst``), and run
009 repeats the whole sign-off on it.
