Chilaw-ISQ integration notes
============================

``isq`` is the integer scheduler of one core, a flat hard block in ASAP7 at 900 MHz.
It takes four decoded uops a cycle on its west edge and issues up to four on its east
edge, and the core's 256-bit load-data return to the vector unit crosses it from
south to north through one stage of flops. Port formats, registers and cycle-exact
behaviour are in the interface specification (*Chilaw-ISQ interface*). These notes
give what the chip needs around the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - What the chip must provide
   * - ``clk``
     - 1.111 ns
     - The core clock. Port delays count from its mean arrival at the block's
       registers.
   * - ``s_axi_aclk``
     - 2.222 ns
     - ``clk`` divided by two, rising with a rising edge of ``clk``. In release 1.5
       each edge of the pin comes within 50 ps of its ``clk`` edge at the block's
       pins. In releases 1.1 to 1.4 each edge reaches the pin 0 to 0.389 ns (35% of
       the core period) after its ``clk`` edge.

Release 1.5
~~~~~~~~~~~

The AXI4-Lite registers run on ``s_axi_aclk`` itself, from a clock root of their own
at the pin. Its root delay is set so that the mean arrival at the AXI4-Lite registers
matches that of ``clk`` at the core registers at both corners, and the chip delivers
the two pins within 50 ps of each other. Every path between the two clocks is timed
as a synchronous path of one ``clk`` period.

While it runs the pin must be ``clk`` divided by two, and every edge of the pin,
rising or falling, must come within 50 ps of a rising edge of ``clk``. Each high and
each low phase therefore lasts a whole number of ``clk`` cycles, at least one. The
pin may stop high or low at any time for any number of ``clk`` cycles, with a
request or a response in flight, and start again in either phase of ``clk``. No
request is taken or answered and no AXI4-Lite output changes until it rises again,
and the first rising edge is an AXI4-Lite edge as usual. A clock gate of the chip
that stops the pin low needs no knowledge of the slave's state.

For chip timing this means:

- The two clock pins are related clocks of fixed phase, and skew between them at the
  pins is at most 50 ps.
- The other AXI4-Lite signals are timed against ``s_axi_aclk``, with 35% of 2.222 ns
  (0.778 ns) outside the block in both directions.

Releases 1.1 to 1.4
~~~~~~~~~~~~~~~~~~~

The block has one clock tree, from ``clk``. The level of the ``s_axi_aclk`` pin
enables the clock gate of the AXI4-Lite registers, so these registers are clocked by
``clk`` on exactly the edges where ``s_axi_aclk`` rises. A flop on ``clk`` also
samples the pin, and the slave acts on a request only once that flop shows that the
edge which took it was a rising edge of the pin. The block's constraints call the
gated clock ``s_axi_aclk`` and define it as a generated clock of ``clk``.

While it runs, the ``s_axi_aclk`` pin must be ``clk`` divided by two, rising with a
``clk`` rising edge, with each edge 0 to 0.389 ns after its ``clk`` edge (0.350 ns
for the grade). Like every port delay, the window counts from the mean ``clk``
arrival at the block's registers. The pin may stop:

- High, after a rising edge, at any time and for any number of ``clk`` cycles. No
  request is taken or answered and no AXI4-Lite output changes until the pin rises
  again.
- Low, after a falling edge, only while the slave is idle: no response waiting
  (``s_axi_bvalid`` and ``s_axi_rvalid`` low) and no request taken at the last rising
  edge or still held. No request is then taken or answered and no output changes. A
  low stop with a response waiting can lose the response or make its valid fall
  before the master has taken it, because the block cannot tell a rising edge from
  a stopped pin before the edge (*Design review*, U1).

The pin may start again in either phase of ``clk``, and the first rising edge is an
AXI4-Lite edge as usual. A pin divided by any other ratio and a pin edge outside the
window are outside the specification. ``s_axi_aresetn`` acts only at AXI4-Lite edges,
so a reset pulse that falls wholly inside a high stop is not seen. Release 1.0
needed a pin that never stops (findings T9 and U1 to U5).

For chip timing this means:

- ``s_axi_aclk`` is checked as data against ``clk`` over this window, so skew
  between the two clock pins uses up the window and nothing else.
- The other AXI4-Lite signals are timed against the ``clk`` edges on which
  ``s_axi_aclk`` rises, with 35% of 2.222 ns (0.778 ns) outside the block in both
  directions.
- The block follows the phase of the pin, so the two clocks need no alignment at
  reset beyond this window.

Insertion delay
~~~~~~~~~~~~~~~

The chip's clock tree must balance the block's insertion delay from the ``clk`` pin,
and in release 1.5 from the ``s_axi_aclk`` pin too, as the hand-off timing models
carry it. On the final layout of release 1.2 (run signoff_6) the clock has 21.7 ps of
skew and 13.3 ps of port skew at the slow corner, and the mean arrival at the port
registers of ``clk`` is 287.8 ps (289.5 ps in release 1.1).

Resets
------

Both resets are active low and asynchronous at the pins, and each is synchronized by
two flops in its own domain. Every internal flop resets synchronously, so ``clk``
must run while a reset is asserted, and ``s_axi_aclk`` must toggle for the AXI4-Lite
reset. Hold each reset for at least two cycles of its own domain's clock (2 ``clk``
cycles for ``rst_n``, 4 for ``s_axi_aresetn`` with the pin running), so that the
synchronizer takes it whatever the phase of the release. ``s_axi_aresetn`` must be
low at two rising edges of ``s_axi_aclk``. In release 1.5 a pulse that falls inside a
stop of the pin, high or low, is not seen, so a chip that resets the master while it
stops the pin must keep the pin running until the slave has taken the reset. In
release 1.6 ``s_axi_bvalid`` and ``s_axi_rvalid`` also follow the pin itself: they are
low while it is low, before the synchronizer acts, as the AXI4 reset rule asks.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ends after release
     - Effect of this reset alone
   * - ``rst_n``
     - 2 ``clk`` cycles
     - Queues, buffers and rename emptied, reset map and free list restored,
       checkpoints invalidated, counters and BIST status cleared. ``uop_ready`` and
       ``issue_valid`` are low. Retire, recovery and load-return inputs are ignored.
       The AXI4-Lite slave keeps working and answers core registers with SLVERR.
   * - ``s_axi_aresetn``
     - 2 AXI4-Lite cycles (4 ``clk`` cycles)
     - Queue limits and ``BIST_CTRL`` back to reset values, the transfer in flight
       dropped without a response, every ready and valid output of the slave low.
       The scheduler keeps running, and a BIST run goes on.

Every port accepts a transfer in the first cycle after its reset ends.
``STATUS`` bit 0 reads 1 while the core is in reset.

Port timing
-----------

Every port is registered at its edge, and every output comes from a flop. The
constraints take a ``BUFx4_ASAP7_75t_R`` driver on every input and a load of 5 fF on
every output. Delays outside the block are counted from the mean clock arrival at the
block's registers, with a minimum of zero.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Outside delay in ``func`` (ns)
   * - ``uop_valid``, ``uop_data``
     - in
     - ``clk``
     - 0.500
   * - ``uop_ready``
     - out
     - ``clk``
     - 0.555
   * - ``retire_*``, ``recover_*``
     - in
     - ``clk``
     - 0.445
   * - ``load_valid``, ``load_tag``
     - in
     - ``clk``
     - 0.610
   * - ``issue_valid``, ``issue_data``
     - out
     - ``clk``
     - 0.555
   * - ``xbus_in_*``
     - in
     - ``clk``
     - 0.445
   * - ``xbus_out_*``
     - out
     - ``clk``
     - 0.445
   * - ``s_axi_aclk``
     - in
     - clock in release 1.5, data on ``clk`` in releases 1.1 to 1.4
     - 0.389 in releases 1.1 to 1.4
   * - other ``s_axi_*``
     - both
     - ``s_axi_aclk``
     - 0.778
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - ``clk``
     - 0.334 (30% of 1.111 ns)
   * - ``rst_n``, ``s_axi_aresetn``
     - in
     - none
     - wire bounded to 1.111 ns, hold not checked; in release 1.6 the path from
       ``s_axi_aresetn`` to ``s_axi_bvalid`` and ``s_axi_rvalid`` within 1.111 ns
       less their 0.778 ns output budget
   * - ``test_mode``
     - in
     - none
     - held at 0

In release 1.5 the budgets of the AXI4-Lite signals count from the mean arrival of
``s_axi_aclk`` at its own port registers. The constraints define ``s_axi_aclk`` as a
clock on its port, 2.222 ns and rising with ``clk`` at time 0, and add the 50 ps
between the pins to the uncertainty of every path between the two clocks, in both
directions: 85 ps for setup and 58 ps for hold, against 35 and 8 ps within a clock.
They hold no clock groups, false paths or multicycle paths between the clocks, so a
path from ``s_axi_aclk`` to ``clk`` and a path from ``clk`` to ``s_axi_aclk`` each have
one ``clk`` period (1.111 ns) for setup and are checked for hold at the same edge.

In ``shift`` the tester clocks ``clk`` at 10 ns, and in release 1.5 ``s_axi_aclk`` too,
on the same edge and with the same uncertainty between the two. Every input but the
clocks and every output has 3.0 ns outside the block (30% of the period). In release
1.5 the AXI4-Lite ports count it from the mean arrival of ``s_axi_aclk``, whose
registers take and launch them, and every other port from that of ``clk``. ``scan_en``
and ``test_mode`` are held at 1 there, and the reset pins keep their bound of one
period and their cut hold check.

Pins
----

The pins are placed by the floorplan script within the spans below, in microns from
the block's lower-left corner. The hand-off LEF gives the exact place of each pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span
   * - West
     - ``uop_valid``, ``uop_data``, ``uop_ready``, ``retire_*``, ``recover_*``
     - M4
     - whole edge
   * - East
     - ``issue_valid``, ``issue_data``, ``load_valid``, ``load_tag``
     - M4
     - whole edge
   * - North
     - ``xbus_out_*``
     - M5, M7
     - x 56.16 to 75.92
   * - North
     - ``clk``, ``rst_n``
     - M5, M7
     - x 81.43 to 85.43
   * - North
     - ``s_axi_*`` (``s_axi_aclk`` and ``s_axi_aresetn`` included)
     - M5, M7
     - x 87.43 to 123.01
   * - South
     - ``xbus_in_*``
     - M5, M7
     - x 56.16 to 75.92
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5, M7
     - x 79.92 to 123.01

The crossing-bus pins are centred on the bus's own channel, at the same x on the
south and north edges. Signals use M1 to M7 only. M8 and M9 belong to the power grid.

Core contracts
--------------

The block relies on the following behaviour of the core around it. A break of any of
these is outside the specification.

Uops
~~~~

- A group is taken in every cycle where ``uop_ready`` is high. ``uop_ready`` never
  depends on the group offered in that cycle, so the core may change its offer in
  any cycle.
- Slot *i* always goes to queue *i* and leaves on issue port *i*. Dispatch must steer
  accordingly.
- A group may hold up to four branches.
- A uop that writes flags must be single-cycle and have ``fast`` set, because flag
  sources wake only on the ALU broadcasts. The decoder splits a multi-cycle flag
  writer (IMUL, POPCNT and the like) into the multi-cycle uop and a single-cycle flag
  uop. In simulation the block asserts on a flag writer without ``fast``, and in
  silicon it treats such a uop as ``fast``.

Retire
~~~~~~

- A retire port returns a tag that no committed mapping holds and that is not already
  free.
- One flag-writing uop takes a single tag for its register and its flag groups, so
  the core's retire logic must track that a tag can hold a register and flag groups
  at once, and return it only once no committed mapping holds it.

Load returns
~~~~~~~~~~~~

- A uop without ``fast`` does not broadcast at select. Its consumers wake only when
  its tag comes back on a load-return port.
- A consumer waiting on a tag that returns in cycle *L* can leave in cycle *L* + 4.
- A squashed load never returns its tag after the recovery cycle.
- The core never returns a load's tag after that tag has been retired.

Branches and recovery
~~~~~~~~~~~~~~~~~~~~~

Each branch names its checkpoint in ``issue_data`` (bits 17:13), and the core uses
that number in a release or a recovery. Releases may come in any order. No release or
recovery names a branch's checkpoint number from the cycle after the branch is taken
until the cycle after it leaves on ``issue_valid``, and none names a branch that an
earlier recovery squashed. One naming a checkpoint that is not live is ignored.

.. list-table::
   :header-rows: 1

   * - Cycle
     - At the ports
   * - *R*
     - ``recover_valid`` with the mispredicted branch's checkpoint. A group taken in
       this cycle is dropped.
   * - *R* + 1
     - ``issue_valid`` may still carry uops younger than the branch, and the core
       must squash them. A group taken in this cycle is dropped.
   * - *R* + 2
     - ``uop_ready`` is low. From this cycle on no uop younger than the branch
       leaves.
   * - *R* + 3
     - Groups taken from here on are renamed from the branch's checkpoint and must
       be the correct path.

Retire ports keep working through a recovery.

Bumps
-----

The power grid was designed for one position of the block on the chip's bump grid,
and the chip must place the block there:

- The block's bump grid is the chip's 50 um grid, with VDD and VSS alternating in
  both directions.
- The first bump centre lies at (8.5, 30.5) um from the block's lower-left corner,
  and that bump is VDD.

Eight bumps then land on the block, four of each rail, and no other bump's landing
pad reaches it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
   * - VDD
     - (8.5, 30.5), (58.5, 80.5), (108.5, 30.5), (158.5, 80.5)
   * - VSS
     - (8.5, 80.5), (58.5, 30.5), (108.5, 80.5), (158.5, 30.5)

``flow/floorplan.py`` picks this offset because it brings every payload SRAM pair
nearest to a bump of each rail (32.8 um at the worst pair). ``flow/bump_offset.py``
solves the M8 and M9 straps as a sheet fed by the bump pads for every offset on a
1 um step, and confirms that this offset gives the least drop at the payload SRAMs
(runs/ir_2.rst). The drop analysis feeds each rail where its M9 and M8 straps cross
under a 16 um landing pad at these bumps. Placing the block at another offset voids
the drop figures below.

Power grid
----------

The grid is the block's third, with the top straps of ECO 2. Each rail has straps on
every layer from M5 to M9, and the payload SRAMs, the densest load, get more straps
and vias of their own. M8 and M9 keep gaps of 1.125 um between straps, as the layers'
spacing rule asks of wide wires.

.. list-table::
   :header-rows: 1

   * - Layer
     - Strap width (um)
     - Pitch per rail (um)
     - Where
   * - M1, M2
     - 0.018
     - every row
     - cell rails
   * - M5
     - 0.12
     - 5.4
     - whole core, and 0.768 over the payload SRAMs, 1.536 over the checkpoint SRAMs
   * - M6
     - 0.288
     - 5.4
     - whole core, and 2.7 over the payload SRAMs
   * - M7
     - 0.544
     - 5.4
     - whole core, with a second strap of each rail over each payload SRAM
   * - M8
     - 2.0
     - 6.25
     - whole core, 32% of the layer for each rail
   * - M9
     - 2.0
     - 6.25
     - whole core, where the bumps land

The straps take about 6% of M5, 11% of M6 and 20% of M7.

Power and drop
--------------

The figures come from the whole sign-off run of release 1.2's layout, signoff_6
(runs/signoff_6.rst). Power is taken at the typical corner (0.70 V) on the
testbench's virus workload, and the drop is the static drop at that power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Block power on the virus
     - 79.6 mW (clock 4.3, sequential 9.7, combinational 13.7, macros 51.9)
   * - Each payload SRAM
     - 4.99 mW, from its Liberty view
   * - Each checkpoint SRAM
     - 3.00 mW (2.55 mW from its Liberty view and 0.45 mW that sign-off adds)
   * - Static drop, VDD and VSS
     - 14.7 mV and 14.3 mV, against 15.2 mV
   * - Static drop at 1.25 times the power, VDD and VSS
     - 18.4 mV and 17.9 mV, against 19 mV (scripts/ir_margin.py)

The specification takes 2.0 mW for each payload SRAM and 1.5 mW for each checkpoint
SRAM for IR, 22 mW in all, so sign-off overstates the macro load by about 30 mW and
the drop near the macros with it. The worst VDD point is the payload SRAM at the
south end of the east column, with the checkpoint SRAM at the top of its column
0.02 mV behind, and the worst VSS point the payload SRAM at the north end
(runs/ir_eco2_VDD.png, runs/ir_eco2_VSS.png). All power and drop figures rest on typical-only SRAM models and are
estimates.

The virus keeps every queue full, issues four uops and takes two load wakeups each
cycle with tags that toggle every comparator, writes a checkpoint every cycle and
toggles every crossing-bus bit. The block's drop adds to the drop in the chip's grid
and package above the bumps, which the chip budgets separately.

Scan
----

The block has full scan in ``shift`` mode at 100 MHz, with 16 chains on
``scan_in[15:0]`` and ``scan_out[15:0]``. ``scan_en`` selects shift and opens every
clock gate. In release 1.5 the AXI4-Lite chain (chain 15) shifts on ``s_axi_aclk``,
so the tester drives both clock pins at 10 ns on the same edge. ``test_mode`` makes the reset pins drive the internal resets directly.
Both must be low in functional use. The stitch writes a chain list with the order of
every flop. The chains of the netlist of releases 1.1 and 1.2 hold 9,750 flops:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops in each
   * - 0 to 13
     - 638
   * - 14
     - 626
   * - 15 (the AXI4-Lite registers)
     - 192

The longest chain gives 6.38 us of shift per pattern at 10 ns. ``SDFHx1`` has an
inverted output only, so data inverts along a chain. A flush pattern should lead
with 001100 on every chain, so that every flop sees both a rising and a falling edge
whatever its polarity. The scan-shift simulation does so, followed by an LFSR pattern
of its own on each chain.

Memory BIST
-----------

BIST runs March C- over all twelve macros at once, 160 writes and 160 reads a macro.
``BIST_STATUS`` bit 0 (busy) is set in the cycle after the one in which
``s_axi_bvalid`` rises for the start write, and it stays set for exactly 323 ``clk``
cycles. BIST may start only when the core is idle, which needs the core's help
because no branch may be live. The sequence is:

1. Write ``BIST_CTRL`` = 1 (``HOLD``), which holds ``uop_ready`` low.
2. Let the core resolve or recover every branch in flight and return every load tag,
   and wait until ``STATUS`` bit 1 (idle) reads 1.
3. Write ``BIST_CTRL`` = 3 (``HOLD`` and ``START``). A start while the core is not
   idle, or without ``HOLD``, answers SLVERR and changes nothing.
4. Poll ``BIST_STATUS`` until bit 1 (done) is set. Bit 2 flags a failure, and bits 15:4
   name the failing macros.
5. Write ``BIST_CTRL`` = 0 to release ``uop_ready``.

A core reset stops a BIST run. The macro contents are undefined after BIST. That is
harmless, because no checkpoint is live and every queue is empty.

Hand-off views
--------------

The hand-off of release 1.2 comes from the ECO 2 database: ``make eco2-views`` writes
the views into ``build/handoff`` and checks them, and ``make signoff`` runs it. ``make
eco1-views``, ``make views`` and ``make check-views`` do the same for the layouts of
releases 1.1 and 1.0. None of them is kept in the repository. We copy the routed
database into the hand-off folder first and make every other view from that copy, so
all views describe one layout even when the layout is run again.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
     - Mode
   * - ``isq.odb``
     - Routed database
     - all
     - all
   * - ``isq.def``
     - Routed layout
     - all
     - all
   * - ``isq.gds``
     - Layout with the standard cells merged in, a label on every signal pin
     - all
     - all
   * - ``isq.v``
     - Final netlist, with the scan chains, clock tree and hold buffers
     - all
     - all
   * - ``isq.lef``
     - Abstract for placement and routing at the chip level
     - all
     - all
   * - ``isq_slow.spef``
     - Parasitics of the routed layout
     - slow
     - all
   * - ``isq_fast.spef``
     - Parasitics of the routed layout
     - fast
     - all
   * - ``isq_slow.lib``
     - Timing model, cell ``isq`` in library ``isq_slow``
     - slow (SS, 0.63 V, 100 C)
     - ``func``
   * - ``isq_fast.lib``
     - Timing model, cell ``isq`` in library ``isq_fast``
     - fast (FF, 0.77 V, 0 C)
     - ``func``
   * - ``isq_func.sdc``
     - Constraints for timing the netlist flat
     - both
     - ``func``
   * - ``isq_shift.sdc``
     - Constraints for timing the netlist flat
     - both
     - ``shift``

The LEF has every signal pin on the edge given in the Pins section and the supply pins
``VDD`` (USE POWER) and ``VSS`` (USE GROUND) with their straps up to M9, where the bumps
land. Every layer from M1 to M9 is blocked over the whole block, so the chip routes
around it and never over it.

Each timing model is written in a session of its own with only that corner's cell
libraries loaded. This keeps the slow corner's clock-to-output out of the fast model,
where it would hide hold misses at the chip. The models are written
without the input driving cells of the block's constraints, so the chip's own drivers
are counted once. The model's ``clk`` pin carries the block's clock insertion delay
(``min_clock_tree_path`` and ``max_clock_tree_path``), which the chip's clock tree must
balance. Only the functional mode has a model. Scan shift is timed on the netlist and
SPEF with ``isq_shift.sdc``.

The two SPEF files come from the kit's single extraction model (see Known
limitations). We still write one per corner under the corner's name, so that a chip
flow reads each corner's own file and a kit with a model per corner changes only the
model numbers in ``flow/views.mk``.

Each SDC stands alone and reads into a fresh timer with the netlist and either corner's
libraries. The block's constraints place every port delay against the mean clock
arrival at the block's registers, which a procedure of the sign-off tools works out when
the file is read on the built clock tree. The hand-off SDC is written after that
reading, on the routed database with both corners loaded and clocks propagated, so it
holds the result as plain commands. Every port delay names a register clock pin as
its ``-reference_pin``, the one nearest the mean arrival at both corners. The clock
``s_axi_aclk`` is generated at the output of the AXI4-Lite clock gate in releases 1.1
to 1.4, and it shares its name with the pin. In release 1.5 it is a clock on its port. Case analysis on ``scan_en`` and ``test_mode`` selects the mode.
The driving cells name no library, so the file reads at either corner.

``make check-views`` fails unless every view is present and holds what it must:

- LEF: macro ``isq``, a pin for every port of the netlist on its planned edge, pins on
  all four edges, obstructions on M1 to M7 at least, and ``VDD`` and ``VSS`` with their
  uses and shapes on M9.
- GDS and DEF: top cell and design ``isq``, with the LEF's size, and a GDS label on
  every port.
- Liberty: one library a corner, with cell ``isq``, a pin for every port, clock-to-output,
  setup and hold arcs, and every clock-to-output arc faster at the fast corner.
- SPEF: one a corner, for design ``isq``, with every port and a complete entry for
  every net.
- SDC: each mode's file contains no ``source``, variable or Tcl control, and a fresh
  OpenSTA session reads it at each corner without a warning or an error.

1.0 GHz grade
-------------

The grade (release 1.3) is the same block for the same slot: the same outline, pins,
pin order, bumps and bump offset, the same function and registers, and the same
resets, scan and BIST. What changes is its timing.

.. list-table::
   :header-rows: 1

   * - Item
     - 900 MHz (ns)
     - 1.0 GHz grade (ns)
   * - ``clk`` period
     - 1.111
     - 1.000
   * - AXI4-Lite clock, ``clk`` divided by two
     - 2.222
     - 2.000
   * - ``s_axi_aclk`` pin after its ``clk`` edge
     - 0 to 0.389
     - 0 to 0.350
   * - ``uop_*`` in, ``uop_ready`` out
     - 0.500, 0.555
     - 0.450, 0.500
   * - ``load_*`` in
     - 0.610
     - 0.549
   * - ``retire_*``, ``recover_*`` and ``xbus_in_*`` in, ``xbus_out_*`` out
     - 0.445
     - 0.401
   * - ``issue_*`` out
     - 0.555
     - 0.500
   * - AXI4-Lite in and out
     - 0.778
     - 0.700
   * - Scan ports in ``func``
     - 0.334
     - 0.300

Shift runs at 10 ns in both. The grade's constraints are
``constraints/isq_1g_func.sdc`` and the shift constraints of release 1.2. Its virus
draws 86.0 mW at TT, and its drop is 13.5 mV on VDD and 14.3 mV on VSS with the same
bumps (signoff_7). Its hand-off views are made the same way as release 1.2's, by
``make 1g-views``.

Dense derivative
----------------

The dense derivative (release 1.4) is release 1.2's block at 900 MHz for a shorter
slot. Its function, registers, resets, scan, BIST, port timing and clocking are
release 1.2's, and so are its hand-off views' names (``make dense-views``).

- The die is 166.86 x 97.74 um, release 1.2's width and 13.5 um less height.
- The ports and their order along each edge are release 1.2's. North and south pins
  keep release 1.2's x positions and layers, the north ones on the new top edge. West
  and east pins stay on M4 in release 1.2's order, spread over the shorter edges on
  the M4 tracks; the hand-off LEF gives each place.
- The bump grid is the chip's 50 um grid as above, but the first bump centre lies at
  (8.5, 24.25) um from the block's lower-left corner, and that bump is VDD. Eight
  bumps land on the block, four of each rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
   * - VDD
     - (8.5, 24.25), (58.5, 74.25), (108.5, 24.25), (158.5, 74.25)
   * - VSS
     - (8.5, 74.25), (58.5, 24.25), (108.5, 74.25), (158.5, 24.25)

The two bump rows split the die's height in half, and each pad covers three M8 straps
of its rail, so each rail has 33 feed points (signoff/isq_dense.bumps.toml). The grid
is the grade's. The virus draws 79.1 mW at TT, and the drop is 12.8 mV on VDD and
13.0 mV on VSS at this offset (signoff_8). Placing the block at release 1.2's offset
voids these figures.

Known limitations
-----------------

- The SRAM macros have typical-only timing and power views. Timing at the slow and
  fast corners takes the typical view with a 10% derate in place of the 5% OCV, and
  every power and drop figure is an estimate.
- The macros have no layout in the kit, so their cells in the GDS are empty.
  They must be filled in before a chip-level DRC or LVS.
- The kit has one extraction rule set, which the flow and sign-off use as well.
  ``isq_slow.spef`` and ``isq_fast.spef`` are the same extraction under two names, so
  the wires have the same resistance and capacitance at both corners.
- After a group with three or four branches, ``uop_ready`` is low for one or two
  cycles, whatever the next group holds, so that no taken uop waits more than one
  cycle for snapshot writes. With one to four branches a group the block issues 1.60
  uops a cycle. Release 1.0 took such groups at once and held them up to 9 cycles
  (*Design review*, T2).
- In releases 1.1 to 1.4 ``s_axi_aclk`` may stop low only while the slave is idle
  (Clocks). In a zero-delay simulation of those releases the pin must change after
  the ``clk`` edge, as a nonblocking assignment on that edge makes it. A pin assigned
  in the same step as ``clk`` races with the clock gate's latch, and the AXI4-Lite
  registers then miss edges (*Design review*, T1).
- In a zero-delay simulation of release 1.5 the pin must change in the same time
  step as the ``clk`` edge that it belongs to. A pin driven a delta after ``clk``
  makes every path from ``clk`` to ``s_axi_aclk`` take no cycle, where timing and
  silicon give it one.
- The drop figures hold only at the bump offset given under Bumps, or for the dense
  derivative at its own offset.
- The sign-off of release 1.2's layout (runs signoff_6 and release_3) rests on these
  views and on the bump offset above.
