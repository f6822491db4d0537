Run place_1: first placement, and queue bands tried and dropped
===============================================================

The first netlist to reach placement was synthesized at ``ENTRIES`` = 12 (60,062
cells, 10,892 flops, 8,427 um2 of cells and 1,090 um2 of macros). The floorplan
script sized a 177.39 x 118.26 um die (core 174.15 x 116.10 um) at 47.1%
utilization, and the flow took it through scan swap, stitching and detailed
placement in about 3 minutes on 6 threads.

The plan draws the wakeup array as four queue bands stacked north to south, with
the select spine at their east side. We tried holding the flops of each queue to
its band with region guides, on the same netlist as the run without them. The bands
made the loop worse and choked global routing, because every tag line has to reach
all four queues and the bands stretch it across the whole height of the array. The
placer left to itself puts the four queues side by side in x, with the spine logic
between them, which keeps the tag lines short. We use no band guides.

.. list-table::
   :header-rows: 1

   * - Figure (placement, SS, ideal clocks)
     - Queue bands
     - No bands (kept)
   * - Worst setup slack (ps)
     - -99.2
     - +62.9
   * - Global-route overflow (tracks)
     - 19,363
     - 4

The placement kept (second column, rerun with the final floorplan script) gave
these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed instances
     - 69,671 (66,716 cells, 2,943 taps and end caps, 12 macros)
   * - Utilization
     - 47.1% at floorplan, 54% after placement
   * - Worst setup and hold slack at SS
     - +51.3 ps, +20.7 ps
   * - Global-route estimate
     - 32.4% of the tracks used (M4 and M6 about 42%), no overflow

The worst paths are the wakeup loop itself: a ready flop of one queue, the age
select and tag mux, a broadcast buffered to a fanout of 17, the compare in another
queue and the ready AND, arriving at 980 ps against 1,031 ps required.

Not checked in this run: clock tree, routing and sign-off timing. The instance
count led to the size study in ``runs/cell_count.rst``.
