Run 23: slack repaired on the routed layout of the mended RTL, and release 1.3
===============================================================================

Run 22's layout of the mended RTL missed setup by 9.7 ps at SS and hold by 6.6 ps at FF, one endpoint each, after the ECO stage had routed the whole block a second time (``22_crossings.rst``). That route took 20.7 ps of setup and 16.6 ps of hold from what the ECO's repair had left, because it moved clock wires as well as data wires. A new stage after the ECO, ``make repair`` (``flow/repair_extract.tcl``, ``flow/repair.tcl``, ``flow/repair_route.tcl``), repairs setup and hold on the routed database and routes only the nets whose pins changed, so every other wire, the clock wires included, stays as routed.

Run 23 is that stage on run 22's build folder (the clean build of c5283ec, its ECO run at f0d1fb4), at 2b052d5 and 29c5d23, followed by the final stage, the views and ``make signoff SIGNOFF_ARGS="-j 12 --record"``. Every stage before the repair stage is the same by content at these commits, so ``make`` found them up to date.

The first route
---------------

The first version of the stage extracted the parasitics in its repair session, repaired, removed the wires of the 12 changed nets and routed on the saved database. The router found 1,237,554 violations after its first batch of iteration 0 and had grown to 42 GB when it was stopped. A second attempt from the same database, with the guides of the kept nets removed, reached 3,176,151 violations at the end of iteration 0, and the router's connectivity check then stopped it on 13,236 broken nets::

    Error2: bp.y() >= ep.y()( 211905 94455 ) ( 211905 94455 )
    Error: checkConnectivity break, net ring_in_data[26]

The saved database held 4.8 million wire codes against 10.5 million in the ECO's database, because extraction drops the router's patches from the wires it has read, as the final stage already allows for by writing its database before extraction. Run 7 met the same count (1.1 million) when it kept the wires and routed every net from its guides.

The stage now extracts in a session of its own whose database is not saved, records each net's wire as loaded, and stops if a net other than the changed ones has lost part of its wire. On a copy of the stage with extraction put back into the repair session the check fails as it should::

    Error: repair.tcl, 179 repair: 102938 unchanged nets lost part of their wires, for example _000000_ _000001_ ...

The router routes every net that has a guide on top of any wire the net keeps. The kept nets therefore lose their guides, and only the changed nets, which have guides and no wires, are routed. The router then works in its incremental mode for its first three iterations and leaves the kept wires alone, except where a violation lies beside them later.

Repair
------

The stage repairs setup to 8 ps at SS and hold to 8 ps at FF in ``func``, then hold in ``shift``, with the extracted parasitics of the ECO's database::

    repair: func before: setup -9.7 ps (2 endpoints below 8 ps), hold -6.6 ps (5 below 8 ps), 0 slew and 0 capacitance violations
    repair: func after setup repair: setup 14.1 ps (0 endpoints below 8 ps), hold -6.6 ps (5 below 8 ps), 0 slew and 0 capacitance violations
    repair: func after: setup 14.1 ps (0 endpoints below 8 ps), hold 8.8 ps (0 below 8 ps), 0 slew and 0 capacitance violations
    repair: shift after: setup 352.4 ps (0 endpoints below 8 ps), hold 8.8 ps (0 below 8 ps), 0 slew and 0 capacitance violations
    repair: 4 cells added, 1 changed, 0 removed, 12 nets changed

The setup miss was mended by one cell, ``_142553_`` (AOI211x1) swapped from LVT to SLVT, and the hold misses by four HB4 delay cells (``repair_cells.txt``). Only the new cells were legalized. The route of the 12 nets took 13 minutes with 36 GB at its peak, most of it in the router's three incremental passes over the whole block, and ended clean (7, 1 and 0 violations after its first three iterations, 670,850 um of wire). The final stage's reports equal what the repair session predicted::

    func   setup slow  WNS     14.14 ps  TNS          0.0 ps  failing endpoints 0
    func   hold  fast  WNS      8.79 ps  TNS          0.0 ps  failing endpoints 0
    shift  setup slow  WNS    352.43 ps  TNS          0.0 ps  failing endpoints 0
    shift  hold  fast  WNS      8.79 ps  TNS          0.0 ps  failing endpoints 0

Register skew
-------------

The own clock-tree check's miss of run 22 was traced on the final database. The ``clk`` registers arrive between 250.6 and 408.4 ps at SS, and 3,488 of them lie below 315 ps, so no window of 95 ps holds them all. The late end is the south-west corner, west of the first memory column: 191 registers behind ``wire1154`` (398.9 to 408.4 ps) and 55 behind ``wire1158`` (386.3 to 397.3 ps). Both are 60 um clock-wire buffers of ``repair_clock_nets`` on the branch that the clock-tree stage's late-leaf step feeds through ``clkbuf_tap_0`` and two repeaters from ``clkbuf_2_0_0_clk_regs``. That step placed the group at 360.3 ps with the placement estimate, but the clock-columns step moved ``wire1154`` across the column, and the routed wires bring the group 40 to 48 ps later. ``clkbuf_tap_0_repeater_2`` alone takes 60.4 ps at SS with 17.6 fF. The early end is the IFFT's last stage at the north edge, nine registers at 250.6 ps behind ``u_ifft.u_clock_gate.u_icg_1042`` and about 70 more below 290 ps behind 26 other IFFT gates and the selector's gate. The ECO's clock sizing can take neither end far enough, so the fix belongs to the clock-tree stage, which would rebuild every later stage. The repair stage leaves the clock network as routed.

Sign-off and own checks
-----------------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` at 2b052d5 found every stage up to date and ran the sign-off command whole (about 45 minutes) and then the own checks::

    PASS  gatesim      24 of 24 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 1223 s
    PASS  electrical   13 of 13 items passed, 1249 s
    FAIL  slack        39 of 40 items passed, 1253 s
            fail pending/*: nothing fails under the pending row prach:slack: remove the row
    PASS  clocks       16 of 16 items passed, 1681 s
    PASS  routing      6 of 6 items passed, 2315 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row prach:record: remove the row
    figures: ... cell_area_um2=14785 wire_length_um=6.7085e+05 power_mw=70.3 period_ns=1 setup_slack_ns=0.014143
             hold_slack_ns=0.008795 timed_endpoints=66560 exceptions=16 excepted_endpoints=1380 max_delays_ns=1
    SIGNOFF FAIL prach (not signed off): 28 passed; failed: slack, record; open: rebuilt; not applicable: frozen, antenna, levels

Every check passed but three. ``slack`` and ``record`` failed only on their pending rows, which nothing under them failed any more, and ``rebuilt`` stayed open because the committed views were still those of release 1.2. ``--record`` wrote the 14 figures into ``runs/signoff.csv``, among them the 1,380 excepted crossing endpoints of the mended RTL (944 before). The slack check's worst figures are +14.1 ps of setup at SS in ``func``, +352.4 ps in ``shift``, and +8.8 ps of hold at FF (+15.4 ps at TT, +25.7 ps at SS) in both modes. The layout keeps run 22's other figures: 0 judged DRC markers, LVS clean, worst slew 0.297 ns at SS against 0.32 ns, clock slew 29.2 ps at TT, port registers within 28.0 ps of the mean at SS, IR drop 0.90 % on VDD and 0.96 % on VSS, 70.3 mW in the workload (estimates, typical-only memory views), 670,851 um of wire.

The own checks give the figures of run 22: scan shift passes (16 of 16 chains), the four-state and floorplan checks pass, SLVT is 0.30 % of the cells (311), the clock-tree check misses with 157.8 ps on ``clk`` (above), and the congestion check, which reads run 22's global route, misses with 47 horizontal and 34 vertical cells. Every self-test rejects its fault.

``doc/layout_run23.png`` shows M3 to M7 of this layout (``scripts/layout_picture.py`` on the final DEF).

The stage was then run again at 29c5d23, which moves its wire record ahead of the parasitics (18 minutes, the route 1,062 s). Its database equals that of 2b052d5 byte for byte, so ``make`` ran neither the final stage nor the views again, and the views built before were committed (``make update-views``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 22
     - Run 23
   * - Setup at SS, ``func``
     - -9.7 ps (1 endpoint)
     - +14.1 ps
   * - Hold at FF, both modes
     - -6.6 ps (1 endpoint)
     - +8.8 ps
   * - Hold at TT
     - -0.9 ps
     - +15.4 ps
   * - Cells placed
     - 102,009
     - 102,013
   * - Wire
     - 670,844 um
     - 670,851 um
   * - Register skew of ``clk`` at SS (own check)
     - 157.8 ps
     - 157.8 ps

Not done
--------

The register skew miss stays open. Its fix lies in the clock-tree stage, which would change every later stage, and no new layout was built for it. The scan-pin placement in ``flow/global_place.tcl`` is left as it is for the same reason.

Release
-------

Run 24 is ``signoff run signoff/prach.toml --release -j 12`` from a clean checkout of 336c955, which commits run 23's views and recorded figures and removes the pending rows of ``slack``, ``rebuilt`` and ``record``, with run 23's build folder (47 minutes, with CI running beside it for its first 17)::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        39 of 39 items passed, 1002 s
    PASS  gatesim      24 of 24 items passed, 1003 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_correlation_cycles=128 synth_cells=93391 die_area_um2=49050 core_area_um2=47815 cell_area_um2=14785
             wire_length_um=6.7085e+05 power_mw=70.3 period_ns=1 setup_slack_ns=0.014143 hold_slack_ns=0.008795
             timed_endpoints=66560 exceptions=16 excepted_endpoints=1380 max_delays_ns=1
    SIGNOFF PASS prach: 31 passed; not applicable: frozen, antenna, levels

Its figures equal run 23's. Release 1.3 is tagged ``v1.3`` at 336c955. The own checks were not run again, since the layout is run 23's. CI on a clean checkout of 336c955 with an empty ``HOME`` passed.

Clean build of the release flow
-------------------------------

Run 25 is ``make global-route`` from a clean checkout of 3dea6a6 with an empty build folder, at the default thread counts, started after the release to see whether the flow of the release rebuilds run 22's layout. Its synthesized netlist and every database up to the global route (``2_floorplan.odb`` to ``7_global_route.odb``, and the global route's SPEF) equal run 22's byte for byte (``md5sum``). The clock-tree stage took 96 minutes and the global-route stage 28. The detailed route, the ECO, the repair stage and sign-off were not run on this build.
