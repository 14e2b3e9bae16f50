Run 9: test enables in local groups, and the sign-off of that layout (run 10)
============================================================================

Run 9 is ``make signoff`` at commit 633cee5 from a clean clone with an empty build folder, at the default 8 threads and 14 for routing. It reached the final layout and the hand-off views in 2 h 50 min. Its sign-off step was stopped at once, because the committed views were still those of run 8 and ``rebuilt`` would fail on them. The views of run 9 were committed in 5f3059a, and the same clone was brought to that commit. ``make signoff`` then found every stage up to date by the content of its inputs, wrote the views again (their check script had changed) and ran the whole sign-off command with ``--record``. That sign-off is run 10.

Cause
-----

Sign-off on run 8 read 0.334 ns against 0.32 ns on 8 ``SE`` pins of the selector's cloned clock gates at SS (10 at FF). They hung on one test-enable net that reached 39 gates spread over 100 um from a BUFx12 at its east end. Before the ECO the pins read 0.299 ns, driven by a BUFx24. The ECO's slew repair (10 % margin) put a BUFx12 in its place at the same east end, and after the reroute from the guides the pins read 0.340 ns in the flow's own extracted timing, the figure that sign-off gave at FF.

Fix
---

Before global routing, ``split_test_enables`` (``flow/common.tcl``) gives every group of at most 16 ``SE`` pins within 30 um (half perimeter) a BUFx4 of its own at the group's centre, and ``repair_design`` then builds the trunks. On the run 9 tree this added 133 buffers, and the net of the 39 gates above now feeds 7 groups (the largest, 101 gates, feeds 10). The nets are constant in both modes, so timing does not change.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Run 8 (setup, hold)
     - Notes
   * - detailed placement
     - +31.4
     - -11.1
     - +31.4, -11.1
     - ideal clocks
   * - clock tree
     - +1.7
     - +5.0
     - +1.7, +5.0
     - identical tree
   * - global route
     - +11.6
     - +8.8
     - +12.2, +8.9
     - no overflow, 133 test-enable buffers, 2 slew repairs
   * - ECO (extracted route)
     - +17.3
     - -7.9 to +5.2
     - +15.5, -1.6 to +5.1
     - 3 slew violations before repair, 44 hold buffers, reroute 1,999 s
   * - final (extracted)
     - +19.2
     - +4.7
     - +22.7, +4.9
     - ``shift``: +798.3 and +4.7, router 0 violations

With ``scan_en`` and ``test_mode`` released, the flow's timing of the final layout lists no slew or capacitance violation, where the same query on run 8 listed the 8 pins that sign-off found.

Worst paths of the final layout in the flow (``func``)::

    Startpoint: u_power.square[1].bin_i[4]$_DFF_P_
    Endpoint: u_power.square[1].u_multiplier.sum_i[16]$_DFF_P_
    Corner: slow
                      344.1  344.1   clock network delay (propagated)
                            1252.2   data arrival time
                      299.9 1299.9   clock network delay (propagated)
                              19.2   slack (MET)

    Startpoint: u_ifft.u_stage_8.out_lane0[8]$_SDFF_PN1_
    Endpoint: u_power.square[0].bin_i[3]$_DFF_P_ (scan input)
    Corner: fast
                             221.1   data arrival time
                             216.4   data required time
                               4.7   slack (MET)

Sign-off (run 10)
-----------------

The whole run took about 55 minutes at 12 jobs and ended::

    OPEN  faults       6 of 7 items passed, 274 s
            fail combiner_saturation: no item of bench went from pass to fail
    SIGNOFF OPEN prach (not signed off): 29 passed; open: faults; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 6 (sign-off)
     - Run 10 (sign-off)
   * - setup WNS, ``func`` at SS
     - +12.5 ps
     - +19.2 ps
   * - hold WNS, worst corner and mode
     - -2.1 ps
     - +4.6 ps (FF)
   * - slew and capacitance
     - 161 pins over at SS
     - 0 over, worst slew 0.279 ns at SS
   * - clock slew at TT, port registers of ``clk`` at SS
     - 95 ps, 89 ps
     - 30.3 ps, 29.4 ps
   * - IR drop, VDD and VSS
     - 5.50 %, 2.57 %
     - 0.92 %, 0.96 %
   * - power at the workload (TT, estimate)
     - 69.0 mW
     - 69.2 mW
   * - cell area, wire length
     - 14,545 um2, 547,924 um
     - 14,518 um2, 548,705 um

``rebuilt`` passed 6 of 6 on the committed views, and ``--record`` renewed ``runs/signoff.csv``. The three surviving mutants of earlier runs survived again (``doc/mutants.rst``).

Own checks
----------

The own checks ran in the same ``make signoff``. Scan shift (16 of 16 chains, 989 to 991 flip-flops on ``clk`` chains and 487 on chain 15), the four-state reset check, SLVT (0.03 % of cells) and the floorplan check pass, and each self-test fails its planted fault. Two checks miss:

* Clock tree: 14,850 ``clk`` sinks between 275.4 and 376.9 ps at SS, skew 101.5 ps against 100 ps (run 8: 100.5 ps). The latest sink is again ``u_correlator.u_multiplier_lane0.sum_q[9]``, the only load of the far-sink buffer ``clkbuf_far_0``. Every memory is clocked 16 to 78 ps ahead of its interface registers, and no memory input has a buffer ahead of it.
* Congestion: 12,152 global-routing cells above 90 % away from the memory pins (M2 9,286, M3 2,315, M4 311, M5 240), zero overflow. An excerpt of the map::

      layer  resource    demand     use overflow   worst  above
      M2      1029091    349246  33.94%        0  100.0%   9286
      M3      1405544    342207  24.35%        0  100.0%   2315
      M4      1075960    147762  13.73%        0  100.0%    311
      M5      1128014     35471   3.14%        0  100.0%    240

      direction     above   worst gcell
      horizontal      171  100.0% gcell (739, 13) at (421.23, 7.41) um
      vertical        140  100.0% gcell (713, 100) at (406.41, 57.00) um

Not run
-------

``signoff run --release`` was not run, since the open fault would fail it. The far-sink rule of the clock-tree stage, the cause of the skew miss, was not changed, because that needs a new clock tree and a full run.
