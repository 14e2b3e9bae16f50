Run 30: bench cases for two faults at a core reset
==================================================

Two one-line faults in the RTL of a11492f passed all twelve bench runs and the sign-off's mutant draw. Each changes the ports of ``prach`` only around a core reset. The RTL is unchanged. The bench gained three cases and a status poll at power-up, the interface states the status registers around a reset exactly (b4e4a6e), and both faults are planted for the sign-off with ``fails = "bench"``.

Faults
------

``rtl/prach_config_sync.v``, line 173, ``status_loaded && !status_acknowledge_seen`` changed to ``||`` (planted as ``status_request_unloaded``). The core raises its status request whenever it sees no acknowledge, with or without a snapshot loaded. After a core reset it raises the request at once instead of 64 cycles later with a new snapshot, so the ring node copies the snapshot that the core took before the reset. At the ports a status register changes after the reset to another value from before it, and after both resets the counters read values from before them (at power-up, random bits).

``rtl/prach_sequencer.v``, line 157, ``report_start <= 1'b0`` removed from the reset branch (planted as ``report_start_kept_in_reset``). When the core reset reaches the sequencer in the cycle after it raised ``report_start``, the pulse stays high through the reset. The reporter starts a report of the old sweep at the first edge after it, and misses the clear request that follows, so the sequencer waits for the clear pass forever. At the ports a report of the old sweep is offered after the reset, and ``sc_ready`` never rises again.

No earlier case read the status registers across a core reset or after both resets, and no core reset fell in the one cycle of ``report_start``.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Case
     - Run
     - Stimulus and check
   * - ``status_in_reset``
     - ``core_reset``
     - 150 trials. Record 1 under content 5 is sent, and ``rst_n`` falls in mid-cycle 400 + 3 x trial cycles after its repeat 1 ends, held 100 to 150 cycles. The four status registers are read back to back from before the fall until 2 us after the release. The value read from the fourth ring edge of the reset on must hold until a snapshot with the counters restarted from 0 replaces it, no change may come in a read sampled before 64 cycles after the release (less one ring cycle), and a value from before the reset may not remain 2 us after it.
   * - ``both_resets_status``
     - ``after_reset``
     - 20 trials. After a reported sweep both resets are asserted together and ``rst_n`` is released from 40 cycles before to 150 cycles after ``ring_rst_n``. Every status read in the 3 us after the ring release must show zero counters.
   * - ``report_start``
     - ``after_reset``
     - 309 trials of record 0 under content 1, sent to an idle core with ``rpt_ready`` high. The first trial measures the delay from the edge that takes the last beat to the first report word (758 cycles). Then ``rst_n`` falls in mid-cycle k cycles before that word for every k from 1 to 300, and 0 to 4 cycles after it. After each reset no report may be offered before the next sweep's first beat, ``sc_ready`` must rise within 2,000 cycles, and the next sweep must report exactly, each with the delay of the first. No-reset trials every 100 steps must measure the same delay.
   * - power-up poll
     - every run
     - The four status registers are read for 2 us once both power-up resets are released, and must show zero counters. ``rst_n`` is now held 8 to 79 cycles at power-up, depending on the seed.

The sections of ``core_reset`` became cases of their own (``best_banks``, ``in_traffic``, ``staged_writes``, ``transfer_steps``) so that each can run alone with ``+case=NAME``.

Results
-------

Each fault was applied to a copy of the checkout and all twelve runs were made (``tests/run_bench.sh``):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Bench of a11492f
     - Bench of 132aa8e
   * - ``status_request_unloaded``
     - 12 of 12 runs pass
     - ``core_reset`` and ``after_reset`` fail
   * - ``report_start_kept_in_reset``
     - 12 of 12 runs pass
     - ``after_reset`` fails

The first failing lines::

    BENCH FAIL case status_in_reset: trial 14: register 00000011 reads 00000002, sampled 144 ns after rst_n fell and 24 ns after it rose, which is neither 00000001 as read in the reset nor a snapshot taken after it (no beat sent since)
    BENCH FAIL case both_resets_status: trial 4, rst_n released 0 cycles after ring_rst_n: register 00000010 reads 00010112 at 86 ns after the poll began (rst_n high), no beat was sent since both resets
    BENCH FAIL case report_start: report 1220013008000048 offered after the core reset of trial 10, before a new sweep was sent

``status_in_reset`` catches the first fault in 9 of its 150 trials, and ``both_resets_status`` in the 16 trials where ``rst_n`` is released at or after ``ring_rst_n``. ``report_start`` catches the second in trial 10 alone, where ``sc_ready`` also stays low. With the bench of 132aa8e, ``core_reset`` and ``after_reset`` fail on the first fault, and ``after_reset`` on the second, with the same lines at seeds 1, 3, 5, 8, 11, 12, 17, 20, 23 and 31, and both runs pass on the RTL at those seeds. The seed moved none of the failing trials. It sets the length of the power-up reset, but the trials of these cases take their offsets from the trial number, and the phase of ``ring_clk`` is never applied (see below). On the RTL all twelve runs pass in 12.3 s (``core_reset`` 3.4 s, ``after_reset`` 4.1 s, against 0.4 s and 1.5 s before).

Sign-off runs on this checkout (no layout was built on this machine):

* ``.ci/run`` on a clean clone of 10c12e5 with an empty ``HOME`` passed in 955 s. The commits after it change only this record.
* ``make ci`` at 132aa8e: ``signoff run --only lock,design,bench,mutants,coverage`` ended ``SIGNOFF PARTIAL`` with 5 passed. Bench 16 of 16, 15.5 s of RTL simulation. Coverage 99.85 % of lines and 99.33 % of branches. Mutants 29 of 30 and 18 of 20, with survivors 22, 97 and 99 as before. The flow through global placement, its checks and ``signoff run --early`` passed.
* The same at c631e71 failed in coverage: Verilator's split of long functions (``--output-split-cfuncs 1000``, used by the line-coverage build) lost the join variable of the ``fork`` in the bench's power-up, and the C++ did not compile. At 132aa8e the poll runs after that ``fork``.
* ``signoff run --only faults`` at 132aa8e: both new faults caught by the bench, as were the three port-gate faults, ``flipped_memory`` and ``combiner_saturation``. ``config_request_single_stage`` could not run, since its crossings check needs the final layout (``crossings does not run without the fault either``).
* ``signoff run --only gatesim`` at 132aa8e: all twelve runs pass on the synthesized netlist from three random starts and from all ones (324 s). The final netlist was not simulated, because ``build/prach/final/prach.odb`` does not exist on this machine.

Not run or weak
---------------

* Gate-level simulation of the final netlist with the new cases, and a whole sign-off run with them, were not made. Release 1.4 was signed off with the bench of 3bf8c92.
* ``status_in_reset`` catches the first fault in 9 of 150 trials, where the reset falls between the core's snapshot and the ring node's copy of it with the counters just changed. The catch depends on the traffic before each trial, so a change of the earlier stimulus can move those windows.
* The power-up poll does not catch the first fault. ``tests/run_bench.sh`` does not pass ``+verilator+rand+reset+2``, so the registers start at zero in Verilator and the snapshot from before the reset reads zero. Gate-level simulation starts from random values.
* The bench computes a phase between ``clk`` and ``ring_clk`` from the seed, but reads it at time 0, before it is set, so every run has the ring edges at 5 + 10k ns. A copy with the phase applied gave the same results of the new cases at 16 phases. The bench was not changed for this.
* The interface gives no bound for ``sc_ready`` after a core reset. ``report_start`` uses 2,000 cycles, a bound chosen by the bench.
