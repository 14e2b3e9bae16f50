Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, in mode ``func``, with 5 % OCV, 10 % on the memories and the specification's uncertainties. Placed timing uses estimated wires and ideal clocks, clock-tree and global-route timing estimated wires and propagated clocks. Run 5 and later rows are the sign-off command's figures on the extracted layout. A record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 16 12 9 9 10 8 7 10 14

   * - Run
     - Source
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - working tree before a710a02
     - detailed placement
     - -86.5
     - -86.5
     - -10.7
     - not run
     - not run
     - 12,758
     - ``01_first_synthesis.rst``
   * - 2
     - working tree before 3c5a7bd
     - detailed placement
     - -86.3
     - -86.3
     - -11.4
     - not run
     - not run
     - 12,007
     - ``02_reset_port_path.rst``
   * - 3
     - 3c5a7bd with the flow of the next commit
     - detailed placement
     - +31.4
     - 0
     - -11.1
     - not run
     - not run
     - 12,142
     - ``03_placed_timing.rst``
   * - 4
     - 78a9cb3 with the flow of 8d5dc22
     - global route
     - +14.7
     - 0
     - +3.8
     - 0
     - not run
     - 14,120
     - ``04_clock_tree.rst``
   * - 5
     - 78a9cb3 with the flow of 5f4068b
     - sign-off, routed GDS
     - +17.2
     - 0
     - -1.8
     - 0
     - 0
     - 14,120
     - ``05_first_signoff.rst``
   * - 6
     - 78a9cb3 with the flow of 5f4068b
     - sign-off, routed GDS
     - +12.5
     - 0
     - -2.1
     - 0
     - 0
     - 14,545
     - ``06_second_signoff.rst``
   * - 7
     - 78a9cb3 with the flow of 067bdbc (ECO and final by the stage scripts of a9a1d81)
     - final layout; sign-off ``ir`` only
     - +33.2
     - 0
     - +4.5
     - 0
     - 0 router violations
     - not recorded
     - ``07_grid_clocks_eco.rst``
   * - 8
     - a9a1d81, ``make signoff`` from a clean checkout
     - final layout and views
     - +22.7
     - 0
     - +4.9
     - 0
     - 0 router violations
     - not recorded
     - ``08_clean_build.rst``
   * - 9
     - 633cee5, ``make signoff`` from a clean checkout
     - final layout and views
     - +19.2
     - 0
     - +4.7
     - 0
     - 0 router violations
     - not recorded
     - ``09_test_enables.rst``
   * - 10
     - 5f3059a, sign-off of the run 9 layout (stages up to date by content)
     - sign-off, routed GDS
     - +19.2
     - 0
     - +4.6
     - 0
     - 0 judged
     - 14,518
     - ``09_test_enables.rst``
   * - 11
     - 6279cd7, ECO and later stages on run 9's route; sign-off at 0daba09
     - sign-off, routed GDS
     - +26.5
     - 0
     - +4.7
     - 0
     - 0 judged
     - 14,518
     - ``11_far_clock_sinks.rst``
   * - 12
     - 6279cd7 from a clean checkout, ECO and later stages at e4ade3d; sign-off at 8b11c5a
     - sign-off, routed GDS (release 1.1)
     - +26.5
     - 0
     - +4.7
     - 0
     - 0 judged
     - 14,518
     - ``11_far_clock_sinks.rst``
   * - 13
     - fc6a777, testbench and fault list only
     - sign-off ``design``, ``bench`` and ``faults``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``13_saturation_bound.rst``
   * - 14
     - ee851b1 from a clean checkout, stopped at the start of detailed routing
     - global route
     - -220.5
     - -4,536.7
     - +0.8
     - 0
     - not run
     - not recorded
     - ``14_memory_columns.rst``
   * - 15
     - d456a08, ``signoff run --release`` of run 12's layout
     - sign-off, routed GDS
     - +26.5
     - 0
     - +4.7
     - 0
     - 0 judged
     - 14,518
     - ``15_release_signoff.rst``
   * - 14b
     - 20e5e05, clock tree and global route on run 14's placement
     - clock tree (global route stopped, GRT-0229)
     - +0.5
     - 0
     - -6.2
     - not run
     - not run
     - not recorded
     - ``14_memory_columns.rst``
   * - 16
     - aed754f from a clean checkout, brought to 3999c0f during the clock tree
     - global route (later stages left running)
     - -9.9
     - -9.9
     - +0.1
     - 0
     - not run
     - not recorded
     - ``14_memory_columns.rst``
   * - 17
     - 14d7306 from a clean checkout, brought to 1bf5174 before the clock tree
     - global route
     - -9.9
     - -10.0
     - +8.5
     - 0
     - not run
     - not recorded
     - ``17_clock_tree_columns.rst``
   * - 17
     - as above, brought to c330bdd before the ECO
     - final layout; sign-off command's slack, electrical and clocks fail (not released)
     - +10.5
     - 0
     - -5.2
     - 0
     - 6 router violations
     - not recorded
     - ``17_clock_tree_columns.rst``
   * - 18
     - run 17's clock-tree database, then c8d8a5a from the global route
     - global route
     - +3.5
     - 0
     - -16.0
     - 0
     - not run
     - not recorded
     - ``18_clock_columns.rst``
   * - 18
     - as above, 94536f7 from the ECO
     - final layout (flow's extraction)
     - +4.7
     - 0
     - +8.2
     - 0
     - 0 router violations
     - 14,662
     - ``18_clock_columns.rst``
   * - 18
     - as above, sign-off command at 94536f7
     - final layout; every check passes but ``record`` (against run 12's figures)
     - +4.7
     - 0
     - +8.2
     - 0
     - 0
     - 14,662
     - ``18_clock_columns.rst``
   * - 19
     - clean checkout of d418261
     - final layout (flow's extraction); stopped in the view stage, no build kept
     - +0.1
     - 0
     - +5.5
     - 0
     - 0 router violations
     - not recorded
     - ``18_clock_columns.rst``
   * - 20
     - clean checkout of 2ac1a76, ``make signoff``
     - global route
     - +2.1
     - 0
     - -16.0
     - 0
     - not run
     - not recorded
     - ``20_release.rst``
   * - 20
     - as above, sign-off command with ``--record``
     - sign-off, routed GDS; every check passes but ``rebuilt`` (views of run 12 committed)
     - +7.6
     - 0
     - +5.0
     - 0
     - 0
     - 14,661
     - ``20_release.rst``
   * - 21
     - e362123 on run 20's build, ``signoff run --release``
     - sign-off, routed GDS; ``SIGNOFF PASS`` (release 1.2)
     - +7.6
     - 0
     - +5.0
     - 0
     - 0
     - 14,661
     - ``20_release.rst``
   * - 22
     - clean checkout of c5283ec (RTL of fe243cf), ``make views``
     - global route
     - -20.3
     - -71.0
     - -2.0
     - 0
     - not run
     - not recorded
     - ``22_crossings.rst``
   * - 22
     - as above
     - detailed route; stopped in the ECO's route
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 3 router violations (``scan_en`` and ``scan_out[15]`` on one track)
     - not recorded
     - ``22_crossings.rst``
   * - 22
     - as above, f0d1fb4 from the ECO
     - final layout (flow's extraction)
     - -9.7
     - -9.7
     - -6.6
     - 0
     - 0 router violations
     - not recorded
     - ``22_crossings.rst``
   * - 22
     - as above, sign-off command at f0d1fb4
     - sign-off, routed GDS; every check passes but ``slack``, ``rebuilt`` (views of release 1.2 committed) and ``record`` (against run 20's figures)
     - -9.7
     - -9.7
     - -6.6
     - 0
     - 0
     - 14,785
     - ``22_crossings.rst``
   * - 23
     - run 22's build, repair stage of 2b052d5, again at 29c5d23
     - final layout (flow's extraction)
     - +14.1
     - 0
     - +8.8
     - 0
     - 0 router violations
     - not recorded
     - ``23_repair.rst``
   * - 23
     - as above, ``make signoff`` with ``--record``
     - sign-off, routed GDS; every check passes but ``rebuilt`` (views of run 20 committed) and three pending rows left to remove
     - +14.1
     - 0
     - +8.8
     - 0
     - 0
     - 14,785
     - ``23_repair.rst``
   * - 24
     - 336c955 on run 23's build, ``signoff run --release``
     - sign-off, routed GDS; ``SIGNOFF PASS`` (release 1.3)
     - +14.1
     - 0
     - +8.8
     - 0
     - 0
     - 14,785
     - ``23_repair.rst``
   * - 25
     - clean checkout of 3dea6a6, ``make global-route``
     - global route; every database equals run 22's byte for byte
     - -20.3
     - -71.0
     - -2.0
     - 0
     - not run
     - not recorded
     - ``23_repair.rst``
   * - 26
     - clean checkout of 79b700d, clock columns at 24f64f0, repair stage at 6dfd6ca; ``make views``, ``signoff run --record``
     - sign-off, routed GDS; ``SIGNOFF PASS`` (30 passed); own congestion check missed (33 and 13 cells)
     - +13.1
     - 0
     - +9.1
     - 0
     - 0
     - 14,785
     - ``26_close_resets.rst``
   * - 27
     - run 26's netlist, three sites of padding in global placement
     - global route; 46 and 27 cells above 90 %, not taken further
     - +9.1
     - 0
     - +5.7
     - 0
     - not run
     - not recorded
     - ``26_close_resets.rst``
   * - 28
     - run 22's clock tree with the clock-column changes of 80374de to 24f64f0, five variants (28a to 28e)
     - global route only; 28e: spread 106.5 ps against 202.7 ps
     - +7.9
     - 0
     - +4.1
     - 0
     - not run
     - not recorded
     - ``26_close_resets.rst``
   * - 29
     - 3bf8c92 on run 26's build, ``signoff run --release``
     - sign-off, routed GDS; ``SIGNOFF PASS`` (31 passed, release 1.4)
     - +13.1
     - 0
     - +9.1
     - 0
     - 0
     - 14,785
     - ``26_close_resets.rst``
   * - 30
     - 132aa8e, no layout on the machine; ``make ci`` and ``signoff run --only faults`` and ``--only gatesim``
     - bench, coverage, mutants, faults and gate-level simulation of the synthesized netlist; both new faults caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``30_reset_faults.rst``
