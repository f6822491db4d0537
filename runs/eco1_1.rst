Run eco1_1: functional ECO on the release 1.0 database
======================================================

ECO 1 changes the ``uop_ready`` rule and the AXI4-Lite slave (*Chilaw-ISQ plan*,
Snapshot room and Clocking). ``make eco1`` applies it to the routed release 1.0
database, ``5_2_route.odb`` of the base flow, which ``make`` rebuilds from the frozen
sources identical to the release run's (final DEF and netlist compared byte for
byte). The patched copy of the sources (eco/eco1.patch) is synthesized with the
frozen script, scripts/eco_cones.py finds the endpoints whose cones changed and
writes the edit, and flow/eco_function.tcl applies it with every other cell locked.
The frozen flow's own steps fill, finish and stream the variant.

Three versions of the patch were placed, and the stage itself changed twice after
the first whole sign-off of the ECO (signoff_4). The final patch is eco/eco1.patch.

.. list-table::
   :header-rows: 1

   * - Patch and stage
     - Routed, before repair (ps)
     - After repair (ps)
     - What decided
   * - 1: snapshot count after the load, adders; confirm gates the requests
     - -273.2
     - -189.0 (margin 0)
     - ``uop_data[21]`` to ``uop_ready[2]`` through three full adders and two
       wide gates (585 ps of logic after the pin's 500 ps); ``aclk_sampled`` to
       ``read_data[22]`` through the whole register access in one ``clk`` cycle,
       -19.6
   * - 2: budget from registers, threshold function on the pin's branch bits,
       take chooses last; confirm only enables registers
     - -107.2
     - +3.1 (margin 0)
     - ``uop_data[309]`` to ``uop_ready[2]``, 8 levels
   * - 2, setup repair to 110 ps (layout of signoff_4)
     - -107.2
     - +120.3 on the changed paths, +110.5 worst
     - sign-off failed clocks (87 clock pins of the new flops over 60 ps of slew
       at TT) and electrical (229 pins over 0.32 ns at SS, at inverters of the
       copied cones that drive 28 to 45 loads)
   * - 2, own clock leaves, electrical repair, isolated loads (final)
     - -107.0
     - +106.3 on the changed paths, +104.9 worst (flow); +113.7 in sign-off
     - sign-off's electrical, slack and clock checks pass

In the first patch the count of pending snapshots came after rename's take and the
group's load, so the whole stall logic, a 4-bit count and an add stood in front of
the ``uop_ready`` flop, and synthesis built the count of the offered group's branch
bits from full adders. The second patch works out the room for the three cases of
the input register from registers, leaves only a threshold of the four branch bits
(none, at most one, at most two) on the pin's path, and lets take choose last. In
the slave, ``confirm`` comes from a flop on ``clk`` and so has a single ``clk``
cycle to every AXI4-Lite register. In the first patch it decided which request
started, ahead of the register decode and the read-data multiplexer. In the second
it only enables the registers, and the access logic runs from AXI4-Lite registers
with the whole 2.222 ns.

signoff_4 showed what the stage still lacked. The 66 new flops had been hung on the
existing AXI4-Lite leaves, which then drove up to twice their load. They now get six
leaf buffers of their own, copies of their neighbours' leaf on the same parent net,
12 flops at most each. Synthesis leaves the buffering of wide nets to layout, so the
copied cones need the flow's electrical repair: ``repair_design`` now runs on the nets
that new cells drive, with a fifth of the limits in hand. Run on every net that the
change touches, it buffered a net of the wakeup loop that a new cone reads, and the
loop lost 25 ps (+82.7 ps worst). So the new loads on a net of the layout get a
buffer beside its driver where that driver had less than 120 ps of setup slack in the
release, or is of the smallest size and now drives four loads (234 nets). A slew
miss on one such net remained while the buffer stood at its loads, and went once it
stood at the driver.

Repair then works on the new cells alone (every other cell is ``dont_touch``) and
aims at 110 ps, the release's worst path in the flow's final report being 107.3 ps.

Result
------

From the stage's summary and sign-off's frozen check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Cells added
     - 
     - 1,150: 777 logic cells and 66 flops of the patch's cones, 6 clock leaf
       buffers, 234 isolating buffers, 5 from repair, 62 hold delay cells
   * - Cells removed, resized, moved
     - 
     - 507, 0, 0
   * - Endpoints changed
     - 
     - 204 (138 pins reconnected, 665 existing nets reused)
   * - Worst setup, flow's extraction, SS
     - +107.5 ps
     - +104.9 ps (changed paths +106.3 ps)
   * - Worst hold, flow's extraction
     - +3.4 ps
     - +3.6 ps (changed paths +4.7 ps)
   * - Sign-off setup at SS, hold at FF (partial run on the same layout)
     - +117.3 ps, +3.2 ps
     - +113.7 ps, +1.1 ps (shift; +4.4 ps in func)
   * - Router violations beyond the base layout's
     - 
     - 0
   * - Cells in the final layout (taps, fill, decap aside)
     - 61,239
     - 61,870
   * - SLVT share, utilization
     - 2.6%, 56.8%
     - 2.6%, 57.3%

The whole sign-off run signoff_5 (runs/signoff_5.rst) gave these figures for the ECO
layout, against signoff_5's run of release 1.0, which matched signoff_3:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.0
     - ECO 1
   * - Setup, func at SS; shift at SS
     - +117.3 ps; +3,450 ps
     - +113.7 ps; +3,422 ps
   * - Hold, func at SS and FF; shift at SS and FF
     - +13.5, +3.2; +15.7, +3.2 ps
     - +16.3, +4.4; +16.3, +1.1 ps
   * - Clock latency, skew, port skew, slew
     - 289.5, 18.5, 8.0 ps, 25.5 ps
     - 297.8, 21.6, 13.2 ps, 25.8 ps
   * - Power on the virus at TT
     - 79.6 mW
     - 79.7 mW (clock 4.3, sequential 9.7, combinational 13.8, macros 51.9)
   * - Static drop, VDD and VSS; at 1.25 times
     - 13.2, 12.3 mV; 16.5, 15.4 mV
     - 13.2, 12.3 mV; 16.5, 15.4 mV
   * - Cells added, removed, moved, resized; nets rerouted
     - 
     - 1,150, 507, 0, 0; 2,519 (goal: at most 1,264 added)

The drop's worst points stay at the top checkpoint SRAM (VDD) and a payload SRAM
(VSS), where the ECO placed nothing, so the drop maps of signoff_3 (runs/ir_VDD.png,
runs/ir_VSS.png) still hold and were not drawn again. Power and drop rest on
typical-only SRAM views and are estimates.

.. image:: eco1.png

The new cells (first highlight colour) sit mostly in the AXI4-Lite slave at the north
edge, with its 66 new flops (second colour), and the rest in the register file's
write enables, the input stage at the west edge and the isolating buffers beside
their drivers. The 62 hold delay cells stand at register inputs (data and scan) of
the changed paths.

What failed
-----------

- A first ``make equivalence`` of the ECO netlist was given the patched copy's
  synthesis folder alone. The flow's netlist follows the synthesis folder, so make
  rebuilt the base layout from the patched netlist, and the ECO then found nothing
  to change. The base was rebuilt from the frozen sources, and ``make
  eco1-equivalence`` now passes the release's netlists explicitly.
- signoff_4, the whole sign-off of the third row's layout, failed clocks and
  electrical (above). Its other 27 checks passed, and so did our own checks.
- The goal on cells_added was first set at a quarter above the patch's 843 cells
  (1,054), before the stage had clock leaves, electrical repair and isolating
  buffers. It is now 1.5 times the patch's cells (1,264), the allowance that the
  size check gives a synthesized netlist over its planned size.
- The ECO leaves the 111 supply-strap spacing violations on M8 and M9 that the
  release's own detailed route reports; sign-off's DRC passes both layouts, since it
  counts those markers among a stock block's. They are a fault of the release grid,
  which ECO 2 mends (runs/eco2_1.rst).
- Antenna repair was not run in the stage (the kit has no antenna rules).
