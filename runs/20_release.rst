Run 20: release 1.2, a clean build of the new flow
==================================================

Run 20 is ``make signoff SIGNOFF_ARGS="-j 12 --record"`` from a clean checkout of 2ac1a76 with an empty build folder, at the default thread counts (8, and 14 for detailed routing). It is the first clean build of the flow with the memory columns, the clock wires fed from their own side of the columns and the clock-skew trimming at the ECO (``18_clock_columns.rst``). Run 19, the clean build of d418261, stopped in its view stage and left no build.

What changed against run 19
---------------------------

Commit 2ac1a76 changes one value: the ECO's setup repair aims at 10 ps instead of 0 ps. Every wire is routed again after the ECO, and that route took 3.2 ps of setup slack in run 18 and 1.2 ps in run 19, which ended at +0.06 ps by the flow's own extraction. Every stage before the ECO repeats run 19 exactly (same thread counts), and gave the same reports::

    clock columns: 125 clock pins across a column, 10 buffers moved, 82 pins fed from their own side, 23 kept, 23 across now
    global route   func setup slow WNS 2.09 ps, hold fast WNS -16.03 ps (3 endpoints), 100,649 cells, 857,495 um
    route          0 violations (1,981 s)

ECO and final layout
--------------------

The ECO (flow's reports on the routed parasitics)::

    eco: func before: setup -13.1 ps, hold -2.3 ps, 18 slew and 0 capacitance violations
    eco: func after clock sizing: setup 1.2 ps, hold -4.3 ps, 18 slew and 0 capacitance violations
    eco: func after slew repair: setup 1.3 ps, hold -4.3 ps, 0 slew and 0 capacitance violations
    eco: func after setup repair: setup 11.5 ps, hold -4.3 ps, 0 slew and 0 capacitance violations
    eco: func after: setup 11.5 ps, hold 10.0 ps, 0 slew and 0 capacitance violations
    eco: shift after: setup 795.4 ps, hold 10.0 ps, 0 slew and 0 capacitance violations
    eco: 804 cells added, 75 changed, 1648 nets changed

The register-move step moved no register (``eco_clock_sinks.txt`` holds only its header), so the clock-tree stage alone now gives every register a near leaf of its own tree. The clock sizing (``eco_clock_skew.txt``) took ``clk`` from 116.7 to 96.5 ps and ``ring_clk`` from 121.8 to 94.6 ps on the routed parasitics. As in runs 17 and 18, the new cells alone did not legalize (DPL-0033), and legalizing every cell moved none by more than 0.3 um. The ECO's route took 29 minutes (1,749 s) and ended with 0 violations.

The final stage's reports (the platform's extraction)::

    func   setup slow  WNS      7.64 ps  TNS          0.0 ps  failing endpoints 0
    func   hold  fast  WNS      4.99 ps  TNS          0.0 ps  failing endpoints 0
    shift  setup slow  WNS    791.64 ps  TNS          0.0 ps  failing endpoints 0
    shift  hold  fast  WNS      4.99 ps  TNS          0.0 ps  failing endpoints 0

The second route took 3.9 ps of the 11.5 ps that the ECO left, more than in runs 18 and 19, and the margin of 10 ps covered it.

Sign-off
--------

The sign-off run of ``make signoff`` (``-j 12 --record``, about 45 minutes) passed every check but ``rebuilt``, which compared the committed views, still those of run 12, with the views of this layout. ``record`` wrote the figures into ``runs/signoff.csv`` without comparing::

    FAIL  rebuilt      0 of 8 items passed, 0 s
            fail views/prach.lef: differs from build/prach/views/prach.lef
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_correlation_cycles=128 synth_cells=92544 die_area_um2=49050 core_area_um2=47815 cell_area_um2=14661
             wire_length_um=6.7997e+05 power_mw=70.166 period_ns=1 setup_slack_ns=0.007643 hold_slack_ns=0.004987
             timed_endpoints=65718 exceptions=16 excepted_endpoints=944 max_delays_ns=1
    SIGNOFF FAIL prach (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

Commit e362123 then committed the views and ``runs/signoff.csv`` of this run.

Run 21 is ``signoff run signoff/prach.toml --release -j 12`` from a clean checkout of e362123 whose build folder is run 20's (55 minutes, with the own checks of run 20 running beside it for its first minutes)::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 370 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_correlation_cycles=128 synth_cells=92544 die_area_um2=49050 core_area_um2=47815 cell_area_um2=14661
             wire_length_um=6.7997e+05 power_mw=70.166 period_ns=1 setup_slack_ns=0.007643 hold_slack_ns=0.004987
             timed_endpoints=65718 exceptions=16 excepted_endpoints=944 max_delays_ns=1
    SIGNOFF PASS prach: 31 passed; not applicable: frozen, antenna, levels

Its figures equal run 20's. Release 1.2 is tagged ``v1.2`` at e362123.

Own checks
----------

The own checks ran in the same ``make signoff`` on this layout, each with its self-test::

    PASS: tree: clk slow: 14850 sinks, insertion 300.8 to 396.9 ps, mean 343.6 ps, skew 96.1 ps
    PASS: tree: clk fast: 14850 sinks, insertion 176.9 to 256.2 ps, mean 208.4 ps, skew 79.3 ps
    PASS: tree: ring_clk slow: 489 sinks, insertion 270.8 to 364.5 ps, mean 324.1 ps, skew 93.7 ps
    PASS: tree: ring_clk fast: 489 sinks, insertion 164.4 to 236.2 ps, mean 200.9 ps, skew 71.7 ps
    PASS: slvt: 198 of 101453 cells (0.20 %), 0.16 % of the cell area, limit 25 %
    scan_shift: PASS, all 16 chains shift, 175 s
    xcheck: RTL passes (XCHECK PASS (1 reports))
    check_floorplan: clean
    horizontal: 41 gcells above 90 %, worst 100.0 % in gcell (656, 108) at (373.92, 61.56) um
    vertical: 22 gcells above 90 %, worst 100.0 % in gcell (106, 63) at (60.42, 35.91) um

Every memory leads its interface registers, by 42.9 (profile bank 0) to 64.1 ps at SS and by 21.5 (symbol bank 1) to 37.4 ps at FF. Each self-test saw its check fail on its planted fault (a late memory clock, an SLVT share over the limit, an overloaded gcell, a broken chain and clock gates without ``scan_en``, the reset term removed, a flipped memory, early views that equal the late ones or carry a short hold arc).

Congestion misses, as listed since run 12. Per layer, M2 has 7,606 gcells above 90 %, M3 2,607, M4 63 and M5 121, which are reported and not held. The horizontal hot spots lie over the IFFT, the vertical ones mostly in the channel between the symbol banks, as in run 18 (41 and 29 there, on run 17's clock tree). Run 17's global route (36 and 14) remains the best figure of the three placements tried.

Figures against the released layout
-----------------------------------

Run 12 is the layout of release 1.1.1. Both columns are the sign-off command's figures unless marked.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 12
     - Run 20
     - Change
   * - setup slack at SS
     - +26.5 ps
     - +7.6 ps
     - -18.9 ps
   * - hold slack at FF
     - +4.7 ps
     - +5.0 ps
     - +0.3 ps
   * - standard-cell area
     - 14,518 um2
     - 14,661 um2
     - +1.0 %
   * - power (workload run, TT, estimate)
     - 69.2 mW
     - 70.2 mW
     - +1.4 %
   * - wire length
     - 548,460 um
     - 679,968 um
     - +24.0 %
   * - clock slew at TT
     - 30.3 ps
     - 34.3 ps
     - +4.0 ps
   * - ``clk`` port registers from the mean at SS
     - 29.0 ps
     - 40.1 ps
     - +11.1 ps
   * - static IR drop, VDD and VSS (estimate)
     - 0.92 and 0.96 %
     - 0.91 and 0.97 %
     -
   * - worst data slew at SS
     - 0.283 ns
     - 0.305 ns
     - +0.022 ns
   * - register skew at SS, ``clk`` (own check)
     - 93.7 ps
     - 96.1 ps
     -
   * - registers moved by the ECO
     - 5
     - 0
     -
   * - gcells above 90 % at global route, horizontal and vertical (own check)
     - 171 and 140
     - 41 and 22
     -

The memory columns, the wider placement and the clock wires kept on their own side of the columns cost 19 ps of setup slack and 24 % more wire. They gave a clock tree whose registers all lie near a leaf of their own tree (no register moved after routing), memories that lead their registers, and a global route with far fewer hot spots, though not none.

``doc/layout_run20.png`` shows M3 to M7 of this layout (``scripts/layout_picture.py`` on the final DEF), and ``doc/congestion_run20.png`` the gcells above the congestion limit at its global route.
