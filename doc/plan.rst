Chilaw-ISQ plan
===============

Chilaw-ISQ is the integer scheduler of an out-of-order x86-class core. It renames
four uops a cycle, flags included, keeps them in four wakeup queues and issues the
oldest ready uop of each queue on its own issue port. Flags are renamed as operands,
so a flag consumer names its producer by an ordinary 8-bit tag. The block is hardened
flat as ``isq`` in ASAP7 at 900 MHz, with 12 SRAM macros and about 50,000 placed
instances. The ports, formats, registers and cycle-exact behaviour are specified in
the interface specification (*Chilaw-ISQ interface*). This note covers how the block
is built and where its main sizes and margins come from.

We harden one level only. The one-cycle wakeup loop runs from the selects of all four
queues back to the comparators of all four queues, so any partition boundary would
cut the loop.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top module and level
     - ``isq``, flat
   * - Modes
     - ``func`` and ``shift``
   * - Core clock
     - ``clk``, 1.111 ns (900 MHz)
   * - AXI4-Lite clock
     - ``s_axi_aclk``, 2.222 ns, a clock pin of its own in release 1.5, made inside
       the block from ``clk`` in releases 1.0 to 1.4 (see Clocking)
   * - Resets
     - ``rst_n`` (core) and ``s_axi_aresetn`` (AXI4-Lite), active low
   * - Entries per queue
     - ``ENTRIES`` = 8 (8 to 16 accepted), the size whose placed instance count
       comes nearest the estimate of 50,000
   * - Macros
     - 8 ``fakeregfile_32x46`` (payload), 4 ``fakeram_32x46`` (checkpoints)

Pipeline
--------

A group taken in cycle 0 can leave on the issue ports in cycle 6, one cycle inside
the 7-cycle target. The cycle numbers below are those of the interface
specification.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - Input
     - Group captured at the west edge. A second group register behind it holds a
       group that was taken while rename stalls.
   * - 1
     - Rename 1
     - Map read for two register sources and three flag groups per uop,
       dependences inside the group, tags popped, checkpoint numbers given to every
       branch of the group, map written with the group's last writers.
   * - 2
     - Rename 2
     - Bypass inside the group, ready-table read, first snapshot written. Later
       snapshots of the group go to the snapshot buffer.
   * - 3
     - Dispatch
     - Entry and payload written, or the uop waits in the queue's dispatch buffer.
       New and waiting uops compare against the live and the registered broadcasts.
   * - 4
     - Select
     - Oldest ready entry chosen, its destination tag driven to all four queues,
       payload read address sampled.
   * - 5
     - Payload
     - SRAM read data into the issue register.
   * - 6
     - Issue
     - ``issue_valid`` and ``issue_data`` from flops.

The wakeup loop runs from the request flops through select, tag mux, tag drive,
compare, match OR and ready AND back into the ready flops, all in one cycle. A
consumer woken by a producer selected in cycle 4 is selected in cycle 5, so a chain
of dependent single-cycle uops issues one a cycle. Loads and other multi-cycle uops
do not broadcast at select. Their consumers wake on the load-return tags, which are
registered at the east edge and broadcast one cycle later.

The ready table in rename is set from registered broadcasts, one cycle late. A
direct set would form a second loop, longer than the wakeup loop by the wire from
the spine back to rename. The dispatch stage closes the gap by comparing against the
broadcasts of its own cycle and of the cycle before.

A group may hold up to four branches, and the whole group is renamed in one cycle.
The checkpoint SRAMs take one write a cycle, so the second to fourth snapshots wait
and are written in cycles 3 to 5. The snapshot buffer holds the map and free-list
head from before the group and the group's destinations, so each snapshot is formed
in flops as it is written. Rename stalls a following group that has a branch while
two or more writes are pending. A recovery can never name a pending snapshot,
because its branch leaves in cycle 6 at the earliest, after the last pending write
in cycle 5. That holds only while no write waits, so the port goes to a recovery
only once its checkpoint is known to be live, and the live lookup reaches the SRAMs'
write enable and address select. A taken recovery drops every pending write, since
each belongs to a younger branch, and one that names a checkpoint that is not live
leaves the write in its cycle. Rename and ``uop_ready`` take the registered
recovery pin, the *R* + 1 of any recovery, as holding a write back, which keeps the
lookup off their paths: in the *R* + 1 of a recovery that is not live, rename holds a
group with a branch while one snapshot waits.

Snapshot room
~~~~~~~~~~~~~

In release 1.0 the stall above made a group behind a group with three or four
branches leave in cycle 8 or 9, and every group behind it waited as long (finding
T2). Snapshots come at one a cycle, so a group with *b* branches renamed in cycle *r*
keeps the port until *r* + *b* - 1, and the next group with a branch can be renamed
in *r* + *b* at the earliest. A group taken in cycle *t* is renamed in *t* + 1 when
nothing stalls, and it still leaves within 7 cycles if it is renamed by *t* + 2.

We looked at two ways to keep every taken group within that one cycle of slack:

- A deeper snapshot buffer lets rename go on while snapshots wait. Under a stream of
  branch-dense groups the backlog still grows by up to three a group, so
  ``uop_ready`` must fall once the buffer fills, and snapshots that wait longer than
  five cycles can be named by a recovery, so the recovery would have to read the
  buffer as well as the SRAMs. It costs a second 161-bit group snapshot and the
  recovery path.
- Holding ``uop_ready`` low while a group taken next could not be renamed in time.
  The SRAMs, the snapshot buffer and rename stay as they are, and the branch-dense
  throughput is the same, because one write a cycle bounds it either way.

We chose the second, which adds about 60 cells. For ``uop_ready`` in cycle *t* + 1, a
group taken then is renamed in *t* + 2 at the earliest and must be renamed by *t* + 3.
Every group in front of it is renamed by *t* + 2, by the same rule one cycle earlier,
so only the port can hold it longer. With *p* snapshots waiting in *t* + 1, the port
takes a new group with a branch from *t* + 1 + max(*p* - 1, 0). One group at most
can wait unrenamed in the input register then, since ``uop_ready`` is already low
when both group registers fill, and its *k* branches push that point *k* cycles
later. So ``uop_ready`` is high in *t* + 1 only when max(*p* - 1, 0) + *k* is at most
2. The next state needs the branch bits of the group offered in *t*, which arrive
0.500 ns into the cycle and pass a 4-bit count, a 3-bit add and a compare before the
``uop_ready`` flop in the input stage. Reset and recovery are left out of *p*, since
both hold ``uop_ready`` low in *t* + 1 anyway, to keep the recovery lookup off that
path.

A group without branches behind a group with four branches also waits for
``uop_ready``, because the rule cannot see its branches before it is taken. With one
branch a group the rule never acts, so the virus keeps 4.00 issues a cycle. With one
to four branches a group in turn, the branch-dense run issues 1.60 uops a cycle with
the rule and 1.599 without it (``test=branch_dense``): 2.5 snapshots a group at one a
cycle allow 4 / 2.5 = 1.6. A recovery that names a checkpoint that is not live
leaves the port to the write, but rename still holds a group with a branch for its
*R* + 1 while a snapshot waits, so it can add one cycle to a group taken just before
it.

Units
-----

Hardest first. Every module sits in its own file with the prefix ``isq_``.

- Wakeup queues. Each entry holds two register tags, three flag tags, five ready
  bits, a valid bit, its checkpoint number, the non-speculative bit and its
  destination tag, all in flops. Flag tags compare against the four ALU tags only,
  register tags also against the two load tags.
- Select. One age matrix per queue, oldest ready entry first. A new entry is younger
  than every valid one.
- Rename. The 152-bit map (16 registers and the groups CF, OF and SZAP, 8 bits
  each), the bypass inside the group and the 240-bit ready table.
- Free list. 224 tags of 8 bits in flops, in four banks of 56, so that four pops and
  four pushes touch each bank once a cycle. Head and tail are 9 bits with a phase
  bit.
- Checkpoints. 32 snapshots of 184 bits (map, 9-bit free-list head and 23 spare
  bits) in four 32x46 single-port SRAMs, plus the snapshot buffer.
- Dispatch buffers. Four renamed uops per queue. The non-speculative bit is kept
  up to date in every stage from rename to the issue register, buffers included.
- Payload. Two 1R1W 32x46 SRAMs per queue (92 bits a uop), addressed by entry
  number.
- Crossing bus. 288 flops of its own with no path into the scheduler. Data and
  control bits 31:1 are clock-gated on the valid bit, which is clocked every cycle
  and reset.
- Control. AXI4-Lite slave, queue limits, counters and the March C- BIST engine for
  all 12 macros.
- Wrappers. Single-port SRAM, 1R1W SRAM, clock gate, two-flop synchronizer and reset
  synchronizer. Both SRAMs have simulation models of our own, because the kit's
  single-port model ORs each write into the old word and the kit's 1R1W model has
  wrong ports.

Sizes and margins
-----------------

Wakeup loop
~~~~~~~~~~~

At the slow corner the loop has (1.111 - 0.035) / 1.05 = 1.025 ns, after the setup
uncertainty and the 5% late derate. "Evaluation of Issue Queue Delay" (Kora and
Ando), section 5.5, finds that wakeup, select and the tag read take about equal
shares of the issue queue's loop. Our destination tags sit in flops, so the tag read
becomes a one-hot mux, and we split the loop in roughly equal thirds.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget at SS (ns)
   * - Clock-to-output and setup of the loop flops (LVT scan flops)
     - 0.09
   * - Select (age matrix over 8 entries)
     - 0.30
   * - Tag mux and tag drive to all four queues
     - 0.32
   * - Compare, match OR and ready AND
     - 0.28
   * - Left for placement and routing detours
     - 0.035

The loop flops are LVT, because an RVT scan flop takes about 0.13 ns of
clock-to-output and setup. Each ALU tag bit drives 5 x 4 x ``ENTRIES`` comparator inputs (160
at 8 entries), and each load tag bit 2 x 4 x ``ENTRIES`` (64). A tag line must reach
the comparators of all four queues, so it is buffered as a tree, as section 5.4 of
the same paper shows for long tag lines. An entry compares 24 tags a cycle (20
against the ALU tags and 4 against the load tags), so the four queues hold 768
8-bit comparators at 8 entries.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. What is left inside
the block is the period less the uncertainty (0.035 ns) and the outside delay, and
it must hold the wire between pin and edge register and the register's setup or
clock-to-output, at the slow corner with 5% derate.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ns)
     - Inside (ns)
   * - ``uop_valid``, ``uop_data`` in
     - ``clk``
     - 0.500
     - 0.576
   * - ``uop_ready`` out
     - ``clk``
     - 0.555
     - 0.521
   * - ``retire_*``, ``recover_*`` in
     - ``clk``
     - 0.445
     - 0.631
   * - ``load_*`` in
     - ``clk``
     - 0.610
     - 0.466
   * - ``issue_*`` out
     - ``clk``
     - 0.555
     - 0.521
   * - ``xbus_in_*`` in, ``xbus_out_*`` out
     - ``clk``
     - 0.445
     - 0.631
   * - ``s_axi_aclk`` in (clock-gate enable, sampled as data)
     - ``clk``
     - 0.389 (35%)
     - 0.687
   * - other ``s_axi_*``, both ways
     - ``s_axi_aclk``
     - 0.778 (35%)
     - 1.409

The load tags have the least room, so their registers stand at the east edge next to
their pins. ``uop_ready`` is registered and never depends on the group offered in the
same cycle, because ``uop_data`` arrives at 0.500 ns and would leave no time to decide
on it.

Tags and free list
~~~~~~~~~~~~~~~~~~

The committed map always holds at least 16 distinct tags, one per integer register,
since a uop writes at most one register. Flag groups may share a register's tag,
because a flag writer puts its flags in the side field of its destination. At reset
the three flag groups share tag 0. With a free list of 224, the smallest tag count
that can never overflow it is 224 + 16 = 240, so tags 0 to 239 circulate and fit in
8 bits. The list is full at reset with tags 16 to 239.

Head and tail carry a phase bit (9 bits) so that a full and an empty list differ. The
head is part of each checkpoint, and the free count is taken modulo 448.

Checkpoints
~~~~~~~~~~~

A snapshot holds the 152-bit map and the 9-bit head. Four 46-bit macros give 184
bits, which leaves 23 spare. 32 snapshots cover one unresolved branch each. The
snapshot buffer holds one group, because a following group with a branch does not
leave rename 1 before the last write of the earlier group. At most three snapshots wait, since a group holds at most four
branches and the first snapshot is written in rename 2.

Queue credits
~~~~~~~~~~~~~

An entry freed by select in cycle *s* is seen by rename in cycle *s* + 1. The uop
renamed then reaches dispatch in *s* + 3 and is valid in the queue from *s* + 4. With
credits of ``ENTRIES`` alone, a queue that issues every cycle would hold
``ENTRIES`` - 4 valid entries. Credits of ``ENTRIES`` + 4, with a dispatch buffer of
four uops per queue, keep the queue at ``ENTRIES`` or ``ENTRIES`` - 1 valid entries
while it issues every cycle.

Payload SRAM columns
~~~~~~~~~~~~~~~~~~~~

A ``fakeregfile_32x46`` is 6.08 x 16.8 um with all its pins on one edge, on M4. Eight
of them in one column would need 134.4 um before halos, more than the core height
of 109.08 um. We place them in two columns of four. A column needs at least 4 x
16.8 um plus three 4 um gaps between halos (79.2 um). As built, one pair stands in
each quarter of the core's height (27.27 um), one per queue. The inner column (R0)
faces west to the select spine, and the outer column is mirrored (MY) to face east toward the issue
registers. Facing both columns one way would put the outer column's pins against the
inner column's back.

The channel between the columns is at least 8 um. That holds a 2 um halo for each
macro and 4 um that carry no rows, since a short row segment between two macros
would get no tap. The macros obstruct M1 to M4 only, so the wires between the spine
and the outer column cross both macros on M5 to M7.

Crossing-bus channel
~~~~~~~~~~~~~~~~~~~~

The bus carries 288 wires from the south edge to the north edge. They run on M5
(0.048 um pitch) and M7 (0.064 um pitch), so that rename's outputs can cross the
channel on M4 and M6. The two layers give 36.5 vertical tracks a micron. We set a
fifth of them aside for the straps and let the bus fill half of the rest, so the
channel needs 288 / (36.5 x 0.8 x 0.5) = 19.7 um. On the site grid it is 19.76 um.
The built straps take less than that fifth (6% of M5 and 20% of M7).

.. list-table::
   :header-rows: 1

   * - Channel width 19.76 um
     - M5
     - M7
     - Both
   * - Vertical tracks
     - 411
     - 308
     - 719
   * - Pin slots at every second track
     - 205
     - 154
     - 359

The pins take 288 of the 359 slots (80%), and the wires 40% of the tracks. The rest
serves the straps, the clock and the local wiring of the flops. The fence is sized
from the bus's cells after synthesis (84.3 um2) at 60% density, which gives 26 rows
(7.02 um) at mid-height of the channel. After the swap to scan flops (``SDFHx1``,
0.365 um2 each) the 288 flops take 105 um2, about three quarters of the fence, so
hold buffers in front of them are taken out of the fence.

Outline
~~~~~~~

The core is a 3:2 rectangle, wider than tall, at 47% utilization of cells, taps and
macros, and is fixed at RTL freeze. The macros take 8 x 102.1 + 4 x 68.1 = 1,089.5
um2. With the cell area *A* from synthesis, the core area is (*A* + 1,089.5) / 0.47,
its width is the square root of 1.5 times that area, and its height is two thirds of
its width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planning estimate
     - Current build, ``ENTRIES`` = 8
   * - Cell area after synthesis (um2)
     - 8,500
     - 7,307.5 (50,407 cells)
   * - Core area (um2)
     - 20,400
     - 17,848 (404 rows of 3,030 sites)
   * - Core width x height (um)
     - 175 x 117
     - 163.62 x 109.08
   * - Die width x height (um)
     - core plus the kit's margin
     - 166.86 x 111.24 (18,562 um2)
   * - Utilization at the floorplan
     - 47%
     - 47.0%

The floorplan script rounds the row count to an even number, which makes the core
exactly 3:2 at 7.5 sites a row. The die adds 1.08 um above and below the core and
1.62 um at each side, so it is 3:2 as well. The outline in the last column is fixed
at RTL freeze.

The size limit in the sign-off configuration (``cells`` = 100,000) is twice the
50,000 target, because synthesis settings alone move the count by half. The real size
is held by the 47% outline and by the placed instance count, which the floorplan
check measures.

Clocking
--------

``clk`` enters at the north centre and drives one tree. Clock gates are used
throughout for wide enabled registers, each an ICG cell with its test enable on
``scan_en``. The tree is built with the settings below (``flow/config.mk`` and
``flow/cts.tcl``).

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Leaf clusters
     - at most 24 flops within 40 um
     - keeps the leaf buffers among the array's flops
   * - Skew limit
     - 25 ps
     - without it the builder spends skew on timing, while the port budgets count
       from the mean arrival at the port registers
   * - Clock wire estimate
     - M5
     - the platform's default of 51 ohm/um would add levels for wire that is not
       there, since the tree routes on M4 to M7
   * - SRAM macros
     - on the builder's own branches
     - hung on register leaves, one payload macro arrived 130 ps after the latest
       flop (route_1)

After the tree the constraints are read again against it, so that the port delays
count from the built mean arrival, and setup and hold are repaired at both corners.

In releases 1.0 to 1.4 the AXI4-Lite registers run on ``clk`` itself. The
``s_axi_aclk`` pin, inverted,
enables a clock gate on ``clk``, so the gated clock pulses on exactly the ``clk``
edges where ``s_axi_aclk`` rises. The pin changes within 0.389 ns after a ``clk``
rising edge, so it is settled before the gate's latch closes at the next edge. The
constraints define the 450 MHz clock ``s_axi_aclk`` as a generated clock of ``clk``
at the gate output. It is a
branch of the ``clk`` tree and is balanced with it, and paths between the AXI4-Lite
registers and the core registers are timed as single-cycle ``clk`` paths. Skew between
the two clock pins at chip level costs only data margin on the sampling flop, within
the 0.389 ns input budget of that pin. On the route_3 layout sign-off measured the
mean arrival of the AXI4-Lite registers within 1.4 ps of that of the core registers.
On the signoff_2 layout the latency was 276 ps at SS, with 18.0 ps of clock skew and
8.5 ps of skew at the port registers.

Release 1.0 sampled the pin with a flop and took the sampled level as the enable,
which assumed that the pin toggles. Held high, that gate opened at every edge, and
held low it opened once more where the pin would have risen (finding T9). With the
pin's own level as the enable, a pin held high passes no edge. A pin held low passes
every edge, because the block cannot know before an edge that the pin will not rise
at it. The flop that sampled the pin now tells the slave at each gated edge whether
the gated edge before it was a rising edge of the pin: it holds the pin level of two
cycles earlier, which is 1 exactly when the gate was shut in between. The slave
records request handshakes at their edge and acts on them at the next gated edge
only if that flop confirms them, so no output depends on a handshake of its own
edge, and edges of a pin held low change nothing as long as the slave was idle when
the pin stopped. Each request channel then needs two places, the recording register
and the held register, because a handshake at one edge and another at the next both
come before the slave acts on the first. Responses are still taken at their edge,
since a response's valid must fall at the edge that takes it, so the pin may stop
low only while no response waits (integration notes).

In ``shift`` the tester clocks ``clk`` at 10 ns. In releases 1.0 to 1.4 ``scan_en``
opens every clock gate, the AXI4-Lite one included, so every flop shifts on ``clk``
whatever ``s_axi_aclk`` does.

AXI4-Lite clock in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate enabled by the pin's level cannot tell a stopped pin from a rising one before
the edge, so releases 1.1 to 1.4 lose a response when the pin stops low with the
response waiting (U1), and race at the gate's latch when the pin and ``clk`` change
in one simulation step (T1). In release 1.5 (ECO 3) the slave, the register file and
the synchronizer of ``s_axi_aresetn`` are clocked by the ``s_axi_aclk`` pin through the
clock-buffer wrapper, with clock gates on that clock for wide enabled registers as
elsewhere. The phase-sampling flop and the confirmation of requests go. The two
places per request channel stay (U2), so the pins behave as before while the pin
runs, and a stopped pin simply gives no edge.

The chip delivers the two pins within 50 ps of each other, and the two clocks keep a
fixed phase, so every path between them is a timed synchronous path. The constraints
hold no clock groups, false paths or multicycle paths between them. A path in either
direction has one ``clk`` period, and its hold is checked at the same edge. The 50 ps
is added to the uncertainty of every such path: 85 ps for setup and 58 ps for hold.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Nets
     - Reaches
   * - ``s_axi_aclk`` to ``clk``
     - ``queue_limit``, ``hold``, ``start_request``, ``clear_request``
     - credits and queue writes, the ``uop_ready`` flops, the BIST engine and its
       gate, 192 counter flops and the 6 counter gate enables
   * - ``clk`` to ``s_axi_aclk``
     - core reset, core idle, BIST status, counters
     - read data and responses, and the enables of the registers written

A request to the core (BIST start, counter clear) is a level that lasts one
AXI4-Lite cycle, and the core acts on its rise, detected by a copy flop on ``clk``
that follows the level in every cycle, core reset included. The two sides are in
different reset domains, so no request is a toggle (E1). Core values are read as
levels at an AXI4-Lite edge.

Budgets. The two trees share no clock path, so no common-path credit offsets the
derates on their insertion delays, 10% of the tree in all (5% late on one side, 5%
early on the other). For setup at SS, with about 288 ps of tree, a crossing has
(1.111 - 0.085 - 0.029) / 1.05 = 0.950 ns for clock-to-output, logic and setup,
against 1.025 ns within ``clk``. A crossing thus loses about 79 ps of slack against
release 1.2's constraints (50 ps of uncertainty and 29 ps of derate). Release 1.2's
worst path has +114 ps at SS, so every crossing keeps about +35 ps before hold
repair. For hold at
FF, with about 169 ps of tree, a crossing needs 8 + 50 + 17 = 75 ps, plus any
difference between the two trees' mean arrivals, where the shared tree needs about
13 ps today (E4).

Crossing hold is repaired where the crossing's own net pays for it at SS, never at a
shared register input. A net from ``s_axi_aclk`` to ``clk`` takes its delay cells at
its launching flop before it fans out: ``clear_request`` before its 192 counter flops
and 6 gate enables, and ``hold`` before the ``uop_ready`` flops, whose other paths
have about +106 ps at SS. A path from ``clk`` to ``s_axi_aclk`` takes them at the
AXI4-Lite register that captures it, whose other paths are AXI4-Lite paths with
2.222 ns.

Tree. The AXI4-Lite branch, behind one gate of the ``clk`` tree in releases 1.0 to
1.4, moves to a root at the ``s_axi_aclk`` pin on the north edge. Its root delay is
chosen so that the mean arrival at the AXI4-Lite registers matches the mean arrival
of ``clk`` at the core registers within what the hold budget leaves, at SS and at FF
both, since a delay chain and a tree scale differently between corners. The rest of
the ``clk`` tree keeps its cells and sinks.

Scan. Each chain keeps one clock, or takes a lockup latch where it changes clock. The
AXI4-Lite chain holds only flops on ``s_axi_aclk``: the three confirmation flops
leave it, and the phase-sampling flop leaves its core chain. In ``shift`` the tester
drives both pins at 10 ns on the same edge, with the same uncertainty between them as
in ``func``, and the scan-shift simulation drives both pins.

Simulation. Every testbench drives the pin in the same time step as its ``clk`` edge.
A pin driven a delta after ``clk`` (a nonblocking assignment at the ``clk`` edge)
makes every path from ``clk`` to ``s_axi_aclk`` take no cycle in RTL and zero-delay
netlist simulation (E3).

Timing repair
~~~~~~~~~~~~~

Repair after the tree and on the global routes works on setup until 80 ps are left at
the estimates (``SETUP_SLACK_MARGIN``). With no margin, the worst path of the flow's
extracted timing read +47.6 ps in layout g4 of the third power grid, where the
second grid's had read +65.3 ps. With the margin it read +107.3 ps in layout g4s
(runs/ir_2.rst).

Hold is repaired on the extracted, routed layout. The tree and the global routes
repair only the misses that their estimates show (``HOLD_SLACK_MARGIN`` = 0), and
``flow/hold_fix.tcl`` buffers the register inputs that repair leaves short, mostly
port registers behind gated branches (route_2). The hold ECO (``flow/eco_hold.tcl``)
then extracts the routed layout, reads the SPEF at both corners and puts one delay
cell (HB1 to HB4, by the deficit at the fast corner) in front of each register or
SRAM input still under 2 ps, where setup at the slow corner pays for it. It
legalizes the cells and routes the nets it touched again, for up to three rounds.
The 2 ps margin is the measured difference between the flow's extraction and
sign-off's timing at the fast corner (+0.8 ps before the ECO and -0.3 ps after it).

The estimates read hold within -5.5 and +6.9 ps of the extracted layout at 98% of
the ends (hold_eco_1), so the earlier blanket margin of 20 ps padded ends that
needed nothing. Both columns below were measured by sign-off on layouts of the same
sources and workload.

.. list-table::
   :header-rows: 1

   * - Figure (hold_eco_1)
     - Blanket 20 ps margin
     - ECO at 2 ps
   * - All hold cells
     - 7,367
     - 1,974
   * - Instances, final (taps and fill left out)
     - 64,526
     - 59,133
   * - Virus power at TT
     - 75.9 mW
     - 75.3 mW
   * - Hold at FF, ``func`` and ``shift``
     - +14.5 ps, +14.8 ps
     - +1.7 ps, +1.7 ps
   * - Setup at SS, ``func``
     - +97.0 ps
     - +84.2 ps

The hold slack at FF is small but includes the constraints' 8 ps of hold
uncertainty.

Resets
------

Both reset pins are asynchronous and are synchronized by two flops in their own
domain, the AXI4-Lite one on the gated AXI clock in releases 1.0 to 1.4 and on the
``s_axi_aclk`` pin in release 1.5. Every other flop resets
synchronously, because ASAP7's scan flops have no reset pin. In ``test_mode`` the
pins drive the internal resets directly, so that the tester controls them.

A core reset alone empties the pipeline, restores the reset map and free list,
invalidates the checkpoints and clears the counters, while the AXI4-Lite slave keeps
answering. An AXI4-Lite reset alone returns the queue limits and ``BIST_CTRL`` to
their reset values and drops the transfer in flight, while the scheduler keeps
running. What each port does during and after each reset is specified in the
interface specification, section *Clocks and resets*.

Floorplan
---------

Data flows west to east and the crossing bus runs south to north. The floorplan
script (``flow/floorplan.py``) finds the macros and the bus cells in the netlist and
builds the regions below. Positions are in microns from the die's lower-left corner,
and the core starts at (1.62, 1.08).

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - West strip
     - 1.62 to 17.62
     - Uop, retire and recovery registers at the edge.
   * - Checkpoint column
     - 19.66 to 25.74
     - The four checkpoint SRAMs, mirrored (MY) so that their pins face east toward
       the map, 1.08 um apart and centred on the core's height (y 31.58 to 79.65).
   * - Rename
     - 27.74 to 56.16
     - Rename, the ready table and the free list.
   * - Crossing-bus channel
     - 56.16 to 75.92
     - Bus wires on M5 and M7, its cells fenced in y 52.11 to 59.13, its pins
       centred on the channel (inputs south, outputs north).
   * - Array
     - 75.92 to 125.01
     - The four queues with their dispatch buffers, selects and destination tags.
   * - Payload columns
     - 127.01 to 147.24
     - Inner column (R0) at 127.01, an 8.07 um channel, outer column (MY) at 141.16.
       One pair per quarter of the core's height, queue 0 north, with their lower
       edges at y 88.13, 60.86, 33.60 and 6.34.
   * - East strip
     - 149.24 to 165.24
     - Issue and load-tag registers at the edge.

Every macro has a 2 um halo without rows, and a row piece shorter than 14 um beside a
macro is dropped, because it would get no tap. The macros, the bus fence and the pin
spans are fixed. Everything else is placed freely. Four queue bands stacked north to
south were tried at placement and cost 160 ps of setup slack and 19,000 tracks of
global-route overflow, because every tag line must reach all four queues (place_1).
The placer puts the queues side by side in x with the select logic between them,
which keeps the tag lines short, and that arrangement is kept.

Pins are placed by edge as the interface specification lists them. The west and east
edges each take about 460 signal pins on M4. The north edge takes the 288 bus
outputs over the channel, ``clk`` and ``rst_n`` in 4 um at its centre and the
AXI4-Lite port east of them, on M5 and M7. The south edge takes the 288 bus inputs
and, east of the channel, the test ports.

Power grid
----------

Signals route on M2 to M7, and M1 holds the cell pins and rails. M8 and M9 carry
power from bumps on a 50 um grid over the whole block, alternating VDD and VSS, so
the bumps of one rail are 71 to 100 um apart. Sign-off feeds each rail where its M9
and M8 straps cross under a bump's 16 um landing pad.

Bumps
~~~~~

The block sits on the chip's bump grid with its first bump, a VDD bump, at
(8.5, 30.5) um from its lower-left corner. Eight bumps then land on the block, in
columns at x = 8.5, 58.5, 108.5 and 158.5 um and rows at y = 30.5 and 80.5 um. The
floorplan script tries every offset on a 0.5 um step that keeps each pad whole on
the block and picks the one that brings every payload pair nearest to a bump of each
rail, 32.8 um at the worst pair. The payload columns then stand between the bump
columns at 108.5 and 158.5 um. ``flow/bump_offset.py`` solves the M8 and M9 straps
as a sheet for every offset on a 1 um step, with the macros at the power that
sign-off counts. It finds the least drop at the payload SRAMs at this offset,
14.4 mV in the top straps at the worst one (runs/ir_2.rst). The sheet model
overstates the drop, since M7 carries current sideways too, but it ranks the
offsets. The integration notes (*Chilaw-ISQ integration notes*, Bumps) make the
offset a requirement on the chip.

Budget
~~~~~~

The limit is 19 mV at 1.25 times the virus power. The static drop is linear in the
current, so that is 15.2 mV at the virus power itself, which is 2.17% of the typical
corner's 0.70 V at which sign-off measures power. We split it as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (mV)
     - Planning estimate (mV)
   * - M8 and M9, bump to strap
     - 10
     - 4.4
   * - M7 down to the cell rails
     - 3
     - 
   * - Margin
     - 2.2
     - 
   * - Total at the virus power
     - 15.2
     - 

Only the total is checked (the sign-off ir check, per rail). The split guides the
strap design. The drop files of sign-off give the drop at the supply pins only, so
the split is not measured.

For the planning estimate we took each 1R1W macro at 2.0 mW and each checkpoint
macro at 1.5 mW (22 mW for the 12), and 40 to 50 mW for the block, about 2 W/mm2. At
45 mW and 0.70 V the block draws 64 mA. Each bump of one rail serves 2 x 50\ :sup:`2`
= 5,000 um2, so it carries about 16 mA. We took the two strap layers as one sheet of
:math:`R_s` = 1.6 ohm per square for each rail (0.4 ohm per square for M9 at a
quarter of its width, M8 taken as equal). A bump fed over a pad of radius *a* = 8 um
that serves a disc of radius *b* = 40 um then drops
:math:`\Delta V = \frac{I R_s}{2\pi} (\ln(b/a) - \frac{1}{2}) = 4.4` mV. Fed at one
point (*a* about 0.5 um) the same bump drops 15.5 mV, above the whole budget, which
agrees with the 2.7% measured on a similar grid with one point a bump. At a 100 um
pitch each bump would carry four times the current and drop about 29 mV even over
its pad.

The block came out far above that estimate. Sign-off measured 79.5 mW on the virus
in layout g4, of which it counts 51.9 mW in the macros: 4.99 mW for each payload SRAM
from its Liberty view, and 2.55 mW for each checkpoint SRAM from its Liberty view
plus the 0.45 mW that the limits add (runs/ir_2.rst). The whole run of the final
layout, signoff_3, measured 79.6 mW and a drop of 13.2 mV on VDD and 12.3 mV on VSS
(runs/signoff_3.rst). A payload pair then draws
10 mW in 204 um2, where the specification's figures give 4 mW. These figures rest on
typical-only SRAM models and are estimates.

Grids
~~~~~

Three grids were built. Each was measured by sign-off's power and drop checks on a
full layout.

.. list-table::
   :header-rows: 1

   * - Grid
     - Straps
     - Drop VDD / VSS (mV)
     - Run
   * - First
     - M8 and M9 at 27% of each layer a rail, M7 every 10.8 um
     - 33.5 / 33.0 at 95.6 mW
     - ir_1
   * - Second
     - M8 and M9 2.0 um at 4.8 um (42% a rail), M7 every 5.4 um
     - 20.6 / 21.2 at 95.8 mW
     - ir_1, signoff_2
   * - Second, limits without the double count of payload power
     - as above
     - 17.3 / 17.0 at 79.8 mW
     - ir_2
   * - Third (layout g4)
     - as above, M5 every 5.4 um, denser M5 and M6 over the payload SRAMs, a second
       M7 strap of each rail over each payload SRAM
     - 13.2 / 12.3 at 79.5 mW
     - ir_2
   * - ECO 2 (top straps within the spacing rules)
     - as the third below M8, M8 and M9 2.0 um at 6.25 um (32% a rail), 1.125 um gaps
     - 14.7 / 14.3 at 79.7 mW
     - eco2_1, signoff_6

The third grid's M8 and M9 straps stand 0.4 um apart and break the layers' spacing
rule, which ECO 2 mends (ECO 2: top grid). The second grid left its worst drop in two places. The rows just east of the outer
payload SRAMs start at the macro halo, and their 18 nm M1 and M2 rails ran up to
10 um to their first M5 strap. Over each payload SRAM a single M7 strap of each rail
crossed three M6 straps, so about 4.3 mA a macro went down through three M6-to-M7
vias. The third grid answers both:

- M5 every 5.4 um over the whole core, in place of 10.8 um. This halves the longest
  rail run and doubles the via stacks, and it took both rails under the limit.
- A macro grid over each payload SRAM, with M5 every 0.768 um reaching every M4 rail
  pair of the macro and M6 every 2.7 um, twice as dense as over the core.
- A second M7 strap of each rail over each payload SRAM, midway between the core's.
  The second M7 straps over the whole payload columns (layout g3) cut the loop slack
  from +102.3 to +45.7 ps, so they stand over the macros only (+70.0 ps in g3b,
  +106.7 ps in g4 with the M5 straps).
- Over each checkpoint SRAM, M5 every 1.536 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Strap width (um)
     - Pitch per rail (um)
     - Where
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - 0.12
     - 5.4, 0.768 over payload SRAMs, 1.536 over checkpoint SRAMs
     - whole core
   * - M6
     - 0.288
     - 5.4, 2.7 over payload SRAMs
     - whole core
   * - M7
     - 0.544
     - 5.4, and a second strap over each payload SRAM
     - whole core
   * - M8, M9
     - 2.0
     - 4.8, from ECO 2 6.25 with 1.125 um gaps
     - whole block

The stock via arrays break the cut spacing of V6 and V8, so those two connections
use a wider cut pitch (0.078 and 0.114 um). The straps take about 6% of M5 (3% in the
second grid), 11% of M6 and 20% of M7. M5 and M7 carry the tag lines north and south,
and in g4 they kept 94% and 98% of their global-route capacity. The loop kept its
slack (+106.7 ps in g4). The worst setup paths elsewhere lost up to 25 ps, which the
setup margin of repair won back (Timing repair). In g4 the worst VDD point is the
checkpoint SRAM at the top of its column, which has no stacks of its own, and the
worst VSS point a payload SRAM. Stacks over the checkpoint SRAMs were not tried.

Test
----

Full scan runs in ``shift`` at 100 MHz, with ``scan_en`` and ``test_mode`` held by
case analysis in each mode. Plain flops are swapped for ``SDFH`` scan flops after the
floorplan and stitched by location after the first global placement into 16 chains.
Chains stay within one clock domain, so the AXI4-Lite flops form one chain of their
own, and no chain ends on a synchronizer's first stage. ``SDFHx1`` has only an
inverted output, so data inverts along a chain.

We planned for about 9,000 flops. With one short AXI4-Lite chain (about 200 flops), the
other 15 chains hold about (9,000 - 200) / 15 = 587 flops each. The longest chain
sets the shift time, about 590 cycles or 5.9 us per pattern at 100 MHz, load and
unload overlapped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planning estimate
     - From the stitch (netlist_sims)
   * - Scan flops
     - 9,000
     - 9,684
   * - AXI4-Lite chain
     - 200
     - 126
   * - Longest core chain
     - 590
     - 638
   * - Shift time per pattern (us)
     - 5.9
     - 6.38

A scan-shift simulation flushes every chain on the final netlist, and a BIST
simulation runs on it too.

ECO 1
-----

Release 1.0's RTL and flow stay frozen, so that ``make`` still rebuilds its layout.
The changes for snapshot room and the AXI4-Lite clock are a patch (eco/eco1.patch),
which ``make`` applies to a copy of the sources and synthesizes with the frozen
script. The ECO stage then works on the routed release 1.0 database:

- The endpoints whose input cones the patch changes (register inputs, clock-gate
  enables, macro inputs and ports) are found by structure and by random-simulation
  signatures against the release's synthesized netlist (204 of them).
- Their cones are copied from the patched netlist into the database, reusing every
  existing net that a local proof shows to be the same, and the logic they replace
  is swept. The 66 new flops of the slave become scan flops on the AXI4-Lite clock
  leaves and join its scan chain, which grows from 126 to 192.
- The new cells are placed with every other cell locked, the changed nets are
  routed incrementally, and setup and hold are repaired on the new cells alone,
  setup to 110 ps, the release's worst path in the flow's own report.
- The frozen flow's steps fill, finish and stream the result.

The ECO has its own sign-off configuration, ``isq_eco1``, with the same locked limits,
a frozen table that keeps ports, pins, outline, placement and clock tree but for the
removed cells and the new flops, and a goal on the cells it adds (runs/eco1_1.rst).

ECO 2: top grid
---------------

The M8 and M9 straps of releases 1.0 and 1.1 are 2.0 um wide at a 4.8 um pitch for
each rail, so a VDD strap stands 0.4 um from a VSS strap and each rail takes 42% of
both layers. That breaks the kit's rules (finding V1). The technology LEF asks 1.0 um
between M8 or M9 wires wider than about 1.0 um that run side by side for more than
about 1.8 um, and allows 2.0 um at most. The DRC deck asks 1.0 um between any two M8
or M9 edges where one edge is 1.0 um or longer, and 2.0 um at most in width. A strap
runs the length of the block, so every gap must be 1.0 um or more, whatever the
widths. With equal widths *w* and gap *g* a rail takes *w* / (2\ *w* + 2\ *g*) of a
layer, at most 33% (2.0 um straps, 1.0 um gaps).

ECO 2 draws M8 and M9 again, with their vias to M7 and between each other, on the
filled ECO 1 database. Cells, placement, the clock tree, the signal wires and all of
M1 to M7 stay as they are, so the drop that M7 and below add does not change.

Model
~~~~~

The sheet model of the Bumps section has no strap positions, so it cannot say where
a pad lands against the straps. ``flow/top_grid.py`` solves each rail as a resistor
mesh of its own straps: M9 and M8 at their real centres and widths, joined by the V8
array at each crossing, and the rail's M7 straps of the routed layout joined to M8 by
the V7 array at every crossing. Sheet resistances are those of the kit's extraction
rules and layer settings (0.338 ohm a square on M8, 0.356 on M9, 0.401 on M7, 8.2
ohm a V7 cut and 6.3 ohm a V8 cut). The load is sign-off's virus load (5.0 mW a
payload SRAM, 3.0 mW a checkpoint SRAM, 27.7 mW of logic), and the rail's M9 nodes
under each of its pads are held at 0 V, as sign-off feeds it.

The mesh overstates: on the 42% grid it puts 13.2 mV at the worst payload SRAM on VSS
in the top grid alone, where sign-off measured 12.3 mV for the whole grid. So we use
it for differences. The estimate of a grid's sign-off drop is release 1.1's measured
drop (13.2 mV on VDD, 12.3 mV on VSS) plus the mesh's change at the same worst point.
The two grids that sign-off measured came within 0.6 mV of their estimates.

Choices
~~~~~~~

Offsets are those of the mesh's least drop, or of the most crossings under the pads.
Crossings are the fewest of one rail under any of its pads. Drops are in mV at the
virus power; the mesh columns give payload / checkpoint SRAM.

.. list-table::
   :header-rows: 1

   * - Grid
     - M8 and M9 straps (um)
     - Share a rail
     - Crossings VDD / VSS
     - Mesh VDD
     - Mesh VSS
     - Estimate VDD / VSS
     - Sign-off VDD / VSS
   * - Release 1.1 (breaks the rules)
     - 2.0, gap 0.4, pitch 4.8
     - 42%
     - 9 / 9
     - 12.2 / 6.2
     - 13.2 / 6.1
     -
     - 13.2 / 12.3
   * - Narrow straps
     - 1.4, gap 1.0, pitch 4.8
     - 29%
     - 9 / 9
     - 16.8 / 8.9
     - 17.6 / 8.6
     - 15.8 / 16.7
     -
   * - VDD wider
     - 2.0 / 1.5, gap 1.0, pitch 5.5
     - 36% / 27%
     - 6 / 9
     - 14.8 / 7.0
     - 20.0 / 8.8
     - 13.9 / 19.1
     -
   * - Wide straps at 6.0 um
     - 2.0, gap 1.0, pitch 6.0
     - 33%
     - 6 / 4
     - 14.5 / 8.4
     - 16.3 / 8.7
     - 15.4 / 15.3
     -
   * - First trial at 6.0 um
     - 2.0, gap 1.0, pitch 6.0
     - 33%
     - 4 / 6
     - 16.7 / 8.6
     - 15.0 / 8.2
     - 15.6 / 14.1
     - 16.2 / 13.7
   * - Chosen, 6.25 um
     - 2.0, gap 1.125, pitch 6.25
     - 32%
     - 6 / 6
     - 14.9 / 7.8
     - 15.0 / 7.9
     - 14.7 / 14.1
     - 14.7 / 14.3

Narrow straps at the old pitch keep the most crossings under the pads but lose the
most metal. A share that differs between the rails moves drop from one rail to the
other: wider VDD straps help VDD by 1.3 mV and cost VSS more than twice that at its
payload SRAM. At 6.0 um the offset alone moves the worst rail by 1.5 mV, and none of
the offsets that we tried estimated both rails under 15.2 mV. The first trial, the
6.0 um grid with VDD at the pads' first crossings, measured 16.2 mV on VDD.

The pitch decides how the pads land. The bumps stand 50 um apart, and 50 um is eight
pitches of 6.25 um, so every pad of a rail sees its straps at the same phase, and an
offset can give each pad three straps of its rail in each direction where the block's
edge allows. At 6.0 um the phase moves by 2 um from one bump column to the next, and
some pads get only two. The chosen grid feeds each rail at 33 crossings, against 25
and 30 in the first trial, and gives up 1% of each layer for it. It measured 14.7 mV
on VDD and 14.3 mV on VSS, 18.4 and 17.9 mV at 1.25 times the power.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Gap (um)
     - Pitch a rail (um)
     - VDD straps, first at (um)
     - VSS straps, first at (um)
   * - M9
     - vertical
     - 2.0
     - 1.125
     - 6.25
     - x = 2.995 to 4.995, 26 straps
     - x = 6.12 to 8.12, 26 straps
   * - M8
     - horizontal
     - 2.0
     - 1.125
     - 6.25
     - y = 2.955 to 4.955, 17 straps
     - y = 6.08 to 8.08, 17 straps

Each strap runs the whole core. The lowest VDD strap on M8 starts below the ends of
the M7 straps that stop at y = 3.68 um, so it meets only the longer M7 straps over the
payload columns (25 crossings without a via).

Cost at the bumps
~~~~~~~~~~~~~~~~~

Each rail draws about 114 mA from four pads, and the busiest pad carries 36 to 41 mA
in every grid. What changes is how many crossings share it. The 42% grid has 9 to 16
under each pad, the chosen grid 6 to 9, so its busiest crossing carries 10.4 and
10.5 mA on the two rails, against 8.8 and 9.3 mA (mesh figures).

Vias
~~~~

The arrays keep the cut pitch of the release layout: 0.078 um for V7 (0.032 um cuts
at the LEF's 0.046 um) and 0.114 um for V8 (0.040 um cuts at 0.074 um, above the
LEF's 0.057 um, since the stock pitch broke the deck). An array fills the crossing
across each strap, 26 by 7 cuts at an M7 by M8 crossing and 17 by 18 at an M8 by M9
crossing, as in the release layout. M8 wider than 1.805 um needs two cuts or more to
each neighbouring layer, which every array holds.

Bumps
~~~~~

The bump offset (8.5, 30.5) um stays. The strap offset does the fitting on the
block's side, and the chosen grid puts both rails under the limit, so the integration
notes keep their requirement on the chip. The mesh was not run for other bump
offsets.

1.0 GHz grade
-------------

The grade ``isq_1g`` is release 1.2's function laid out again at a 1.000 ns core
clock, for the same slot: the outline, pin placement, pin order and bumps of release
1.2. The AXI4-Lite clock stays the core clock divided by two, now 2.000 ns. Corners,
5% OCV and the 35 ps setup and 8 ps hold uncertainty are unchanged, and each port
budget is the same share of the period, rounded to the stricter picosecond.

.. list-table::
   :header-rows: 1

   * - Ports
     - 900 MHz (ps)
     - 1.0 GHz (ps)
   * - ``uop_*`` in / ``uop_ready`` out
     - 500 / 555
     - 450 / 500
   * - ``load_*`` in
     - 610
     - 549
   * - ``retire_*``, ``recover_*``, ``xbus_in_*`` in, ``xbus_out_*`` out
     - 445
     - 401
   * - ``issue_*`` out
     - 555
     - 500
   * - ``s_axi_*`` (35% of 2.222 and 2.000 ns)
     - 778
     - 700
   * - ``s_axi_aclk`` sampled on ``clk`` (35% of the core period)
     - 389
     - 350

The sources are the frozen tree with the ECO 1 patch, copied and patched by make
(``grade/1g.mk``), with the constraints ``constraints/isq_1g_func.sdc`` and
``constraints/isq_1g_flow.sdc``. They differ from release 1.2's in the numbers above
and the reset pins' bound of one period, and add no exception. Shift is timed at
10 ns with release 1.2's shift constraints.

Timing
~~~~~~

Release 1.2 signed off with +114.1 ps of setup slack at SS in ``func``. We re-timed its
sign-off layout with the same parasitics and libraries and moved only the clock edge
and the port budgets, to see which paths a 1.000 ns clock reaches first. A register
path loses 111 ps, a path between AXI4-Lite registers 222 ps, and a port path gets
back the budget that its port gives up. No endpoint of the release 1.2 layout goes
below zero, 12 keep less than 25 ps and 71 less than 50 ps.

.. list-table::
   :header-rows: 1

   * - Endpoints (release 1.2 sign-off, SS, ``func``)
     - At 1.111 ns (ps)
     - At 1.000 ns (ps)
   * - Dispatch buffer count (squash survivors)
     - +115.3
     - +4.3
   * - Free-list count in rename
     - +116.2
     - +5.2
   * - Dispatch buffer slot write gates
     - +124.4
     - +13.4
   * - Entry ready bits, written at dispatch
     - +131.9
     - +20.9
   * - AXI4-Lite read data (ECO 1's slave)
     - +138.9
     - +27.9
   * - ``uop_ready`` flops (ECO 1's snapshot room), from ``uop_data`` / from
       ``group_valid``
     - +114.1 / +163.1
     - +53.1 / +52.1
   * - Wakeup loop, ready flop to ready flop
     - +153.1
     - +42.1
   * - Rename map write
     - +197.8
     - +86.8

The dispatch buffer's count of squash survivors and rename's free-list count limit,
not the map write, which keeps 87 ps. The ports keep at least 53 ps (``uop_data``
into the ``uop_ready`` flops), the issue ports 178 ps and the load-return tags 180 ps.
The router's own timer reads output ports about 34 ps worse than sign-off on the same
layout, since it takes the early latency of a budget's reference flop, so the flow's
reports of the grade read tighter than its sign-off.

The limiting paths are already two thirds LVT and SLVT cells, while the whole netlist
is 91.2% RVT, 6.3% LVT and 2.6% SLVT. By the SS Liberty views an LVT cell takes 0.74
to 0.80 of its RVT twin's delay and an SLVT cell 0.59 to 0.66, for 7 and 43 times the
leakage. Swapped in place on the release 1.2 layout, LVT on the cones of the limiting
arrays left each array at least 21 ps at 1.000 ns, and SLVT at least 50 ps, with about
550 cells, one point of SLVT share. In the wakeup loop the tag broadcast takes 63 ps
(16 ps of wire, 47 ps in its four drivers). Tag drivers at the centre of their
comparators with a balanced three-level tree are worth an estimated 17 to 19 ps with
LVT buffers and 37 to 41 ps with SLVT ones, and a copy of each driver per queue pair,
an RTL change, about 60 ps. The loop therefore stays ahead of the dispatch paths.

The plan was to take the levers in that order: the flow's own repair at the new clock
with the threshold voltages free, as in release 1.2, then placement of the tag
drivers, then RTL. The first lever was enough. Synthesis at 1.000 ns and repair to
release 1.2's 80 ps margin met 1.000 ns with room on the first layout (run g1_1:
+128.1 ps of setup at SS, +0.9 ps of hold at FF, sign-off), so the drivers keep the
flow's placement and no timing patch follows ECO 1's. The grade's RTL is release
1.2's, and its benches are the released ones at 1.000 ns.

Drop
~~~~

The virus draws more at the faster clock. Sign-off's power of the first layout of the
grade (run g1_1, release 1.2's floorplan and grid) is 86.0 mW against release 1.2's
79.6 mW, 8% more: a payload SRAM draws 5.53 mW and a checkpoint SRAM 2.82 mW by
Liberty, and the logic 30.4 mW. Nothing is added to the macros, so a checkpoint SRAM
counts less than the 3.0 mW of the 900 MHz releases.

On release 1.2's grid the strap-level mesh model (``flow/top_grid.py``, ECO 2: top
grid) puts 16.5 mV in the top straps at the worst payload SRAM on VDD at this load,
against 14.9 mV at the 900 MHz load, 11% more, and 7.7 against 7.8 mV at the top
checkpoint SRAM. Scaled so, release 1.2's two VDD worst points, the south payload
SRAM (14.69 mV) and the top checkpoint SRAM (14.67 mV), come to 16.2 and 14.5 mV.
The first layout measured 16.2 mV at the south payload SRAM and 14.2 mV at the top
checkpoint SRAM on VDD, and 15.9 mV at the north payload SRAM on VSS, all against
15.2 mV. A gain of 7% at both columns is needed.

The top straps are at the spacing rules' share already, the bumps keep their pitch
and offset, and M7 is not added over the SRAM columns (the third grid's trials lost
18 to 24 ps of loop slack to it), so the gain must come from below M8 and from where
the SRAMs sit. The sign-off current map of trial C shows where the payload current
runs: 17.5 mA cross x = 124 um on M8 south of y = 40 um, eastward from the bump
column at x = 108.5 um, 2.2 mA on M6, and 4.8 mA come south on M9 from the north.
The outer payload SRAM of each pair is the worst one, since it stands 14 um farther
from that bump column than the inner one.

We tried each lever on a full layout of the grade, each measured by sign-off's power
and ir checks (drops in mV at the virus power, VDD / VSS, worst payload SRAM, top
checkpoint SRAM and worst logic; runs/g1_grid.rst):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from release 1.2's grid and floorplan
     - Payload
     - Checkpoint
     - Logic
     - Setup, flow (ps)
   * - g1_1
     - none
     - 16.2 / 15.9
     - 14.2 / 10.8
     - 14.9 / 14.4
     - +116.2
   * - A1
     - checkpoint SRAMs: M5 at twice the density, M6 0.288 um every 2.7 um, V6 arrays
     - 16.2 / 15.9
     - 10.0 / 8.8
     - 15.0 / 14.3
     - +102.4
   * - A2
     - A1 with M6 0.576 um over both kinds of SRAM
     - 16.0 / 15.7
     - 8.8 / 8.3
     - 15.1 / 14.3
     - +104.3
   * - B
     - outer payload pairs 6.5 um inward
     - 15.9 / 15.6
     - 14.2 / 10.8
     - 14.4 / 14.0
     - +109.0
   * - C
     - A2 and B
     - 15.6 / 15.4
     - 8.8 / 8.3
     - 14.8 / 14.0
     - +113.9
   * - E
     - A1, B and both payload columns 8 um west
     - 13.5 / 13.8
     - 10.0 / 8.8
     - 13.0 / 13.9
     - +117.3
   * - D, chosen
     - A2, B and both payload columns 8 um west
     - 13.4 / 13.6
     - 8.9 / 8.3
     - 12.6 / 13.7
     - +98.6

The stacks act only where the SRAM's own grid was weak. The checkpoint SRAMs had no
M6 straps of their own, and the core's M6 straps missed part of their rails, which
the flow's drop analysis reported as metal that no via joined. Their own stacks take
29 to 38% off their drop. At the payload SRAMs the wider M6 gains 0.3 mV, because
their drop is mostly in the M8 path from the bump column. Pulling the outer pairs
inward gains 0.3 mV more. Moving both columns 8 um west, toward the bump column at
x = 108.5 um that feeds the south pair's VDD and the north pair's VSS, gains 2.2 mV.
It costs the other rail of each pair, whose bumps stand east, but that rail had
5 mV to spare there. The east strip of issue and load-tag registers grows from 16 to
24 um, and the pins stay where release 1.2 has them.

Both D and E gain more than 7% at both columns. D is chosen: 13.4 mV on VDD at the
payload SRAMs (17% below the first layout) and 8.9 mV at the checkpoint SRAMs (37%),
with its worst point 13.7 mV in the logic on VSS. That is 1.5 mV under the limit, 17.1
mV at 1.25 times against 19 mV. The bump offset (8.5, 30.5) um and the feed points
are release 1.2's; ``make 1g-feed-points`` compares them.

Build
~~~~~

The flow variant ``1g`` runs release 1.2's stages and settings with
``flow/config_1g.mk`` on top: the floorplan script keeps release 1.2's core
(``--core``), places the bumps and pins for release 1.2's columns and then moves the
payload pairs (``--payload-pull``, ``--payload-west``), and ``flow/pdn_1g.tcl`` draws
release 1.2's top straps with pdngen and the SRAM stacks above. Scan, clock gating,
the clock tree, repair to an 80 ps setup margin, routing, fill and the hold ECO are
release 1.2's stages.


Dense derivative
----------------

The derivative ``isq_dense`` is release 1.2's function at 900 MHz laid out again from
its RTL for a denser core's slot, 12% smaller. Clocks, corners, port budgets, the
drop limit and the benches are release 1.2's, and so are the sources (the frozen tree
with the ECO 1 patch, ENTRIES 8, all 12 SRAMs) and both modes' constraints. Only the
outline is new, as a goal of its own: the die at most 16,310 um2.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The die keeps release 1.2's width and loses 50 rows: 166.86 x 97.74 um (16,308.9
um2), with a core of 163.62 x 95.58 um, 3030 sites by 354 rows of 0.27 um. The width
stays because the bumps keep their 50 um pitch and 16 um pads. Four bump columns need
166 um, and a 3:2 die of the same area, 156.4 um wide, would hold three, so each rail
would have three bumps instead of four, each carrying a third more current.

Utilization is measured over the rows as well as over the core, since the macros, their
2 um halos and the row pieces dropped beside them take the same area in both dies.
The figures below are from the floorplan check and the global placement log of each
layout (release 1.2's placement is release 1.0's, which ECO 1 kept).

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.2
     - Derivative
   * - Core (um2)
     - 17,848
     - 15,639
   * - Rows (um2)
     - 15,262
     - 13,060
   * - Macros, halos and dropped row pieces (um2)
     - 2,586
     - 2,579
   * - Synthesized cells and macros over the core
     - 47.0%
     - 53.9%
   * - Synthesized cells over the rows
     - 47.9%
     - 56.2%
   * - Global placement: cells, inflation included, over its free area
     - 55.4%
     - 65.1%
   * - Placed cells over the rows
     - 55.3%
     - 64.9%

Release 1.2 placed at a density of 0.60 with 1.08 times its minimum feasible density.
The same headroom over 0.651 gives the derivative's 0.70. Release 1.2's final cells and
taps would fill about 70% of the derivative's rows, against 60% of its own; the
derivative's own final cells and taps fill 68.2% (8,903 um2, ``scripts/cell_counts.py``
on the final layout). The floorplan check takes the derivative's core and the
floorplan script's 53.9% as its inputs, and bounds the placed cells at 72% of the rows,
the fill at which the plan's review rejected a 346-row outline.

Placement trial
~~~~~~~~~~~~~~~

Before the floorplan was fixed, the ECO 1 netlist (the derivative's synthesis gives
the same netlist byte for byte) was placed and globally routed in the derivative's core
in two floorplans, both with release 1.2's columns and the grade's grid:

- d_t1: a payload pair in the middle of each quarter of the core's height, as in
  release 1.2, 7.1 um between pairs.
- d_t2: two pairs about each bump row, 4 um apart across the row.

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.2
     - d_t1
     - d_t2
   * - Placed setup slack at SS, flow report (ps)
     - +43.2
     - +25.8
     - +56.2
   * - Global route: edges over the adjusted capacity, all with free tracks
     - 2
     - 6
     - 7
   * - Global route: setup slack at SS, flow estimate (ps)
     - +95.6
     - +122.9
     - +95.5
   * - Global route use, M2 / M3 / M4 / M5 / M6 / M7 (%)
     - 25.6 / 35.5 / 44.5 / 29.0 / 44.7 / 24.4
     - 28.6 / 39.2 / 48.9 / 33.4 / 49.5 / 28.3
     - 28.4 / 39.2 / 48.4 / 33.3 / 48.8 / 28.2
   * - Tightest area, share of what detailed routing can fill
     - 106%
     - 107%
     - 105%

Neither floorplan overflows: every edge over its adjusted capacity has free tracks,
and the tightest areas lie along the south edge west of the bus channel, as in release
1.2. The horizontal layers carry 3 to 5 points more of their tracks, as expected from
12% fewer tracks for the same west-east demand. d_t1 keeps 27 ps more at global route
and is kept. The trial's layout went on to GDS unchanged.

``flow/guide_use.py`` splits the global route's use of the tracks by region from the
route guides (the share of all tracks, blocked ones included, so lower than the
router's own usage):

.. list-table::
   :header-rows: 1

   * - Region, release 1.2 / derivative (%)
     - M2
     - M4
     - M5
     - M6
     - M7
   * - Checkpoint column
     - 3.6 / 4.4
     - 10.8 / 11.8
     - 6.9 / 7.9
     - 26.9 / 28.3
     - 3.0 / 6.3
   * - Bus channel
     - 18.5 / 20.8
     - 40.0 / 46.5
     - 39.9 / 44.3
     - 25.3 / 29.9
     - 27.4 / 31.0
   * - Wakeup array
     - 21.8 / 25.4
     - 45.3 / 52.8
     - 25.8 / 28.8
     - 31.2 / 36.9
     - 15.0 / 15.7
   * - Payload columns
     - 11.4 / 13.6
     - 21.6 / 22.7
     - 10.6 / 10.0
     - 33.2 / 30.3
     - 10.4 / 5.9

Rename's outputs cross the bus channel on M4 and M6, which take 46.5% and 29.9% of
the channel's tracks. The tag broadcast runs north to south in the wakeup array on M3
and M5, whose wires shorten with the die, and its horizontal layers rise by 4 to 8
points. Over the SRAM columns M6 stays near 30%, the straps' share.

Bumps
~~~~~

The bumps keep the 50 um pitch, the 16 um pads, the alternation of VDD and VSS and
the x offset of 8.5 um, so the four columns stand where release 1.2 has them. Two bump
rows fit the shorter die, and each row's bumps take the current of the part of the
die nearer to them. We split the virus current of 113.6 mA a rail by row with the
current map of ``flow/bump_offset.py`` (macros at 4.99 and 3.0 mW, logic 27.6 mW).
With release 1.2's y offset (30.5 um) the south row would serve 55.5 um of the die's
height and the north row 42.2 um: 65.5 and 48.1 mA a rail, the south row 15% above
half. The floorplan script's fit to the payload
pairs gives 24.0 um, but there each VSS pad covers only two of its rail's M8 straps
(22 feed points against VDD's 33), since the pads moved by 6.5 um and the straps repeat
every 6.25 um. The derivative takes 24.25 um: rows at 24.25 and 74.25 um serve 49.25
and 48.5 um of the height, and release 1.2's phase between pads and straps is kept, so
each pad covers three straps of its rail and each rail has 33 feed points
(signoff/isq_dense.bumps.toml, from ``flow/bumps.tcl``). The rows then carry 57.2 and
56.4 mA a rail, about 28 mA a bump.

Drop
~~~~

The estimate before the first layout started from the grade's measured drop, 13.5 mV
on VDD at the inner payload SRAM of queue 0 and 14.3 mV on VSS in the short logic rows
between the northern payload pairs, at 86.0 mW. At release 1.2's 79.6 mW these scale
to 12.5 and 13.2 mV. Three terms change in the derivative:

- Top straps. The sheet model of the M8 and M9 straps (``flow/bump_offset.py`` with
  the loads above) gives 11.46 mV at the payload SRAMs with the bump rows at 24.0 or
  24.25 um, against 11.09 mV for the grade's floorplan, 3% more. With release 1.2's
  offset it gives 12.82 mV (16% more), which the balanced rows avoid.
- Below M8. The logic's current density over the rows rises by 17% (the same logic
  power on 13,060 instead of 15,262 um2), and with it the drop from the rails to M8,
  which the sheet model does not hold. Its share of the total is an assumption, not a
  measurement: a fifth at a payload SRAM, where the SRAM's own stack carries most of
  the current, and two fifths in the logic rows, within the 3 mV that the power grid's
  budget gives the layers from M7 down.
- The SRAM pairs. In bands of 23.9 um the pair centres stand 10.5 to 13.4 um from the
  nearest bump row, against 9.3 to 11.5 um in the grade and 17.5 um for the south pair
  with release 1.2's offset. The pairs about the rows of trial d_t2, 10.4 um from them,
  gave nothing more in the sheet model (11.57 mV).

That gave 12.5 x (0.8 x 1.03 + 0.2 x 1.17) = 13.2 mV on VDD at the payload SRAMs and
13.2 x (0.6 x 1.03 + 0.4 x 1.17) = 14.3 mV on VSS in the logic rows, about 1 mV under
the limit. The start is the grade's grid, with no strap added on M5 or M7, so the loop
pays nothing for the drop.

Sign-off measured the first layout (run dense_1, bump rows at 24.0 um) at 12.8 mV on
VDD, in the logic east of the south payload pair, and 13.9 mV on VSS at the inner
payload SRAM of queue 3, which two straps a VSS pad fed. With the rows at 24.25 um and
three straps under every pad (run dense_ir2, same layout) VSS fell to 13.0 mV, and VDD
stayed at 12.8 mV. The short rows between the northern payload pairs, the grade's VSS
worst point, are no longer the worst: the pairs there stand 7.1 um apart, where the
grade's pull of the outer pairs left 4.0 um.

Floorplan
~~~~~~~~~

The columns and data flow are release 1.2's, as the grade has them:

- Checkpoint SRAMs west at x = 19.656 um, facing east, centred on the core's height
  (y = 24.86 to 72.88 um).
- The crossing-bus channel at a third of the width, x = 56.16 to 75.92 um, with its
  fence of 19.8 x 7.0 um at mid-height.
- The wakeup array in the middle, placed by the placer.
- The payload pairs east, the grade's 8 um west of release 1.2's columns (inner
  x = 119.016 um R0, outer x = 133.164 um MY, 8.07 um apart), one pair a quarter of
  the core's height, queue 0 north.

Four pairs of 16.8 um macros take 67.2 um of the 95.58 um column. With 4 um between
pairs 79.2 um would be taken and 16.4 um would remain. The grade's 6.5 um pull of the
outer pairs would leave 0.6 um between pairs, so the pairs stay in their bands: 7.1 um
between pairs and 3.5 um to the core's edge. West and east pins keep release 1.2's
order on the shorter edges (``flow/dense_pins.py`` scales their positions to the new
height on the M4 tracks), and north and south pins keep release 1.2's x positions.

Timing
~~~~~~

Release 1.2's worst endpoint groups at SS are the dispatch buffer's count (+115.3 ps
at 1.111 ns), rename's free-list count (+116.2 ps), the slot write gates (+124.4 ps),
the entry ready bits (+131.9 ps), ECO 1's AXI4-Lite read data (+138.9 ps), the
``uop_ready`` flops (+114.1 ps), the wakeup loop (+153.1 ps) and rename's map write
(+197.8 ps). The west-east spans keep their length. The north-south spans shrink by
12%: the tag broadcast across the queues, the bus channel's flops and the checkpoint
column's reads and writes, which feed the dispatch buffer's compare and rename. No path
gets longer, so the risks are congestion detours and hold cells that find no room at
the port registers, where the rows are as full as elsewhere.

The first layout (run dense_1) met timing with the flow's own repair to release 1.2's
80 ps margin: +150.5 ps of setup at SS in ``func``, with rename's map write from the
free list's head now the worst path. Hold is +0.6 ps at FF, on a scan path between two
issue registers, and +8.3 ps at SS, at a port register (``uop_data`` into the input
skid register). Repair placed 2,486 hold cells: 1,647 after the tree, 751 at global
route and 88 in the hold ECO. The risk named above showed: after the tree and again
at global route, hold repair found no room in the rows for more cells beside the
AXI4-Lite slave's address registers and the input registers, and left ends up to
14.7 ps short. The hold ECO on the routed layout, which may move cells aside, closed
them. Neither release 1.2 nor the grade met that limit.

Build
~~~~~

The flow variant ``dense`` runs release 1.2's stages and settings with
``flow/config_dense.mk`` on top: the floorplan script keeps the derivative's core
(``--core``) and bump offset (``--bump-offset``) and moves the payload columns 8 um
west, ``flow/pdn_1g.tcl`` draws the grade's grid, ``flow/pins_1g.tcl`` fixes the pins
that ``flow/dense_pins.py`` set on the shorter die, and placement runs at a density
of 0.70. Synthesis, scan, clock gating, the clock tree, repair, routing, fill and the
hold ECO are release 1.2's stages (``dense/dense.mk``).


Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Measured by
   * - Clock
     - 1.111 ns, setup and hold at SS with 5% OCV, hold also at FF, both modes
     - sign-off timing
   * - Issue rate under the virus
     - at least 3.95 uops a cycle
     - test=workload
   * - Uop input to issue output
     - at most 7 cycles (6 planned, 7 behind branch-dense groups)
     - test=latency, test=branch_latency of the review bench
   * - Issue rate with one to four branches a group
     - recorded, bound 1.6 by one snapshot write a cycle
     - test=branch_dense
   * - Dependent single-cycle issue gap
     - 1 cycle
     - test=latency
   * - Static IR drop
     - 15.2 mV at the virus power, per rail
     - sign-off ir check
   * - SLVT share
     - under 32% of cells
     - cell count by threshold on the final netlist
   * - Placed instances
     - about 50,000
     - floorplan check
   * - Die of the dense derivative
     - at most 16,310 um2 (166.86 x 97.74 um)
     - sign-off goals of ``isq_dense``
