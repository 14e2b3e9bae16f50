Run 18: clock wires kept off the memory columns, clock skew trimmed at the ECO
=============================================================================

Run 18 tests the fixes for the misses of run 17 (``17_clock_tree_columns.rst``) on run 17's clock tree. Its build folder started from a copy of run 17's clock-tree database (``6_cts.odb``), and the stages from global route on ran by ``make -o build/prach/6_cts.odb`` from the working tree at c8d8a5a (global route and routing) and 94536f7 (ECO, final stage and views), each at its default thread count (8, and 14 for detailed routing). The clock-tree stage of those commits differs from run 17's only in where its procedures are defined, and synthesis and placement are unchanged, so a clean build of them gives the same clock-tree database (a clean build of d418261, started after run 18's routing, placed the block with the same placement reports as run 17; its later stages had not ended when this record was written). Run 18 is therefore not a clean build and is not a release.

What changed
------------

* The routing obstructions of the memory columns are made at the start of global routing (``flow/clock_columns.tcl``) rather than with the supply grid, since no stage before global routing reads them, and every layer stays open within 2 um of a tall memory's pin edge. In run 17 the M1 to M4 obstructions reached that edge, and the router left six M4 spacing violations at each tall memory's lowest pin and at the port ``sc_beam[1]``.
* Clock wires across the columns are taken out before global routing (``flow/clock_columns.tcl``). A wire that crosses a tall memory can only use M6 and M7 there, and M6 over the profile banks carries the buses, so such clock wires were routed two to four times their length while the clock-tree stage had judged them straight on M5. First, a clock buffer beside a column moves to its other side where fewer of its wires then cross a column (ten buffers, among them the level-1 and level-2 branches ``clkbuf_1_1_1_clk`` and ``clkbuf_2_3_0_clk`` that detailed placement had left on the wrong side of profile bank 0). Then each clock pin fed across a column is fed from a buffer of the same tree on its own side whose arrival plus its wire comes within 20 ps of the pin's arrival by the placement estimate, with no clock gate between and not from a memory's or port registers' own buffer (``global_route_clock_columns.txt``)::

      clock columns: 125 clock pins across a column, 10 buffers moved, 82 pins fed from their own side, 23 kept, 23 across now

  The 23 that stay across are the tree's upper branches, the memories' buffers of symbol banks 0 and 1, and the ring clock's taps fed through repeaters across both profile banks, which have no buffer of their tree on their own side early enough.
* The ECO trims each clock's register spread by sizing its buffers and gates on the routed parasitics (``trim_clock_skew`` in ``flow/eco.tcl``), repairs setup once more after it, repairs slew to 20 % below the limit (10 % before) and hold to a margin of 10 ps (5 ps before). Every wire is routed again after the ECO, and in run 17 two pins repaired with 10 % ended over the slew limit and hold repaired to +5.1 ps ended at -5.2 ps.
* The setup repair at global route skips its last-gasp phase: in that phase the router's incremental update stopped twice with an underflowed edge usage (GRT-0229 at one vertical edge in the IFFT, at (203.5, 60.4) um), once with a slew margin of 20 % in the repair before it and once without. The guides over that edge were read (signal nets and one gated clock net, none with a non-default rule); the cause inside the router was not found.

Global route
------------

The global-route stage's reports (global-route parasitics)::

    func   setup slow  WNS      3.51 ps  TNS          0.0 ps  failing endpoints 0
    func   hold  fast  WNS    -16.03 ps  TNS        -26.6 ps  failing endpoints 2
    utilization 48.78 %  cells 100666  buffers 14298  SLVT 143 (0.1 %)
    shift  setup slow  WNS    792.02 ps  TNS          0.0 ps  failing endpoints 0
    shift  hold  fast  WNS    -16.03 ps  TNS        -16.0 ps  failing endpoints 1
    [INFO GRT-0018] Total wirelength: 857563 um

Setup went from -9.9 to +3.5 ps. The two hold misses (a scan input between two ``u_combiner.gathered`` registers 64 ps apart in clock arrival, and ``sc_data[21]`` into ``u_ingest.in_data[21]``) are left to the ECO, which repairs hold on the routed parasitics. The own clock-tree check on the global route (run outside make, ``7_global_route_slow.spef``)::

    FAIL: skew: clk slow: 14850 sinks, insertion 324.0 to 448.0 ps, mean 381.1 ps, skew 124.0 ps, skew limit 100 ps
    FAIL: skew: ring_clk slow: 489 sinks, insertion 312.3 to 457.8 ps, mean 370.5 ps, skew 145.5 ps, skew limit 100 ps

against 140.2 and 149.2 ps in run 17, and every memory now leads its interface registers, by 24.6 to 70.4 ps (run 17: profile bank 1 18.1 ps late). The latest registers of ``clk`` are the correlator's in the south-west corner (x below 60 um, y below 15 um), behind ``clkbuf_5_0_0_clk_regs``, which now stands west of symbol bank 0 with its ten leaves and is fed across that column; the three ring registers behind ``clkbuf_tap_3`` come last on ``ring_clk``.

The congestion check on this global route (run outside make, same settings as ``make check-congestion``)::

    direction   resource    demand     use    above   worst gcell
    horizontal   1772269    525035  29.63%       41  100.0% gcell (656, 108) at (373.92, 61.56) um
    vertical     2032214    460928  22.68%       29  100.0% gcell (106, 63) at (60.42, 35.91) um
    M2 alone: 7,595 gcells above 90 % (reported, not held); zero overflow

Run 17 gave 36 and 14. ``doc/congestion_run18.png`` shows the 70 gcells: the horizontal ones over the IFFT as before, and most of the new vertical ones in the symbol channel between the symbol banks, where the step above fed registers and clock gates from leaves on their own side. Which of the changes moved the figure was not traced.

Routing and ECO
---------------

Detailed routing took 28 minutes (1,693 s) and ended with 0 violations (run 17: 5). The ECO::

    eco: func before: setup 0.4 ps, hold -3.0 ps, 17 slew and 0 capacitance violations
    eco: func after clock sizing: setup -4.2 ps, hold -1.4 ps, 17 slew and 0 capacitance violations
    eco: func after slew repair: setup -4.2 ps, hold -1.4 ps, 0 slew and 0 capacitance violations
    eco: func after setup repair: setup 7.9 ps, hold -1.4 ps, 0 slew and 0 capacitance violations
    eco: func after: setup 7.9 ps, hold 10.0 ps, 0 slew and 0 capacitance violations
    eco: shift after: setup 795.1 ps, hold 10.0 ps, 0 slew and 0 capacitance violations
    eco: 803 cells added, 68 changed, 1639 nets changed

The clock sizing (``eco_clock_skew.txt``) took ``clk`` from 115.6 to 96.3 ps on the routed parasitics, mostly by sizing up ``clkbuf_3_0_1_clk_regs``, ``clkbuf_5_1_0_clk_regs`` and the leaves of the south-west corner, and ``ring_clk`` from 120.6 to 93.7 ps by sizing up ``clkbuf_tap_3``, its two repeaters and its leaf. The new cells alone did not legalize (DPL-0033), so every cell was legalized, as in run 17. The register-move step moved eight registers (``eco_clock_sinks.txt``): the clock-columns step had fed them from leaves 30.6 to 38.4 um away, beyond the 30 um that the ECO's guard allows. d418261 holds that step to 30 um for a register, so that the ECO moves nothing; that change is not in run 18. The ECO's route took 30 minutes (1,773 s) and ended with 0 violations, with 679,549 um of wire (run 17: 681,813 um).

Final layout
------------

The final stage's reports (the platform's extraction of the final layout)::

    func   setup slow  WNS      4.74 ps  TNS          0.0 ps  failing endpoints 0
    func   hold  fast  WNS      8.16 ps  TNS          0.0 ps  failing endpoints 0
    shift  setup slow  WNS    792.74 ps  TNS          0.0 ps  failing endpoints 0
    shift  hold  fast  WNS      8.16 ps  TNS          0.0 ps  failing endpoints 0

The own clock-tree check on the final layout (run outside make, the final SPEF) passes::

    PASS: tree: clk slow: 14850 sinks, insertion 299.1 to 394.7 ps, mean 342.2 ps, skew 95.5 ps
    PASS: tree: clk fast: 14850 sinks, insertion 176.7 to 254.2 ps, mean 207.4 ps, skew 77.5 ps
    PASS: tree: ring_clk slow: 489 sinks, insertion 270.0 to 363.2 ps, mean 324.1 ps, skew 93.1 ps
    PASS: tree: ring_clk fast: 489 sinks, insertion 163.8 to 235.1 ps, mean 201.0 ps, skew 71.3 ps

and every memory leads its interface registers, by 23.0 (symbol bank 1, FF) to 63.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 17
     - Run 18
     - Change
   * - gcells above 90 % at global route, horizontal and vertical
     - 36 and 14
     - 41 and 29
     - worse
   * - setup WNS at SS, global route
     - -9.9 ps
     - +3.5 ps
     - +13.4 ps
   * - setup WNS at SS, final layout (flow's extraction)
     - +10.5 ps
     - +4.7 ps
     - -5.8 ps
   * - hold WNS at FF, final layout (flow's extraction)
     - -5.2 ps
     - +8.2 ps
     - +13.4 ps
   * - register skew at SS, ``clk`` and ``ring_clk`` (own check), final
     - 125.6 and 129.4 ps
     - 95.5 and 93.1 ps
     - met
   * - port registers from the mean at SS, final (sign-off command)
     - 60.8 ps
     - 40.6 ps
     -
   * - router violations after the ECO
     - 6
     - 0
     - met
   * - cells and utilization at global route
     - 101,173, 48.9 %
     - 100,666, 48.8 %
     -
   * - wire after the ECO's route
     - 681,813 um
     - 679,549 um
     -

``doc/layout_run18.png`` shows M3 to M7 of this layout (``scripts/layout_picture.py`` on the final DEF); the buses cross the profile banks on M6 (orange) as in run 12.

Sign-off
--------

``signoff run signoff/prach.toml -j 7`` ran whole on the final layout of run 18 (49 minutes), with the hand-off views of this layout copied into ``views/`` for its ``rebuilt`` check and taken back out afterwards, since run 18 is not a release::

    PASS  size, structure, bench, design, equiv, coverage, lvs, crossings, placement, grid, gatesim, drc, mutants,
          parasitics, electrical, slack, corners, rtl, clocks, exceptions, constrained, sdc, power, ir, macros,
          routing, goals, faults, lock, rebuilt
    FAIL  record       14 of 16 items passed
            fail setup_slack_ns: 0.004744, recorded as 0.026468 (within 0.02)
            fail wire_length_um: 6.7955e+05, recorded as 5.4846e+05 (within 1.1e+04)
    figures: cell_area_um2=14662 wire_length_um=6.7955e+05 power_mw=70.149 setup_slack_ns=0.004744 hold_slack_ns=0.00816
    SIGNOFF FAIL prach (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

Every check of the layout passes: setup +4.7 ps and hold +8.2 ps in both modes at every corner, no pin over a slew or capacitance limit (worst 0.279 ns at SS), clock slew 34.3 ps at TT, the report, stream and scan port registers within 40.6 ps of the mean arrival at SS (``u_selector.offset_3[5]``; 33.8 ps at TT and 32.4 ps at FF), clock skew 95.5 ps, static IR drop 0.91 % on VDD and 0.97 % on VSS, DRC and LVS clean. The one failure is ``record``, which compares the figures with ``runs/signoff.csv``, still run 12's: setup slack is 21.7 ps below run 12's and the wire 24 % longer, the cost of the memory columns and their wider placement. A release of this flow records its own figures with ``--record`` first.

The own checks that ``make signoff`` runs after the sign-off command were run on this layout only in part: the clock-tree check (above, passes), the congestion check on its global route (above, misses), ``check-scan-shift`` (16 of 16 chains shift) and ``check-slvt`` (222 cells, 0.22 %). The floorplan, four-state, views and self-test targets were not run on it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off figure
     - Run 12 (released 1.1)
     - Run 18
     - Change
   * - setup slack at SS
     - +26.5 ps
     - +4.7 ps
     - -21.7 ps
   * - hold slack at FF
     - +4.7 ps
     - +8.2 ps
     - +3.5 ps
   * - standard-cell area
     - 14,518 um2
     - 14,662 um2
     - +1.0 %
   * - power (workload run, TT)
     - 69.2 mW
     - 70.1 mW
     - +1.3 %
   * - wire length
     - 548,460 um
     - 679,550 um
     - +23.9 %
   * - port registers from the mean at SS
     - 29.0 ps
     - 40.6 ps
     - +11.6 ps
   * - static IR drop, VDD and VSS
     - 0.92 and 0.96 %
     - 0.91 and 0.97 %
     -

Run 19: the clean build of d418261
----------------------------------

Run 19 is ``make signoff SIGNOFF_ARGS="-j 12 --record"`` from a clean checkout of d418261 with an empty build folder, at the default thread counts. Its placement reports equal run 17's, and its clock-columns step gave the same counts as run 18 (125 clock pins across, 10 buffers moved, 82 fed from their own side, 23 kept), with every register now fed from a leaf within 30 um. Its stages to the final layout gave (flow's reports)::

    global route   func setup slow WNS 2.09 ps, hold fast WNS -16.03 ps (3 endpoints), 100,649 cells, 857,495 um
    route          0 violations (1,733 s)
    eco: func before: setup -13.3 ps, hold -2.3 ps, 18 slew and 0 capacitance violations
    eco: func after: setup 1.3 ps, hold 10.0 ps, 0 slew and 0 capacitance violations
    eco: 804 cells added, 73 changed, 1644 nets changed
    ECO register-move step: no register moved (eco_clock_sinks.txt lists none)
    clock sizing (routed parasitics): clk 116.9 to 96.8 ps, ring_clk 121.8 to 94.6 ps
    eco route      0 violations (1,465 s)
    final  func setup slow WNS 0.06 ps, hold fast WNS 5.53 ps; shift setup 794.52 ps, hold 5.53 ps

Run 19 stopped while it wrote its views, when the machine that ran it was stopped, and its build folder was not kept. Its views, sign-off run and own checks never ran, so it has no row in the run table. The ECO's setup repair aimed at 0 ps, and the second route of the whole block after it took 1.2 ps off here (3.2 ps in run 18). Commit 2ac1a76 moves that repair's aim to 10 ps, and run 20 builds the release from a clean checkout of it.
