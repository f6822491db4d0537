Run signoff_3: whole sign-off of the third grid
================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit 8966348 (the
hold ECO, the third grid and repair to a setup margin of 80 ps), with an empty build
folder. It rebuilt the block from synthesis to GDS and the hand-off views, checked the
views, proved the final netlist equivalent to the synthesized one, ran every check of
the sign-off command and then our own scripts on the final netlist and layout. It took
29 minutes on 8 to 10 cores. The verdict:

.. code-block:: text

   SIGNOFF PASS isq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, design, size, structure, bench, coverage, placement, grid,
crossings, equiv, macros, lvs, electrical, parasitics, slack, corners, rtl, routing,
power, gatesim, drc, mutants, ir, exceptions, clocks, constrained, sdc and goals. Record
was not compared, since this run wrote runs/signoff.csv. Antenna has no rules in the
kit, and the run names no frozen or rebuilt views, hardened levels or faults.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +117.3 / +285.9 / +352.3
     - +13.5 / +7.6 / +3.2
   * - shift
     - +3,450 / +3,616 / +3,709
     - +15.7 / +8.3 / +3.2

Clock latency at SS 289.5 ps, skew 18.5 ps, port skew 8.0 ps and clock-pin slew 25.5 ps.
The mean arrival of the AXI4-Lite registers at SS is 284.3 ps, 5.2 ps before that of
the core registers. The wakeup loop's worst path (``make loop-report``) has +140.5 ps at
the slow corner in the flow's extraction.

Power and drop
--------------

The workload is the power virus (runs/netlist_sims.rst). Power at TT on it, with
typical-only SRAM views, so these are estimates:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - Total
     - 79.6
   * - Clock
     - 4.3
   * - Sequential
     - 9.7
   * - Combinational
     - 13.7
   * - Macros
     - 51.9
   * - Leakage (in the above)
     - 1.6

Each payload SRAM draws 4.99 mW from its Liberty view, against the 2.0 mW that the
specification takes for IR. Each checkpoint SRAM draws 2.55 mW, and sign-off adds the
limits' 0.45 mW, so 3.0 mW against 1.5 mW. The limits assume 3.0 and 1.05 mW from
Liberty, which this report does not bear out. No macro is below the specification's
figure, and the drop is computed with the higher load.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 980 s
   ir_drop_mv 13.175, ir_drop_pct 1.88 (at most 2.17)
   VDD  13.17 mV  u_front.u_checkpoints.g_sram[0].u_sram.u_macro (22.70, 73.87)
        12.39 mV  u_sched.g_queue[3].u_queue.u_issue.u_payload_low.u_macro (144.20, 14.88)
   VSS  12.30 mV  u_sched.g_queue[0].u_queue.u_issue.u_payload_low.u_macro (144.20, 95.90)
        11.28 mV  cells at the east edge (164.7, 93.4)
   IR MARGIN  VDD 16.50 mV, VSS 15.38 mV at 1.25 times the power (at most 19)

The maps are ``runs/ir_VDD.png`` and ``runs/ir_VSS.png`` (scripts/ir_map.py, each pixel
the worst pin in a 1 um square, blue at 0 and red at 15.2 mV). The voltage files give
the drop at the supply pins only, all on M1, so they split nothing by layer.

Size
----

``make stage-counts`` on this layout, taps, fill and decap left out:

.. code-block:: text

   stage           instances   added    tree    hold  padded     eco   other removed
   3_place             56319       0       0       0       0       0       0       0
   4_cts               60445    4781     978    3300       0       0     503     655
   5_1_grt             61239     900       0     790       0       0     110     106
   5_2_route_drt       61239       0       0       0       0       0       0       0
   5_2_route           61239       0       0       0       0       0       0       0

The placed count, 56,319, is the estimate of about 56,000 at ``ENTRIES`` = 8. The tree
adds 978 buffers, hold repair 4,090 and setup repair 613 less 761 it removed. The
ECO found nothing under its 2 ps margin on this layout. Hold repair took more here
than on the layout of hold_eco_1 (1,736), because repair to the setup margin of 80 ps
sped up short paths too. That is still 3,277 fewer hold cells than the 20 ps padding
took (runs/hold_eco_1.rst).

Our own checks
--------------

On the final netlist (sha256 1d0396dce6b5) and layout. All passed:

.. code-block:: text

   SCAN SHIFT PASS       16 chains, lead-in 001100, longest 638 stages, 0 wrong bits
   RESET X CHECK PASS    netlist, 2992 of 3000 cycles judged, 1570 uops issued
   BIST SIMULATION PASS  all 12 macros, 160 writes and 160 reads each, BIST_STATUS clear
   CELL COUNTS PASS      61,239 instances, SLVT 2.6%, utilization 56.8%
   VIRUS FIGURES PASS    7.000 valid entries a queue, 4.000 issues, 2.000 load wakeups,
                         1.000 checkpoint writes, tag bits 0.500, crossing bus 0.997
   IR MARGIN PASS        16.50 and 15.38 mV at 1.25 times the power
   VIEW CHECK PASS       11 views

``make review-misses`` failed, as it does while the design misses three runs of the
review testbench (doc/design_review.rst, T1, T2 and T9):

.. code-block:: text

   FAIL  test=branch_latency MISS: group B behind a group with 3 branches: 8 cycles from taken to issue
   FAIL  test=axi_same_step MISS: AXI4-Lite outputs changed at a clk edge where s_axi_aclk did not rise
   FAIL  test=axi_stopped MISS: AXI4-Lite outputs changed in 1 of 8 cycles with s_axi_aclk held 0

Coverage is 100% of lines and branches, and 29 of 30 mutants are caught (96.7%), with
all 20 in control logic. The survivor is the extra payload read during BIST writes,
which no port shows. tests/test_bist_march.py catches it at the macro pins.

Not run here: the release bars, which the release run applies (runs/README.rst).
