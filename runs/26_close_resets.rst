Run 26: close core resets mended, and a new layout with the clock wires across the columns reworked
=====================================================================================================

Release 1.3 left one case of its configuration crossing wrong, and its layout missed two figures that release 1.2 had met or given: register skew of ``clk`` (157.8 ps against 100 ps by the own check) and congestion (47 horizontal and 34 vertical global-routing cells above 90 %, against 41 and 22). This record covers the RTL mend, the bench case for it, the flow changes found on run 22's clock tree, and run 26, the layout of the mended RTL built with them.

Close core resets
-----------------

After a core reset the core asks the ring node for its configuration, and only a transfer that the ring node starts after it has seen that ask may answer it. In release 1.3 the ring node marked a snapshot with its synchronized copy of the ask when it loaded it (``snapshot[104]``), and the core took any marked transfer as the answer. A marked transfer whose request was still up when a second core reset began was taken again after it, since the reset clears the core's acknowledge, and for two ring cycles after the ask fell at the second reset the ring node still saw it high and could start a marked transfer from the old ask. A set committed during the second reset then waited behind that transfer, and the first sweep after the reset reported the older tag.

The bench case ``double_core_reset`` of the run ``after_reset`` (a4ecfee) commits a set, holds ``rst_n`` low for 8 to 12 cycles, asserts it again 0 to 120 cycles after the release (one trial per cycle), writes the five staged registers and ``COMMIT`` over the ring inside the second reset, reads ``COMMIT`` there (``PENDING`` 1), releases at each ``ring_clk`` phase in turn, and checks that the first sweep reports the new tag. On the RTL of release 1.3 (6894ab9) it fails at every seed tried::

    BENCH FAIL case double_core_reset: trial 16, k 16: the first sweep after the second core reset reports tag 34, expected tag 35 (committed in that reset, tag 34 before the first)

With the bench changed to report every trial, the older tag came at 10 to 14 values of k between 16 and 49 per seed (seeds 3, 5, 11, 27 and 40), at releases 7 to 10 ``clk`` cycles after a ring edge.

The mend (79b700d) keeps the ask low for 64 cycles after the reset ends, reusing the settle counter of the status crossing. By then the ring node has seen the old ask fall (at most three ring cycles after ``rst_n`` falls) and every transfer it started from the old ask has raised its request (two more). The core takes as the answer only a marked transfer whose request it has seen rise after its ask, and acknowledges earlier ones without copying them. ``sc_ready`` therefore rises one ring round trip after the 64 cycles, not as the clear pass ends. With the mend every trial passes at the same seeds, and all twelve bench runs pass.

Two bench edits went with the mend. The core reset of ``core_reset_trial`` fell at a fixed offset after a ring edge for every tenth trial, and ``core_reset`` took its offset before a burst of ring reads that can wait for queue room, so both could fall exactly on a ``clk`` edge and race the bench's edge check (``sc_ready 1 rpt_valid 0 at an edge in core reset`` at 19,675.5 ns, seen once with the new timing). Both now take the fall from a ``clk`` edge.

Register skew
-------------

Run 22's global route, read with the own check's measure on the router's parasitics, already spread the ``clk`` registers from 284.4 to 487.0 ps at SS (202.7 ps). Two causes were traced at that stage:

* The clock-columns step feeds a clock pin that crosses a memory column from a buffer on the pin's own side. It judged each candidate by its arrival before any move and took no account of the load it added. It moved nine pins onto the tap that the clock-tree stage had placed for a late group (``clkbuf_tap_0``) and onto its last repeater, and the 246 registers behind that tap came 40 to 48 ps late.
* The clock gates of the IFFT's last stage at the north edge stand close to the trunk. Their registers arrived 86 ps before the mean of ``clk`` by the placement estimate and 90 ps at the global route.

The step now leaves the taps and their repeaters out of the candidates and lets any buffer take one new pin at most (80374de, 24f64f0). Where two or more pins are still fed across a column from one buffer, they get a buffer of their own on their side, fed from the net that feeds the old buffer. A clock gate whose registers arrive more than 35 ps before the mean of ``clk`` by the placement estimate gets one to three BUFx2 ahead of its clock pin, one for each 22 ps that it lies before a point 20 ps ahead of the mean. The ECO's routed trimming also tries SLVT on the late side and the two nearest cells on the early side. On run 22's routed database that trimming alone took the spread from 181.2 to 139.6 ps (158.3 ps with sizing alone).

Each idea was judged on run 22's clock tree at the global route (runs 28a to 28e, the clock-columns and global-route sessions alone) before the new layout took it. The spread is the own check's measure on the router's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 18 16

   * - Global route
     - Setup at SS
     - Hold at FF
     - ``clk`` spread (own measure)
     - Cells above 90 % (H / V)
   * - Run 22 (release 1.3's tree, flow of release 1.3)
     - -20.3 ps
     - -2.0 ps
     - 202.7 ps
     - 47 / 34
   * - Run 28a, run 22's tree: taps out, one new pin per buffer
     - +8.4 ps
     - +9.3 ps
     - 171.9 ps
     - 42 / 15
   * - Run 28b, as 28a, router adjustment 0.33
     - -78.8 ps
     - +5.2 ps
     - not measured
     - 181 / 80
   * - Run 28c, as 28a, buffers moved to their loads
     - -40.3 ps
     - +1.7 ps
     - 175.3 ps
     - 42 / 28
   * - Run 28d, as 28c, with own-side buffers
     - -38.1 ps
     - -4.7 ps
     - 165.7 ps
     - not measured
   * - Run 28e, as 28a, with own-side buffers and delayed early gates
     - +7.9 ps
     - +4.1 ps
     - 106.5 ps
     - 43 / 34
   * - Run 26 (new placement, flow of 24f64f0)
     - +10.8 ps
     - -3.6 ps
     - 123.4 ps
     - 33 / 13
   * - Run 27 (as run 26, three sites of padding each side in global placement, not two)
     - +9.1 ps
     - +5.7 ps
     - 135.4 ps
     - 46 / 27

Moving a buffer to its loads across a column (28c) moved two level-3 buffers as well and left setup 40 ps short, so it was dropped. A router adjustment of 0.33 in place of 0.25 (28b), meant to leave every cell 10 % below the check's capacity, lost 79 ps of setup, and the check, which reads the adjustment's reserve as use, counted more cells above 90 %, not fewer.

Layout
------

Run 26 is ``make views`` in one build folder, started from a clean checkout of 79b700d with an empty folder. The flow changed twice while it ran, before the stages that read the changes: the clock-columns step at 24f64f0, pulled in while the clock-tree stage ran, and the repair stage at 6dfd6ca (below). The synthesis, floorplan, placement and clock-tree stages read the same files at every one of these commits. Run 27 took the same synthesized netlist through global placement with three sites of padding on each side instead of two, and gave 46 and 27 congested cells at the global route against run 26's 33 and 13, so run 26 went on.

Stage times at 8 threads (14 in the routes): synthesis 190 s, placement 326 s, clock tree 5,519 s, clock columns 163 s, global route 1,573 s, detailed route 1,660 s, ECO 373 s, the ECO's route 1,630 s, repair 200 s, final stage and views about 20 minutes.

The clock-tree stage cloned the three gates into 1,211 and left the free registers between 323.1 and 391.1 ps and the gated ones between 324.1 and 396.8 ps by the placement estimate. The clock-columns step moved 8 buffers across a column, fed 42 pins from their own side, gave 5 groups of pins a buffer of their own, and delayed 19 early gates (13 of the IFFT, 6 of the selector) by one BUFx2 each. The ECO's trimming started from 118.7 ps on the routed parasitics and ended at 94.6 ps after six changes (``eco_clock_skew.txt``)::

    clk        clkbuf_3_0_1_clk_regs     BUFx12_ASAP7_75t_L  -> BUFx12f_ASAP7_75t_L   spread 118.7 -> 109.0 ps
    clk        clkbuf_3_0_1_clk_regs     BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL  spread 109.0 -> 102.0 ps
    clk        clkbuf_split_4            BUFx12_ASAP7_75t_L  -> BUFx12f_ASAP7_75t_L   spread 102.0 -> 95.8 ps
    clk        spread 94.6 ps after 6 rounds

Repair stage
------------

The ECO's second route of the whole block left hold at -3.4 ps (10 endpoints below the 8 ps margin) and two pins over their slew limit (361 and 349 ps against 320 ps), which the repair stage did not repair. Its first run also stopped on its wire check, since one net that it had not changed (``_006670_``, a scan hop from ``u_correlator.main_capture`` to ``u_ifft.u_stage_1.rotate.u_multiplier.sum_i[7]``) lost part of its wire in the incremental global route. The hold repair had made that net's parasitics estimated again and showed a hold miss of -9.2 ps on it. The stage now repairs slew first, and a net that loses part of its wire is routed again with the changed nets, while more than 100 such nets still stop it (run 23's fault lost 102,938). The check was not run again on that fault input after the change. The second run repaired both pins, added 11 cells and changed one, and routed 23 nets::

    repair: func before: setup 13.1 ps (0 endpoints below 8 ps), hold -3.4 ps (10 below 8 ps), 2 slew and 0 capacitance violations
    repair: func after slew repair: setup 13.1 ps (0 endpoints below 8 ps), hold -3.4 ps (10 below 8 ps), 0 slew and 0 capacitance violations
    repair: func after: setup 13.1 ps (0 endpoints below 8 ps), hold 9.1 ps (0 below 8 ps), 0 slew and 0 capacitance violations
    repair: 11 cells added, 1 changed, 0 removed, 23 nets changed
    repair: 0 unchanged nets lost part of their wires and are routed again:

Sign-off and own checks
-----------------------

The final stage read setup +13.1 ps at SS and hold +9.1 ps at FF. ``make update-views`` put run 26's views in place, and ``signoff run signoff/prach.toml -j 12 --record`` at 6dfd6ca (40 minutes) passed every check::

    PASS  gatesim      24 of 24 items passed, 1215 s
    PASS  drc          3 of 3 items passed, 1116 s
    PASS  slack        39 of 39 items passed, 1233 s
    PASS  clocks       16 of 16 items passed, 1491 s
    PASS  routing      6 of 6 items passed, 2078 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_correlation_cycles=128 synth_cells=93414 die_area_um2=49050 core_area_um2=47815 cell_area_um2=14785
             wire_length_um=6.5536e+05 power_mw=70.351 period_ns=1 setup_slack_ns=0.013124 hold_slack_ns=0.009088 ...
    SIGNOFF PASS prach: 30 passed; not applicable: frozen, antenna, levels, record

Gate-level simulation runs every bench run, ``after_reset`` with ``double_core_reset`` among them, on the synthesized and the final netlist from three random starts and from all ones. The worst setup path at SS runs from ``u_zc_generator.root_lane0[17]`` to ``u_correlator.u_multiplier_lane0.carry_i[19]``. Port registers of ``clk`` lie within 45.8 ps of the mean at SS (limit 50 ps, release 1.3: 28.0 ps), the worst on ``u_correlator.u_multiplier_lane1.carry_q[13]``, and clock slew is 37.1 ps at TT (29.2 ps).

The own checks ran beside it on the same layout::

    PASS: tree: clk slow: 14958 sinks, insertion 299.5 to 392.1 ps, mean 336.6 ps, skew 92.6 ps
    PASS: tree: ring_clk slow: 595 sinks, insertion 250.5 to 261.3 ps, mean 256.9 ps, skew 10.7 ps
    PASS: slvt: 207 of 102042 cells (0.20 %), 0.17 % of the cell area, limit 25 %
    scan_shift: PASS, all 16 chains shift, 184 s
    FAIL: congestion: 46 gcells in all are above 90 % in one direction
    check_floorplan: clean

The four-state check passed as well, and every self-test rejected its fault. Congestion is 33 horizontal and 13 vertical cells above 90 % at run 26's global route, with zero overflow (``doc/congestion_run26.png``), against 47 and 34 in release 1.3 and 41 and 22 in release 1.2. The check's limit is none, so it still fails. ``doc/layout_run26.png`` shows M3 to M7 of the final layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 23 (release 1.3)
     - Run 26
   * - Register skew of ``clk`` at SS (own check)
     - 157.8 ps
     - 92.6 ps
   * - Cells above 90 % at the global route (H / V)
     - 47 / 34
     - 33 / 13
   * - Setup at SS, ``func``
     - +14.1 ps
     - +13.1 ps
   * - Hold at FF, both modes
     - +8.8 ps
     - +9.1 ps
   * - Wire
     - 670,851 um
     - 655,360 um
   * - IR drop, VDD and VSS
     - 0.90 % and 0.96 %
     - 0.90 % and 0.96 %
   * - Power, workload at TT
     - 70.3 mW
     - 70.4 mW

Release
-------

Run 29 is ``signoff run signoff/prach.toml --release -j 12`` from a clean checkout of 3bf8c92, which commits run 26's views and recorded figures and removes the pending row of the clock-tree check, with run 26's build folder (45 minutes, with CI on a clean checkout of 3bf8c92 and an empty HOME running beside it, which passed in 1,198 s)::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  gatesim      24 of 24 items passed, 1240 s
    PASS  routing      6 of 6 items passed, 2324 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS prach: 31 passed; not applicable: frozen, antenna, levels

It is tagged ``v1.4``. By the requirements' definition it is still not signed off (below).

Not done
--------

The layout is not signed off as the requirements define it. The congestion check misses, and run 26's build was started at 79b700d and taken on at 24f64f0 and 6dfd6ca, so no single ``make signoff`` from a clean checkout of one commit built it. A clean build of the current flow to the final layout has not been run. The repair stage's wire check, changed to route up to 100 nets that lose part of their wire, has not been run again on the fault input that showed it failing. The scan-pin placement in ``flow/global_place.tcl`` is left as it is. The unit benches ``ring_node`` and ``config_sync`` (``tests/unit/control/run.sh``) fail to build on the current RTL and on that of release 1.3, because the ports of both units changed at fe243cf, and no CI or sign-off run builds them.
