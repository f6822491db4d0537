Run signoff_10: whole sign-off of release 1.6 (ECO 4)
=====================================================

A clean clone of commit 71dc93e with an empty build folder rebuilt releases 1.0 to
1.5 as the inputs of ECO 4 (``make place final bumps``, ``eco1-synth``, ``eco1``,
``eco2``, ``eco3-synth``, ``eco3``), then ran ``make eco4-synth eco4 eco4-views
eco4-equivalence``, the whole sign-off of ``isq_eco4`` with ``--record`` and
``-j 12``, and the ECO 4 targets of ``make signoff``: the router's own check, the
supply shapes against ECO 2, our own checks, the tree arrivals, the IR margin, every
review run on the final netlist and the two late-assertion targets. The build took 18
minutes and the sign-off 42; all of it took 62 minutes. The other six configurations
were not signed off in this run, and ``make signoff`` as a whole (seven
configurations, about five hours) was not run; their figures in runs/signoff.csv are
signoff_9's.

ECO 3's final DEF in the clone has the same hash as in the working tree, and ECO 4's
final DEF and netlist equal the development run's (eco4_1) byte for byte.

.. code-block:: text

   SIGNOFF PASS isq_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  equiv        6 of 6 items passed, 468 s
   PASS  crossings    3 of 3 items passed, 505 s
   PASS  bench        13 of 13 items passed, 506 s
   PASS  frozen       4 of 4 items passed, 665 s
   PASS  slack        36 of 36 items passed, 922 s
   PASS  mutants      2 of 2 items passed, 1411 s
   PASS  ir           2 of 2 items passed, 1608 s
   PASS  constrained  19 of 19 items passed, 2527 s
   PASS  sdc          20 of 20 items passed, 2528 s
   PASS  goals        7 of 7 items passed, 0 s

   0 violations in build/flow/eco4/router_drc/violations.rpt
   0 differences on M1 M2 M3 M4 M5 M6 M7 M8 M9 and the vias between them
   s_axi_aclk   slow     +6.6 ps from clk (bound 25 ps)
   s_axi_aclk   fast     -6.5 ps from clk (bound 25 ps)
   PASS  VDD            14.70 mV at the signed-off power, 18.38 mV at 1.25 times (at most 19)
   PASS  VSS            14.30 mV at the signed-off power, 17.88 mV at 1.25 times (at most 19)
   PASS: the late assertion test fails on release 1.5

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.5 (``isq_eco3``, signoff_9)
     - Release 1.6 (``isq_eco4``, signoff_10)
   * - Setup, ``func`` at SS / TT / FF (ps)
     - +94.9 / +261.8 / +330.9
     - +116.6 / +193.3 / +235.1
   * - Hold, ``func`` and ``shift`` at SS / TT / FF (ps)
     - +16.5 / +10.7 / +1.3
     - +16.9 / +10.2 / +1.4
   * - Setup, ``shift`` at SS (ps)
     - +5,977.2 (+3,390.0 in eco3_slack, runs/eco4_1.rst)
     - +3,465.1
   * - ``s_axi_aresetn`` to ``s_axi_rvalid`` / ``s_axi_bvalid``, SS (ps)
     - no path
     - +119.5 / +135.6 of a 333 ps budget
   * - Mean clock arrival at SS / FF (ps)
     - ``clk`` 287.9 / 157.3, ``s_axi_aclk`` 294.2 / 150.7
     - ``clk`` 287.7 / 157.2, ``s_axi_aclk`` 294.3 / 150.7
   * - Port skew at SS (ps)
     - 7.2
     - 7.2
   * - Drop at the virus, VDD / VSS (mV)
     - 14.7 / 14.3
     - 14.7 / 14.3
   * - Power on the virus (mW, TT)
     - 79.6
     - 79.6
   * - Cells in the final layout (taps, fill and decap aside), SLVT share
     - 61,990, 2.7%
     - 62,137, 2.8%
   * - Against the start layout: cells added, removed, moved, resized; nets rerouted
     - 1,012, 892, 0, 0; 2,727 (against ECO 2)
     - 179, 32, 0, 0; 399 (against ECO 3)
   * - Coverage, lines and branches; mutants, all and control
     - 100%, 100%; 29 of 30, 20 of 20
     - 100%, 100%; 29 of 30, 20 of 20 with every bench (the design's own bench
       alone: 29 of 30, 19 of 20)
   * - Review runs on the final netlist
     - 17 of 17
     - 21 of 21

The worst ``func`` setup path at SS runs in rename, from ``u_front.u_input.group_valid[2]``
to ``u_front.u_free_list.free_count[6]`` (+116.6 ps), through no cell of ECO 4. Release
1.5's worst path (``u_front.u_ring.live[0]`` into the AXI4-Lite read data, +94.9 ps)
is no longer among the worst; the cause was not traced. The new bound path from
``s_axi_aresetn`` to ``s_axi_rvalid`` keeps 119.5 ps of the 333 ps that the reset
pins' maximum delay leaves after the output budget. The worst hold is release 1.5's,
from ``queue_limit[4]`` into a payload SRAM's write enable at FF. Both the mutant survivor (an extra payload read during BIST writes,
which no port shows) and the coverage figures are release 1.5's. At the release bars,
which count the design's own bench alone, one control mutant more survives than in
release 1.5's release run (release_6), caught by the review bench.

Not covered by this run: the other six configurations, ``make signoff``'s checks of
releases 1.2 to 1.4 (whose review runs T1 and U1 still miss), and a release run,
which release_7 gives.
