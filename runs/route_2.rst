Run route_2: hold at the input-port registers
=============================================

The first full run to GDS (netlist of 50,179 cells and 9,684 registers from synthesis)
routed clean but missed hold by about 20 ps at both corners. Every failing end was a
register fed straight from an input port buffer: the uop skid registers, the
crossing-bus flops, the AXI4-Lite slave and, after routing, the heads of the scan
chains. Port data leaves at the mean clock arrival of the registers, and these
registers sit behind clock gates whose branches the tree builder clocks up to 20 ps
after that mean. With 8 ps of hold uncertainty and up to 9 ps of library hold time,
the port buffer alone is not enough delay.

.. code-block:: text

   fast min  u_front.u_input.skid_data[58]$_DFF_P_/D   198.86  178.23  -20.64 (VIOLATED)
   slow min  u_xbus.data[11]$_DFF_P_/D                  357.13  337.58  -19.54 (VIOLATED)

Timing repair found these ends and added almost nothing, reporting that the rows had
no room for more hold cells, at a local density near 50%. Freeing setup slack,
raising the utilization limit and keeping or dropping port buffers changed nothing,
while a buffer inserted by hand in front of one such pin gained 10 ps at the fast
corner. flow/hold_fix.tcl now does that for every register pin that still misses the
hold margin after repair and has at least 60 ps of setup slack, round by round, after
the tree and again on the global routes. Buffers in front of the crossing-bus flops
are taken out of the bus fence, which the flops fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold buffers from repair (tree, global route)
     - 1,954 and 10
     - 1,954 and 10
   * - Buffers from flow/hold_fix.tcl (tree, global route)
     - none
     - 1,365 and 380
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Setup WNS at slow, extracted (ps)
     - +27.8
     - +43.9
   * - Hold WNS at slow and fast, extracted (ps)
     - -19.5, -20.6
     - +7.2, +0.1
   * - Standard-cell area (um2), utilization
     - 8,660 (after the tree)
     - 8,965, 56%

The other figures of the final run: global routing of 635,859 um without overflow
after five rounds (4,928 tracks over at the first pass), detailed routing of 496,442 um
and 734,426 vias in 14 s on 8 threads with no violation, no antenna violation (ASAP7
has no antenna rules), and 784 clock buffers with a latency of 322 to 336 ps. The
whole flow from the netlist to GDS takes about 4.5 minutes. Port registers on the
extracted layout (flow/clock_report.tcl):

.. code-block:: text

   clock        corner registers    min_ps   mean_ps    max_ps   skew_ps off_mean_ps
   clk          fast        1456     160.4     167.2     173.5      13.0       6.8
   clk          slow        1456     307.2     313.5     322.6      15.4       9.1
   s_axi_aclk   fast         103     165.0     165.9     167.3       2.2       1.4
   s_axi_aclk   slow         103     314.2     315.2     316.7       2.5       1.5

The fast-corner hold of +0.1 ps is the flow's own reading of its SPEF, and the loss from
global routing to extraction was about 10 ps, the whole margin. Sign-off's timing
(``--only slack,electrical``) read the same layout as +1.2 ps of hold at FF and passed
every setup and hold check of the functional mode, and electrical. It failed hold in
the shift mode on the two reset pins, which the flow does not time (see route_3). The
margin was raised after this run (route_3).
