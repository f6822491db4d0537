Run eco3_1: the AXI4-Lite domain on its own clock pin, on the ECO 2 database
=============================================================================

Releases 1.1 to 1.4 clock the AXI4-Lite registers with ``clk`` through a gate that
the ``s_axi_aclk`` pin's level enables. Two review runs miss on that scheme:
test=axi_same_step (T1), where the pin and ``clk`` change in one time step and race
at the gate's latch, and test=axi_stopped_busy (U1), where a low stop with a response
waiting loses the response, because the gate cannot tell a stopped pin from one about
to rise. ECO 3 clocks the slave, its register file and the ``s_axi_aresetn``
synchronizer from the pin itself (*Chilaw-ISQ plan*, AXI4-Lite clock in release 1.5).

``make eco3`` applies the change to ECO 2's filled database (``6_1_fill.odb`` of the
variant eco2). The patch (eco/eco3.patch, after eco/eco1.patch) holds the RTL, the
constraints and every bench change. The stage runs in five steps, each writing its own
database:

#. ``flow/eco3_base.tcl``: ECO 2's layout without its fill cells.
#. ``scripts/eco_cones.py`` and the release's ``flow/eco_function.tcl``: the cones of
   the endpoints that the patch changes are copied from the patched netlist, with every
   other cell locked. The base netlist first loses the AXI4-Lite clock gate
   (``scripts/eco_clock_bypass.py``), so that both netlists clock the AXI4-Lite
   registers from the pin and the cone comparison accepts them.
#. ``flow/eco3_clock.tcl``: the gate and its enable logic go, and a chain of the
   tree's own buffer cell runs from the pin to the gate's old place and drives the
   branch. Its length is chosen at placement so that the mean arrival at the AXI4-Lite
   registers matches ``clk``'s at the core registers at SS.
#. ``flow/eco3_hold.tcl``: hold of the crossings. A register of ``s_axi_aclk`` whose
   output reaches ``clk`` registers short of hold takes delay cells on its own net,
   right after it, before the net fans out. Any other short input gets a delay cell in
   front of it where its setup pays, as in the release's hold ECO.
#. The frozen flow's own steps fill, finish and stream the variant eco3.

Three attempts at the cone copy
-------------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Changed endpoints, cells copied
     - Setup after the copy (ps, flow, release 1.2's SDC)
     - What decided
   * - 1: no scope
     - 177, 562
     - +111.4
     - sign-off structure failed on an undriven pin: three cones of the slave that
       read the removed confirmation matched the patched netlist's by their random
       signature, kept reading it, and the inverter behind the removed
       ``aclk_sampled`` lost its driver. Sign-off crossings failed on the AXI4-Lite
       reset (below).
   * - 2: scope ``u_control.*``
     - 479, 1,151
     - -231.3
     - the counters' and BIST's 281 endpoints, whose function did not change, were
       copied too and placed around their pins' centres; the counter increments
       missed by up to 494 ps before repair
   * - 3: scope of the slave, the register file and the AXI4-Lite outputs (final)
     - 200, 595
     - +115.0 (changed paths +140.6)
     - passes

Synthesis of the patched RTL builds the test-mode choice of the AXI4-Lite reset
(``test_mode ? !s_axi_aresetn : second_stage``) as an OA222 with the redundant
consensus term ``(s_axi_aresetn | second_stage)``. With ``test_mode`` held at 0 the
output is ``second_stage``, but the pin still reaches the slave's registers through
that term, and the sign-off crossing check took them for the first stage of the
reset's synchronizer ("stage 1 of 2 (u_control.u_axi_slave.read_address_full) must
feed one flip-flop of its own clock and nothing else"). The ECO takes the choice in
the release's AO32 form (``scripts/eco_consensus.py``, which stops unless it finds
exactly that one cell), so the cone comparison reuses the release's reset net. The
equivalence check proves the final netlist equal to the patched RTL.

Clock root
----------

.. list-table::
   :header-rows: 1

   * - 
     - SS (ps)
     - FF (ps)
   * - ``clk`` at the core registers (9,557), before
     - 292.4
     - 159.6
   * - AXI4-Lite registers (189) through the gate, before
     - 298.3
     - 162.2
   * - Gate output, before
     - 210.5
     - 115.6
   * - Root target at the branch net
     - 204.5
     - 113.0
   * - Root of 8 cells (placement estimate), AXI4-Lite minus core
     - -22.2
     - -21.0
   * - Root of 9 cells (placement estimate)
     - -1.3
     - -10.4
   * - Root of 10 cells (placement estimate)
     - +26.4
     - +3.3
   * - 9 cells, routed and extracted: AXI4-Lite 296.3 / 151.5, core 288.1 / 157.3
     - +8.3
     - -5.7

The root is nine ``BUFx3_ASAP7_75t_R``, the cell that drove the gate, from the pin's
input buffer to the gate's old place north of the wakeup array. A chain scales a
little more than the tree between SS and FF (9.8 against 10.8 ps a stage), so
matching at SS leaves the AXI4-Lite registers 6 to 10 ps early at FF. That costs the
crossings from ``s_axi_aclk`` to ``clk`` the same at FF hold, where they were repaired,
and gives the other direction as much.

Crossing hold
-------------

With release 1.2's hold repair the routed layout read -40.5 ps of hold at FF on the
crossings, 8 + 50 ps of uncertainty and the derates of two trees with no common path.
Two rounds of ``flow/eco3_hold.tcl`` (margin 3 ps) put 11 delay cells on crossing nets
at their launching registers and one in front of an AXI4-Lite register, and the flow's
extraction then read +4.8 ps of hold and +76.2 ps of setup:

.. code-block:: text

   round 1: u_control.u_registers.start_request$_DFF_P_, 43.5 ps short, takes HB4xp67_ASAP7_75t_R
   round 1: u_control.u_registers.clear_request$_DFF_P_, 35.4 ps short, takes HB4xp67_ASAP7_75t_R
   round 1: u_control.u_registers.queue_limit[9]$_DFFE_PP_, 11.3 ps short, takes HB2xp67_ASAP7_75t_R
   round 1: 7 crossing nets delayed at their launching register, 1 of 1 other inputs padded
   round 2: u_control.u_registers.start_request$_DFF_P_, 0.4 ps short, takes HB1xp67_ASAP7_75t_R
   round 2: 4 crossing nets delayed at their launching register, 0 of 0 other inputs padded

Eight ``queue_limit`` bits took one small delay cell each. ``hold`` needed none: its
paths to the ``uop_ready`` flops are long enough. The crossings from ``clk`` into the
read data needed none either, through the read multiplexer.
The worst setup path is now a crossing from ``clk``: ``u_front.u_ring.live[0]`` to
``u_control.u_axi_slave.read_data[1]`` through the idle flag and the read
multiplexer, which has one ``clk`` period less the 85 ps of uncertainty.

Results
-------

The whole sign-off of this layout in the working tree (``signoff run
signoff/isq_eco3.toml``, 60 minutes beside the review and own checks) failed on two
checks. The record check had no row for ``isq_eco3`` yet, as expected before the first
recorded run. The slack check failed hold in ``shift``:

.. code-block:: text

   fail hold/shift/FF: -0.026281 ns (at least 0), s_axi_bready to
     u_control.u_axi_slave.write_response_valid$_DFFE_PP_/D; 64 of 20205 endpoints miss

The shift constraints timed every input against ``clk``'s mean arrival, so the
AXI4-Lite inputs, taken by registers on ``s_axi_aclk``, crossed clocks and met the
58 ps of inter-clock hold uncertainty. The tester drives those ports with
``s_axi_aclk``, as the functional constraints already say, so the patch's shift
constraints now time the AXI4-Lite ports against ``s_axi_aclk`` and every other port
against ``clk``, with the same budgets. The layout is unchanged by this: the layout
stages read the functional constraints. A run of the timing groups alone on the same
layout with the mended constraints (``--only corners,parasitics,slack``, out folder
eco3_shift) passed: hold +1.3 ps at FF and +16.5 ps at SS in both modes, setup
+94.9 ps at SS in ``func`` and +5,977 ps in ``shift``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff_6)
     - ECO 3, this run
   * - Setup at SS, ``func``
     - +114.1 ps
     - +94.9 ps, ``u_front.u_ring.live[0]`` to ``read_data[1]`` (a crossing)
   * - Hold at SS / FF, ``func``
     - +16.6 / +4.2 ps
     - +16.5 / +1.3 ps, ``queue_limit[4]`` to a payload SRAM's write enable at FF
   * - Setup at SS, ``shift``
     - +3,424 ps
     - +3,390 ps
   * - Hold at FF, ``shift``
     - +1.5 ps
     - -26.3 ps on the AXI4-Lite inputs (constraints mended, above)
   * - Mean arrival at SS: ``s_axi_aclk`` at its registers, ``clk`` at its own
     - one tree
     - 294.2 / 287.9 ps
   * - Mean arrival at FF
     - one tree
     - 150.7 / 157.3 ps
   * - Port skew at SS, ``s_axi_aclk`` / ``clk``
     - 
     - 5.2 / 7.2 ps (limits 111 / 56 ps)
   * - Drop at the virus, VDD / VSS
     - 14.7 / 14.3 mV
     - 14.7 / 14.3 mV
   * - Power on the virus
     - 79.6 mW
     - 79.6 mW
   * - Cells added, removed, moved, resized
     - 
     - 1,012, 892, 0, 0; 2,727 nets routed again
   * - Router's check over the whole die
     - 0
     - 0 (``make eco3-router-drc``)
   * - Supply wires and vias, M1 to M9
     - 
     - equal to ECO 2's (``make eco3-supply-check``)

Our own checks on the final netlist passed: equivalence with the patched RTL with both
clocks (``make eco3-equivalence``), scan shift through all 16 chains at 100 MHz with
both pins driven (chain 15, the AXI4-Lite chain, now 189 flops), BIST on all 12
macros, the four-state reset check, the virus figures and the cell counts (61,990
cells, SLVT 2.7%), and all 17 review runs on the final netlist, test=axi_same_step and
test=axi_stopped_busy included, with both also on the RTL (``make eco3-review``). The
two trees' mean arrivals with the sign-off parasitics (``make eco3-tree-arrivals``)
are 294.2 against 287.9 ps at SS and 150.7 against 157.3 ps at FF, +6.4 and -6.6 ps,
within the bound of 25 ps; with ``ECO3_TREE_BOUND=5`` the check fails on both corners,
as it should. The
hand-off views were built and checked, the Liberty with both clock pins (``make
eco3-views``). The first build of the views stopped on the inter-clock uncertainty,
whose value the view script took for a clock name; the script now wraps only names.

Not run or not checked
----------------------

- The gate-level review runs use zero-delay cell models, so they show the function of
  the final netlist, not its timing; the sign-off timing covers the crossings.
- The shift mode is timed by the sign-off command; its crossings between the two
  chains' clocks are not searched by the crossing check (its note: "mode shift only
  shifts scan chains").
