Run 3: placed timing met
========================

Run 3 took the RTL of commit 3c5a7bd (each port gate with its own reset synchronizer, the fixed ingest packing) through synthesis, floorplan, power grid, scan stitching, global and detailed placement and repair, with the flow scripts committed after it.

Synthesis gave 92,550 cells in the flat netlist (97,194 per unit, 15,527 flip-flops) and 12,142 um2. The floorplan solved the core for 46.00 % with taps counted: die 469.42 x 104.49 um, core 467.26 x 102.33 um.

Placed timing, mode ``func``::

    func   setup slow  WNS     31.43 ps  TNS          0.0 ps  failing endpoints 0
    func   hold  fast  WNS    -11.09 ps  TNS       -482.1 ps  failing endpoints 67
    utilization 46.19 %  cells 93106  buffers 8002  SLVT 0 (0.0 %)

and mode ``shift``::

    shift  setup slow  WNS    801.14 ps  TNS          0.0 ps  failing endpoints 0
    shift  hold  fast  WNS    -11.09 ps  TNS       -482.1 ps  failing endpoints 67

The worst setup path now ends in the correlator's lane 0 multiplier (``u_correlator.u_multiplier_lane0.sum_i[12]``), with 31.4 ps of slack. The reset-to-port path of run 2 no longer appears among the failing paths. No SLVT cell was needed. Hold misses of about 11 ps before the clock tree are expected, since hold is repaired after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - setup WNS, slow (ps)
     - -86.3
     - +31.4
   * - failing setup endpoints
     - 1
     - 0
   * - cells (flat netlist)
     - 90,989
     - 92,550
   * - utilization
     - 46.18 %
     - 46.19 %

Placed timing uses estimated wires and ideal clocks, so it is a figure for the placement target only (within 50 ps of the period). Not run: clock tree to the end, routing, extraction, sign-off timing.
