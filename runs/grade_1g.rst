Release 1.2 against the 1.0 GHz grade
=====================================

Release 1.2 (``isq_eco2``, commit a4030a0) at 1.111 ns against the grade (``isq_1g``,
release 1.3) at 1.000 ns, both from the sign-off command's reports: release 1.2 from
signoff_6, the grade from signoff_7. Slacks are in ps, with the SDC's 35 ps setup and
8 ps hold uncertainty and 5% OCV; ``shift`` runs at 10 ns in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 900 MHz
     - Grade, 1.0 GHz
   * - Setup, ``func`` at SS
     - +114.1, ``uop_data[117]`` to ``u_front.u_input.uop_ready[2]``
     - +113.4, ``u_sched.g_queue[2].u_queue.u_buffer.g_slot[1].ckpt[0]`` to
       ``u_buffer.count[2]`` (the dispatch buffer's checkpoint compare)
   * - Setup, ``func`` at FF
     - +330.8
     - +299.8
   * - Setup, ``shift`` at SS
     - +3,423.6, ``s_axi_aresetn`` to ``s_axi_awready``
     - +3,370.1, ``s_axi_aresetn`` to ``s_axi_arready``
   * - Hold, ``func`` at SS / FF
     - +16.6 / +4.2, FF worst ``uop_data[218]`` to ``group_data[218]``
     - +10.6 / +3.2, FF worst an entry's ``ready[3]`` to its ``source_tag[31]``
   * - Hold, ``shift`` at SS / FF
     - +16.6 / +1.5, FF worst ``s_axi_wdata[27]`` to ``recorded_write_data[27]``
     - +10.6 / +1.1, FF worst ``s_axi_awaddr[8]`` to ``recorded_write_address[8]``
   * - Wakeup loop, flow's report at SS
     - +140.5 (release 1.0 layout, runs/ir_2.rst)
     - +123.3
   * - Cells, taps, fill and decap aside
     - 61,870
     - 61,729
   * - Threshold voltage, RVT / LVT / SLVT
     - 91.2% / 6.3% / 2.6%
     - 85.4% / 8.6% / 6.0%
   * - Utilization of the core, cells, taps and macros
     - 57.3%
     - 57.1%
   * - Virus power at TT
     - 79.6 mW, 51.9 mW in the SRAMs
     - 86.0 mW, 55.6 mW in the SRAMs
   * - Drop, VDD: payload / checkpoint SRAMs / other cells (mV)
     - 14.7 / 14.7 / 13.6
     - 13.5 / 8.9 / 12.4
   * - Drop, VSS: payload / checkpoint SRAMs / other cells (mV)
     - 14.3 / 11.0 / 12.9
     - 13.7 / 8.3 / 14.3
   * - Drop at 1.25 times the power, VDD / VSS (mV, at most 19)
     - 18.4 / 17.9
     - 16.9 / 17.9
   * - Outline, pins, pin order, bumps and feed points
     - 166.86 x 111.24 um
     - release 1.2's (frozen check; ``make 1g-feed-points``)

The drops by class are the worst supply pin of each class in sign-off's voltage
files; the 1.25 times figures are scripts/ir_margin.py's. The wakeup loop's figure for
release 1.2 comes from the release 1.0 layout, whose loop ECO 1 and ECO 2 left alone.

Pictures
--------

The routed grade (``make 1g-pictures``), with the payload columns 8 um west of
release 1.2's and the outer pairs pulled inward:

.. image:: routed_1g.png

The drop maps of the grade's two rails (scripts/ir_map.py on signoff_7's voltage
files), on the same 0 to 15.2 mV scale as release 1.2's (ir_eco2_VDD.png and
ir_eco2_VSS.png):

.. image:: ir_1g_VDD.png

.. image:: ir_1g_VSS.png

The worst VSS point is in the short rows between the two northern payload pairs,
east of the outer column, at 14.3 mV. VDD's worst is now the inner SRAM of queue 0's
pair, the one farthest from the VDD bumps at x = 158.5 um that feed the north pairs.
