Runs 11 and 12: far clock sinks moved by the ECO, and the release run
=====================================================================

Run 11 is the ECO stage and everything after it on the routed database of run 9, at commit 6279cd7: in a clone at that commit, with a copy of run 9's build folder, ``make views`` found every stage up to the route up to date by the content of its inputs and ran ``eco``, ``eco_route``, ``final`` and the views. Its views were committed in 0daba09, and the same clone at that commit ran ``make signoff SIGNOFF_ARGS="-j 6"``: the whole sign-off command and the own checks, without ``--record``.

Run 12 is ``make views`` from a clean checkout of 6279cd7 with an empty build folder, at the default 8 threads and 14 for routing. During its clock-tree stage the checkout was brought to e4ade3d, which changes only the ECO's clock-sink report (the driver's name of a removed buffer), so its ECO and every later stage ran the scripts of e4ade3d. Its ``make views`` took about 3 h 10 min of wall time, in which the kernel ended its first detailed route for want of memory, 8 minutes in, while the sign-off of run 11 ran beside it (against the rule that nothing memory-heavy runs beside detailed routing); the route was started again from the global-route database once that sign-off had ended. Its global-route, route and final databases are byte for byte those of runs 9 and 11 (``cmp``), and its views equal the committed ones of 0daba09. The same clone was then brought to 8b11c5a, which only takes the register-skew row out of ``signoff/pending``, and ``make signoff SIGNOFF_ARGS="-j 12 --record"`` found every stage up to date by content and ran the whole sign-off command (``--record`` renewed ``runs/signoff.csv``) and the own checks. Run 12 is release 1.1.

Cause
-----

Run 9 missed the own clock-tree check by 1.5 ps: 14,850 ``clk`` sinks between 275.4 and 376.9 ps at SS, skew 101.5 ps against 100 ps. The latest sink, ``u_correlator.u_multiplier_lane0.sum_q[9]``, was the only load of ``clkbuf_far_0``, a BUFx4 that the clock-tree stage puts beside every register more than 45 um from its leaf buffer. That register lay 49.3 um from its leaf buffer (``clkbuf_leaf_353_clk_regs``) and 1.1 um from another leaf buffer of the same tree (``clkbuf_leaf_349_clk_regs``), so it took a long leaf wire and the far buffer's delay. The next latest registers of run 9 arrived at 371.0 ps (``u_combiner.profile_wdata_0[252]``, 43.3 um from its leaf) and 370.3 ps.

A probe of every register's clock pin against its leaf buffer on run 9's final database found six registers behind a far buffer or more than 30 um from their leaf buffer. All but the ring node's ``is_reply`` had another leaf of the same tree within 9 um.

Fix
---

Before its repairs, the ECO stage moves a register that sits behind a far buffer, or more than 30 um from its leaf buffer, to the nearest leaf buffer of the same tree when one lies within 20 um, and removes a far buffer left without a load (``flow/eco.tcl``, report ``eco_clock_sinks.txt``). Leaves of one tree share their root and their gating, so no register changes branch. The clock-tree stage and its far-sink rule are unchanged, so every stage up to the route is the one of run 9.

The ECO of run 11 moved five registers and removed two far buffers::

    register                                          driver                    um  leaf                      um  result
    u_combiner.profile_wdata_0[252]                   clkbuf_leaf_262_clk_regs  43.3  clkbuf_leaf_263_clk_regs  4.3  moved
    u_correlator.u_multiplier_lane0.sum_q[9]          clkbuf_far_0              49.3  clkbuf_leaf_349_clk_regs  1.1  moved, clkbuf_far_0 removed
    u_power.square[0].bin_q[2]                        clkbuf_leaf_322_clk_regs  43.7  clkbuf_leaf_344_clk_regs  3.5  moved
    u_power.square[0].minus_q[5]                      clkbuf_leaf_322_clk_regs  42.2  clkbuf_leaf_321_clk_regs  3.8  moved
    u_reporter.reset                                  clkbuf_far_1              68.3  clkbuf_leaf_280_clk_regs  8.7  moved, clkbuf_far_1 removed
    u_ring_node.is_reply                              clkbuf_far_2             102.1  -                          -  kept

(The report of run 11 printed a destroyed instance's name in the driver column of the two removed buffers; e4ade3d takes the name first, and the table above gives the names that its run on run 9's route printed.)

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Run 9 (setup, hold)
     - Notes
   * - ECO (extracted route)
     - +17.3
     - -7.9 to +5.2
     - +17.3, -7.9 to +5.2
     - 3 slew violations repaired, 46 cells added (run 9: 44 hold buffers), reroute 2,149 s, router 0 violations
   * - final (extracted)
     - +26.5
     - +4.7
     - +19.2, +4.7
     - ``shift``: +798.4 and +4.7

The ECO's figures before repair are those of run 9, since it reads the same routed database and the moved registers keep the parasitics of their old leaf until extraction.

Sign-off of run 11
------------------

The whole run took 53 minutes at 6 jobs and ended::

    OPEN  faults       6 of 7 items passed, 354 s
            fail combiner_saturation: no item of bench went from pass to fail
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN prach (not signed off): 30 passed; open: faults; not applicable: frozen, antenna, levels

``record`` passed against the figures of run 10 (``runs/signoff.csv``), and ``rebuilt`` passed 6 of 6 on the views of 0daba09.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 10 (sign-off of run 9)
     - Sign-off of run 11
   * - setup WNS, ``func`` at SS
     - +19.2 ps
     - +26.5 ps, the same path (``u_power.square[1].bin_i[4]`` to ``u_multiplier.sum_i[16]``)
   * - hold WNS, worst corner and mode
     - +4.6 ps (FF)
     - +4.7 ps (FF), scan path ``u_correlator.side_samples[325]`` to ``side_samples[289]``
   * - slew and capacitance
     - 0 over, worst slew 0.279 ns at SS
     - 0 over, worst slew 0.283 ns at SS
   * - clock slew at TT, port registers of ``clk`` at SS
     - 30.3 ps, 29.4 ps
     - 30.3 ps, 29.0 ps
   * - IR drop, VDD and VSS
     - 0.92 %, 0.96 %
     - 0.92 %, 0.96 %
   * - power at the workload (TT, estimate)
     - 69.2 mW
     - 69.2 mW
   * - cell area, wire length, cells
     - 14,518 um2, 548,705 um, 100,274
     - 14,518 um2, 548,462 um, 100,271
   * - DRC markers in the classes that stock blocks break
     - 35,362
     - 35,600 (0 judged)

Worst setup path of run 11 in the flow (``func``, slow corner)::

    Startpoint: u_power.square[1].bin_i[4]$_DFF_P_
    Endpoint: u_power.square[1].u_multiplier.sum_i[16]$_DFF_P_
                      343.8  343.8   clock network delay (propagated)
                            1243.4   data arrival time
                      298.5 1298.5   clock network delay (propagated)
                            1269.9   data required time
                              26.5   slack (MET)

Worst hold path (fast corner)::

    Startpoint: u_correlator.side_samples[325]$_SDFFCE_PN0P_
    Endpoint: u_correlator.side_samples[289]$_DFFE_PP_
                      198.6  198.6   clock network delay (propagated)
                             229.5   data arrival time
                      231.1  231.1   clock network delay (propagated)
                             224.8   data required time
                               4.7   slack (MET)

The setup path is the one of run 9 (+19.2 ps). Its data arrives 8.8 ps earlier, 8.5 ps of that in the data path after the reroute, and its capture clock 1.4 ps earlier. The path itself was not read further.

Sign-off of run 12
------------------

The whole run took 56 minutes at 12 jobs, beside nothing else but a run of ``.ci/run`` at low priority for its first 11 minutes, and ended::

    OPEN  faults       6 of 7 items passed, 284 s
            fail combiner_saturation: no item of bench went from pass to fail
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN prach (not signed off): 29 passed; open: faults; not applicable: frozen, antenna, levels, record

Every figure of its ``report.json`` equals that of the sign-off of run 11, except the RTL simulation time (3.85 s against 3.64 s). The table above therefore holds for run 12 as well.

Own checks
----------

The own checks ran in the same ``make signoff`` of run 11, and again in that of run 12 with the same figures. Clock tree, scan shift (16 of 16 chains), the four-state reset check, SLVT (0.03 % of cells) and the floorplan check pass, and each self-test fails its planted fault. Congestion misses as before.

* Clock tree: 14,850 ``clk`` sinks between 273.7 and 367.4 ps at SS, skew 93.7 ps against 100 ps (run 9: 275.4 to 376.9 ps, 101.5 ps). The latest sink is now ``u_reporter.reset``, moved from ``clkbuf_far_1`` to ``clkbuf_leaf_280_clk_regs``. ``ring_clk`` reads 89.2 ps, its latest sink still the ring node's ``is_reply`` behind ``clkbuf_far_2``. Every memory is clocked 16.0 to 77.7 ps ahead of its interface registers (27.9 to 77.7 ps at SS), and no memory input has a buffer ahead of it.
* Congestion: 12,152 global-routing cells above 90 % away from the memory pins, zero overflow. The check reads the global route, which the ECO does not change, so the figure is run 9's.

Not run
-------

``signoff run --release`` was not run, since the open fault would fail it. The far-sink rule of the clock-tree stage is unchanged: the ECO mends what it leaves, and a change to the rule itself would need a new clock tree and a full run.

``doc/layout_final.png`` was drawn by ``scripts/layout_picture.py`` (``routed``) from a DEF of run 11's final database, which equals run 12's byte for byte.
