Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each working concrete cases through it. A second pass over the plan added the cases C1 to C4. Every row below held for the plan as first written, and the specification carries the fix. Each serious row is covered by the test or run named beside it. Bench runs are named after their plusargs (``tb/prach_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Clock gates stop the selector and reporter when idle. At power-up the gate enable is 0 or X, so the gated registers never take their synchronous reset, ``rpt_valid`` leaves reset at 1 or X and a best-bank write can happen during reset.
     - serious
     - Every clock gate's enable is ORed with its domain's reset. The minimum reset length counts the gate's latch.
     - Four-state Icarus run ``tests/xcheck`` (``make check-xstate``). Gate-level runs from random starts and all ones (``gatesim``, run 5).
   * - R2
     - The best banks were cleared only by the reporter. From an all-ones start every entry is valid with metric 65,535, so no detection replaces one and the first sweep reports 128 false preambles. A core reset or an abandoned sweep leaves stale entries for the next sweep.
     - serious
     - A clear pass writes every entry invalid after each core reset, with ``sc_ready`` low, and for every abandoned sweep.
     - ``gatesim`` of run 5: every bench run passes on the synthesized and the final netlist from three random starts and from all ones. ``test=core_reset``: core reset mid-sweep after a detection, then a sweep with no preamble that gives only the two end-of-occasion reports. ``test=malformed``: a truncated sweep followed by a clean one. Case ``report_start`` of ``test=after_reset``: a core reset in each cycle from 300 cycles before to 4 after a sweep's first report word, after which no report may be offered before the next sweep, ``sc_ready`` must rise within 2,000 cycles and the next sweep must report exactly.
   * - R3
     - Configuration copied between sweeps never reaches the core with back-to-back sweeps, or lands between the repeats of one sweep and mixes roots or window sizes.
     - serious
     - Configuration is latched with the first beat of a sweep's repeat 0 and travels with the sweep. Two copies. ``sc_ready`` waits at a new sweep's first beat while both are in use.
     - ``test=commits``: back-to-back 2- and 12-repeat sweeps with commits at random cycles, each report's tag checked against the sets committed before the sweep's first beat.
   * - R4
     - A one-way toggle crossing gives a reset of one domain alone an outcome that depends on the parity of earlier writes, and nothing holds the copied data stable.
     - serious
     - Four-phase request and acknowledge over a snapshot held from request to acknowledge, idle in the reset state of both sides.
     - ``test=core_reset`` and ``test=ring_reset``: each reset alone after odd and even numbers of writes and in each phase of a transfer, checking the configuration in force through the next sweep's reports. Cases ``status_in_reset`` of ``test=core_reset`` and ``both_resets_status`` of ``test=after_reset``: the status registers polled across a core reset at 150 points of correlation traffic and across both resets held together. Unit bench ``config_sync``.
   * - R5
     - With synchronous resets, ``sc_ready``, ``rpt_valid`` and ``ring_out_valid`` stay high until the first edge after a reset is asserted, so a transfer completes into logic in reset.
     - serious
     - Each is ANDed at the port with its domain's asynchronously asserted reset. The gate paths are timed from the synchronizer clock with the port budgets, since the timer does not trace the asynchronous arcs.
     - ``test=core_reset`` and ``test=ring_reset``: each reset asserted at random offsets within a cycle with valid and ready high, checking that no transfer completes at or after the next edge.
   * - R6
     - The size table undercounted, which would have chosen four lanes for a two-lane floorplan, and it left out the inverter that most ASAP7 scan flip-flops need.
     - serious
     - Estimate recounted at about 51,300 cells for two lanes. The lane count is set from the measured count after the first synthesis, and the outline from the measured area at RTL freeze.
     - Run 1 in ``runs/`` (first-synthesis count per unit). The floorplan check in CI holding 46 % utilization.
   * - R7
     - Read literally, a beam interval ended only after the next beam's first kept repeat had been correlated, which overwrites the profiles before selection.
     - minor
     - An interval ends when its last repeat has been taken and the next carries another beam, or the sweep ends. The next beam's first correlation waits for the selector.
     - ``test=beams``: 12 repeats over 6 beams, each beam winning a different preamble.
   * - R8
     - The profile bank columns were narrower than the macros, and the symbol columns left no room for a keep-out.
     - minor
     - Columns are the macros' own sizes, with a 2 um row keep-out.
     - Floorplan check in CI (no overlap, keep-outs present) and ``signoff run --early``.
   * - R9
     - The memory read path quoted the typical clock-to-output as derated.
     - minor
     - With the 10 % derate on a typical-only view, the 256x256 read is 240 ps late and 196 ps early.
     - Slow-corner read path on the extracted layout of run 5: ``u_profile_bank_0`` gives its data 239.8 ps after its clock, and the path to ``u_combiner.stored[249]`` has 609 ps of slack. The derate is in ``constraints/func.sdc``.
   * - C1
     - Each register write committed by itself, so a multi-write change of roots could be latched half written by a sweep that starts between the writes.
     - serious
     - Writes change only staged registers. Only a write to ``COMMIT`` snapshots the staged set and starts a transfer.
     - ``test=ring``: a staged set takes effect only on ``COMMIT``, two commits during one transfer. ``test=commits``: report tags checked against whole sets.
   * - C2
     - The clear pass for an abandoned sweep could wipe the previous sweep's results before they were reported, or run before the abandoned sweep's own selection wrote into the banks.
     - serious
     - The abandon mark goes through the sequencer's job queue in sweep order. Earlier sweeps are reported first, and the clear job follows every job of the abandoned sweep.
     - ``test=malformed``: a sweep abandoned while the previous sweep's last repeat is still being correlated, and a missing last repeat detected at the next sweep's first beat.
   * - C3
     - A read reply kept the request's hop count of 0, so the next node on the ring took it as an access and the fabric never saw the data.
     - serious
     - Replies have their own command codes, and every node forwards a reply unchanged whatever its hop count.
     - Unit bench ``ring_node`` (``tests/unit/control``): four chained nodes with reads of each position. ``test=ring``: a reply beat entering the node leaves unchanged.
   * - C4
     - The core copied the snapshot at the end of its own reset without a request, so a ring reset at the same moment could give a mixture of old and reset bits.
     - serious
     - The core copies only on a synchronized request. After its reset it raises a request-for-configuration level, and ``sc_ready`` stays low until that transfer completes.
     - ``test=ring_reset``: both resets together at minimum length. ``test=core_reset``: core reset in each step of a transfer. Unit bench ``config_sync``: no copy while the ring is held in reset.
