Run 2: reset gate on rpt_valid
==============================

Run 2 placed the reworked datapath from the working tree just before commit 3c5a7bd: 90,989 cells in the flat netlist, 12,007 um2, 46.18 % utilization in a 469.37 x 104.49 um die.

All setup paths met at the slow corner but one::

    Startpoint: u_reset_sync_core.u_stage_2 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: rpt_valid (output port clocked by clk)
      47.1   47.1 ^ u_reset_sync_core.u_stage_2/QN (DFFASRHQNx1_ASAP7_75t_SL)
     ...
      88.2  481.6 v _078755_/Y (AND2x4_ASAP7_75t_SL)
      23.7  505.3 v output204/Y (BUFx12f_ASAP7_75t_SL)
            506.3   data arrival time
            420.0   data required time
            -86.3   slack (VIOLATED)

The gate that holds ``rpt_valid`` low in reset took its reset from the core synchronizer, which also drives the reset tree of about 15,000 flip-flops. Its output crossed the die through five repeaters to the east edge, and the 550 ps output budget leaves 420 ps.

Fix: ``sc_ready`` and ``rpt_valid`` each take a reset synchronizer of their own (``u_reset_sync_stream``, ``u_reset_sync_report``), which the placer puts beside its port. Both release while the registers behind the gates are still held by the core reset, so the behaviour at the ports does not change. The bench passed all ten runs on the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - After the fix
   * - setup WNS, slow (ps)
     - -86.3
     - see run 3
   * - failing endpoints
     - 1
     - see run 3

The same commit fixed a word-packing construct in the ingest that Yosys writes back as a negative-offset part-select. Verilator reads that select as zero, so every bench run failed on the RTL as the sign-off mutation check reads it, while the RTL itself passed. The bench now passes on that reading too.
