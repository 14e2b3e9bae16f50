Interface
=========

The block has four interfaces: the subcarrier stream from the resource-element demapper, the report stream to beam management, the register ring on its own clock, and the test ports. Every output is driven by a register, except ``sc_ready``, ``rpt_valid`` and ``ring_out_valid``, which are each a register ANDed with the asynchronously asserted reset of their domain.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``sc_valid``
     - in
     - 1
     - ``clk``
     - A subcarrier beat is offered.
   * - ``sc_ready``
     - out
     - 1
     - ``clk``
     - The block takes the beat at this edge.
   * - ``sc_data``
     - in
     - 32
     - ``clk``
     - Subcarrier sample. I in bits 31:16, Q in bits 15:0, two's complement.
   * - ``sc_occasion``
     - in
     - 1
     - ``clk``
     - Occasion tag.
   * - ``sc_polarization``
     - in
     - 1
     - ``clk``
     - Polarization tag.
   * - ``sc_repeat``
     - in
     - 4
     - ``clk``
     - Repeat number within the sweep.
   * - ``sc_beam``
     - in
     - 3
     - ``clk``
     - Receive beam of the repeat, any value from 0 to 7.
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - A report is offered.
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - Beam management takes the report at this edge.
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - Report word.
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low.
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A ring beat arrives.
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - Ring beat.
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - A ring beat leaves.
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - Ring beat.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. 0 in functional operation.
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the reset synchronizers. 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs. Chains 0 to 14 are on ``clk``, chain 15 on ``ring_clk``.
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs. Driven low in the RTL. The flow connects them when it stitches the chains.

A transfer on a valid/ready stream takes place at a rising edge of ``clk`` at which both valid and ready are 1. A source must hold valid and the payload until the transfer. The block never makes ``sc_ready`` depend on ``sc_valid`` in the same cycle, and never withdraws ``rpt_valid`` or changes ``rpt_data`` before the transfer, except by a core reset. After a transfer ``rpt_data`` keeps the last report until the next one is offered, and it is 0 after a core reset.

Subcarrier stream
-----------------

A repeat is a sequence of groups, one for each occasion and polarization in the order (0, 0), (0, 1), (1, 0), (1, 1), where each pair is (occasion, polarization). With one occasion configured only the first two groups are sent. A group is 139 beats, subcarriers 0 to 138 in order. Every beat of a repeat carries the same ``sc_repeat`` and ``sc_beam``, and ``sc_occasion`` and ``sc_polarization`` of its group. A sweep is the sequence of repeats 0 to N-1, where N is the configured repeat count.

The ingest holds the expected tags of the next beat. A beat whose tags differ from them is a tag error, and the sweep in progress, if any, is abandoned (see the specification, section Abandoned sweeps). A beat that causes a tag error and is itself tagged repeat 0, occasion 0 and polarization 0 starts a new sweep at once, which covers a sweep whose last repeats are missing. After any other tag error the ingest discards beats up to the next beat tagged repeat 0, occasion 0 and polarization 0, which starts a new sweep. A beat that arrives while no sweep is in progress and is not tagged repeat 0, occasion 0 and polarization 0 is discarded in the same way, and since no sweep is abandoned it is not counted in ``ABANDONED``.

Beats are accepted at up to one per clock cycle. ``sc_ready`` is low while the core is in reset, during the clear pass after reset, until the core has received its configuration after reset, and while the input buffer is full. The input buffer fills while the ingest waits for a free symbol bank (at the first beat of a repeat that is kept) or a free sweep slot (at the first beat of a sweep).

Report stream
-------------

After the last repeat of a sweep the block sends, for each configured occasion in turn, one detection report for each valid best entry in preamble order, then one end-of-occasion report. Occasion 0 is sent before occasion 1. An abandoned sweep sends nothing.

.. list-table:: Detection report (kind 1)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - kind
     - 1
   * - 59:52
     - tag
     - Configuration tag of the sweep.
   * - 48
     - occasion
     - Occasion.
   * - 45:40
     - preamble
     - Preamble index, 0 to 63.
   * - 38:36
     - beam
     - Beam tag of the beam interval that holds the entry.
   * - 31:24
     - timing
     - Offset of the peak bin within its window, 0 to W-1.
   * - 15:0
     - metric
     - Detection metric.

.. list-table:: End-of-occasion report (kind 2)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - kind
     - 2
   * - 59:52
     - tag
     - Configuration tag of the sweep.
   * - 48
     - occasion
     - Occasion.
   * - 6:0
     - count
     - Number of detection reports sent for this occasion, 0 to 64.

Every bit not listed is 0.

Register ring
-------------

Ring beat
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 47:44
     - command
     - See the command table.
   * - 43:40
     - hops
     - Hop count of a request.
   * - 39:32
     - address
     - Register address.
   * - 31:0
     - data
     - Write data, read data or zero.

.. list-table:: Commands
   :header-rows: 1
   :widths: 12 20 68

   * - Code
     - Name
     - Handling
   * - 0x1
     - write
     - Request. Taken at hop count 0.
   * - 0x2
     - read
     - Request. Taken at hop count 0.
   * - 0x9
     - write reply
     - Reply to a taken write. Address and data are those of the request.
   * - 0xA
     - read reply
     - Reply to a taken read. Data is the register value.
   * - 0xF
     - error reply
     - Reply to a taken request with an unknown command, an unmapped address, or a write to a read-only register. Data is 0.

A node handles beats in the order they arrive, so a read that follows a write to the same register returns the new value. It handles every beat in the same way whatever came before it:

* A beat with command bit 3 set is a reply and leaves unchanged.
* A request with a non-zero hop count leaves with the hop count decremented and everything else unchanged.
* A request with hop count 0 is taken. It leaves as its reply, with hop count 0 and the address of the request.

Each beat that arrives leaves exactly two ``ring_clk`` cycles later: a beat sampled at edge n is driven on ``ring_out_valid`` and ``ring_out_data`` from edge n+2. ``ring_out_data`` is 0 when ``ring_out_valid`` is 0, except between the assertion of ``ring_rst_n`` and the next edge of ``ring_clk``, where it is undefined. The fabric can send a beat in every cycle. Because a reply is never taken by another node, a read of the k-th node in a chain uses hop count k-1, and its reply passes through the nodes after it.

Registers
~~~~~~~~~

Configuration registers are staged in the ring node. A write changes only the staged value. A write to ``COMMIT`` makes the staged set, as it stands when the write is handled and with the tag written, the next configuration to be sent to the core. Reads return the staged value. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 12 58

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x50524301
     - Block identifier and version.
   * - 0x01
     - ``SWEEP``
     - RW
     - 0x0000071B
     - ``REPEATS`` [3:0]: repeats per sweep minus 1 (N = ``REPEATS`` + 1). ``TWO_OCCASIONS`` [4]: 1 for two occasions. ``ROOTS`` [10:8]: root count minus 1 (R = ``ROOTS`` + 1).
   * - 0x02
     - ``WINDOW``
     - RW
     - 0x0000001F
     - ``CS_SIZE`` [7:0]: window width in bins minus 1 (W = ``CS_SIZE`` + 1).
   * - 0x03
     - ``THRESHOLD``
     - RW
     - 0x00000040
     - ``THRESHOLD`` [15:0]: a metric must exceed it.
   * - 0x04
     - ``ROOTS_LOW``
     - RW
     - 0x04030201
     - Root indices u of root slots 0 to 3, slot 0 in [7:0].
   * - 0x05
     - ``ROOTS_HIGH``
     - RW
     - 0x08070605
     - Root indices u of root slots 4 to 7, slot 4 in [7:0].
   * - 0x06
     - ``COMMIT``
     - RW
     - 0x00000000
     - Write: ``TAG`` [7:0] commits the staged set with this tag. Read: ``TAG`` [7:0] of the last commit, ``PENDING`` [8] (committed but not yet sent), ``BUSY`` [9] (a configuration transfer is under way).
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - ``CORE_TAG`` [7:0]: tag of the configuration the core holds, 0 while ``CONFIGURED`` is 0. ``CONFIGURED`` [8]: the core holds a configuration. ``SWEEPS`` [23:16]: sweeps whose last report has been offered since core reset, modulo 256. ``ABANDONED`` [31:24]: sweeps abandoned since core reset, modulo 256.
   * - 0x11
     - ``CORRELATIONS``
     - RO
     - 0
     - Correlations completed since core reset, modulo 2^32.
   * - 0x12
     - ``CORRELATION_CYCLES``
     - RO
     - 0
     - Sum of the cycle counts between consecutive correlation completions of one repeat, modulo 2^32.
   * - 0x13
     - ``CORRELATION_GAPS``
     - RO
     - 0
     - Number of intervals summed in ``CORRELATION_CYCLES``, modulo 2^32.

A correlation completes in the cycle in which the last word of its profile is written. ``CORRELATION_CYCLES`` divided by ``CORRELATION_GAPS`` is the mean correlation period, which is 128 at two IFFT lanes.

The status registers 0x10 to 0x13 are copies of core counters. The core sends all four as one snapshot, and a new snapshot follows as soon as the previous one has been taken, so a read returns values at most about 1 us old. Two reads can come from different snapshots.

A core reset stops the snapshots. A snapshot that the core took before ``rst_n`` fell can still arrive in the first three ``ring_clk`` cycles of the reset. From then on the registers keep their values until the first snapshot that the core takes after the reset arrives. The core takes it no earlier than 64 ``clk`` cycles after the reset ends, and it holds the counters restarted from 0, so no snapshot taken before the reset arrives after it.

While the ring node is in reset and until the first snapshot taken after it arrives, the registers read 0. The ring node drops the first snapshot that arrives after its reset, because the core can have taken that one before the reset ended. When both resets are held at the same time, the counters therefore read 0 after them until the core has counted work done since its reset.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A write to ``COMMIT`` records the staged set with the tag written and sets ``PENDING``. A staged write after it changes only the staged register. When no transfer is under way, the ring node copies the recorded set into its snapshot, clears ``PENDING`` and requests a transfer. The core copies the snapshot into its committed configuration when it sees the request, and acknowledges. The snapshot is not changed from request to acknowledge. The ring node also requests a transfer of the unchanged snapshot when its own reset ends, and when the core asks for one after a core reset.

The core asks for a transfer 64 ``clk`` cycles after its reset ends. Only a transfer that the ring node starts after it has seen this ask answers it, so the answer holds the last set committed before the ask. This holds after core resets in close succession too, because by the time of the ask the ring node has seen the ask from before the reset fall and every transfer it started earlier has raised its request. The core acknowledges a transfer that started earlier without copying it, and it reports ``CONFIGURED`` 1 and raises ``sc_ready`` only once it has copied the answer.

A sweep uses the configuration that the core holds at the ``clk`` edge that takes the first beat of its repeat 0, also when that beat then waits in the input buffer. The ingest copies that configuration into a sweep slot when the sweep starts, and the sweep uses the copy until its last report. The tag in every report of a sweep is the tag of that copy. A sweep therefore uses exactly one committed set, never part of one. To keep this with one earlier copy, the core copies a transfer only after every beat taken before its previous copy has left the input buffer, so a transfer can wait while the input buffer is stalled.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two beam intervals of one sweep give equal metrics for one preamble.
     - The earlier interval keeps the entry. A metric replaces an entry only if it is greater.
   * - Two bins of one window hold the peak power.
     - The lower bin gives the timing offset.
   * - A metric equals the threshold.
     - No update. A metric must exceed the threshold.
   * - A ring write while a configuration transfer is under way.
     - The staged register changes at once. The core sees it only after a later write to ``COMMIT``.
   * - A write to ``COMMIT`` while a transfer is under way.
     - ``PENDING`` is set and the new set is sent when the transfer ends. Several commits during one transfer are sent once, with the last tag and the set as staged at the last of those commits.
   * - A ring write and the first beat of a sweep in the same period.
     - The sweep uses the committed configuration the core holds at the edge that takes its first beat. A transfer in flight takes effect at the next sweep.
   * - A kept repeat arrives while both symbol banks hold repeats not yet correlated.
     - ``sc_ready`` falls once the input buffer is full. No beat is lost.
   * - A new sweep arrives while two sweeps are in flight.
     - The first beat waits in the input buffer until the last report of the older sweep has been offered or the sweep has been cleared.
   * - ``rpt_ready`` is held low.
     - The reporter waits. The next selection waits for the reporter, correlation waits for the selection, and ``sc_ready`` falls once the input buffer is full. No report is lost or repeated.
   * - A read of a status register while a snapshot arrives.
     - The read returns the value before or after the update. The order is free.
   * - A request arrives at the ring node during its reset or at one of the first two ``ring_clk`` edges after ``ring_rst_n`` rises.
     - It is dropped without a reply.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer on its own clock. Its clock must run while it is held. ``rst_n`` must stay low for at least 8 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. The resets can be asserted in any order and at any time, together or alone.

A core reset alone discards every sweep in flight and every report not yet taken. ``sc_ready`` and ``rpt_valid`` fall when ``rst_n`` falls, before the next edge of ``clk``. After the reset the core clears both best banks (64 cycles) and then asks the ring node for the configuration. ``sc_ready`` rises once the answer has arrived, and the first sweep after it uses the last set committed on the ring before the ask, with its tag. Commits during the core reset are legal. A core reset alone starts no transfer, so ``COMMIT`` reads ``BUSY`` 0 during it unless a commit, or a transfer from before it, is under way. The status counters restart from 0. The ring node and its registers are not affected.

A ring reset alone returns every ring register to its reset value and drops beats in the node. ``ring_out_valid`` falls when ``ring_rst_n`` falls. When the reset ends, the ring node sends its reset configuration (tag 0) to the core, or the newly committed set if ``COMMIT`` is written before that transfer starts, and sweeps whose first beat is taken after the core has copied it use that configuration. Sweeps in flight keep theirs. Core traffic goes on throughout.

Test ports
----------

In functional operation ``scan_en`` and ``test_mode`` are 0. In scan shift both are 1 and both clocks run at 100 MHz. ``test_mode`` makes each reset synchronizer pass its reset input straight through, so that the tester controls resets. ``scan_en`` enables every clock gate, so that every flip-flop in a chain sees each shift edge. The flow stitches 16 chains by position: chains 0 to 14 hold the core registers from west to east and chain 15 the ring registers.
