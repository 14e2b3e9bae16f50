Integration
===========

The SoC carries four instances of the hard macro ``prach``, one for each 400 MHz carrier. Each instance takes its subcarriers from the resource-element demapper on its south edge, sends its reports to beam management from its east edge, and is configured over the register ring, which enters on the west edge and leaves on the east edge. The four instances are chained on one ring. Ports, registers and report formats are in the interface document, and the block's internals in the specification.

The layout is that of run 26, the layout of the RTL mended at 79b700d, whose hand-off views are committed. It was built by ``make views`` in one build folder, started from a clean checkout of 79b700d with an empty folder, with the clock-column step changed before its global-route stage (24f64f0) and the repair stage changed before that stage ran (6dfd6ca). ``signoff run --release`` ended ``SIGNOFF PASS`` on it at 3bf8c92 (run 29, release 1.4). It is not signed off as the requirements define it: the own congestion check still finds 33 horizontal and 13 vertical global-routing cells above 90 %, and no single ``make signoff`` from a clean checkout of one commit built the layout. Its tall memories stand in columns without rows, and its clock tree gives every register a near leaf of its own tree. Figures named run 26 are from that run: its flow, its views, its whole sign-off run and its own checks. A figure that names an older run has not been measured again on run 26. Clock latency, IR drop, power and pin positions can change with the next layout. Figures that rest on the memories' typical-only models are marked as estimates.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 469.422 x 104.490 um, origin at the south-west corner (49,049.9 um\ :sup:`2`)
   * - Core
     - 467.262 x 102.330 um, 1.08 um inside each die edge, 379 rows of 0.27 um (site ``asap7sc7p5t``)
   * - Orientation
     - N, long edges east-west, south edge towards the resource-element demapper and north edge towards the uplink channel estimator
   * - Memories
     - Six, in columns from west to east as in the specification. The two best banks (14.63 x 6 um) sit at the east end of the core, at y = 44.30 and 54.29 um.

The pin edges, the ring direction and the supply pins below hold for orientation N. No other orientation has been checked.

Pins
----

Signal pins sit on the die edge, on M5 on the north and south edges and on M4 on the east and west edges, at least 0.096 um apart. Each pin is 0.024 um wide and 0.084 um deep, except the scan pins, which are 0.24 um deep. Positions are pin centres along the edge, from the abstract of run 26 (``views/prach.lef``). Against runs 12, 20 and 23 only the scan pins moved, since the chains are stitched by position after placement. Bits of a bus are spread over the range of their bus and are not in bit order, so the top takes each bit from the abstract of the layout it integrates.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - north
     - M5
     - ``scan_en``, ``test_mode``, ``rst_n``, ``clk``
     - x = 234.588, 234.780, 234.876, 237.660
   * - north
     - M5
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - x = 5.388 to 467.484, above the ends of their chains (see Scan)
   * - south
     - M5
     - ``sc_valid``, ``sc_ready``, ``sc_polarization``, ``sc_occasion``
     - x = 60.348, 60.828, 60.924, 61.020
   * - south
     - M5
     - ``sc_repeat[3:0]``
     - x = 60.444 to 60.732
   * - south
     - M5
     - ``sc_beam[2:0]``
     - x = 60.252 to 64.284
   * - south
     - M5
     - ``sc_data[31:0]``
     - x = 61.116 to 64.092
   * - east
     - M4
     - ``ring_out_valid``, ``ring_out_data[47:0]``
     - y = 37.692, and 37.596 to 42.204
   * - east
     - M4
     - ``rpt_ready``, ``rpt_valid``, ``rpt_data[63:0]``
     - y = 63.036, 65.340, and 62.268 to 68.508
   * - west
     - M4
     - ``ring_in_valid``, ``ring_in_data[47:0]``
     - y = 54.012, and 49.884 to 54.492
   * - west
     - M4
     - ``ring_rst_n``, ``ring_clk``
     - y = 54.588, 54.684
   * - over the core
     - M9
     - ``VDD``, ``VSS``
     - see Supply

Clocks
------

Both clocks are buffered inside the block from their pins. No clock is generated or divided inside, and none leaves the block. The two clocks are asynchronous and cross only inside ``prach_config_sync``, so the top sets no relation between them.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 10 14 34

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
     - Mean arrival at the registers, run 26
   * - ``clk``
     - north, M5, x = 237.660
     - 1.0 ns
     - 10 ns
     - 30 ps, 10 ps
     - 336.6 ps at SS, 252.6 ps at TT, 204.9 ps at FF (14,958 registers, between 299.5 and 392.1 ps at SS)
   * - ``ring_clk``
     - west, M4, y = 54.684
     - 10 ns
     - 10 ns
     - 300 ps, 10 ps
     - 256.9 ps at SS, 192.4 ps at TT, 156.5 ps at FF (595 registers, between 250.5 and 261.3 ps at SS)

The constraints drive both clock pins from ``BUFx2_ASAP7_75t_L``. The hand-off timing models drive them ideally, so that the driver is not counted into their arcs.

Port budgets
------------

A budget is the part of the period taken outside the block, as input delay or output delay. The minimum is 0 for all of them. The constraints count each budget from the mean clock arrival at the block's registers, not from the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 34 6 10 14 12 24

   * - Ports
     - Dir
     - Clock
     - ``func``
     - ``shift``
     - Driver or load
   * - ``sc_valid``, ``sc_data[31:0]``, ``sc_occasion``, ``sc_polarization``, ``sc_repeat[3:0]``, ``sc_beam[2:0]``
     - in
     - ``clk``
     - 400 ps
     - 400 ps
     - ``BUFx2_ASAP7_75t_L``
   * - ``sc_ready``
     - out
     - ``clk``
     - 400 ps
     - 400 ps
     - 3 fF
   * - ``rpt_ready``
     - in
     - ``clk``
     - 550 ps
     - 550 ps
     - ``BUFx4_ASAP7_75t_L``
   * - ``rpt_valid``, ``rpt_data[63:0]``
     - out
     - ``clk``
     - 550 ps
     - 550 ps
     - 10 fF
   * - ``ring_in_valid``, ``ring_in_data[47:0]``
     - in
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_L``
   * - ``ring_out_valid``, ``ring_out_data[47:0]``
     - out
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
     - 5 fF
   * - ``scan_in[14:0]``
     - in
     - ``clk``
     - 400 ps
     - 2 ns
     - ``BUFx2_ASAP7_75t_L``
   * - ``scan_out[14:0]``
     - out
     - ``clk``
     - 400 ps
     - 2 ns
     - 5 fF
   * - ``scan_in[15]``
     - in
     - ``ring_clk``
     - 4.5 ns
     - 2 ns
     - ``BUFx2_ASAP7_75t_L``
   * - ``scan_out[15]``
     - out
     - ``ring_clk``
     - 4.5 ns
     - 2 ns
     - 5 fF
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     - at most 1.0 ns from the pin to the synchronizers, no hold check
     - held at 1
     - ``BUFx2_ASAP7_75t_L``
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - 0
     - 1
     - ``BUFx2_ASAP7_75t_L``

In ``func`` the chains hold functional values and nothing samples ``scan_out``, but ``scan_out`` follows the last register of its chain, so it keeps the budget of its clock's port group.

Reference of the budgets
~~~~~~~~~~~~~~~~~~~~~~~~

The block's own constraints measure each budget from the clock arrival at the register nearest the mean arrival of its clock, which is chosen again on each layout. The hand-off SDC (``views/prach_func.sdc`` and ``views/prach_shift.sdc``) names that register's clock pin as ``-reference_pin`` and gives the budgets as numbers, with the pin's latency at each corner in a comment. The pin exists only in the flat netlist. A top that reads the abstract and the timing models instead takes the budgets relative to the clock at the port, as below, and must time the block with propagated clocks, since the models carry the clock latency in their arcs.

Relative to the clock at the port, an input delay is the budget plus the mean arrival, and an output delay is the budget minus the mean arrival. With the mean arrivals of run 26:

.. list-table:: Budgets relative to the clock at the port, run 26
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Maximum at SS, ``func``
     - Maximum at SS, ``shift``
     - Minimum at FF
   * - ``sc_*`` inputs, ``scan_in[14:0]`` in ``func``
     - 736.6 ps
     - 736.6 ps (``scan_in``: 2,336.6 ps)
     - 204.9 ps
   * - ``sc_ready``, ``scan_out[14:0]`` in ``func``
     - 63.4 ps
     - 63.4 ps (``scan_out``: 1,663.4 ps)
     - -204.9 ps
   * - ``rpt_ready``
     - 886.6 ps
     - 886.6 ps
     - 204.9 ps
   * - ``rpt_valid``, ``rpt_data[63:0]``
     - 213.4 ps
     - 213.4 ps
     - -204.9 ps
   * - ``ring_in_*``, ``scan_in[15]`` in ``func``
     - 4,756.9 ps
     - 4,756.9 ps (``scan_in[15]``: 2,256.9 ps)
     - 156.5 ps
   * - ``ring_out_*``, ``scan_out[15]`` in ``func``
     - 4,243.1 ps
     - 4,243.1 ps (``scan_out[15]``: 1,743.1 ps)
     - -156.5 ps

The budgets therefore hold only if the top clocks the registers on the other side of each port at the same time as the block's mean arrival. A top tree balanced to the ``clk`` pin instead leaves the demapper 63.4 ps of the period for the ``sc_ready`` path at SS (run 26).

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer on its own clock, and its clock must run while it is held. The resets can be asserted in any order and at any time, together or alone.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 64

   * - Reset
     - Clock
     - Minimum low
     - A reset of this domain alone
   * - ``rst_n``
     - ``clk``
     - 8 cycles
     - Discards the sweeps in flight and the reports not yet taken, and restarts the status counters from 0. ``sc_ready`` and ``rpt_valid`` fall when ``rst_n`` falls. After release the core clears both best banks (64 cycles) and then asks the ring node for the configuration, and ``sc_ready`` rises once the answer has arrived. The ring node keeps its registers and takes commits during the reset, so the core gets the last set committed before it asks, with its tag.
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 cycles
     - Returns every ring register to its reset value and drops the beats in the node. ``ring_out_valid`` falls when ``ring_rst_n`` falls. After release the ring node sends its reset configuration (tag 0) to the core, or the set committed before that transfer starts. Sweeps in flight keep their configuration, and core traffic goes on.

At power-up:

#. Start ``clk`` and ``ring_clk`` and assert both resets.
#. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, and release them in any order.
#. Write the configuration registers over the ring and commit them with a tag in ``COMMIT``.
#. Read ``STATUS`` until ``CONFIGURED`` is 1 and ``CORE_TAG`` holds that tag, then send the first sweep.

A sweep uses the configuration that the core holds when its first beat is taken, so a sweep sent before step 4 can run on the reset configuration (tag 0). ``sc_ready`` stays low until the core holds a configuration, which needs the ring node out of reset.

Note that a ring reset of one instance alone puts the reset configuration into its core for the sweeps that follow, so the configuration must be written and committed again.

In ``shift`` (``test_mode`` = 1) each synchronizer passes its reset input straight through, and the tester holds both resets at 1 while the chains shift.

The assertion reaches ``sc_ready``, ``rpt_valid`` and ``ring_out_valid`` through the asynchronous set and clear arcs of the synchronizers, which the timer does not trace. The delay from a reset pin to these ports is therefore not bounded or measured. If a reset falls shortly before a clock edge, the neighbour can still see the port high at that edge and complete a transfer that the block has discarded.

Register ring with four instances
---------------------------------

The ring runs from the control fabric into the west edge of instance 1, from the east edge of each instance to the west edge of the next, and from the east edge of instance 4 back to the fabric. A node takes a request whose hop count is 0 and turns it into its reply. It passes a request with a non-zero hop count on with the count decremented, and passes replies on unchanged, so a later node does not take a reply.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Target
     - Hop count
     - Reply passes through
   * - instance 1
     - 0
     - instances 2, 3 and 4
   * - instance 2
     - 1
     - instances 3 and 4
   * - instance 3
     - 2
     - instance 4
   * - instance 4
     - 3
     - none

Every beat leaves a node two ``ring_clk`` cycles after it arrives, so each beat crosses the chain of four in 8 cycles, and the reply to any request reaches the fabric 8 cycles after the request entered instance 1. A request sent with a hop count of 4 or more leaves instance 4 as a request, with its count reduced by 4, and gets no reply. ``ID`` reads 0x50524301 in all four instances, so an instance is told apart only by its place on the ring.

Each instance takes ``ring_clk``, ``ring_rst_n`` and ``ring_in_*`` on its west edge (y = 49.9 to 54.7 um) and drives ``ring_out_*`` from its east edge (y = 37.6 to 42.2 um). A hop from one instance to the next is therefore launched by the ``ring_clk`` of one west-edge pin and captured by that of the next, and the top's skew between the two pins counts in the hop. Each side of a hop assumes that the outside takes 4.5 ns, so the budgets alone do not close a direct hop. In run 26 the ring outputs meet their budget with 4.85 ns to spare at SS, measured in ``shift``, where they are the outputs with the least slack (``ring_out_data[39]``). The ring inputs meet theirs with 4.91 ns at SS (``ring_in_data[32]``), measured in ``shift`` on the final database and parasitics of run 26, since the reports give no separate figure for them. The top therefore times the hop from the timing models of both instances.

A node in reset drops all beats, including requests and replies for the instances behind it, and its ``ring_out_valid`` falls asynchronously into ``ring_in_valid`` of the next instance, which samples it on its ``ring_clk`` without a synchronizer. To avoid a lost reply or a metastable beat at the next instance, the fabric stops sending and waits 8 ``ring_clk`` cycles after its last request before it asserts the ring reset of one instance alone.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Notes
   * - ``func``
     - 0
     - 0
     - Functional operation.
   * - ``shift``
     - 1
     - 1
     - Both clocks at 100 MHz. All clock gates are enabled, the reset synchronizers are bypassed, and both resets are held at 1.

The flow stitches 16 chains by position after placement. Chains 0 to 14 hold the ``clk`` registers from west to east and chain 15 the ``ring_clk`` registers. The ASAP7 scan flip-flop (SDFH) has only an inverted output, so each stage inverts, and a chain with an odd number of flip-flops gives its input back inverted. Lengths and spans below are from the stitching of run 26 (``scan_chains.txt``), and the spans are the flip-flop positions at placement. ``check-scan-shift`` traced and shifted all 16 chains on the final netlist of run 26 at these lengths and passed. It does not print the polarity, so the polarity column is read from its trace, by comparing the bits shifted in with those seen at ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 12 24 16 16

   * - Chain
     - Clock
     - Flip-flops
     - Polarity
     - Span x (um)
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk``
     - 996
     - same
     - 1.86 to 85.00
     - 5.388
     - 84.204
   * - 1
     - ``clk``
     - 997
     - inverted
     - 85.05 to 115.77
     - 90.540
     - 115.644
   * - 2
     - ``clk``
     - 997
     - inverted
     - 115.83 to 131.19
     - 115.884
     - 128.220
   * - 3
     - ``clk``
     - 996
     - same
     - 131.20 to 141.31
     - 132.828
     - 138.972
   * - 4
     - ``clk``
     - 997
     - inverted
     - 141.33 to 150.85
     - 144.348
     - 150.060
   * - 5
     - ``clk``
     - 997
     - inverted
     - 150.85 to 163.54
     - 151.740
     - 163.260
   * - 6
     - ``clk``
     - 996
     - same
     - 163.55 to 179.71
     - 164.220
     - 178.044
   * - 7
     - ``clk``
     - 997
     - inverted
     - 179.76 to 201.14
     - 181.740
     - 199.452
   * - 8
     - ``clk``
     - 999
     - inverted
     - 201.14 to 243.66
     - 204.876
     - 243.420
   * - 9
     - ``clk``
     - 996
     - same
     - 243.70 to 263.42
     - 245.580
     - 262.428
   * - 10
     - ``clk``
     - 997
     - inverted
     - 263.43 to 281.47
     - 265.164
     - 281.484
   * - 11
     - ``clk``
     - 997
     - inverted
     - 281.49 to 319.42
     - 285.516
     - 318.588
   * - 12
     - ``clk``
     - 996
     - same
     - 319.45 to 381.04
     - 320.748
     - 380.748
   * - 13
     - ``clk``
     - 997
     - inverted
     - 381.04 to 441.38
     - 382.332
     - 441.228
   * - 14
     - ``clk``
     - 997
     - inverted
     - 441.39 to 467.64
     - 443.628
     - 467.484
   * - 15
     - ``ring_clk``
     - 593
     - inverted
     - 188.91 to 243.66
     - 193.356
     - 243.612

The chains hold 15,545 flip-flops, and the longest takes 999 shift cycles (9.99 us at 100 MHz). The eight flip-flops of the four reset synchronizers have no scan version and are on no chain. The memories are on no chain and have no built-in self-test or bypass. The ring node's registers are not fenced, so the span of chain 15 can change with each layout.

Shift timing meets setup with 385.8 ps at SS, on the 1 ns bound of the configuration crossing from ``u_config_sync.snapshot[104]``, and hold with 9.1 ps at FF (run 26, sign-off). The least hold slack at FF is on the path from ``u_ifft.u_stage_2.commutator.lane1_shift.lane1_delay[210]`` to ``u_ifft.u_stage_2.commutator.lane1_shift.lane1_delay[1232]``, in both modes. The flow's own report of ``shift`` (``final_shift_hold_fast.txt``) gives less, 2.6 ps at FF from the input ``sc_data[1]`` to ``u_ingest.in_data[1]``, since it launches the input at a clock arrival of 181.5 ps and not at the 204.8 ps of the reference pin in the hand-off SDC. The shift check is a zero-delay simulation. Capture (``scan_en`` = 0 with ``test_mode`` = 1) has no constraints and has not been timed, the reset bypass has not been simulated, and no test patterns or fault coverage exist.

Supply
------

The supply pins are the M9 straps of the block's grid. They run north-south over the core, and a top-level grid on the same pitch lands on them directly.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 14 26 30

   * - Net
     - Layer
     - Straps
     - Width
     - Extent y (um)
     - Centre x (um)
   * - ``VSS``
     - M9
     - 22
     - 0.64 um
     - 1.071 to 103.419
     - 6.48 + 21.6 k, k = 0 to 21 (6.48 to 460.08)
   * - ``VDD``
     - M9
     - 22
     - 0.64 um
     - 1.071 to 103.419
     - 7.76 + 21.6 k, k = 0 to 21 (7.76 to 461.36)

Each ``VSS`` strap and the ``VDD`` strap east of it form a pair 0.64 um apart, with a pitch of 21.6 um between pairs (offset 5.4 um from the core edge in ``flow/pdn.tcl``). Below M9, the core's M6 straps have an offset of 7.02 um, and the two best banks have separate M6, M7 and M8 straps. The table agrees with ``views/prach.lef`` of run 26, whose M9 pins equal those of runs 9, 12, 20 and 23.

IR drop and power
-----------------

The block's share of the SoC's static IR-drop limit is 2 % of the supply on each rail (14 mV at the 0.7 V of the typical corner), measured from its M9 pins at the workload power (``signoff/prach.limits.toml``). The top's drop up to these pins adds to it and must fit in the rest of the SoC's limit.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Limit
     - Run 26
   * - Static IR drop, ``VDD``
     - 2 %
     - 0.90 % (6.33 mV) at ``u_best_bank_1``, estimate
   * - Static IR drop, ``VSS``
     - 2 %
     - 0.96 % (6.75 mV) at ``u_best_bank_1``, estimate
   * - Power at the workload, TT
     - recorded
     - 70.4 mW, estimate

The figures are the worst point of each rail, in which the best banks reach the M9 straps through separate M6, M7 and M8 straps. Sign-off reports no breakdown by instance, so the drop at the other memories and at the standard cells is known only to lie below these figures.

The workload is the bench run ``test=workload``, which sends repeats at their real period with ``rpt_ready`` held high, 205 us at 1.0 GHz. Of the 70.4 mW (run 26), 45.0 mW is in the memories, which sign-off counts at the analysis figures of 8 mW per 256x256, 5 mW per 256x128 and 1 mW per 64x28 macro (28.0 mW in all) on top of about 2.8 mW that each typical-only view gives. The clock network takes 8.8 mW, the registers 10.1 mW and the other logic 6.4 mW, and 0.9 mW of the total is leakage. Power in ``shift`` has not been measured.

Layers over the block
---------------------

The block uses all layers from M1 to M9. Signals are routed on M2 to M7, and M8 and M9 carry only the supply grid. The top routes no signal over the block on any of these layers, and its only connection over the block is its supply grid on the M9 pins. The hand-off abstract blocks each occupied layer over the whole outline.

Memories
--------

The six memories are the platform's ``fakeram_256x128`` (symbol banks), ``fakeram7_256x256`` (profile banks) and ``fakeram7_64x28`` (best banks). They have a typical Liberty view only, which stands in at SS and FF with a derate of 10 % (the 256x256 clock-to-output of 218 ps counts as 240 ps late and 196 ps early), and no layout.

This leaves open for the integrator:

* Timing of the memory paths at SS and FF, and so the block's timing models at both corners, are estimates. In run 6, hold at the inputs of ``u_profile_bank_1`` and ``u_symbol_bank_0`` rested on delay cells, since their clocks arrived 13.4 and 10.1 ps after their interface registers at FF. In run 26 the memories led their interface registers by 50.5 to 64.8 ps at SS when the tree was built (``cts_memories.txt``). On the final layout of run 26 the own clock-tree check gives a lead of 36.6 to 93.2 ps at SS and 14.9 to 57.4 ps at FF. One input of ``u_best_bank_0`` has a delay cell ahead of it, and 38 inputs of ``u_profile_bank_0`` and 39 of ``u_profile_bank_1`` have one or two buffers on their nets (``clock_tree.txt``).
* Memory power, and the IR drop at the best banks, are estimates.
* The GDS holds the memories as empty cells, and DRC and LVS of the block treat them as black boxes. Their layout must be merged and checked at the top.
* No memory test is built into the block.

Hand-off views
--------------

``make views`` writes the views from the final layout into ``build/prach/views/``, and ``make update-views`` copies the committed ones into ``views/``. Sign-off holds each committed view equal to its rebuilt copy.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - File
     - Committed
     - Contents
   * - ``prach.gds``
     - no
     - the signed-off layout with fill, memories as empty cells
   * - ``prach.lef``
     - yes
     - outline, every signal pin with its layer and place, ``VDD`` and ``VSS`` as the M9 straps, M1 to M7 obstructed over the block, M8 where the grid is
   * - ``prach_SS.lib``, ``prach_TT.lib``, ``prach_FF.lib``
     - yes
     - timing model of each corner from the extracted layout, each written in a session of its own, with setup and hold at the inputs, the late clock-to-output, the clock latency, the outline's area and the block's leakage
   * - ``prach_SS_early.lib``, ``prach_FF_early.lib``
     - yes
     - early model of SS and FF, written in the session of the late one, which it equals except for its library name and the early clock-to-output
   * - ``prach_func.sdc``, ``prach_shift.sdc``
     - yes
     - clocks, uncertainty, case analysis, port budgets as numbers, exceptions with their reasons
   * - ``prach.v.gz``, ``prach_pg.v.gz``
     - no
     - the signed-off netlist, and a copy with ``VDD`` and ``VSS`` on the module and every cell for LVS at the top
   * - ``prach_SS.spef``, ``prach_TT.spef``, ``prach_FF.spef``
     - no
     - the extracted parasitics, one extraction with the platform's rules for all corners

Each corner at which the top checks hold has an early model beside its late one. The top reads the late model of a corner as its max library and the early model as its min library, with the same cell name ``prach``:

.. code-block:: tcl

   read_liberty -corner ss -max prach_SS.lib
   read_liberty -corner ss -min prach_SS_early.lib

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Setup
     - Hold
   * - SS
     - ``prach_SS.lib``
     - ``prach_SS_early.lib``
   * - TT
     - ``prach_TT.lib``
     - not checked
   * - FF
     - ``prach_FF.lib``
     - ``prach_FF_early.lib``

``write_timing_model`` writes the latest clock-to-output alone. The early model is therefore made from the late one in the same session, with each clock-to-output table moved down by the difference between the latest and the earliest arrival at its port, for rise and fall apart. The hold arcs of the late model already come from the earliest data paths, so both models carry the same hold arcs, setup arcs, clock latencies, pins and capacitances. The early model keeps the late output transitions.

Every model is held against the block's own timing on ``sc_valid``, ``rpt_ready``, ``ring_in_valid``, ``sc_data[0]`` and ``ring_in_data[47]``, on ``sc_ready``, ``rpt_valid``, ``ring_out_valid``, ``rpt_data[0]`` and ``ring_out_data[47]``, and on both clock latencies, within 1 ps or 1 %. The check reads the models as the top does, so every early figure at SS and FF comes from the early model. In run 26 the early clock-to-output of ``rpt_valid`` at FF is 306.6 ps in ``prach_FF_early.lib`` and 306.2 ps on the layout, where the late model gives 362.5 ps. The results are in ``views.txt``. Note the following when using the models:

* ``prach_TT.lib`` carries only the late clock-to-output, so it must not be used for hold.
* They leave out the 5 % OCV derates, which the top applies itself.
* The clock latency is inside the arcs, so the top times them with propagated clocks.
* There is no model of ``shift``, and setup and hold at the inputs do not vary with the input slew.

Not known or not yet measured
-----------------------------

* The full sign-off of run 26 passes every check. Data slew reaches 0.291 ns at SS against 0.32 ns, clock slew 37.1 ps at TT against 60 ps, and the port registers of ``clk`` lie within 45.8 ps of the mean arrival at SS against 50 ps (``u_correlator.u_multiplier_lane1.carry_q[13]``).
* The scan-chain polarity is not printed by ``check-scan-shift``, and for run 26 it has been read from the check's trace.
* The delay from each reset pin to ``sc_ready``, ``rpt_valid`` and ``ring_out_valid`` is not timed.
* Capture in test mode is not timed, and there are no test patterns or fault coverage.
* The ring hop between two instances, and the ``ring_clk`` skew it can take, have not been timed at the top.
* Orientations other than N have not been checked.
