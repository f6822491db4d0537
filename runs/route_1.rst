Run route_1: macro clock pins at clock tree synthesis
=====================================================

The question was whether the twelve SRAM macros should stay on the branches that the
tree builder gives them, or come off the clock net before the tree is built and hang on
the nearest leaf of the register tree afterwards. Both variants started from the same
placement (netlist of 60,124 cells from synthesis) and ran the same tree settings
(``-sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 25``, clock wires
estimated on M5) and the same repair after the tree (both corners, 10 ps hold margin).

The macros on their own branches were clocked inside the spread of the flops: at the
slow corner every clock pin, macros included, arrived between 286.6 and 351.6 ps. Hung
on register leaves, the payload macros loaded those leaves with four clock pins each,
and one of them arrived at 483.5 ps, 130 ps after the latest flop. Hold repair then
ran out of room next to the macros and left the fast corner short.

.. list-table::
   :header-rows: 1

   * - Figure (after the tree and its repair)
     - Macros on register leaves
     - Macros on their own branches
   * - Clock buffers
     - 1,135
     - 1,152
   * - Clock latency at slow, all pins (ps)
     - 294.7 to 483.5
     - 286.6 to 351.6
   * - Setup WNS (ps)
     - +30.0
     - +36.1
   * - Hold WNS, TNS (ps)
     - -1.9, -91.4
     - +10.0, 0
   * - Hold buffers
     - 2,894, repair short of room
     - 3,856
   * - Cell area (um2)
     - 11,342
     - 11,372

We keep the macros on their own branches. The second variant went on to global
routing, which ended without overflow (3,971 tracks over at the first pass, none after
four extra rounds), 716,617 um of wire, setup WNS +28.9 ps and hold WNS +1.3 ps at the
global-route estimate. Hold repair there again stopped short of room in the dense queue
rows, so a few scan-input ends keep under 10 ps of margin.

Port registers at the slow corner (flow/clock_report.tcl, placement estimate):

.. code-block:: text

   clock        corner registers    min_ps   mean_ps    max_ps   skew_ps off_mean_ps
   clk          slow        1458     311.9     317.9     323.9      12.0       6.0
   s_axi_aclk   slow         104     317.3     318.6     320.6       3.3       2.1

The AXI4-Lite registers behind their clock gate are balanced to the core registers
within 1 ps of mean insertion delay. Not checked in this run: detailed routing,
extracted timing and sign-off.
