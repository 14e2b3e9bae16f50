Run 15: release sign-off of run 12's layout with one saturation fault and the early views
=========================================================================================

Run 15 is ``signoff run signoff/prach.toml --release -j 8`` at commit d456a08, in a clone whose build folder was a copy of the one in which run 13's early views were written: run 12's layout, with its views rebuilt by the views stage of d456a08. Every stage up to the views was up to date by the content of its inputs, since d456a08 changes only the views stage, the fault list, the testbench and documents against run 12's commit 8b11c5a. The run took 57 minutes.

::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  faults       6 of 6 items passed, 241 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_correlation_cycles=128 synth_cells=92544 die_area_um2=49050 core_area_um2=47815 cell_area_um2=14518 wire_length_um=5.4846e+05 power_mw=69.206 period_ns=1 setup_slack_ns=0.026468 hold_slack_ns=0.004703 timed_endpoints=65680 exceptions=16 excepted_endpoints=944 max_delays_ns=1
    SIGNOFF PASS prach: 31 passed; not applicable: frozen, antenna, levels

``record`` compared the figures with ``runs/signoff.csv`` of run 12, which they equal, and ``rebuilt`` held the two early Liberty views along with the six views of run 12. ``frozen`` has nothing to judge, the kit has no antenna rules, and the block holds no hardened netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 12
     - Run 15
   * - verdict
     - ``SIGNOFF OPEN`` (whole run, ``--record``)
     - ``SIGNOFF PASS`` (``--release``)
   * - ``faults``
     - 6 of 7, the saturation fault planted for the sign-off bench open
     - 6 of 6, the saturation fault judged by the datapath unit bench
   * - ``rebuilt``
     - 6 of 6
     - 8 of 8, with ``prach_SS_early.lib`` and ``prach_FF_early.lib``

The own checks were not run again. On run 12's layout the congestion check misses on the directional measure (171 horizontal and 140 vertical gcells above 90 %), and the other own checks passed in run 12. The commit of this run is tagged ``v1.1.1``. The flow after it (memory columns, placement density, clock-tree leaves) builds another layout, which has not been signed off.
