Cell count against ENTRIES
==========================

The block is to hold about 50,000 instances as placed, and the architects accept
four wakeup queues of 8 to 16 entries each. We synthesized the RTL at ``ENTRIES`` =
8, 12 and 16, placed each netlist with the flow of ``flow/``, and counted the
placed instances, to choose the size.

Runs
----

- Synthesis of 2026-12-20, 06:38 to 06:42, on the RTL as of that time, with the
  settings of ``make synth`` (slow corner, LVT, RVT and SLVT, registers kept under
  their RTL names, kit clock gates, high effort): ``make synth ENTRIES=N
  SYNTH_DIR=build/synth/highN``.
- Placement of each netlist through detailed placement, with the scan flops
  swapped in and the chains stitched: ``make place ENTRIES=N
  SYNTH_DIR=build/synth/highN FLOW_DIR=build/synth/flowhN``. The outline follows
  each netlist's area at 47% utilization. Both efforts gave the same netlist at 16
  entries, so it was placed once.
- Instances are the components of the placed DEF, taps and macros included.

Results
-------

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Cells after synthesis
     - Registers
     - Area (um2, macros included)
     - SLVT share
     - Placed instances
     - Against 50,000
   * - 8
     - 50,179
     - 9,684
     - 8,199.5
     - 1.6%
     - 59,202
     - +18%
   * - 12
     - 57,635
     - 10,892
     - 9,222.8
     - 1.6%
     - 67,546
     - +35%
   * - 16
     - 67,822
     - 12,164
     - 10,427.1
     - 2.6%
     - 78,584
     - +57%

Synthesis met the 1,111 ps clock by its own layout estimate at all three sizes,
with 2 to 4 ps to spare. It took 54 to 77 s on four threads.

Placement adds about 18% to the synthesized count. At ``ENTRIES`` = 8:

.. list-table::
   :header-rows: 1

   * - Added by placement
     - Instances
   * - Tap and end cap cells
     - 2,658
   * - Buffers (port buffers and repair)
     - 2,861
   * - Inverters (repair)
     - 3,108
   * - Tie cells, one for each tied pin
     - 396

Of the 398 tie cells, 368 hold the write masks of the eight payload macros high.
The SLVT share after placement is 3.1% at 8 entries and 5.2% at 12, far under the
32% limit.

Before placing, we estimated the placed count from the synthesized one: about
1,550 port buffers (one for each connected port bit), 2,000 to 2,500 taps (the
platform's tap rule, 25 um, applied to an empty 3:2 core of the same area, with
some more where macros cut the rows), and 3% repair buffers. For the default-effort
netlist at ``ENTRIES`` = 8 (52,669 cells) that gave about 58,000, and its placement
gave 61,061. Repair adds more inverters than we allowed for, so the estimate was 5%
low.

Choice
------

``ENTRIES`` = 8 comes nearest 50,000 placed instances, at 59,202. No legal size
reaches the target, and the remaining 9,000 instances do not depend on the queue
size. Each register costs a flop and, in most cases, an inverter, because the kit's
flops with a scan twin have only an inverted output and registers must keep their
stored value (8,553 inverters for 9,684 registers after synthesis).

Effort
------

High synthesis effort took about three times as long as the default and saved
cells at the two smaller sizes. At 16 entries the default build rated better, and
the netlists are the same.

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Cells, default effort
     - Cells, high effort
     - Placed, default effort
     - Placed, high effort
   * - 8
     - 52,669
     - 50,179
     - 61,061
     - 59,202
   * - 12
     - 60,124
     - 57,635
     - 69,475
     - 67,546
   * - 16
     - 67,822
     - 67,822
     - 78,584
     - 78,584

Not checked
-----------

- Placed timing and congestion of these scratch placements were not read. They
  are the flow's own reports.
- The counts move with the RTL. They were taken on one snapshot only.
- The log lines behind the synthesized figures are in
  ``tools/excerpts/cell_count.txt``.
