Run 14: directional congestion, memory columns and the clock tree's far registers
=================================================================================

Run 14 is ``make views`` from a clean checkout of ee851b1 with an empty build folder, at the default 8 threads. It ran synthesis, floorplan, supply grid, placement, clock tree and global route, and was stopped when detailed routing had just started, because the clock tree was found late behind the memory columns (below). The clock-tree stage was then started again in the same clone at 20e5e05, which changes only ``flow/cts.tcl``, so every stage before it was up to date by the content of its inputs. That second part is run 14b, and its figures are added below as far as it got.

Congestion measure
------------------

The own congestion check now holds each routing direction to the limit: M2 with M4 for horizontal and M3 with M5 for vertical, against the tracks that global routing may fill after obstructions and the 25 % layer adjustment, at most 90 % in every gcell more than 2 um from a memory pin, anywhere in the block, with zero overflow. The figures of each layer stay in its report and are not held to the limit, because run 7 showed M2 alone above 90 % in about 7,000 gcells even at 30 % utilization and 10.8 % total use (global routing fills the few M2 tracks that the scan flip-flop leaves before it uses M4). On the global route of run 9, which runs 11 and 12 share::

    routing directions, away from the memory pins (held to the limit)
    direction   resource    demand     use    above   worst gcell
    horizontal   1504803    489976  32.56%      171  100.0% gcell (739, 13) at (421.23, 7.41) um
    vertical     1692395    370389  21.89%      140  100.0% gcell (713, 100) at (406.41, 57.00) um

The self-test loads an M3 gcell over the IFFT 4 tracks past its capacity, and the check fails it as an overflow::

    M3 gcell (417, 93) at (237.69, 53.01) um: 16 of 12 tracks, 4 over
    check_congestion rejects the overloaded gcell as expected

Hot spots of run 9
------------------

``doc/congestion_run12.png`` shows the 311 gcells (red horizontal, blue vertical) over the memories (grey). They fall into four groups.

* A row of 64 horizontal gcells along the lower edge of profile bank 1 (x = 395 to 424 um, y = 9.7 um). The placer had put the selector's 256 read registers ``u_selector.word_1`` in the strip below that memory, between the memory's read pins on its west edge and the selector back end on the east side, so the read bus ran under the memory on M2 and M4.
* Columns of vertical gcells over the memories (63 at x = 76.95 um over symbol bank 1, 46 over profile bank 1). M3 is blocked over a memory, and M5 keeps only about 4 of its 12 tracks per gcell there. Beside each pair of M5 supply straps a gcell keeps one or two tracks, and a single jog of a bus that crosses the memory on M6 filled it.
* About 20 horizontal gcells along the upper edges of the profile banks, where buses from the power unit to the profile channel hug the memory.
* About 70 horizontal gcells scattered over the IFFT and 15 in the profile channel, each with 18 to 23 nets crossing on M2 and M4. Most are select nets of ten loads that run 10 to 30 um east-west through the multiplier and multiplexer arrays, and M6 above them is nearly empty, since the router fills the lower layers first.

Attempts
--------

Each attempt was judged on a global route of the placed database (no clock tree, the flow's layers and adjustment), which gave 172 horizontal and 136 vertical gcells on run 12's placement, close to the 171 and 140 of the full stage.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Placement
     - Horizontal
     - Vertical
     - Note
   * - run 12's placement
     - 172
     - 136
     -
   * - 1. no rows in the strips above and below the four tall memories, M5 straps at a pitch of 5.7 um
     - 152
     - 145
     - the emptied strips drew the buses across profile bank 0 to its upper edge (54 gcells at y = 95.2 um), and the straps, meant to sit on gcell boundaries, missed them by 0.06 um and were put back
   * - 1. as above, with M1 to M4 blocked in the strips and M5 over the memories
     - 253
     - 30
     - the blockages stopped at the core edge, and the buses moved to the 1.08 um margin
   * - 1. blockages from die edge to die edge, M5 also over the best banks
     - 78
     - 28
     - IFFT 69 horizontal
   * - 2. the third row of attempt 1 with a target density of 0.50
     - 325
     - 23
     - IFFT 60 horizontal, the margin as in that row
   * - 3. attempt 1 with target density 0.50 and two sites of padding
     - 37
     - 35
     - IFFT 30 horizontal; 20 vertical beside M5 straps in the strips
   * - 3. as above, M5 also blocked in the strips below the memories
     - 35
     - 27
     - taken into the flow (ee851b1), run 14
   * - 3. as above, M5 blocked in the whole column of each tall memory
     - 38
     - 12
     - 7454f9a, after run 14; the vertical gcells beside the straps are gone

The router's routability mode (``-routability_driven``, at its default target and at 0.70) changed no gcell, because its own estimate stayed below the target and it reverted. In the flow the four tall memories now stand in columns with no rows from the south edge of the die to the north edge, with M1 to M4 blocked for routing above and below them, and M5 blocked over every memory except within 2 um of its pin edge and in the strips above the tall memories, where the scan pins of the north edge can come down (``flow/floorplan.tcl``, ``flow/pdn.tcl``). Global placement runs at a target density of 0.50 with two sites of padding on each side (``flow/global_place.tcl``).

Global route of run 14
----------------------

::

    routing directions, away from the memory pins (held to the limit)
    direction   resource    demand     use    above   worst gcell
    horizontal   1769013    526149  29.74%       34  100.0% gcell (504, 40) at (287.28, 22.80) um
    vertical     2034014    462299  22.73%       42  100.0% gcell (106, 63) at (60.42, 35.91) um

``doc/congestion_run14.png`` shows what is left: 28 horizontal gcells over the IFFT and 5 in the profile channel, 10 vertical over the IFFT and 6 in the symbol channel, and 19 vertical gcells beside the M5 straps in the strips above and below the memories, where M5 was still open. Those 19 are removed by 7454f9a, which blocks M5 in the whole column. The IFFT's gcells are what limits the figure, since spreading the whole placement further costs wire and slack everywhere for a few dozen gcells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12
     - Run 14
   * - gcells above 90 %, horizontal and vertical
     - 171 and 140
     - 34 and 42
   * - gcells above 90 % on M2 alone (reported, not held)
     - 9,286
     - 7,580
   * - setup WNS, ``func`` at SS, after placement
     - +31.4 ps
     - +0.1 ps
   * - global-route wire length
     - 712,466 um
     - 856,222 um
   * - cells and utilization after global route
     - 100,227, 48.6 %
     - 101,441, 48.9 %

The placement's spreading cost 20 % more wire and 31 ps of placed slack.

Clock tree
----------

The clock-tree stage no longer puts a BUFx4 beside a register more than 45 um from its leaf. A register more than 30 um from its leaf buffer moves to the nearest leaf of its own tree within 20 um, or gets a leaf of its own fed from the net that feeds its old leaf (``cts_far_sinks.txt``). In run 14 twelve registers moved, 1.9 to 18.2 um from their new leaf, and one got a leaf of its own::

    register                        leaf                        um  new_leaf                      um
    u_combiner.stored[36]           clkbuf_leaf_353_clk_regs  60.8  clkbuf_leaf_352_clk_regs     5.9
    u_ingest.queue_beam[0]          clkbuf_leaf_188_clk_regs  62.9  clkbuf_leaf_140_clk_regs    16.4
    u_ring_node.is_reply            clkbuf_leaf_53_ring_clk   56.6  clkbuf_leaf_373_ring_clk     0.0

The tree itself had a fault that the memory columns brought out. A level-5 buffer, ``clkbuf_5_23_0_clk_regs`` at (314.9, 79.4) um, drove 13 leaves 110 to 140 um away, east of profile bank 1, on one net. With M4 blocked across both profile bank columns and M5 over the memories, that net crossed them on M6 and M7, and at global route its leaves arrived up to 270 ps late (``u_selector.reset`` at 638.6 ps at SS, against about 370 ps for most registers). The ring node's ``is_reply``, on a leaf placed beside it and fed over 56 um, came 89 ps after the other ring registers. The global-route stage then read setup at -220.5 ps with 49 failing endpoints, so the run was stopped. Run 9's tree had similar long nets (128 um from ``clkbuf_5_19_0_clk_regs``), which could still use M4 and M5 across the strips.

The clock-tree stage now buffers clock wires every 60 um (``repair_clock_nets -max_wire_length 60``, in place of the default 151 um), and a register's own leaf stands 25 um from it towards its old leaf, so that the long wire is split between the two nets (20e5e05).

Run 14b
-------

Run 14b is the clock-tree stage of 20e5e05 and the global route after it, on run 14's placement. ``repair_clock_nets -max_wire_length 60`` inserted 50 buffers in 22 clock nets. Eleven registers moved to a near leaf of their own tree, and ``u_ring_node.is_reply`` got a leaf of its own 25 um from it. The clock-tree report gave::

    func   setup slow  WNS      0.47 ps  TNS          0.0 ps  failing endpoints 0
    func   hold  fast  WNS     -6.24 ps  TNS        -47.2 ps  failing endpoints 13
    Clock clk       455.9 source latency u_selector.reset$_DFF_P_/CLK ^
    Clock ring_clk  394.8 source latency u_ring_node.is_reply$_DFF_P_/CLK ^
                   -306.1 target latency u_ring_node.commit_tag[3]$_SDFFE_PP0P_/CLK ^

``u_selector.reset`` is as late in run 12 (469.4 ps at global route), but ``is_reply`` still arrives 89 ps after the other ring registers, so moving its leaf towards the tree did not help, and the cause lies in the wire to its branch rather than in the load on the upper net. The global-route stage then stopped in setup repair, which started from -118.9 ps::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (357, 106) usage=65535 limit=3400

The usage had underflowed in the incremental global route. 3999c0f takes the tree's non-default rules off its 16 root nets before routing, which follows the workaround that the sign-off command's closing notes give for a similar underflow (GRT-0183 on a clock net in repair). Its global route, started outside make on run 14b's clock-tree database as a test, ran through without the error::

    setup repair     -86.8 ps to +0.4 ps, 151 endpoints
    hold repair      2,313 hold buffers (run 12: 2,109)
    func   setup slow  WNS      7.04 ps  TNS          0.0 ps  failing endpoints 0
    func   hold  fast  WNS     -5.57 ps  TNS         -9.9 ps  failing endpoints 2
    Clock clk       524.9 source latency u_combiner.profile_wdata_0[150]$_SDFFCE_PP1P_/CLK ^
                   -330.0 target latency u_profile_bank_1.u_macro/clk ^
    Clock ring_clk  456.5 source latency u_ring_node.is_reply$_DFF_P_/CLK ^
                   -359.1 target latency u_ring_node.commit_tag[3]$_SDFFE_PP0P_/CLK ^

The directional congestion of that global route is 51 horizontal and 36 vertical gcells, with the supply grid of run 14 (M5 still open in the strips above the memories). The clock tree is not yet good enough: a profile-channel register arrives at 524.9 ps at SS, about 150 ps after most registers, and ``is_reply`` 97 ps after the other ring registers, so the own clock-tree check would miss its 100 ps skew limit on this tree. Where the late branches run across the memory columns, and why buffering them every 60 um did not pull them in, has not been found yet.

Run 16 is ``make views`` from a clean checkout of aed754f with an empty build folder, which holds every change above and M5 blocked in the whole column (7454f9a). During its clock-tree stage the checkout was brought to 3999c0f, which changes only ``flow/global_route.tcl``. Its placement and clock tree equal those of run 14b (the same figures in every report), since the supply grid's blockages do not enter either. Its global route gave::

    func   setup slow  WNS     -9.89 ps  TNS         -9.9 ps  failing endpoints 1
    func   hold  fast  WNS      0.10 ps  TNS          0.0 ps  failing endpoints 0
    utilization 48.81 %  cells 100863  buffers 14495  SLVT 101 (0.1 %)
    Clock clk       500.8 source latency u_selector.reset$_DFF_P_/CLK ^
    routing directions, away from the memory pins (held to the limit)
    direction   resource    demand     use    above   worst gcell
    horizontal   1769775    524634  29.64%       55  100.0% gcell (485, 37) at (276.45, 21.09) um
    vertical     2029588    459418  22.64%       26  100.0% gcell (106, 63) at (60.42, 35.91) um

``doc/congestion_run16.png`` shows the 81 gcells: 47 horizontal over the IFFT and 6 in the profile channel, 18 vertical in the symbol channel and 5 over the IFFT, and none beside the M5 straps. Against run 14 the 2,359 hold buffers of the new tree add to the IFFT's gcells. Its later stages were left running, and the figures of this record stop at its global route.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at global route
     - Run 12
     - Run 14
     - Run 16
   * - gcells above 90 %, horizontal and vertical
     - 171 and 140
     - 34 and 42
     - 55 and 26
   * - setup WNS, ``func`` at SS
     - +11.6 ps
     - -220.5 ps
     - -9.9 ps
   * - hold WNS at FF
     - +8.8 ps
     - +0.8 ps
     - +0.1 ps
   * - cells, utilization
     - 100,227, 48.6 %
     - 101,441, 48.9 %
     - 100,863, 48.8 %
   * - wire length
     - 712,466 um
     - 856,222 um
     - 855,431 um

Not done
--------

* No layout of this flow has reached sign-off, and the committed views are still those of run 12.
* The IFFT's scattered gcells were not removed. The remaining vertical gcells beside M5 straps in the north strips need the blockage to leave room for the scan pins there, which are placed only when the chains are stitched.
* The early Liberty views and the saturation fault's single entry were checked on run 12's layout and build (``runs/13_saturation_bound.rst`` and ``views.txt``), not on this one.
