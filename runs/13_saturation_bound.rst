Run 13: profile term bound, the saturation fault and the early views
====================================================================

Run 13 is the testbench with its new check of the profile term bound, the self-test of that check, and a sign-off run of ``design``, ``bench`` and ``faults`` at commit fc6a777, whose RTL is that of 78a9cb3.

Cause
-----

The fault list planted the combiner's saturation fault twice: once for the sign-off bench (``fails = "bench"``) and once for the datapath unit bench. The first could never be caught, since no input stream reaches the saturation, and it held the sign-off of runs 10 to 12 at ``SIGNOFF OPEN``::

    OPEN  faults       6 of 7 items passed, 354 s
            fail combiner_saturation: no item of bench went from pass to fail

The specification derived the bound from 11 kept repeats and stated that saturation needs 33 or more terms. The ingest allows 16 repeats in a sweep and drops repeat 0, so an interval can hold 15 kept repeats and a profile 30 terms. Their sum is at most 30 x 2\ :sup:`27` = 4,026,531,840, still below 2\ :sup:`32`, so the conclusion holds. Note that 32 terms at full power would already reach 2\ :sup:`32` and saturate.

Fix
---

The fault has one entry, ``combiner_saturation``, whose command is the datapath unit bench, and its row is removed from ``signoff/pending``. The specification states the bound from the ingest rule. The testbench counts the terms of each beam interval from the tags of the beats that ``sc_ready`` takes and fails a run when a profile would take more than 30. The plusarg ``+terms_preload=N`` starts every count N terms up, for the self-test alone.

``make bench-selftest`` runs the beams run, whose longest interval has 22 terms, with the count started 8 and 9 terms up::

    test=beams,seed=2,terms_preload=8 PASS       0.22
    test=beams,seed=2,terms_preload=9 FAIL       0.06  BENCH FAIL occasion 0 takes 31 profile terms in one beam interval (repeat 11, beam 6), over the 30 that keep the sum below 2^32 (test beams, 17877.500 ns, clk cycle 17877, ring cycle 1788)
    the testbench rejects 31 profile terms as expected

``tests/run_bench.sh`` passes all ten runs with the check in place, in 3.5 s, and the output of every run equals that of the testbench before the change, apart from the line number of ``$finish`` and the wall time (``FIGURE correlation_cycles 128`` in the workload run).

Sign-off
--------

``signoff run signoff/prach.toml --only design,bench,faults -j 2 -v`` ran on a build folder that held only copies of run 12's synthesized netlist, placed and final databases, ``synchronizers.txt`` and ``scan_chains.txt``, which the crossing and floorplan faults need::

    PASS  faults       6 of 6 items passed, 408 s
            pass combiner_saturation: the command exited with 1 and printed 'profile bank 1 word'
            pass flipped_memory: the command exited with 2 and printed 'FAIL: orientation'
    SIGNOFF PARTIAL prach (not signed off): 3 passed; not run: lock, coverage, mutants, gatesim, ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12
     - Run 13
   * - fault entries for the saturation
     - 2, one of them in ``signoff/pending``
     - 1, the datapath unit bench
   * - ``faults``
     - 6 of 7, open
     - 6 of 6, pass
   * - longest interval checked by the testbench
     - not checked
     - 22 terms (beams run), bound 30

``signoff run signoff/prach.toml --only mutants,coverage -j 3`` at the same commit gave the figures of run 12: 29 of 30 mutants and 18 of 20 in control logic caught, with the same three survivors, and 99.8 % of lines and 99.3 % of branches covered. The saturating arm of ``rtl/prach_combiner.v`` line 157 is among the uncovered branches, as expected.

No bench run reaches the bound itself, because the longest interval of any case has 11 kept repeats. Raising ``+terms_preload`` until each run fails gives its longest interval: 22 terms in the beams run, 6 in core_reset, 4 in shapes and 2 in the other seven runs, the workload included. The testbench cannot see the power of a term, so the limit of 2\ :sup:`27` per term rests on the 14-bit IFFT output alone. ``gatesim`` and the checks of the layout were not run.

Early timing views
------------------

In a copy of run 12's build folder, the views stage of 08f0391 wrote ``prach_SS_early.lib`` and ``prach_FF_early.lib`` beside the late views, and every stage before it was up to date by content. The six views of run 12 were rebuilt byte for byte. ``write_timing_model`` gives each output only its latest clock-to-output, so each early view is the late one of its corner with every clock-to-output table moved down by the spread between the latest and the earliest arrival at its port. Its hold arcs already come from the earliest paths. ``views.txt`` compares the views, read as the top reads them (``-max`` late, ``-min`` early), with the layout's own timing, without derates and clock port drivers:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 14 14 14

   * - Corner
     - Port
     - Figure
     - Layout (ps)
     - Early view (ps)
     - Late view (ps)
   * - SS
     - ``sc_ready``
     - clock-to-output, min
     - 527.6
     - 528.6
     - 630.5
   * - SS
     - ``rpt_valid``
     - clock-to-output, min
     - 463.2
     - 463.8
     - 559.8
   * - SS
     - ``sc_valid``
     - hold
     - 145.7
     - 145.7
     - 145.7
   * - FF
     - ``sc_ready``
     - clock-to-output, min
     - 311.3
     - 311.8
     - 354.6
   * - FF
     - ``rpt_valid``
     - clock-to-output, min
     - 282.4
     - 282.7
     - 338.9
   * - FF
     - ``ring_out_valid``
     - clock-to-output, min
     - 313.3
     - 313.7
     - 355.0

Every probed figure (five inputs, five outputs and both clocks at each corner) agrees within 1.0 ps or 1 %. The check also requires each early view to equal its late view apart from the library name and clock-to-output values that are no later. ``make check-views-selftest`` fails on an SS early view that is the late one renamed (no table moved, and all five outputs late by up to 96 ps) and on an FF early view whose ``sc_valid`` hold is set to 60 ps. TT has no early view and is not used for hold. ``signoff run signoff/prach.toml --only rebuilt`` passed 8 of 8.
