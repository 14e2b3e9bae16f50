Run 1: first synthesis and placement
====================================

The whole design was synthesized at two IFFT lanes from the working tree just before commit a710a02, then taken through floorplan, power grid, scan stitching, global and detailed placement.

Synthesis gave 96,788 cells in the flat netlist (101,402 counted per unit before flattening, 16,414 flip-flops) and 12,758 um2 of cell area, against the plan's estimate of 51,300 cells. The IFFT alone took 52,174 cells with 10,305 flip-flops::

    unit                      cells    flops
    u_correlator              10998      813
    u_ifft                    52174    10305
    u_power                   10725      445
    u_selector                 9928     1929
    total                    101402    16414

Two lanes is the smallest lane count the architecture allows, so the lane rule (the count nearest 50,000 cells) keeps two lanes. Four lanes would add about 17,000 cells more and are not implemented in ``prach_ifft``.

Placed timing at the slow corner::

    func   setup slow  WNS    -86.48 ps  TNS        -86.5 ps  failing endpoints 1
    func   hold  fast  WNS    -10.74 ps  TNS       -461.0 ps  failing endpoints 65

The failing path of this run was not read before the next synthesis replaced the reports. Run 2 shows the same value on one endpoint and explains it.

The datapath was then reworked for area: hand-written Booth radix-4 multipliers with a carry-save tree, constant rotations in stage 6 and a shorter lane-1 delay line, which took the IFFT from 52,174 to 46,670 cells.

Not run: clock tree, routing, sign-off timing.
