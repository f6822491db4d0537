Run route_3: hold margin and the first sign-off reading
=======================================================

With a hold margin of 10 ps (route_2) the layout passed sign-off's functional setup and
hold at every corner, but the fast corner kept only +1.2 ps, because hold lost about
10 ps from the global routes to the extracted layout. We raised HOLD_SLACK_MARGIN to
20 ps for the repair and for flow/hold_fix.tcl alike. Aiming 20 ps only at the global
routes, with 10 ps after the tree, took more buffers (5,408 against 5,174) for less
hold (+10.9 ps against +13.3 ps at the fast corner), so the margin is the same in both
stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 10 ps
     - Margin 20 ps
   * - Buffers from flow/hold_fix.tcl (tree, global route)
     - 1,365 and 380
     - 4,493 and 681
   * - Standard cells, area (um2)
     - 63,634, 8,965
     - 67,038, 9,223
   * - Flow, setup WNS at slow (ps)
     - +43.9
     - +54.2
   * - Flow, hold WNS at slow and fast (ps)
     - +7.2, +0.1
     - +35.1, +13.3
   * - Sign-off func, setup WNS at SS (ps)
     - not read
     - +64.5
   * - Sign-off func, hold WNS at SS, TT, FF (ps)
     - FF +1.2
     - +34.5, +23.9, +13.0
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - Detailed-route wire (um), vias
     - 496,442, 734,426
     - 500,054, 749,436

Sign-off ran ``--only placement,macros,grid,routing,antenna,corners,parasitics,slack,
clocks,electrical`` on the second layout (46 minutes on 4 cores, most of it in the clock
check). Placement, macros, grid, routing (no router violation, open or short),
parasitics, corners, clocks and electrical passed, and antenna is N/A on this kit.
Its clock figures: latency 317 ps, skew 21.7 ps, port skew 11.0 ps, clock-pin slew
30.9 ps, and the mean arrival of s_axi_aclk at SS (317.1 ps) within 1.4 ps of clk's
(315.8 ps). Slack failed only in the shift mode, on the two reset pins:

.. code-block:: text

   fail hold/shift/SS: -0.033687 ns (at least 0), s_axi_aresetn to u_axi_reset.first_stage$_DFF_P_/D;
        2 of 20084 endpoints miss, by 0.0359 ns in all

In the functional mode both reset pins have their hold check cut, and the flow times
only that mode's constraints, so repair never sees these two ends. In shift the tester
drives them with an input delay of 0 against the mean clock arrival, and the first
synchronizer stage of each is clocked about 50 ps after that mean. The fix belongs in
the flow's constraints: keep the hold check on the reset pins there, and the repair and
flow/hold_fix.tcl will pad them like the other port registers.

Port registers on the final layout (flow/clock_report.tcl), against the mean arrival
over all registers from which the port budgets count:

.. code-block:: text

   clock        corner registers    min_ps   mean_ps    max_ps   skew_ps budget_ps off_budget_ps
   clk          fast        1456     161.2     168.9     175.8      14.7     166.7           9.1
   clk          slow        1456     308.1     316.8     328.1      20.0     315.4          12.7
   s_axi_aclk   fast         103     165.3     166.2     167.5       2.2     166.2           1.3
   s_axi_aclk   slow         103     314.7     315.8     317.2       2.4     315.8           1.4

Run times on 8 threads: tree and its repair 50 s, global routing with its repair 57 s,
detailed routing 13 s, fill 2 s, final report 9 s, GDS merge about 35 s.
