Run 8: make signoff from a clean checkout
=========================================

Run 8 is ``make signoff`` at commit a9a1d81, from a clean clone with an empty build folder and an empty ``HOME``, with the default 8 threads and 14 for routing. It rebuilt the block from synthesis to the final layout and the hand-off views, and then stopped in the last step of the view stage, before the sign-off command, because the rule that writes ``views.txt`` changed directory inside its command group and could not find the file it had written::

    mv: cannot stat 'build/prach/views/views.txt.new': No such file or directory

The rule now lists the files in a subshell. The sign-off command was then started by hand on the same build (``signoff run signoff/prach.toml -j 12``).

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - detailed placement
     - +31.4
     - -11.1
     - ideal clocks, 56 TIELO and 10 TIEHI cells beside their loads
   * - clock tree
     - +1.7
     - +5.0
     - 1,184 gates, 11 port-register groups on buffers of their own, 3 far sinks buffered
   * - global route
     - +12.2
     - +8.9
     - no overflow
   * - ECO (extracted route)
     - +15.5
     - -1.6 to +5.1
     - 0 slew violations before repair, 47 hold buffers
   * - final (extracted)
     - +22.7
     - +4.9
     - ``shift``: +798.7 and +4.9, router 0 violations

The port step moved the report registers from 401.3 to 385.3 ps against a mean of 360.0 ps at the tree, and ten single port registers to within 16 ps of the mean. The clock-tree stage took 2,899 s, most of it in the candidate trials of the port step, against 1,110 s in run 7.

Sign-off, partial
-----------------

The sign-off command on run 8 had passed these checks when this record was written: lock, size, structure, bench, design, equiv, coverage, mutants, crossings, lvs, gatesim (20 of 20), drc (3 of 3, on the new grid), rtl, grid and placement. ``rebuilt`` failed 0 of 6, because that checkout held the views of run 6; the views of run 8's build are committed since. Then slack passed every timing item (39 of 40, the fortieth being the pending row for hold that no longer had anything under it), so setup and hold close at sign-off in both modes. Electrical left 8 pins at SS (10 at FF) at 0.334 ns against 0.32 ns, all test enables of the selector's cloned gates ``u_icg_3`` and ``u_icg_4``. Clocks, ir and the rest were still running.

The whole run stopped with the machine's session after ``corners``, before ``clocks``, ``ir`` and the checks after them. ``clocks`` was then run alone on the same build (``signoff run signoff/prach.toml --only clocks -j 4``, 1,612 s). Every clock item passed, and only the pending row for clocks failed, because nothing was left under it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 6
     - Run 8
   * - clock slew at TT (limit 60 ps)
     - 95 ps on 6 pins
     - 30.3 ps (``u_ring_node.beat[7]``)
   * - port registers of ``clk`` at SS (limit 50 ps from the mean)
     - 89 ps on 2 of 119
     - 27.8 ps (``u_ingest.bank_wdata_0[116]``)
   * - port registers of ``ring_clk`` at SS (limit 500 ps)
     - passed
     - 73.7 ps
   * - register skew of ``clk`` (sign-off figure)
     - 136.2 ps
     - 100.5 ps

Own checks
----------

``check_clock_tree.tcl`` and ``check_congestion.tcl`` were run by hand on this build with the settings of ``make check-clock-tree`` and ``make check-congestion``.

The clock-tree check fails on register skew alone: 14,850 ``clk`` sinks arrive between 276.8 and 377.3 ps at the slow corner (skew 100.5 ps against 100 ps). The latest sink, ``u_correlator.u_multiplier_lane0.sum_q[9]``, is the only load of the far-sink buffer ``clkbuf_far_0``, which adds 30.6 ps behind its leaf buffer. The next latest sink arrives at 370.2 ps, which would leave 93.4 ps. Every memory clock now leads its interface registers, by 28 to 78 ps at the slow corner and 16 to 51 ps at the fast corner (run 6 had two memories 10 to 13 ps late), and no memory input has a hold buffer or delay cell ahead of it.

The congestion check fails with 11,985 global-routing cells above 90 % away from the memory pins (M2 9,132, M3 2,330, M4 271, M5 252) and zero overflow, against 12,262 on run 6. The cause and the placement trials are in ``07_grid_clocks_eco.rst``.

Not run
-------

``ir``, ``frozen``, ``macros``, ``routing``, ``antenna``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals``, ``faults`` and ``record`` were not run on run 8. Its power grid is that of run 7, whose ``ir`` passed. The own scan-shift, four-state and SLVT checks were not run on this build.
