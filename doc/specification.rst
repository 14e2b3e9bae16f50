Specification
=============

Regnitz-PRACH detects short-format random-access preambles on one 400 MHz carrier at 120 kHz subcarrier spacing, with a sweep of up to six analog receive beams. It takes the 139 PRACH subcarriers of each occasion and polarization from the uplink FFT, correlates them with up to eight Zadoff-Chu roots, accumulates the power delay profiles of each beam, and reports the best beam, timing offset and metric of every detected preamble. The block is hardened on ASAP7 as one flat macro, level ``prach``, with the core clock at 1.0 GHz. The ports, registers and report format are in the interface document. The results of the block are bit-exact against the reference model in ``model/``.

Data flow
---------

Subcarriers enter on the south edge and flow east through one pipeline.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Unit
     - Module
     - Function
   * - ingest
     - ``prach_ingest``
     - Checks tags, drops cyclic-prefix repeats, packs four subcarriers into a 128-bit word and writes the free symbol bank.
   * - symbol banks
     - ``prach_sram_256x128`` (2)
     - One holds the repeat being correlated, the other receives the next one.
   * - sequencer
     - ``prach_sequencer``
     - Runs the jobs of each sweep in order: correlation of a repeat, selection of a beam interval, reporting, clearing.
   * - root generator
     - ``prach_zc_generator``
     - Conjugate Zadoff-Chu root, 12 bits, one value for each IFFT lane per cycle.
   * - correlator
     - ``prach_correlator``
     - Reads the symbol bank, multiplies by the root, rounds to 14 bits and feeds the IFFT lanes.
   * - IFFT
     - ``prach_ifft``
     - 256-point radix-2 decimation in frequency, multi-path delay commutator with ``IFFT_LANES`` paths.
   * - power
     - ``prach_power``
     - 28-bit power of each bin.
   * - combiner
     - ``prach_combiner``
     - Gathers 8 bins into a word and adds it into the profile bank, saturating at 32 bits.
   * - profile banks
     - ``prach_sram_256x256`` (2)
     - Bank number equals occasion. 8 profiles of 256 bins.
   * - selector
     - ``prach_selector``
     - Profile mean, window peaks, metric, threshold and best-entry update.
   * - best banks
     - ``prach_sram_64x28`` (2)
     - Bank number equals occasion. One entry per preamble.
   * - reporter
     - ``prach_reporter``
     - Sends the reports of a sweep and clears the entries it reads.
   * - ring node
     - ``prach_ring_node``
     - Register ring on ``ring_clk``. Configuration and status registers.
   * - configuration transfer
     - ``prach_config_sync``
     - Copies the configuration snapshot into the core and the status counters back to the ring.

Cells chosen by hand sit in wrappers: ``prach_clock_gate`` (ICG), ``prach_sync`` (two-stage synchronizer), ``prach_reset_sync``, and one wrapper for each SRAM type. The IFFT is built from ``prach_ifft_stage``, ``prach_twiddle_rom`` and ``prach_complex_multiplier``.

Sweeps, repeats and beam intervals
----------------------------------

The configuration in force for a sweep gives N repeats (1 to 16), O occasions (1 or 2), R roots (1 to 8) with their indices u\ :sub:`0` to u\ :sub:`R-1`, the window width W (1 to 256 bins), the threshold T and the tag. A repeat holds O x 2 groups of 139 subcarriers in the order given in the interface document.

Repeat 0 of a sweep, and every repeat whose beam differs from that of the repeat before it, is a cyclic prefix and is dropped after its tags are checked. Every other repeat is kept. A beam interval is a run of consecutive repeats of a sweep with the same beam. An interval ends when its last repeat has been taken and the next repeat carries another beam, or when the sweep ends. An interval with at least one kept repeat is selected when it ends, and its beam is the beam tag of its repeats. An interval whose only repeat was dropped is not selected.

Ingest and symbol banks
~~~~~~~~~~~~~~~~~~~~~~~

A kept repeat is written into a free symbol bank. Group g = 2 x occasion + polarization takes words 35g to 35g + 34. Word 35g + j holds subcarriers 4j to 4j + 3, subcarrier 4j in bits 31:0 and 4j + 3 in bits 127:96, each as received (I in the upper half). Word 35g + 34 holds subcarriers 136 to 138 and zero in bits 127:96. A repeat takes 70 words with one occasion and 140 with two. When the repeat is complete the bank is handed to the sequencer, which returns it when the last correlation of the repeat has read it.

Correlation order
~~~~~~~~~~~~~~~~~

A kept repeat is correlated O x 2 x R times, in the order occasion, then polarization, then root slot, each loop from 0. Correlation (o, p, r) reads group 2o + p, uses root u\ :sub:`r`, and adds its power into profile r of profile bank o. In the first kept repeat of a beam interval, the correlations of polarization 0 write the profile without reading it. Every other correlation reads the stored word, adds and writes back.

Arithmetic
----------

All values are two's complement integers. ``>>`` is an arithmetic shift right (floor division by a power of two). sat\ :sub:`n`\ (x) limits x to the range of an n-bit signed integer, and sat\ :sub:`u32`\ (x) to 2\ :sup:`32` - 1.

Root
~~~~

For root index u (taken modulo 139) and subcarrier k from 0 to 138, the phase index is q(k) = (u x k x (k + 1) / 2) mod 139 and the conjugate root is

  C(k) = floor(2047 x cos(2 pi q(k) / 139) + 0.5), S(k) = floor(2047 x sin(2 pi q(k) / 139) + 0.5).

This is the conjugate of the root z\ :sub:`u`\ (k) = exp(-j pi u k (k + 1) / 139), scaled to 12 bits. The table of the 139 values of (C, S) is generated by ``rtl/gen_roms.py``.

Correlator
~~~~~~~~~~

For subcarrier k with received (I, Q) of 16 bits:

  a = I x C(k) - Q x S(k), b = I x S(k) + Q x C(k),

  X(k) = ((a + 8192) >> 14, (b + 8192) >> 14).

The magnitude of a and b is at most 32768 x 2047 x sqrt(2), so X fits 14 bits without saturation (at most 5,790). X(k) = 0 for k from 139 to 255.

IFFT
~~~~

The input X(0) to X(255) passes eight radix-2 decimation-in-frequency stages. Stage s (1 to 8) has span L = 256 / 2\ :sup:`s-1`. For every block start i (a multiple of L) and j from 0 to L/2 - 1, with a = x(i + j) and b = x(i + j + L/2):

  u = a + b, d = a - b, m = j x 2\ :sup:`s-1`,

  v = ((d\ :sub:`I` x c(m) - d\ :sub:`Q` x s(m) + 512) >> 10, (d\ :sub:`I` x s(m) + d\ :sub:`Q` x c(m) + 512) >> 10),

where c(m) = floor(1024 x cos(2 pi m / 256) + 0.5) and s(m) = floor(1024 x sin(2 pi m / 256) + 0.5) are the 12-bit twiddles (``prach_twiddle_rom``, generated by ``rtl/gen_roms.py``). After an even stage both u and v are scaled as (x + 1) >> 1 in each component. Then each component of u and v is saturated to 15 bits (14 bits after stage 8) and written back as x(i + j) = u and x(i + j + L/2) = v.

The twiddle of m = 0 is exactly 1024, and that of m = 64 is exactly j, so stages 7 and 8 need no multiplier and the multiplication is exact there. The output x(n) holds bin bitrev\ :sub:`8`\ (n) of the inverse transform, so the IFFT leaves bins in bit-reversed order. The delay lines hold 15-bit I and Q.

Power and profiles
~~~~~~~~~~~~~~~~~~

The power of bin b is P(b) = I\ :sup:`2` + Q\ :sup:`2`, at most 2\ :sup:`27`, 28 bits unsigned. The profile of root slot r in occasion o is the sum over the kept repeats of the beam interval and both polarizations of P, accumulated as sat\ :sub:`u32`\ (old + P). A sweep has at most 16 repeats and its repeat 0 is always dropped, so a beam interval holds at most 15 kept repeats, and with two polarizations a profile takes at most 30 terms in one interval. The sum before saturation is therefore at most 30 x 2\ :sup:`27` = 4,026,531,840, below 2\ :sup:`32`, and no input stream reaches the saturation. It can only be exercised by a profile word preloaded near 2\ :sup:`32` - 1.

Profile bank o holds the profile of root slot r at words 32r to 32r + 31. Word 32r + a holds bins a + 32t for t from 0 to 7, bin a + 32t in bits 32t + 31 to 32t.

Selection
~~~~~~~~~

When a beam interval is selected, each profile of each configured occasion and root slot is scanned in bin order. With the 256 values P(0) to P(255) of the profile:

* sum = P(0) + ... + P(255), exact in 40 bits, and mean = sum >> 8.
* k is the position of the highest set bit of the mean, or 0 if the mean is 0.
* The windows are v = 0 to S - 1 with S = floor(256 / W). Window v holds bins vW to vW + W - 1. The bins from SW to 255 belong to no window.
* In window v the peak is the largest P, at offset t from vW. The lowest such bin wins a tie.
* The metric is min(peak >> k, 65535).
* The preamble is n = rS + v. Windows with n of 64 or more are not used.

An entry is written when the metric exceeds T and the entry of preamble n in best bank o is invalid or holds a smaller metric. It then holds valid = 1, the beam of the interval, t and the metric.

Best entries and reports
~~~~~~~~~~~~~~~~~~~~~~~~

Best bank o holds the entry of preamble n at word n: valid in bit 27, beam in 26:24, timing offset t in 23:16, metric in 15:0. Every entry is invalid at the start of each sweep. After the last selection of a sweep, the reporter reads the entries of each configured occasion in preamble order, sends a detection report for each valid one, writes each entry back as 0, and ends the occasion with an end-of-occasion report. The report formats are in the interface document.

Abandoned sweeps
~~~~~~~~~~~~~~~~

A tag error abandons the sweep in progress. The sequencer still runs the jobs of that sweep that were queued before the error, in order, after every job of the sweeps before it. In place of its report job it then runs a clear job, which writes every entry of both best banks to 0 in 64 cycles and releases the sweep's slot. An abandoned sweep therefore sends no report and leaves no entry behind, and the sweep before it is reported whole.

After every core reset the same clear pass runs before ``sc_ready`` rises, so neither the power-up contents of the memories nor a sweep cut short by the reset can reach the report stream.

Rates and scheduling
--------------------

A repeat period is 8,333 cycles. A repeat of two occasions is 556 beats, written as 140 words of the 256 in a symbol bank.

A correlation takes 256 / ``IFFT_LANES`` cycles, 128 at the planned two lanes. Lane 0 carries subcarrier n and lane 1 subcarrier n + 128, for n from 0 to 127, which is the pairing of the first radix-2 stage. Subcarriers 128 to 138 are read first into a side buffer of 11 samples. Correlations of one repeat follow back to back, so the 32 correlations of a full repeat take 4,096 cycles plus the pipeline latency, within the 8,333 cycles of a repeat period.

With two lanes the IFFT produces eight consecutive outputs in four cycles, which are the bins a + 32t for t from 0 to 7, with a = bitrev\ :sub:`5` of the output group. The combiner therefore fills one profile word every 4 cycles without a reorder buffer. The profile bank alternates read and write cycles. A word is read, registered, summed and written back within four cycles, which leaves one whole cycle for the 32-bit saturating sum. No two words in flight share an address, so no bypass is needed.

The sequencer runs one job at a time, in the order the ingest queued them. The jobs are:

* correlate a symbol bank (O x 2 x R correlations), then return the bank,
* select a beam interval (32 + 256 reads of each profile, both profile banks read at once),
* report a sweep, then release its slot,
* clear the best banks, then release the slot of an abandoned sweep.

The next beam's first correlation therefore waits until the selector has released the profile banks. The dropped first repeat of every beam leaves a correlation slot free, and selection reads each of the 16 profiles twice, 32 reads for the sum and 256 in bin order for the windows. With both banks read at once that is 8 x 288 = 2,304 read cycles, and 2,384 cycles with the pipeline of each root slot. With one-bin windows (W = 1) the scan runs at half rate, so that the single-port best bank has a read and a write cycle for every result, and a selection of 8 roots takes 4,432 cycles. Both fit in a repeat period. A slow report stream stalls selection, then correlation, and finally ``sc_ready``.

Two sweeps can be in flight, one being correlated and the one before it being selected or reported, so the ingest holds two sweep slots, each with its own copy of the configuration. A new sweep's first beat waits while both are in use.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Notes
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Core. Setup uncertainty 30 ps, hold 10 ps.
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk``. Setup uncertainty 300 ps, hold 10 ps.

There is no generated or divided clock. The only crossings are between the ring node and the core, in ``prach_config_sync``:

* Configuration. A four-phase handshake (request from the ring node, acknowledge from the core) over the ring node's snapshot, which is held from request to acknowledge. The idle state, request and acknowledge both low, is the reset state of both sides. The core acknowledges each request it sees through its synchronizer once, and copies the snapshot then unless it is still waiting for the answer to its ask. The snapshot carries a bit that marks a transfer started after the ring node saw the ask.
* Configuration request. 64 cycles after a core reset ends, the core raises a level that asks the ring node for a transfer, and drops it when it copies the answer. The answer is a marked transfer whose request the core sees rise after the ask. The wait covers the ring side's view of the old ask (at most three ``ring_clk`` cycles after ``rst_n`` falls) and the request of a transfer started in that time (two more), with the minimum reset of 8 cycles counted in.
* Status. The same four-phase handshake in the other direction, over a snapshot of the four status counters held by the core. The core raises a request only with a snapshot loaded, and after a core reset it loads the first one no earlier than 64 cycles after the reset ends, so the ring node never copies a snapshot from before a core reset after that reset. The ring node acknowledges the first request after its own reset without copying, because that snapshot can be older than the reset.

Each control signal crosses through ``prach_sync``. Held data crosses without a synchronizer and is sampled only while its request is seen high, so it is stable for at least two cycles of the receiving clock before it is used. The data paths are bounded to one ``clk`` period in the constraints.

``rst_n`` and ``ring_rst_n`` are each asserted asynchronously and released through ``prach_reset_sync``, two flip-flops with asynchronous clear on the domain's own clock. In ``shift`` (``test_mode`` = 1) the synchronizers pass their input straight through. Every other register uses a synchronous reset, because the ASAP7 scan flip-flop has no asynchronous reset. Every clock gate's enable is ORed with its domain's reset, so gated registers see clock edges during reset and take their reset values.

``sc_ready``, ``rpt_valid`` and ``ring_out_valid`` are each ANDed at the port with the output of their domain's reset synchronizer, which falls as soon as the reset input does. Without this a synchronous reset would leave them high until the next edge, and a transfer would complete into logic that is in reset. The timer does not trace the synchronizers' asynchronous set and clear arcs, so no path from a reset input to these ports exists for a bound to match. The gates are timed instead from the synchronizer clock with the ports' own budgets, and the assertion itself is checked in the bench.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be held low for 8 cycles of ``clk``. The synchronized reset then lasts at least 9 cycles: one for the clock-gate latch to open, one for the gated registers to take their reset values, and the rest for the registered copies of the reset inside the units, with margin. ``ring_rst_n`` must be held low for 4 cycles of ``ring_clk``, for the same reasons in the ring node, which has no registered copies. Neither reset needs the other clock, because each handshake recovers from a reset of one side alone: the side in reset returns to its idle value, and the other side completes its current phase when it sees that value.

Modes
~~~~~

``func``: ``scan_en`` = 0 and ``test_mode`` = 0. ``shift``: ``scan_en`` = 1 and ``test_mode`` = 1, with both clocks at 100 MHz. Clock gates take ``scan_en`` on their test enable.

Clock gating
~~~~~~~~~~~~

Clock gates stop the IFFT delay lines and stage registers while no correlation is in the pipeline, the selector while it has no job, and the reporter while it has no job.

Configuration transfer outcomes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only a write to ``COMMIT`` starts a transfer of newly staged values, and it sends the set as staged when the write was handled, so a sweep never sees a configuration that is half written. A transfer copies the snapshot in one ``clk`` edge. The ingest keeps the configuration before the last copy for the beats taken before that copy, and the core copies the next transfer only after they have left the input buffer, so a sweep uses the configuration held when its first beat was taken. A core reset alone leaves the ring node's snapshot and recorded commit in place, and the core asks again after the reset, so it gets the last set committed before the ask, including commits made during the reset. A ring reset alone returns the staged set and the snapshot to their reset values, and the ring node sends that set (tag 0) when its reset ends. Neither outcome depends on how many writes came before the reset or on the phase of a handshake at that moment.

Floorplan
---------

The outline is a 4.5:1 rectangle with long edges east-west, in a slot between the resource-element demapper (south) and the uplink channel estimator (north). Utilization is 46 % (cells, taps and macros over the core).

.. list-table:: First floorplan at two lanes (x from the west edge)
   :header-rows: 1
   :widths: 25 75

   * - x (um)
     - Content
   * - 0 to 18.00
     - Ring node, ring registers, reset synchronizers
   * - 18.00 to 34.72
     - Symbol bank 0, pins east
   * - 34.72 to 54.72
     - Symbol channel: ingest, bank write and read registers, lane serializer
   * - 54.72 to 71.44
     - Symbol bank 1, pins west
   * - 71.44 to 272.00
     - Root generator, correlator, IFFT stages 1 to 8 from west to east, power unit
   * - 272.00 to 305.25
     - Profile bank 0, pins east
   * - 305.25 to 331.25
     - Profile channel: combiner, selector front end
   * - 331.25 to 364.50
     - Profile bank 1, pins west
   * - 364.50 to 400.00
     - Selector back end, best banks flush with the east edge (pins west), reporter

The plan's core is derived from its cell estimate: about 7,500 um\ :sup:`2` of standard cells with scan flip-flops and 8,571 um\ :sup:`2` of macros (two of 16.72 x 84, two of 33.25 x 84 and two of 14.63 x 6) give 16,071 um\ :sup:`2`, which at 46 % needs a core of about 35,000 um\ :sup:`2`, or 400 x 89 um at 4.5:1. The 256x128 and 256x256 macros are 84 um tall, have their pins on M4 along one long edge, and stand upright over the full core height, so they block M1 to M4 across it. Signals cross them on M6, with M5 and M7 for the vertical part. Every macro faces its pins towards the logic that uses it, and keeps a 2 um row keep-out, which leaves 16 um of rows in the symbol channel and 22 um in the profile channel, both wide enough for tap cells. At RTL freeze the outline is derived again from the measured cell area, and the columns scale with it.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis at two lanes gave far more cells than the plan's estimate of 51,300, so two lanes, the smallest count the architecture allows, are kept. The outline follows the measured area. The figures below come from run 2 in ``runs/``. Areas count each flip-flop at the size of the scan flip-flop that replaces it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Unit
     - Cells
     - Flip-flops
     - Plan estimate (cells)
   * - IFFT
     - 46,670
     - 9,410
     - 23,000
   * - root generator and correlator
     - 13,470
     - 939
     - 5,000
   * - selector
     - 9,924
     - 1,929
     - 3,500
   * - combiner and power
     - 15,162
     - 1,250
     - 3,500
   * - ingest, sequencer, reporter
     - 6,299
     - 1,263
     - 2,800
   * - ring node and configuration transfer
     - 3,432
     - 727
     - 3,000
   * - top, reset synchronizers
     - 478
     - 5
     -
   * - total
     - 95,435
     - 15,523
     - 51,300

The plan's estimate counted one inverter per flip-flop separately, so its rows are not directly comparable, but the multipliers (Booth radix-4 with a carry-save tree, about 1,200 cells each for 16 x 12 bits), the squarers and the 256-bit read registers of the selector and combiner account for most of the excess. At RTL freeze (synthesis of run 4) the standard cells take 13,260 um\ :sup:`2` with scan flip-flops, the macros 8,571 um\ :sup:`2` and the taps 164 um\ :sup:`2`. At 46 % utilization that needs a core of 47,815 um\ :sup:`2`. With the core margin of 1.08 um on each side, the 4.5:1 ratio for the die and the core height rounded to whole rows of 0.27 um (379 rows), the die is 469.42 x 104.49 um and the core 467.26 x 102.33 um, so the 84 um macros leave 18.3 um of rows above them. Repair, the clock tree and hold buffers raise utilization to 47.8 % after routing (run 5). The logic columns keep the plan's proportions:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - x (um)
     - Content
   * - 1.08 to 23.11
     - Ring node, ring registers, reset synchronizers
   * - 23.11 to 39.83
     - Symbol bank 0, pins east
   * - 39.83 to 64.31
     - Symbol channel
   * - 64.31 to 81.03
     - Symbol bank 1, pins west
   * - 81.03 to 326.51
     - Root generator, correlator, IFFT, power unit
   * - 326.51 to 359.76
     - Profile bank 0, pins east
   * - 359.76 to 391.59
     - Profile channel
   * - 391.59 to 424.84
     - Profile bank 1, pins west
   * - 424.84 to 468.29
     - Selector back end, best banks, reporter

The columns of the four tall memories hold no rows from the die's south edge to its north edge, and M1 to M4 are blocked for routing in the strips above and below each of them, as over the memory itself. Buses therefore cross a memory column on M6 over its whole height instead of crowding into the strips. M5 over each memory is left to the supply straps that tie its M4 bars into the mesh, so vertical jogs over a memory are made on M7. Every layer stays open within 2 um of a memory's pin edge, in the strips too, so that the wires of its outermost pins and the ports beside a column keep their spacing to the blockages (run 17 left six spacing violations where the blockages reached that edge). Between two straps M5 keeps only about 4 of its 12 tracks over a memory, and a single jog there filled the gcells beside a strap. The best banks get the same M5 blockage.

Pins: the subcarrier stream on the south edge under the symbol channel; reports and ring output on the east edge; ring input, ``ring_clk`` and ``ring_rst_n`` on the west edge; ``clk``, ``rst_n`` and the test pins on the north edge, scan pins above their chains. Signals are routed on M2 to M7, and M1 holds only the cells' own shapes and rails. M8 and M9 carry only power.

Routing congestion
~~~~~~~~~~~~~~~~~~

Congestion is judged on the global route. A routing cell is a global-routing gcell (0.57 um square). Its use is taken per routing direction, as the demand on M2 and M4 against their tracks for the horizontal direction and the demand on M3 and M5 against theirs for the vertical one. The tracks are those left to global routing after obstructions and the flow's layer adjustment of 25 %, which is stricter than the drawn track count. No gcell more than 2 um from a memory pin may be above 90 % in either direction, anywhere in the block, and no gcell may overflow. The figures of each layer are reported beside it and are not held to the limit. Run 7 showed M2 alone above 90 % in about 7,000 gcells even at 30 % utilization and 10.8 % total use, because global routing fills the few M2 tracks that the scan flip-flop's own M2 shapes leave before it uses M4 above them, so a per-layer figure measures the router's layer order rather than the demand on the cell.

Power grid
----------

M1 and M2 follow the rows. Vertical straps on M5 and horizontal straps on M6 join them to a mesh on M8 and M9. The block's supply pins are the M9 straps. Over the macros, M5 straps tie their M4 supply pins into the same mesh. M6 straps are sparse, since M6 carries the signals across the macros. Static drop is held within 2 % per rail, with 8 mW per 256x256 macro, 5 mW per 256x128 macro and 1 mW per 64x28 macro.

Clock structure
---------------

``clk`` enters at the middle of the north edge and feeds a tree built along the 400 um strip. The memories have a typical-only timing view, derated by 10 % at sign-off, so the 256x256 clock-to-output of 218 ps counts as 240 ps late and 196 ps early. They need 50 ps of setup and hold at their inputs. Their clock pins are fed about 60 ps ahead of their interface registers, each through a BUFx12 of its own beside the pin (the clock pin is 25 fF), so that hold at the macro inputs is met by skew rather than by buffers. ``ring_clk`` enters on the west edge and feeds only the ring node and the ring side of the configuration transfer.

The RTL has three clock gates (IFFT, selector, reporter), and the IFFT gate alone stops 9,410 registers. A single gate would need a tree of its own, seven levels deep, which arrives about 400 ps after the free-running registers. Before the tree is built, the flow therefore splits the registers of each gate into groups of at most 16, each within 24 um (half perimeter), by recursive bisection of their positions, and gives every group its own ICGx5 at its centroid, with the same enable and test enable. The tree then treats the about 1,200 gates as sinks, and gated and free registers end at the same depth. The tree is built from the two clock ports with BUFx4 to BUFx12, with the wire load of M5. The memories are taken off the tree while it is built and hung on it afterwards, a few levels above the leaf buffer nearest to them, where their clock arrives closest to 60 ps ahead of their interface registers. Where no level gives that lead, hold at the macro inputs is repaired with delay cells. Every register ends within 30 um of a leaf buffer of its own tree. A register that the tree leaves farther away is moved to the nearest leaf of the same tree within 20 um, or gets a leaf of its own beside it, fed from the net that feeds its old leaf, so that it keeps the depth of the tree.

A clock wire that crosses a tall memory's column can use only M6 and M7 there, where M6 carries the buses, so it is routed much longer than the straight wire that the tree is built against. Before global routing, a clock buffer beside a column moves to the side where fewer of its wires cross a column, and a clock pin fed across a column is fed instead from a buffer of the same tree on its own side with about the same arrival (within 30 um of a register, 40 um of a clock gate, 60 um of a buffer). Each such buffer takes at most one new pin, and the taps that feed late leaves take none, since their arrivals were set for the loads they have. Where two or more pins of one buffer still cross, they get a buffer of their own on their side, fed from the net that feeds the old one, so that a single wire crosses. Only the upper branches of the tree and the pins that no buffer can take still cross. A clock gate whose registers arrive more than 35 ps before the mean of ``clk`` by the placement estimate gets one to three BUFx2 in front of its clock pin. After routing, the spread of each clock's register arrivals is narrowed to 95 ps where sizing its buffers and gates, and moving the late side's cells to SLVT, can do it, with the routed parasitics, before hold is repaired. The ECO's repairs are followed by a second route of the whole block. What that route leaves of setup and hold is repaired once more on the routed database, and only the nets whose pins changed are routed again, so the clock wires stay as routed.

Timing plan
-----------

Every path is registered at unit boundaries. Multipliers are pipelined over two or three stages. The profile read path (240 ps after derating) ends in a register in the profile channel, and the saturating sum has its own cycle. No multicycle or false path is used inside ``clk``. Cells are LVT, with SLVT only where repair needs it and at most 25 % of cells.

Port constraints
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Ports
     - Budget
     - Driver and load
     - Reason
   * - ``sc_*``
     - 400 ps in and out
     - BUFx2, 3 fF
     - The demapper abuts the south edge, so the wire is short.
   * - ``rpt_*``
     - 550 ps in and out
     - BUFx4, 10 fF
     - The beam-management fabric is far, so the wire is long.
   * - ``ring_*``
     - 4.5 ns
     - BUFx2, 5 fF
     - Control fabric at 100 MHz.
   * - ``scan_in``, ``scan_out``
     - 400 ps in ``func`` (4.5 ns for chain 15), 2 ns in ``shift``
     - BUFx2, 5 fF
     - In ``func`` the chains hold their functional values and nothing samples ``scan_out``. In ``shift`` the tester drives and samples them at 100 MHz.
   * - ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``
     - asynchronous or static
     - BUFx2, 5 fF
     - Driven from the SoC's reset and test controllers.

In ``shift`` the stream and ring ports keep their ``func`` budgets. Budgets count from the mean clock arrival at the registers. The driver is the LVT cell of the given strength.
