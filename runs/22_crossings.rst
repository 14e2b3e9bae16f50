Run 22: the configuration and status crossings mended
=====================================================

Four faults of the RTL showed at the ports of ``prach`` against the interface. Three lost or changed the results of a sweep, and one returned a stale status count. All four lay in the ring node, the configuration transfer and the ingest. Commit fe243cf mends them, and run 22 builds a new layout of the mended RTL from a clean checkout with an empty build folder.

Faults and mends
----------------

A commit took the staged writes that followed it. A write to ``COMMIT`` only set ``PENDING`` and the tag, and the ring node copied the live staged registers into its snapshot one ring cycle after the transfer started, or when the transfer under way ended. A staged write handled in between went out under the waiting commit's tag, so four beats at consecutive ring edges (``ROOTS_LOW`` R1, ``COMMIT``, ``ROOTS_LOW`` R2, ``THRESHOLD`` 0xFFFF) sent R2 and the threshold under the commit's tag, and the sweep after it found nothing. The ring node now records the staged set and the tag at the ``COMMIT`` write (``commit_set``), and the snapshot is loaded from that record.

A sweep whose first beat waited in the input buffer took a later set. The ingest copied the configuration into the sweep slot when the beat reached the head of the buffer and a slot was free, not at the port edge that took it. With both sweep slots busy and the reports held, a set committed while the third sweep's first beat waited was used by that sweep. The ingest now counts the beats in its input register and buffer at each configuration load and keeps the configuration from before the load for them (``config_previous``). The next load waits until those beats have left, so one earlier copy is enough, and the transfer of a second commit can wait while the input buffer is stalled.

The first sweep after a core reset could use the set from before the reset. The core's ask for a configuration was 1 in reset, so the ring node started a transfer of its old snapshot while the core was still in reset, and commits made during the reset waited behind it. After the release the core took the old snapshot, raised ``CONFIGURED`` and then ``sc_ready``, and the first sweep reported the old tag. ``COMMIT`` also read ``BUSY`` 1 during every core reset. The ask now rises in the first cycle after the reset. The snapshot carries a bit that marks a transfer started after the ring node saw the ask, and only such a transfer answers it. The core acknowledges an earlier transfer without copying it.

A ring reset left a stale status snapshot. The core holds its status snapshot and request from load to acknowledge, and a ring reset holds the acknowledge low, so a request loaded before the reset stayed up and the ring node copied that old snapshot when its reset ended (``SWEEPS`` 1, 2.7 us after the fourth sweep was reported). The ring node now acknowledges the first status request after its reset without copying it.

Tests
-----

Two bench runs were added, each with cases named in its failures. Each case fails on the RTL of a7c3fb9 and passes on fe243cf (``tests/run_bench.sh``, 12 runs in 3.8 s)::

    commit_order,seed=10  commit_idle         BENCH FAIL case commit_idle: record 0 report 0: expected 10200230060000b8, seen 2020000000000000
    commit_order,seed=10  commit_in_transfer  BENCH FAIL case commit_in_transfer: record 0 report 0: expected 10200230060000b8, seen 2020000000000000
    commit_order,seed=10  first_beat          BENCH FAIL case first_beat: record 1: report tag 2 is no commit made before the first beat and not older than commit 1
    after_reset,seed=11   core_reset_commit   BENCH FAIL case core_reset_commit: trial 1, rst_n low 177 cycles with 2 commits: the first sweep after the core reset reports tag 2, the last commit before it ended was tag 4
    after_reset,seed=11   core_reset_idle     BENCH FAIL case core_reset_idle: trial 0: COMMIT reads 00000201 (BUSY 1, PENDING 0) in a core reset with no commit, read 2 of 9
    after_reset,seed=11   ring_reset_status   BENCH FAIL case ring_reset_status: STATUS read 0 after the ring reset (30 ns after it ended) is 00010102: expected 0 until the first snapshot after the reset, then SWEEPS 4

The core-reset case runs 16 trials with the reset 80 to 220 ``clk`` cycles long and released at varied phases of ``ring_clk``, and 6 of them fail on a7c3fb9. The other ten runs pass on both. ``signoff run --only lock,design,bench,mutants,coverage`` on the mended RTL with the new runs passed: bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with the same three survivors as before (``doc/mutants.rst``).

Layout
------

Run 22 is ``make views`` from a clean checkout of c5283ec with an empty build folder, at the default thread counts (8, and 14 for detailed routing), continued at a58085c and f0d1fb4 from the ECO stage, then the sign-off command and the own checks at f0d1fb4. Synthesis of the mended RTL gives 98,005 cells with 15,740 flip-flops, against 97,194 and 15,527 for the RTL of a7c3fb9 with the same script (``commit_set`` and ``config_previous`` add 104 flip-flops each). The floorplan now takes the frozen outline instead of deriving it from the cell area (c5283ec), since the derived core would have grown to 48,152 um\ :sup:`2`::

    floorplan: core area 48151.6 um2 derived, 47815.0 um2 frozen
    floorplan: die 469.422 x 104.490 um, core 467.262 x 102.330 um
    floorplan: cells 13414.7 um2 (scan flops counted), macros 8570.5 um2, taps 164.5 um2, utilization 46.34 %

The stages before the ECO, by the flow's own reports::

    place          func setup slow WNS 9.37 ps, hold fast WNS -10.32 ps (59 endpoints, repaired at the clock tree)
    clock tree     func setup slow WNS 2.99 ps, hold fast WNS 5.00 ps (99 minutes)
    clock columns: 121 clock pins across a column, 9 buffers moved, 66 pins fed from their own side, 17 kept, 17 across now
    global route   func setup slow WNS -20.31 ps (8 endpoints, TNS -71.0 ps), hold fast WNS -2.01 ps, zero overflow, 849,733 um
    route          3 violations (38 minutes)

The eight setup misses at global route all end at the enables of the selector's clock gates (``u_sequencer.select_start`` through a fanout tree of 23 loads to ``u_selector.u_clock_gate.u_icg``), which take their clock about 120 ps before the registers. The three router violations were one short and two end-of-line faults on M5 between ``scan_en`` and ``scan_out[15]``: both pins lay on the same track (x = 234.588 um). Global placement sets each scan pin on a free track above the end of its chain, but it keeps the scan pins clear only of pins whose names do not begin with ``scan_``, which leaves out ``scan_en``. In this placement the end of chain 15 lay under the middle of the north edge, next to ``scan_en``. Commit a58085c adds a step to the ECO that moves a scan pin within four tracks of another north-edge pin to the nearest free track::

    eco: pin scan_out[15] moved from x = 234.588 to 234.396 um

The first ECO of run 22 also left two pins of one net over their slew limit (``_147861_/A`` and ``_147859_/C``, 340 ps against 320 ps at SS). The net runs 57 um from a ``MAJx2`` in the selector's adder to its two loads, with 34 fF of extracted wire, and ``repair_design``, which buffers by its own wire estimate, left it alone. Commit f0d1fb4 sizes up the driver of every net still over its slew limit after ``repair_design`` by one step. On the routed database this alone cleared all 15 slew violations. The two earlier ECO runs were stopped, the first in its route and the second before it, and the stage ran again from the routed database::

    eco: func before: setup -19.9 ps, hold 0.7 ps, 15 slew and 0 capacitance violations
    eco: func after clock sizing: setup -19.5 ps, hold 0.7 ps, 15 slew and 0 capacitance violations
    eco: func after slew repair: setup -16.9 ps, hold 0.7 ps, 2 slew and 0 capacitance violations
    eco: _147858_ sized from MAJx2_ASAP7_75t_L to MAJx3_ASAP7_75t_L, _147861_/A at 340.13 ps
    eco: func after driver sizing: setup -16.9 ps, hold 0.7 ps, 0 slew and 0 capacitance violations
    eco: func after setup repair: setup 11.0 ps, hold 0.7 ps, 0 slew and 0 capacitance violations
    eco: func after: setup 11.0 ps, hold 10.0 ps, 0 slew and 0 capacitance violations
    eco: shift after: setup 351.8 ps, hold 10.0 ps, 0 slew and 0 capacitance violations
    eco: 754 cells added, 88 changed, 1614 nets changed

The clock sizing took ``clk`` only from 181.2 to 158.3 ps of spread (``eco_clock_skew.txt``), against 116.7 to 96.5 ps in run 20, and moved no register. The ECO's route of the whole block took 35 minutes and ended with 0 violations. The final stage's reports (the platform's extraction)::

    func   setup slow  WNS     -9.68 ps  TNS         -9.7 ps  failing endpoints 1
    func   hold  fast  WNS     -6.60 ps  TNS         -6.6 ps  failing endpoints 1
    shift  setup slow  WNS    352.43 ps  TNS          0.0 ps  failing endpoints 0
    shift  hold  fast  WNS     -6.60 ps  TNS         -6.6 ps  failing endpoints 1

The second route took 20.7 ps of setup and 16.6 ps of hold from what the ECO left, against 3.9 ps of setup in run 20. The setup miss runs from ``u_power.square[1].bin_q[13]`` to ``u_power.square[1].u_multiplier.sum_i[20]``, launched 51 ps after its capture clock, with two cells at 222 and 265 ps of slew on the way. The hold miss is a scan connection, ``u_ingest.sweep_two_occasions`` to the ``SI`` pin of ``u_ifft.u_stage_1.valid_pipe[3]``, captured 28 ps after launch at FF. Both lie on clock arrivals that the second route of the clock nets moved.

The own clock-tree check misses for the first time since run 12: the ``clk`` registers spread from 250.6 to 408.4 ps at SS (157.8 ps against 100 ps), the gated ones from 250.6 ps and the free ones up to 408.4 ps (``u_correlator.side_samples[297]``). ``ring_clk`` spreads by 9.9 ps, and every memory leads its interface registers by 57.7 to 66.8 ps at SS and 28.9 to 45.2 ps at FF.

Sign-off and own checks
-----------------------

``signoff run signoff/prach.toml -j 12`` on run 22's layout at f0d1fb4 (about an hour, beside the view stage and the own checks for its first minutes)::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed        (29 of 30, 18 of 20, the same three survivors)
    PASS  coverage     3 of 3 items passed        (99.85 % of lines, 99.33 % of branches)
    FAIL  slack        34 of 39 items passed
            fail setup/func/SS: -0.009678 ns (at least 0), u_power.square[1].bin_q[13]$_DFF_P_/QN to u_power.square[1].u_multiplier.sum_i[20]$_DFF_P_/D; 1 of 33169 endpoints miss
            fail hold/func/FF: -0.0066 ns (at least 0), u_ingest.sweep_two_occasions$_DFFE_PP_/QN to u_ifft.u_stage_1.valid_pipe[3]$_SDFF_PP0_/SI; 1 of 33160 endpoints miss
            (and the same hold path at TT, -0.9 ps, and in shift at TT and FF)
    ERROR rebuilt      0 of 1 items passed
            error run: rebuilt.built: there is no file build/prach/views/prach.lef
    FAIL  record       15 of 16 items passed
            fail excepted_endpoints: 1380, recorded as 944 (within 0.02)
    figures: bench_correlation_cycles=128 synth_cells=93391 die_area_um2=49050 core_area_um2=47815 cell_area_um2=14785
             wire_length_um=6.7084e+05 power_mw=70.3 period_ns=1 setup_slack_ns=-0.009678 hold_slack_ns=-0.0066
             timed_endpoints=66560 exceptions=16 excepted_endpoints=1380 max_delays_ns=1

Every other check passed or had nothing to judge (``SIGNOFF FAIL``, 28 passed; failed: slack, rebuilt, record; not applicable: frozen, antenna, levels, since ``signoff/pending`` had no rows for them then). The new bench runs pass on the synthesized and the final netlists from three random starts and from all ones, so each of the four cases gives the outcome of the interface on the RTL and on run 22's netlist. The ``record`` check compares with run 20's figures, and the crossing bound now covers 1,380 endpoints instead of 944, because the marked-answer bit of the snapshot reaches the load enables of ``config_word`` and ``config_previous``. The ``rebuilt`` check ran before the view stage had written its views. Those views pass the project's views check (``make check-views-selftest``: every probed figure agrees with the layout within 1 ps or 1 %, and the check rejects each planted fault), but they are not committed, because the layout is not signed off. The committed views stay those of release 1.2.

The own checks on run 22's layout: scan shift passes (16 of 16 chains, 15,544 flip-flops, longest 999), the four-state check and the floorplan check pass, and SLVT is 0.30 % of the cells. The clock-tree check misses with 157.8 ps on ``clk`` (above), and the congestion check misses with 47 horizontal and 34 vertical cells above 90 % at the global route, against 41 and 22 in run 20 (``doc/congestion_run22.png``). Every self-test rejects its fault.

Not done
--------

The layout of the mended RTL is not signed off, and release 1.2 stays the signed-off layout. No ``signoff run --release`` was run on run 22, and ``runs/signoff.csv`` still holds run 20's figures. The next step is an ECO on the final routed database that repairs the two slack misses and routes only the nets it touches, so that the clock wires stay as routed, and a look at why the clock sizing could not bring the gated ``clk`` registers, from 250.6 ps, within 100 ps of the free ones. The root of the pin conflict, the scan-pin placement in ``flow/global_place.tcl`` that keeps clear of every pin except the ``scan_*`` ports, is left as it is: changing it moves every cell of the next layout, and the ECO step stands in until that layout is built.
