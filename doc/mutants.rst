Surviving mutants
=================

Three mutants of the sign-off draw pass every bench run. None of them can change a port of ``prach`` in any cycle after the first edge of a core reset, whatever the inputs, so no test can catch them. The sign-off replaces a mutant when its own proof shows this, but on this design that proof does not finish within its time limit.

.. list-table::
   :header-rows: 1
   :widths: 8 28 34 30

   * - Number
     - Place
     - Change
     - Why no port changes
   * - 22
     - ``rtl/prach_clock_gate.v``, line 8
     - ``SE`` of ``u_reporter.u_clock_gate.u_icg`` stuck at 1, so the reporter clock is not stopped
     - The extra edges find the reporter idle, and the registers they write are written again before they are read.
   * - 97
     - ``rtl/prach_selector.v``, line 67
     - ``select_start && !busy`` inverted as the load condition of ``cs_size``
     - ``select_cs_size`` does not change during a selection job, and ``cs_size`` is not used in its first cycle.
   * - 99
     - ``rtl/prach_ingest.v``, line 310
     - ``take`` stuck at 1 in ``take && repeat_start``, so ``beam`` loads the beam tag of the head beat without a take
     - Whenever a repeat start waits, the head beat carries the beam already held, or the sweep is abandoned at that edge.

Each mutant was also applied to a copy of the RTL at 0a69263, and all twelve bench runs pass on each copy. The arguments below come from reading the RTL. They are not backed by a proof that this repository keeps or runs.

Reporter clock gate held open
-----------------------------

The gate enable of the reporter is ``busy | report_start | clear_start | reset``, where ``busy`` is high for every state other than idle and while ``rpt_valid``, ``report_done`` or ``clear_done`` is high. An edge that only the mutant passes therefore finds the reporter idle and out of reset, with no start request and with ``rpt_valid``, ``report_done`` and ``clear_done`` low. ``bank_enable`` and ``bank_write`` are low at that edge as well, because every edge that sets them leaves the reporter in a state other than idle.

At such an edge the idle branch writes ``entry``, ``occasion`` and ``detections`` to 0 and copies ``report_tag`` and ``report_two_occasions`` into ``tag`` and ``two_occasions``. Every other register keeps its value. None of these five registers reaches an output while the state is idle. The state leaves idle only at an edge with ``report_start`` or ``clear_start`` high, which passes the gate in both versions, and at that edge the idle branch writes the same five values in both. From there on the two versions are in the same state.

Window width loaded outside the start edge
------------------------------------------

With the condition inverted, ``cs_size`` keeps its old value at the edge that starts a selection job and copies ``select_cs_size`` at every other edge of the gated selector clock. The mutant applies to ``cs_size`` alone, not to the other job parameters loaded under the same condition.

The sequencer copies ``select_cs_size`` from the configuration of the job it has taken. That configuration changes only when the sequencer takes a job from its queue, which it does only in its idle state. It raises ``select_start`` at least two edges after taking the job, and it stays in its select state until it has seen ``select_done``, which the selector raises at the edge that ends ``busy``. ``select_cs_size`` is therefore constant while the selector is busy, and ``select_start`` never arrives while it is busy. In the mutant, ``cs_size`` holds the job's value from the second cycle of the job on.

In the first cycle of a job the selector is in its sum phase at position 0. ``cs_size`` is read by ``bin_issue``, which is low outside the window phase, and by ``window_last``. The tag bit that carries ``window_last`` down the pipeline is used only together with the bin-valid bit of the same tag, which is also low outside the window phase. The window phase begins 40 edges after the start, so no result depends on the stale value.

Beam loaded at a repeat start without a take
--------------------------------------------

The mutant copies the beam tag of the head beat into ``beam`` in every cycle in which ``repeat_start`` is set, whether the beat is taken or not. In active mode a repeat start is left untaken in three cases:

* The input buffer is empty. The head then holds the beat written four beats before, one of the last four subcarriers of the previous repeat. Every beat of that repeat was taken with a beam tag equal to ``beam``, so the load changes nothing.
* The head beat fails the tag check. The sweep is abandoned at the same edge, because ``queue_space`` is high (see below). ``beam`` is read again only after the first beat of the next sweep, which loads it in both versions. The abandon entry takes the value of ``beam`` from before the edge, and a clear job does not use it.
* The head beat is held by a stall. A repeat start cannot be the end of a repeat, so the stall is either a kept repeat that waits for a free symbol bank, whose beam tag equals ``beam`` by definition, or a selection entry that waits for ``queue_space``, which does not happen.

After an abandon ``repeat_start`` can stay set in idle mode, where ``beam`` reaches nothing that is used. The next sweep's first beat loads ``beam`` before any use.

``queue_space`` is registered and falls when the job queue of the sequencer would hold seven of its eight entries, counting the entry in flight from the ingest. Seven are never reached. A queue entry is one of these:

* the end of a kept repeat, whose symbol bank stays in use until the correlator has read it,
* a selection entry, pushed at the first repeat of a new beam, with at least one kept repeat of the same sweep since the selection entry before it,
* the end of a sweep or an abandon mark, one of the two for each sweep.

The entry of a kept last repeat also ends its sweep, and it is counted in both groups below, which only raises the bound.

There are two symbol banks, so at most two kept-repeat entries wait in the queue, and at most one while a correlation is running. The ingest holds two sweep slots, released only when the report or clear job of the sweep is done, so the waiting entries belong to at most two sweeps. For each sweep the waiting selection entries are no more than its waiting kept-repeat entries, except that the oldest waiting entry can be a selection whose kept repeat is the running correlation. The queue therefore holds at most 2 x 2 + 2 = 6 entries, or 2 x 1 + 2 + 1 = 5 while a correlation is running. The bound holds for any input stream, since it counts only banks, slots and the order of entries.

Combiner saturation
-------------------

The planted fault ``combiner_saturation`` (``tests/faults/combiner_saturation.patch``) makes the combiner wrap the 32-bit profile sum instead of saturating it. Like the mutants above, it changes no port for any input stream, so the sign-off bench cannot catch it. A beam interval adds at most 30 terms of at most 2\ :sup:`27` to a profile (15 kept repeats of two polarizations, as derived in the specification), and the sum stays below 2\ :sup:`32`.

The fault is covered by the datapath unit bench (``tests/unit/datapath/run.py datapath``), which preloads words 224 to 255 of profile bank 1 to within 2\ :sup:`26` of ``0xffffffff`` and checks every profile write against the model. On the patched copy it reports the wrapped words (``profile bank 1 word``) and fails. The fault list runs this bench as the fault's command.

The testbench checks the bound at the ports. It counts the terms of each beam interval from the tags of the beats that ``sc_ready`` takes, and fails a run when a profile would take more than 30. ``make bench-selftest`` shows the check failing at 31 terms and passing at 30.
