Chilaw-ISQ interface
====================

The block ``isq`` renames four decoded uops a cycle, flags included, keeps them in
four wakeup queues of ``ENTRIES`` entries (8 in this build), and issues the oldest
ready uop of each queue on its own issue port. This note gives what is seen at the
ports and registers, cycle by cycle, fully enough to verify the block from. Every
port is registered at its edge and every output comes from a flop, except for the
AXI4-Lite reset's hold on the slave's outputs (Clocks and resets).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.111 ns (900 MHz).
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin, synchronized by two flops.
   * - ``s_axi_aclk``
     - in
     - The AXI4-Lite clock, 2.222 ns, divided from ``clk`` at chip level and rising
       with a rising edge of ``clk``. In release 1.5 it is the clock of the AXI4-Lite
       registers, and its rising edges are the AXI4-Lite edges. In releases 1.1 to
       1.4 its level enables a clock gate on ``clk`` for those registers, and a flop
       on ``clk`` samples it (Registers).
   * - ``s_axi_aresetn``
     - in
     - AXI4-Lite reset, active low, asynchronous at the pin, synchronized by two
       flops on the AXI4-Lite clock, so it acts only at AXI4-Lite edges.

A core reset alone empties the queues, dispatch buffers and rename stages, restores
the reset map and free list, invalidates every checkpoint, clears the counters and
the BIST status, and holds ``uop_ready`` and ``issue_valid`` low. Retire, recovery
and load-return inputs are ignored while the core is in reset. The AXI4-Lite slave
keeps answering, and answers an access to a core register with SLVERR. A core reset
stops a BIST run, so ``BIST_STATUS`` reads 0 after it, and once the reset ends
``uop_ready`` follows ``HOLD``.

An AXI4-Lite reset alone returns the queue limits and ``BIST_CTRL`` to their reset
values, drops the transfer in flight (no response is given for it), and holds
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` low. The scheduler keeps running. A BIST run in progress goes on.
In release 1.5 an AXI4-Lite reset needs the pin running, because it acts only at
rising edges of the pin.

Each reset pin passes two synchronizer stages. When ``rst_n`` is low in cycle *t*,
the core is in reset from cycle *t* + 2. When ``rst_n`` is high in cycle *t* after a
reset, the core leaves reset in cycle *t* + 2 and, with ``HOLD`` clear,
``uop_ready`` is high in cycle *t* + 3, so a group offered then is taken. When
``s_axi_aresetn`` is high at a rising edge of ``s_axi_aclk`` (edge 1) after a reset,
the ready outputs are high from edge 2, and a transfer offered then is taken at
edge 3. From then on each port accepts a transfer in any cycle.

``s_axi_bvalid`` and ``s_axi_rvalid`` are low while ``s_axi_aresetn`` is low, from
the moment the pin falls, as the AXI4 reset rule asks of a slave. When
``s_axi_aresetn`` is low at a rising edge of ``s_axi_aclk`` (edge 1), the ready
outputs are low from edge 2 too, and the AXI4-Lite registers take their reset values
at edge 3. A transfer whose response has not been taken when the pin falls gets none.
A pulse that no rising edge sees resets nothing, and a response that it hid is
offered again once the pin is high. In test mode the ready outputs also fall with
the pin (``test_mode`` in Ports).
A write of ``START`` or ``COUNTER_CLEAR`` that the slave acts on at edge 1 or 2 still
starts BIST or clears the counters, though its response is never given.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Description
   * - ``uop_valid``
     - 4
     - in
     - west
     - Slot *i* holds a uop.
   * - ``uop_data``
     - 384
     - in
     - west
     - Four decoded uops, slot *i* in bits ``96*i+95 : 96*i``.
   * - ``uop_ready``
     - 4
     - out
     - west
     - Four equal copies of one registered ready, one per slot.
   * - ``retire_valid``
     - 4
     - in
     - west
     - Retire port *j* returns a tag to the free list.
   * - ``retire_tag``
     - 32
     - in
     - west
     - Tag of port *j* in bits ``8*j+7 : 8*j``.
   * - ``recover_valid``
     - 1
     - in
     - west
     - A branch mispredicted.
   * - ``recover_ckpt``
     - 5
     - in
     - west
     - Checkpoint number of the mispredicted branch.
   * - ``recover_release_valid``
     - 4
     - in
     - west
     - Release port *k* names a branch that resolved correctly.
   * - ``recover_release_ckpt``
     - 20
     - in
     - west
     - Checkpoint of release port *k* in bits ``5*k+4 : 5*k``.
   * - ``issue_valid``
     - 4
     - out
     - east
     - Issue port *q* carries a uop of queue *q*.
   * - ``issue_data``
     - 440
     - out
     - east
     - Port *q* in bits ``110*q+109 : 110*q``.
   * - ``load_valid``
     - 2
     - in
     - east
     - Load-return port *j* returns a result tag.
   * - ``load_tag``
     - 16
     - in
     - east
     - Tag of port *j* in bits ``8*j+7 : 8*j``.
   * - ``s_axi_*``
     - 
     - 
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data, with ``awaddr``, ``awvalid``,
       ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``, ``bresp``,
       ``bvalid``, ``bready``, ``araddr``, ``arvalid``, ``arready``, ``rdata``,
       ``rresp``, ``rvalid`` and ``rready``. The protection signals are not used
       and are left out.
   * - ``xbus_in_data``
     - 256
     - in
     - south
     - Load data returning to the vector unit.
   * - ``xbus_in_ctrl``
     - 32
     - in
     - south
     - Its control. Bit 0 is the valid bit.
   * - ``xbus_out_data``
     - 256
     - out
     - north
     - ``xbus_in_data`` one cycle later, for a valid transfer.
   * - ``xbus_out_ctrl``
     - 32
     - out
     - north
     - ``xbus_in_ctrl`` one cycle later, for a valid transfer.
   * - ``scan_en``
     - 1
     - in
     - south
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - 1
     - in
     - south
     - Test mode. The synchronized resets are bypassed by ``rst_n`` and
       ``s_axi_aresetn`` so that the tester controls them. Each reset pin then
       acts on the registers at the next edge of its clock, without the two
       synchronizer stages. While ``s_axi_aresetn`` is low, ``s_axi_awready``,
       ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
       are low at once. Outside test mode this holds for ``s_axi_bvalid`` and
       ``s_axi_rvalid``.
   * - ``scan_in``
     - 16
     - in
     - south
     - Scan chain inputs.
   * - ``scan_out``
     - 16
     - out
     - south
     - Scan chain outputs. Held low in the RTL and connected when the chains are
       stitched.

Uop format
----------

Bits of one slot of ``uop_data``. A uop *writes a tag* when ``dst_en`` is set or
``flag_wr`` is not zero. Flags are kept in three groups: CF, OF and SZAP (SF, ZF, AF
and PF).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - ``dst_reg``
     - Integer destination register.
   * - 4
     - ``dst_en``
     - The uop writes ``dst_reg``.
   * - 7:5
     - ``flag_wr``
     - Flag groups written: bit 5 CF, bit 6 OF, bit 7 SZAP.
   * - 11:8
     - ``src1_reg``
     - First register source.
   * - 12
     - ``src1_en``
     - The uop reads ``src1_reg``.
   * - 16:13
     - ``src2_reg``
     - Second register source.
   * - 17
     - ``src2_en``
     - The uop reads ``src2_reg``.
   * - 20:18
     - ``flag_rd``
     - Flag groups read: bit 18 CF, bit 19 OF, bit 20 SZAP.
   * - 21
     - ``branch``
     - The uop is a branch and takes a checkpoint.
   * - 22
     - ``fast``
     - Single-cycle result. The uop broadcasts its tag when it is selected. A uop
       without ``fast`` (a load, a multi-cycle operation) does not broadcast, and its
       tag comes back on a load-return port.
   * - 42:23
     - ``ctrl``
     - Control fields for the execution units, passed through.
   * - 74:43
     - ``imm``
     - Immediate or displacement, passed through.
   * - 95:75
     - reserved
     - Not read. The decoder drives them low.

A uop that writes flags must be ``fast``, since flag sources compare only against
the ALU broadcasts. The decoder splits a multi-cycle flag writer into a multi-cycle
uop and a single-cycle flag uop. The block has an assertion on a uop with
``flag_wr`` set and ``fast`` clear, and treats such a uop as ``fast``.

Issue format
------------

Bits of one port of ``issue_data``. The payload SRAMs hold bits 109:18 (92 bits).
A source that the uop does not read has tag 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``dst_tag``
     - Tag written, or 0 for a uop that writes none.
   * - 8
     - ``dst_en``
     - As in the uop.
   * - 11:9
     - ``flag_wr``
     - As in the uop.
   * - 12
     - ``branch``
     - As in the uop.
   * - 17:13
     - ``ckpt``
     - For a branch, its own checkpoint number, which the core names in a recovery
       or a release. Zero for other uops.
   * - 25:18
     - ``src1_tag``
     - 
   * - 33:26
     - ``src2_tag``
     - 
   * - 41:34
     - ``cf_tag``
     - Last writer of CF before the uop.
   * - 49:42
     - ``of_tag``
     - Last writer of OF.
   * - 57:50
     - ``szap_tag``
     - Last writer of SZAP.
   * - 77:58
     - ``ctrl``
     - From the uop.
   * - 109:78
     - ``imm``
     - From the uop.

Normal operation
----------------

Taking uops
~~~~~~~~~~~

A group is taken in a cycle where ``uop_ready`` is high. Every slot whose
``uop_valid`` bit is set in that cycle is taken, and slots are renamed in slot
order. Empty slots may sit anywhere in a group. The uop in slot *i* always goes to
queue *i* and leaves on issue port *i*.

``uop_ready`` comes from a flop. Its next state depends on the block's state and on
the ``uop_valid`` bits and the branch bits of the group offered in the same cycle,
never combinationally on the offered group. Behind the input register the block has
a second group register, so a group taken while rename stalls waits there. A cycle
with no ``uop_valid`` bit set takes nothing, and leaves the second register empty.
``uop_ready`` is low in a cycle when that second register is full, while the core is
in reset, while BIST runs or ``BIST_CTRL.HOLD`` is set, in the second cycle after a
recovery, and while a group taken in it could not be renamed in time for lack of
snapshot writes (below). Groups taken before ``HOLD`` acts are renamed and leave as
usual. Rename stalls a group while a queue that it needs has no credit, while the
free list holds fewer tags than the group writes, while fewer checkpoints are free
than the group has branches, or, if this group has a branch, while two or more
snapshots of earlier groups wait to be written, or one waits in *R* + 1 of a
recovery, live or not.

Snapshot room. The checkpoint SRAMs write one snapshot a cycle, so a group with *b*
branches renamed in cycle *r* leaves snapshots waiting in cycles *r* + 1 to *r* + *b*,
and rename holds the next group with a branch until at most one is left. For
``uop_ready`` in cycle *t* + 1, let *p* be the number of snapshots waiting in *t* + 1,
with the one written in *t* counted as waiting if *t* is the *R* + 1 of a recovery,
and *k* the number of branches of the group that waits unrenamed in the input
register in *t* + 1 (the group of the second register, the group taken in *t*, or the
group that rename did not take in *t*; 0 if there is none). ``uop_ready`` is high in
*t* + 1 only if max(*p* - 1, 0) + *k* is at most 2. A group taken in *t* + 1 is then
renamed by *t* + 3, one cycle late at most. A group without branches is never held
by this rule, but it cannot be told apart before it is taken, so ``uop_ready``
follows the rule whatever the next group holds. Into an empty block:

.. list-table::
   :header-rows: 1

   * - Groups taken (branches each)
     - ``uop_ready`` in the cycles after the first group is taken
   * - 4, then any
     - low, low, high
   * - 3, then any
     - low, high
   * - 2, then 2
     - high, low, high
   * - 2, then 3
     - high, low, low, high
   * - 3, then 2 as soon as ``uop_ready`` allows
     - low, high, low, high
   * - 0 or 1 in every cycle
     - high in every cycle

With one branch a group, groups are taken in every cycle. With one to four branches
a group in turn (2.5 a group on average), the block takes a group every 2.5 cycles
and issues 1.60 uops a cycle, which is the bound that one snapshot write a cycle
sets (branch-dense run, ``test=branch_dense``).

A group held in rename 1 is renamed in the cycle given below once the last of its
stall causes has ended, and its ready uops can then leave five cycles later.

.. list-table::
   :header-rows: 1

   * - Stall ended by
     - Held group renamed in
   * - A uop of queue *q* leaves on issue port *q* in cycle *t* and so makes room
     - *t*
   * - A write that raises ``QLIMITq``, with ``s_axi_bvalid`` rising in cycle *t*
     - *t* + 1
   * - Retire ports that push enough tags in cycle *t*
     - *t* + 2
   * - A release in cycle *t* that frees enough checkpoints
     - *t* + 3

``uop_ready`` follows a write of ``HOLD`` in the cycle after the one in which
``s_axi_bvalid`` rises for it. When ``HOLD`` is cleared, snapshot room can keep it
low for up to two more cycles.

Rename
~~~~~~

The map holds a tag for each of the 16 integer registers and each of the three flag
groups. At reset register *r* maps to tag *r* and all three flag groups map to tag 0.
Tags are 8 bits, and 240 of them (0 to 239) circulate.

Each source is renamed to the tag of the last earlier writer in the same group, or
else to the map. Each uop that writes a tag pops one from the free list, in slot
order, and that tag becomes the uop's ``dst_tag`` for ``dst_reg`` (if ``dst_en``)
and for each group in ``flag_wr``. The map is written with the group's last writers
at the end of the group's first rename cycle, so the next group sees them.

Free list
~~~~~~~~~

The free list is a FIFO of 224 tags. At reset it holds tags 16 to 239 in increasing
order, with 16 at its head, and is full. Rename pops from the head. In each cycle
the valid retire ports push their tags at the tail in port order (0 to 3). A retired
tag must be one that no committed mapping holds, and that is not already free. The
core tracks that one tag can hold an integer register and flag groups at once.

Ready state and wakeup
~~~~~~~~~~~~~~~~~~~~~~

Every tag is ready after reset. Popping a tag makes it not ready. A tag becomes
ready when a ``fast`` uop that writes it is selected (the ALU broadcast), or when
it returns on a load-return port. Register sources compare against both, flag
sources only against the ALU broadcasts. A uop may be selected once all the sources
that it reads are ready.

Select and issue
~~~~~~~~~~~~~~~~

Each queue selects its oldest uop whose sources are ready, by the order in which
the uops entered the queue, and issues at most one uop a cycle. Nothing else limits
the rate, so four uops issue in every cycle while the queues hold ready uops.

Pipeline timing
~~~~~~~~~~~~~~~

Cycles are counted from the cycle in which a group is taken (cycle 0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Input register
   * - 1
     - Rename 1: map read, group dependences, tag pops, checkpoint numbers, map write
   * - 2
     - Rename 2: bypass inside the group, first checkpoint write, ready-state read
   * - 3
     - Dispatch: queue entry and payload written, or the uop waits in its queue's
       dispatch buffer
   * - 4
     - Select, and the ALU broadcast of the selected tag
   * - 5
     - Payload read
   * - 6
     - ``issue_valid`` high

These latencies hold exactly when nothing stalls:

- A uop taken in cycle 0 whose sources are ready, and which is the oldest ready uop
  of its queue in cycle 4, has ``issue_valid`` high in cycle 6, or in cycle 7 when
  rename held it one cycle for snapshot writes. With sources ready and queues with
  room, no uop waits longer. A recovery that names a checkpoint that is not live can
  add one more cycle, because rename holds a group with a branch in its *R* + 1 while
  a snapshot waits (Recovery).
- A ``fast`` producer that leaves in cycle *t* lets a consumer that is already in a
  queue, or in the same or the next group, leave in cycle *t* + 1.
- A tag that arrives on ``load_tag`` in cycle *L* lets a waiting consumer leave in
  cycle *L* + 4.

Queue credits and limits
~~~~~~~~~~~~~~~~~~~~~~~~

Queue *q* holds at most ``QLIMITq`` valid entries (``ENTRIES`` after reset), and has
a dispatch buffer of four uops. Rename gives a uop to queue *q* only while the uops
held for it in rename, its buffer and the queue number fewer than ``QLIMITq`` + 4.
A queue takes at most one uop a cycle, the head of its dispatch buffer or else the
uop in dispatch. An entry freed by select is written again in the next cycle from
the buffer, except in *R* + 1 of a taken recovery, when no queue takes an entry. A
limit may be lowered below the number of entries in use. No entry is removed then,
and no new entry is written into the queue until it holds fewer valid entries than
the new limit. A write of ``QLIMITq`` limits the queue's writes from cycle *t*, in
which ``s_axi_bvalid`` rises for the write, and rename from *t* + 1.

Branches and checkpoints
~~~~~~~~~~~~~~~~~~~~~~~~

Each branch takes the next of 32 checkpoint numbers in order, and its checkpoint
holds the map and the free-list head as they stand just after the branch. A group
may hold up to four branches. All its uops are renamed in the same cycle and can
leave in cycle 6. The checkpoint SRAMs take one write a cycle, so the snapshots of a
group's later branches wait in flops and are written in the following cycles. A
group's last snapshot is written in the fourth cycle after its rename at the latest
(cycle 5 when nothing stalls), and only the read of a taken recovery holds a write
back, so every snapshot is written before its branch leaves.

Each uop carries the number of the youngest checkpoint taken before it. It is
*non-speculative* once that checkpoint has been freed by a release, because then
every older branch has resolved. A checkpoint freed by a recovery does not make a
uop non-speculative, since the uops behind it are being removed. A uop renamed with
no live checkpoint is non-speculative from the start. Every stage from rename to the issue register keeps this bit up to
date, dispatch buffers included.

``recover_release_valid[k]`` with ``recover_release_ckpt`` names a live checkpoint
whose branch resolved correctly. Releases may come in any order. Checkpoints free in
order, from the oldest live one, once their branches are released, at most four a
cycle. No release or recovery names a branch's checkpoint number from the cycle after
the branch is taken until the cycle after it leaves on ``issue_valid``. A release or
recovery of that number in the cycle in which the branch is taken is ignored.

Recovery
~~~~~~~~

``recover_valid`` in cycle *R* names the checkpoint *c* of a mispredicted branch.

- If *c* is not live, the recovery is ignored, and snapshot writes go on as usual.
  Only rename holds a group with a branch for *R* + 1 if a snapshot waits then, as
  it does for a taken recovery.
- Groups taken in cycles *R* and *R* + 1 are dropped, with everything in the rename
  and dispatch stages. A group taken earlier that still waits in the input register
  or the second group register is dropped too, and snapshots of dropped groups that
  still wait to be written are never written. ``uop_ready`` is low in *R* + 2, and
  also in *R* + 1 if snapshot room holds it, for example after a group with three or
  four branches taken in *R*.
  Groups taken from *R* + 3 on are renamed from the map and free-list head of
  checkpoint *c*.
- Uops younger than the branch that wait in the dispatch buffers or the queues are
  removed at the end of *R* + 1. Non-speculative uops are never removed.
- ``issue_valid`` in cycle *R* + 1 may still carry a uop younger than the branch,
  and the core must squash it. From *R* + 2 on, no uop younger than the branch
  leaves the block.
- Checkpoint *c* and every younger one become free. The next branch takes *c*.

Retire ports keep working during a recovery. The core never returns the tag of a
squashed load after cycle *R*, never returns a load's tag after that tag has been
retired, and never names in a release or recovery a branch that an earlier recovery
squashed.

Crossing bus
~~~~~~~~~~~~

``xbus_in_ctrl[0]`` is the valid bit. The transfer of cycle *t* appears on
``xbus_out_data`` and ``xbus_out_ctrl`` in cycle *t* + 1. The output valid bit is
low after reset and in every cycle after one without a transfer. The other output
bits hold the last valid transfer. A transfer offered while the core is in reset is
lost, and the output valid bit stays low. The bus has no path into the scheduler.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - A retire push and a mispredict restore
     - Both take effect. The head is restored and the pushed tags join the tail.
   * - A recovery read and a checkpoint write
     - If the recovery is taken, the read wins, and the write belongs to a younger
       branch and is dropped. If it names a checkpoint that is not live, the write is
       made as usual.
   * - A recovery of an older checkpoint one or two cycles after a recovery
     - Each acts by its own rules. Groups taken from the first *R* to the second
       *R* + 1 are dropped, ``uop_ready`` is low in the *R* + 2 of each, groups taken
       from the second *R* + 3 on are renamed from the older checkpoint, and
       ``RECOVERIES`` counts two.
   * - A recovery of the same checkpoint in the next cycle
     - Ignored, since the first recovery freed the checkpoint.
   * - A release and a recovery of the same checkpoint
     - The recovery is taken and the release is ignored. Releases of checkpoints
       older than the recovered one are taken, younger ones are ignored.
   * - Two equal load tags
     - The tag becomes ready once.
   * - An AXI4-Lite read and write of one register
     - The slave serves one transfer at a time and the write goes first, so the
       read returns the written value.
   * - A queue limit changed while the queue holds more
     - Nothing is removed. The queue takes no new entry until it holds fewer than
       the new limit.
   * - A BIST start while uops are in flight
     - The start answers SLVERR and nothing changes.
   * - A BIST start while BIST runs
     - The start answers SLVERR and nothing changes.
   * - A counter clear and an event at the ``clk`` edge where the clear acts
     - The clear wins. The counter reads 0 after that edge and the event is not
       counted.
   * - A read of a core register and a core update at its access edge
     - The read returns the value before the update.
   * - A BIST start or a counter clear and a core reset at the edge where it acts
     - The reset wins. BIST does not run and the counters are 0. In release 1.5 the
       request does not act after the reset ends (Requests to the core).
   * - A BIST start or a counter clear and an AXI4-Lite reset
     - The request has acted already, at the ``clk`` edge after its access edge.
       The reset lowers the level and starts or clears nothing.
   * - A write of ``QLIMITq`` or ``HOLD`` and rename in the cycle after its access
       edge
     - Rename uses the new value from the ``clk`` edge after the access edge, and
       groups taken before then are renamed as usual.
   * - Retire, release, recovery or load return during BIST
     - Retire and load return act as usual. No checkpoint is live during BIST, so
       a recovery or release is ignored.

Registers
---------

An AXI4-Lite edge is a rising edge of ``s_axi_aclk``. In release 1.5 the slave, the
register file and the synchronizer of ``s_axi_aresetn`` are clocked by the pin. While
the pin runs, every second rising edge of ``clk`` is an AXI4-Lite edge.

The slave records each request handshake (``awvalid`` with ``awready``, ``wvalid``
with ``wready``, ``arvalid`` with ``arready``) at the edge that takes it, and acts on
it at the next AXI4-Lite edge. So that a request taken at one edge and another at the
next both find room, each request channel has two places: a held register and the
register that recorded it. A channel's ready output is low while its held register
holds a request. It therefore stays high at the edge that takes a request and falls
at the next edge if the request is held then.

At the edge where the slave acts on a request, a write starts once its address and
data have both been taken, and a read starts if no part of a write is held or acted
on at that edge, so a write and a read that meet go write first. A start needs no
response to be waiting before that edge: the access is made and ``s_axi_bvalid`` or
``s_axi_rvalid`` rises at that edge, so a request taken at edge *n* is answered at
edge *n* + 1. A request that finds a response waiting stays held and starts at the
edge after the one at which the response is taken. A response is taken at the edge
where its ready is seen with it, and its valid falls there.

The pin may stop high or low at any time, with a request or a response in flight,
and start again in either phase of ``clk``. The slave simply sees no edge: no
request is taken or answered and no output changes until the next rising edge of the
pin, which is an AXI4-Lite edge as usual. A request level to the core (below) stays
high through the stop.

Releases 1.1 to 1.4
~~~~~~~~~~~~~~~~~~~

In releases 1.1 to 1.4 an AXI4-Lite edge is a ``clk`` edge that the AXI4-Lite clock
gate passes, which is every edge that follows a cycle with ``s_axi_aclk`` low. While
the pin runs these are exactly its rising edges. The slave acts on a recorded
handshake at the next AXI4-Lite edge only if a flop on ``clk`` that samples the pin
shows the first edge to have been a rising edge of the pin, and a channel's ready is
also low while a request that the slave has acted on waits in the recording
register. Otherwise the slave behaves as above.

While the pin is held high no request is taken or answered and no output changes.
While it is held low every ``clk`` edge is an AXI4-Lite edge, but none of them shows
a rising pin, so each request recorded at them is dropped. A response that waits
with its ready high when the pin stops low is taken at the first held edge, which
the master never sees, so the pin may stop low only while the slave is idle (no
response waiting, and no request taken at the last rising edge or held). After
either stop, the first rising edge of the pin is an AXI4-Lite edge, in either phase
of ``clk``. ``s_axi_aresetn`` acts at the held edges of a low stop, and a pulse that
ends within a high stop is not seen.

Register map
~~~~~~~~~~~~

The AXI4-Lite slave decodes a 12-bit byte address. Registers are 32 bits wide. An
unmapped address answers DECERR. An address with bits 1:0 not zero answers DECERR. A write to a read-only register answers SLVERR
and changes nothing. While the core is in reset, an access to a core register
answers SLVERR. An access is made at the AXI4-Lite edge at which ``s_axi_bvalid`` or
``s_axi_rvalid`` rises for it, so it answers SLVERR when the core is in reset in the
``clk`` cycle that ends at that edge, even if its address was taken earlier.
``wstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - AXI
     - 0x4953_51\ *nn*
     - Bits 31:8 are 0x495351, bits 7:0 are ``ENTRIES``.
   * - 0x004
     - ``STATUS``
     - RO
     - AXI
     - 
     - Bit 0: core in reset. Bit 1: core idle. Bit 2: BIST busy. Readable in a core
       reset, when bits 1 and 2 read 0.
   * - 0x010 + 4\ *q*
     - ``QLIMITq``
     - RW
     - AXI
     - ``ENTRIES``
     - Bits 4:0: most valid entries of queue *q*. A value outside 1 to ``ENTRIES``
       answers SLVERR and changes nothing. The check is on the whole register word
       after ``wstrb`` merges the write into it.
   * - 0x020
     - ``BIST_CTRL``
     - RW
     - AXI
     - 0
     - Bit 0 ``HOLD``: holds ``uop_ready`` low. Bit 1 ``START``: writing 1 starts
       BIST if ``HOLD`` already reads 1 and the core is idle, and answers SLVERR
       otherwise. ``START`` reads 0.
   * - 0x024
     - ``BIST_STATUS``
     - RO
     - core
     - 0
     - Bit 0 busy, bit 1 done, bit 2 fail, bits 15:4 the macros that failed (bits
       4 to 11 the payload SRAMs of queues 0 to 3, two each, bits 12 to 15 the
       checkpoint SRAMs). A start clears done, fail and the failing-macro bits.
   * - 0x030
     - ``COUNTER_CLEAR``
     - WO
     - core
     - 
     - Writing 1 to bit 0 clears every counter. Reads answer SLVERR.
   * - 0x040 + 4\ *q*
     - ``ISSUED_q``
     - RO
     - core
     - 0
     - Uops issued on port *q*, wrapping at 2\ :sup:`32`.
   * - 0x050
     - ``STALLS``
     - RO
     - core
     - 0
     - Cycles with a ``uop_valid`` bit high and ``uop_ready`` low.
   * - 0x054
     - ``RECOVERIES``
     - RO
     - core
     - 0
     - Recoveries taken (a live checkpoint was named).

The core is idle when no checkpoint is live and the input register, the second group
register, the rename stages, the dispatch buffers, the queues and the payload and
issue stages are empty. Pending snapshot writes belong to live checkpoints, so none
is left then.

An issue is counted at the end of the cycle in which ``issue_valid`` is high, and a
stall cycle one cycle later. A write of 1 to ``COUNTER_CLEAR`` clears the counters
at the end of the cycle in which ``s_axi_bvalid`` rises for the write, in place of
counting there. The issues up to that cycle and the stall cycles up to the one
before it are lost, and every later event is counted. A recovery taken in *R* is
counted at the end of *R* + 1. Cycles in a core reset are not stall cycles.

Requests to the core
~~~~~~~~~~~~~~~~~~~~

Core values that the slave reads (``STATUS``, ``BIST_STATUS``, the counters and the
core's reset state) are levels, taken at the access edge as they stand in the
``clk`` cycle that ends at that edge. An event counted at the access edge itself is
not in the value read. A write of ``QLIMITq`` or ``BIST_CTRL.HOLD`` changes the
register at the access edge. The queues take a new ``QLIMITq`` from the ``clk``
cycle that starts at that edge, and rename takes the new limit and ``HOLD`` from the
next ``clk`` edge.

A write of ``START`` or of ``COUNTER_CLEAR`` that answers OKAY raises a request level
at its access edge. The level stays high for exactly one AXI4-Lite cycle, two
``clk`` cycles while the pin runs and longer if the pin stops. Two such writes are at
least two AXI4-Lite cycles apart, so the level is low for at least one cycle between
them. The core acts once, at the rise of the level: at the first ``clk`` edge after
the access edge, BIST starts or the counters clear, whatever the phase of the pin and
however long it stops. The core keeps a copy of each level that follows it in every
cycle.

- In release 1.5 the copy also follows the level during a core reset. A level that
  is still high when a core reset ends does not act again. A start or clear whose
  first ``clk`` edge falls in a core reset is lost to the reset: BIST does not run
  (``BIST_STATUS`` reads 0), though the write answered OKAY.
- An AXI4-Lite reset only lowers the levels, so it never starts BIST or clears the
  counters.
- In releases 1.1 to 1.4 the copy is reset with the core. A level that is still high
  when a core reset ends, which needs the pin held high across the reset, starts BIST
  again or clears the counters again once the reset ends.

Memory BIST
~~~~~~~~~~~

BIST runs March C- over all twelve macros at once, through their wrappers, with
one access a cycle, so 10 x 32 = 320 accesses over the 32 addresses.
``BIST_STATUS.busy`` is set in the cycle after the one in which ``s_axi_bvalid``
rises for the START write, and stays set for exactly 323 cycles. These are the
320 accesses, one cycle for the access register and two for the last read to be
compared. ``done`` is then set with ``fail`` and the failing macros.
``uop_ready`` stays low while BIST runs. With ``HOLD`` clear, it rises in the
cycle after ``busy`` falls. The macros' contents are undefined
afterwards, which is harmless because no checkpoint is live and every queue is
empty.
