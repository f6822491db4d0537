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
     - ``clk`` divided by two, rising with a rising edge of ``clk``. Its pin is a
       data input on ``clk`` with a budget of 0.389 ns (35% of the core period).

The block has one clock tree, from ``clk``. A flop on ``clk`` samples the
``s_axi_aclk`` pin, and the sampled level enables the clock gate of the AXI4-Lite
registers. These registers are thus clocked by ``clk`` on exactly the edges where
``s_axi_aclk`` rises. The block's constraints call the gated clock ``s_axi_aclk`` and
define it as a generated clock of ``clk``.

For chip timing this means:

- ``s_axi_aclk`` is checked as data against ``clk``. Each of its edges must reach the
  pin between 0 and 0.389 ns after the ``clk`` edge that it belongs to. Skew between
  the two clock pins uses up this window and nothing else.
- The other AXI4-Lite signals are timed against the ``clk`` edges on which
  ``s_axi_aclk`` rises, with 35% of 2.222 ns (0.778 ns) outside the block in both
  directions.
- The block follows the phase of the pin, so the two clocks need no alignment at
  reset beyond this window.

Resets
------

Both resets are active low and asynchronous at the pins, and each is synchronized by
two flops in its own domain. Every internal flop resets synchronously, so ``clk``
must run while a reset is asserted, and ``s_axi_aclk`` must toggle for the AXI4-Lite
reset. Hold each reset for at least two cycles of its own domain's clock (2 ``clk``
cycles for ``rst_n``, 4 for ``s_axi_aresetn``), so that the synchronizer takes it
whatever the phase of the release.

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
     - Outside delay (ns)
   * - ``uop_valid``, ``uop_data``
     - in
     - 0.500
   * - ``uop_ready``
     - out
     - 0.555
   * - ``retire_*``, ``recover_*``
     - in
     - 0.445
   * - ``load_valid``, ``load_tag``
     - in
     - 0.610
   * - ``issue_valid``, ``issue_data``
     - out
     - 0.555
   * - ``xbus_in_*``
     - in
     - 0.445
   * - ``xbus_out_*``
     - out
     - 0.445
   * - ``s_axi_aclk``
     - in, as data on ``clk``
     - 0.389
   * - other ``s_axi_*``
     - both
     - 0.778
   * - ``scan_*``, ``test_mode``
     - both, ``shift`` mode
     - 3.0 (30% of 10 ns)

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``uop_valid``, ``uop_data``, ``uop_ready``, ``retire_*``, ``recover_*``
   * - East
     - ``issue_valid``, ``issue_data``, ``load_valid``, ``load_tag``
   * - North
     - ``s_axi_*`` (``s_axi_aclk`` and ``s_axi_aresetn`` included), ``xbus_out_*``,
       ``clk`` and ``rst_n`` at the centre
   * - South
     - ``xbus_in_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The crossing-bus pins are centred on the bus's own channel, at the same x on the
south and north edges. Signals use M1 to M7 only. M8 and M9 belong to the power grid,
which takes VDD and VSS from bumps on a 50 um grid over the whole block, alternating
the two rails.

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

Branches and recovery
~~~~~~~~~~~~~~~~~~~~~

Each branch names its checkpoint in ``issue_data`` (bits 17:13), and the core uses
that number in a release or a recovery. Releases may come in any order. No release or
recovery may name a branch that an earlier recovery squashed. One naming a
checkpoint that is not live is ignored.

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

Power
-----

All figures here are estimates. The SRAM macros have only typical timing and power
views, and the power run on the routed block has not been made yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
   * - Block at the power virus, typical corner, 0.70 V
     - 40 to 50 mW (about 2 W/mm2)
   * - Of which SRAM macros
     - 22 mW (8 payload at 2.0 mW, 4 checkpoint at 1.5 mW)
   * - Static IR drop allowed inside the block
     - 19 mV at 1.25 times the virus power, per rail

The virus keeps every queue full, issues four uops and takes two load wakeups each
cycle with tags that toggle every comparator, writes a checkpoint every cycle and
toggles every crossing-bus bit. The block's drop adds to the drop in the chip's grid
and package above the bumps, which the chip budgets separately.

Scan
----

The block has full scan in ``shift`` mode at 100 MHz, with 16 chains on
``scan_in[15:0]`` and ``scan_out[15:0]``. ``scan_en`` selects shift and opens every
clock gate. ``test_mode`` makes the reset pins drive the internal resets directly.
Both must be low in functional use. The AXI4-Lite registers have a chain of their
own and the other chains hold the core registers. We expect about 590 flops in the
longest chain, which gives about 5.9 us of shift per pattern. ``SDFHx1`` has an
inverted output only, so data inverts along a chain. The stitch writes a chain list
with the order of every flop, which the scan-shift simulation reads.

Memory BIST
-----------

BIST runs March C- over all twelve macros at once and takes about 320 ``clk`` cycles.
It may start only when the core is idle, which needs the core's help because no
branch may be live. The sequence is:

1. Write ``BIST_CTRL`` = 1 (``HOLD``), which holds ``uop_ready`` low.
2. Let the core resolve or recover every branch in flight and return every load tag,
   and wait until ``STATUS`` bit 1 (idle) reads 1.
3. Write ``BIST_CTRL`` = 3 (``HOLD`` and ``START``). A start while the core is not
   idle, or without ``HOLD``, answers SLVERR and changes nothing.
4. Poll ``BIST_STATUS`` until bit 1 (done) is set. Bit 2 flags a failure, and bits 15:4
   name the failing macros.
5. Write ``BIST_CTRL`` = 0 to release ``uop_ready``.

The macro contents are undefined after BIST. That is harmless, because no checkpoint
is live and every queue is empty.

Hand-off views
--------------

``make views`` writes the views into ``build/handoff`` from the routed database of the
last layout run, and ``make check-views`` reads them back. None of them is kept in the
repository. We copy the routed database into the hand-off folder first and make every
other view from that copy, so all views describe one layout even when the layout is
run again.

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
around it and never over it. The macros have no layout in the kit, so their cells in
the GDS are empty and must be filled in before a chip-level DRC or LVS.

Each timing model is written in a session of its own with only that corner's cell
libraries loaded. This keeps the slow corner's clock-to-output out of the fast model,
where it would hide hold misses at the chip. The models are written
without the input driving cells of the block's constraints, so the chip's own drivers
are counted once. The model's ``clk`` pin carries the block's clock insertion delay
(``min_clock_tree_path`` and ``max_clock_tree_path``), which the chip's clock tree must
balance. Only the functional mode has a model. Scan shift is timed on the netlist and
SPEF with ``isq_shift.sdc``.

The ASAP7 extraction rules hold a single model, and the flow's final report and
sign-off extract with it as well. The two SPEF files therefore come from the same
model and agree. We still write one per corner under the corner's name, so that a chip
flow reads each corner's own file and a kit with a model per corner changes only the
model numbers in ``flow/views.mk``.

Each SDC stands alone and reads into a fresh timer with the netlist and either corner's
libraries. The block's constraints place every port delay against the mean clock
arrival at the block's registers, which a helper of the sign-off tools works out when
the file is read on the built clock tree. The hand-off SDC is written after that
reading, on the routed database with both corners loaded and clocks propagated, so it
holds the result as plain commands. Every port delay names a register clock pin as
its ``-reference_pin``, the one nearest the mean arrival at both corners. The clock
``s_axi_aclk`` is generated at the output of the AXI4-Lite clock gate, and it shares
its name with the pin. Case analysis on ``scan_en`` and ``test_mode`` selects the mode.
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
