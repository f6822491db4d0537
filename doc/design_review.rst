Design review
=============

The plan was reviewed before any design work, independently of its writing and with
only the requirements and the plan as input. The review worked concrete cases
through the plan, recomputed its budgets and kept only faults that a failing case
shows. Every finding was fixed in the plan (R1 to R15). A second review found five
more cases (S1 to S5), and their fixes are part of the interface specification.
Where a later fix replaced an earlier one, the row says so. A review of S1 to S5
found eleven more (T1 to T11), each with the run that tests it and its result.

Bench runs are named by their plusargs (``test=NAME``). The sign-off runs and the
project's own checks are named as the project runs them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Group G renames ``add rax,rbx`` and group G+1, one cycle behind, reads
       ``rax`` or a flag. G wrote the map only at the end of rename 2, so G+1 read
       the old tag in rename 1, found it ready and issued on stale data.
     - high
     - The map is written at the end of rename 1 with the group's last writers. A
       checkpoint holds the map as it stands just after its branch.
     - test=depend, test=random (two seeds)
   * - R2
     - Reset mapped 19 distinct tags and filled the list with 224. One retired
       ``add`` that writes a register and all three flag groups freed four tags into
       223 occupied slots.
     - high
     - 240 tags circulate. The flag groups share tag 0 at reset, and the list is
       full with tags 16 to 239. Head and tail have a phase bit.
     - test=freelist, with the free list's overflow assertion active in every run
   * - R3
     - A checkpoint held an 8-bit head. ``{jcc, add, add, add}`` mispredicted right
       after reset, before any retire, and the restored head equalled the tail. The
       list then read as empty and rename stalled for ever.
     - high
     - Each checkpoint holds the 9-bit head, and the free count is taken modulo 448.
     - test=recovery (mispredict right after reset), test=freelist (across the
       pointer wrap)
   * - R4
     - A second branch in a group had to stop the uops behind it, but ``uop_data``
       arrives at 0.500 ns and ``uop_ready`` had to leave by 0.521 ns.
     - high
     - ``uop_ready`` is registered and never depends on the offered group. The
       first fix renamed the part after a second branch one cycle later. S3 replaced
       that with renaming the whole group in one cycle.
     - test=latency (groups of two, three and four branches), sign-off port
       budgets
   * - R5
     - The kit's single-port SRAM model ORs a write into the old word. A checkpoint
       slot reused after 32 branches read the OR of both snapshots, and March C-
       failed at its first read of zeros.
     - high
     - Both SRAMs have simulation models of our own.
     - test=checkpoints (every slot reused and restored), test=control (BIST), both
       also on the final netlist in sign-off's gate-level runs
   * - R6
     - A credit came back one cycle after select and its uop was written three
       cycles later, so a queue that issued every cycle held 8 of its 12 entries.
     - medium
     - A dispatch buffer of four uops per queue and credits of ``ENTRIES`` + 4.
     - test=workload, which prints the mean valid entries per queue beside the
       issue rate
   * - R7
     - ``imul`` then ``jo``. The ``imul`` tag came back on a load-return port, which
       flag sources do not compare, so ``jo`` waited for ever.
     - medium
     - Flag writers must be single-cycle, and the decoder splits the others. The
       block asserts on a flag writer without ``fast``.
     - tests/assertion, which drives the forbidden uop and expects the assertion
   * - R8
     - The crossing-bus valid bit was gated by itself. Valid high in one cycle and
       low in the next left the gated flops holding, so the transfer repeated every
       cycle, and with valid low in reset the flop never reset.
     - high
     - The valid bit is on the free-running clock with a reset. Only data and the
       other control bits are gated.
     - test=control (single transfers with gaps), the four-state reset
       simulation (scripts/reset_x_check.py)
   * - R9
     - A uop waited on a load miss while 40 younger branches were renamed and
       released. Branch 44 then mispredicted and, by checkpoint number alone, the
       old uop was squashed, so retire hung.
     - high
     - Each uop carries a non-speculative bit, set once its checkpoint is no longer
       live. Such a uop is never squashed. S1 extended this to every stage.
     - test=checkpoints
   * - R10
     - Uops selected in cycles R-1 to R+1 still left in R+1 to R+3. A wrong-path load
       issued in R+3 returned a tag that had already been given out again.
     - high
     - Later stages drop uops younger than the branch, and recoveries and releases
       of dead checkpoints are ignored. S2 fixed the cycles, so that none leaves from
       R+2 on.
     - test=recovery, including a release of a squashed branch
   * - R11
     - BIST started with an unresolved branch live, and its mispredict restored March
       data. Or groups still in rename wrote the payload SRAMs during BIST.
     - medium
     - A start is taken only when no checkpoint is live and every stage is empty,
       with ``HOLD`` set. Otherwise it answers SLVERR.
     - test=control (start while busy, then while idle)
   * - R12
     - Eight 16.8 um payload macros stack to 134 um in a core of about 120 um.
       Pairs facing one way put pins against the other's back. Routed over one
       SRAM column, the 288 crossing-bus wires had only 221 vertical tracks.
     - high
     - Two SRAM columns with a channel of at least 8 um, the outer column mirrored.
       The crossing bus has its own channel between rename and the array, sized from
       its tracks.
     - scripts/check_floorplan.py (orientation, channels, pin sides), congestion
       map at global routing
   * - R13
     - One source point per bump gave 2.7% drop on a similar grid against 2.17%
       allowed. A 2.0 mW SRAM in 102 um2 is the hot spot.
     - high
     - Each bump feeds its rail over the 16 um landing pad. The drop is split as
       10 mV in M8 and M9 and 3 mV below, each rail takes a quarter of M8 and M9, and
       the SRAM pairs sit by the bumps.
     - sign-off ir check with its map, per rail
   * - R14
     - Setting the ready table directly formed a second loop. A producer selected in
       cycle 1 had to reach the table by the end of cycle 1, across the spine and
       into rename.
     - medium
     - The table is set from registered broadcasts, and dispatch compares against
       the broadcasts it would otherwise miss.
     - placed timing report of the table's set path, test=latency, test=depend
   * - R15
     - The size check allows 1.5 times ``cells``, which is twice the estimate, so
       three times the planned size would pass.
     - low
     - No change to the limit. It is twice the estimate on purpose, since synthesis
       settings alone move the count by half. The outline and the placed instance
       count hold the size.
     - scripts/check_floorplan.py (utilization, placed instance count)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A uop waiting in a dispatch buffer was squashed by a reused checkpoint
       number. Queue entries had the non-speculative bit, the dispatch buffers did
       not.
     - high
     - The non-speculative bit is kept in every stage from rename to the issue
       register, buffers included, and updated every cycle.
     - test=checkpoints
   * - S2
     - Port behaviour around a recovery could not be met on the issue side, since
       ``issue_valid`` in R+1 is already loaded, and was undefined on the uop side.
     - high
     - Specified by cycle. The core squashes younger uops issued in R+1, and none
       leaves from R+2 on. Groups taken in R and R+1 are dropped, ``uop_ready`` is
       low in R+2, and groups from R+3 on are the correct path.
     - test=recovery
   * - S3
     - Groups with three or four branches lost checkpoints or missed the 7-cycle
       limit.
     - high
     - The whole group is renamed in one cycle. Snapshots of its later branches wait
       in a buffer of flops and are written one a cycle, and rename stalls a
       following branch group while writes are pending. Only a taken recovery holds
       a write back, so a recovery cannot name a pending snapshot, because a branch
       needs at least six cycles to issue.
     - test=latency, test=nonlive_recoveries, test=nonlive_older
   * - S4
     - ``uop_ready`` did not account for free checkpoints or free tags, so a group
       could be taken that rename could not finish.
     - high
     - A second group register behind the input register keeps ``uop_ready``
       registered and independent of the offered group. Rename stalls on credits,
       free tags, free checkpoints and room in the snapshot buffer.
     - test=checkpoints, test=freelist
   * - S5
     - Skew between the ``clk`` and ``s_axi_aclk`` pins was unbounded, but sign-off
       assumed zero.
     - high
     - The ``s_axi_aclk`` pin is sampled as data on ``clk``, and its phase enables
       the clock gate of the AXI4-Lite registers. The 450 MHz clock is generated at
       the gate output, so pin skew costs only data margin within the input budget.
     - sign-off timing in ``func``, test=control

Review of S1 to S5
------------------

The changes S1 to S5 were reviewed on their own, again from the requirements, the plan
and the interface specification alone, with every case worked by hand. Cycle numbers
follow the interface specification: a group is taken in cycle 0 and a recovery
arrives in cycle *R*.

Each finding is tested by a run of the review testbench (tb/isq_review_tb.sv), whose
cases model/review_cases.py writes from the reference model into tests/cases/review.
Sign-off runs it as an extra bench of ``isq`` in its coverage and mutant checks,
except the three runs that the design misses (test=branch_latency, axi_same_step and
axi_stopped). Those checks need every run to pass, so ``make review-misses``
(scripts/review_misses.py) runs the three on their own, and fails while they miss.
The figures below come from the sign-off coverage run (``--only bench,coverage``),
and every run was repeated with the simulator, which gave the same figures. Each run
starts its scenarios from a core reset, so that the model starts from the reset state
too, and it checks every uop that leaves against the model.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 30

   * - ID
     - Finding
     - Severity
     - Test or run
     - Result
   * - T1
     - ``s_axi_aclk`` is sampled by a flop on the ``clk`` edge at which the pin
       changes. A pin that reaches the flop before its clock flips the phase, and the
       AXI4-Lite registers then run on the edges where the pin falls. The
       specification gives no window for the pin edge.
     - serious
     - test=axi_phase with the pin changed 0 (nonblocking), 20, 100, 389 and 600 ps
       after each ``clk`` edge, and test=axi_same_step with the pin and ``clk``
       assigned in one time step in both orders. Each writes 5 to ``QLIMIT0``, reads
       it back, reads ``ID`` and writes an unmapped address, and fails when an
       AXI4-Lite output changes at a ``clk`` edge where the pin does not rise.
     - test=axi_phase passes. test=axi_same_step fails in both orders, in both
       simulators: the flop takes the new level, so the outputs change at 18 edges
       where the pin falls (the responses are still right). This is a miss. The
       minimum input delay of the pin in static timing belongs to the sign-off
       timing runs and was not run here, nor was a gate-level run with delays.
   * - T2
     - A group with a branch waits in rename 1 while the snapshots of the group
       before it are written, with sources ready and the queues empty. The
       requirement allows no such wait within its 7 cycles.
     - serious
     - test=branch_latency. Group A with two, three or four branches, then B with one
       branch and C with none in the next two cycles, into an empty scheduler with
       every source ready. It fails when a uop takes more than 7 cycles from taken to
       issue.
     - Fails. A takes 6 cycles each time. B and C take 7 and 7 behind two branches,
       8 and 8 behind three, and 9 and 9 behind four. This is a miss against the
       requirement. The checkpoint SRAMs take one write a cycle, and the
       architecture (*Chilaw-ISQ architecture*, Units) renames at most one branch a
       cycle. S3 renames up to four, so the later snapshots wait in the buffer and
       rename holds the next branch group, and every group behind it, until they are
       written. The RTL was not changed. Release 1.1 (ECO 1) holds ``uop_ready`` for
       snapshot room, and the run passes on the patched RTL and on the ECO netlist: A
       6 cycles, B and C 7 behind two, three and four branches.
   * - T3
     - A group taken before *R* can still wait in the input register or the second
       group register when rename stalls. The specification did not say that it is
       dropped.
     - serious
     - test=held_recovery. Branch *c*, then a wrong path that stalls rename on queue
       0 credits, free tags, free checkpoints or pending snapshots, with all four
       ``uop_valid`` bits high. *R* runs from two cycles before ``uop_ready`` falls
       to six after it, which takes in the cycle in which the second register fills,
       from three cycles before to one after ``uop_ready`` rises again when a load
       return drains the registers, and through the snapshot stall. 24 runs.
     - Passes. No uop of a wrong-path or dropped group leaves from *R* + 2 on,
       ``uop_ready`` is low in *R* + 2, and the groups from *R* + 3 on match the model
       renamed from *c*'s map and head. The specification now drops such groups
       (Recovery).
   * - T4
     - A uop that waits through 32 checkpoint allocations keeps its old checkpoint
       number. If one stage missed the non-speculative update, a recovery of the
       reused number would remove it.
     - serious
     - test=nonspec_reuse. X waits on a load in queue 0 while its checkpoint *n* is
       freed, 31 more branches are taken and released, and the branch that takes *n*
       again is recovered. The free of *n* moves from before X is renamed to after X
       is in a queue entry (9 runs), to X going into the dispatch buffer behind eight
       waiting uops (5 runs), to X held in rename 1 for a queue 0 credit (3 runs), and
       to *n* being the last of six checkpoints freed over two cycles (6 runs).
     - Passes. X is never removed, and leaves 4 cycles after its load tag returns.
       Where a wrong-path uop waits behind it in queue 0, that uop is removed.
   * - T5
     - Pending snapshot writes of dropped groups are not covered by the
       specification, nor by its definition of idle. HOLD is silent on groups already
       taken.
     - minor
     - test=snapshot_drop. Groups P and Q with four branches taken in *R* - 3 and
       *R* - 1 behind *c*, then a four-branch group from *R* + 3 whose checkpoints are
       recovered one per run. After the same recovery, ``HOLD`` set, ``STATUS`` read
       until idle and ``START`` written at once. A recovery of a checkpoint that is not
       live in each cycle of a group's pending writes, then a recovery of the
       checkpoint whose write it displaced. ``HOLD`` written in traffic.
     - Passes. Each restore matches the model. BIST started 21 cycles after *R*, ran
       323 cycles and passed. The displaced writes are made a cycle later. The groups
       taken before ``uop_ready`` fell all left under ``HOLD``. The specification now
       says all of this, and lists the second group register under idle.
   * - T6
     - The specification did not say how soon after its issue a branch may be named
       in a release or a recovery.
     - question
     - test=tight_resolve. Branch 3 of a four-branch group recovered in the cycle after
       it leaves. Branch 0 released in the cycle after it leaves and branch 2
       recovered one cycle later.
     - Passes. The specification now says that the core names a branch only after it
       has left, in a later cycle. The review testbench keeps to this rule. The main
       testbench does not assert it.
   * - T7
     - Two recoveries in consecutive cycles were not in the table of requests that
       meet.
     - minor
     - test=double_recovery. Recovery of *c*, then of the older *c'* one and two
       cycles later, and a repeated recovery of *c*, with a group offered in every
       cycle.
     - Passes. ``uop_ready`` is low in *R* + 2 and *R* + 3 (*R* + 2 and *R* + 4 two
       cycles apart), the first group after both is taken in *R* + 4 (*R* + 5) and
       renamed from *c'*, and ``RECOVERIES`` counts 2. A repeated recovery is ignored.
       Both cases are now in the table of requests that meet.
   * - T8
     - The end of each reset was not cycle-exact. A core reset during BIST or during
       an AXI4-Lite access had no stated outcome.
     - minor
     - test=domain_resets. ``rst_n`` low for 40 cycles in traffic with snapshots
       pending, while ``ID``, ``STATUS`` and ``ISSUED_0`` are read back to back, then
       released with four writers offered. ``s_axi_aresetn`` released with a write
       and a read waiting, half a cycle and one and a half cycles before an AXI4-Lite
       edge. ``rst_n`` during BIST. ``rst_n`` low before and after the address of a
       read of ``ISSUED_0`` is taken.
     - Passes with the timing now in the specification: reset from *t* + 2, the first
       group taken in *t* + 3 with tags 16 to 19, AXI4-Lite addresses taken at edge 3
       in both phases. BIST stops and a new run passes. The read answers OKAY when the
       reset acts after its response edge and SLVERR when before it. Writes in flight
       across a reset were not tried.
   * - T9
     - The decode works only at ``clk``/2. A stopped pin, or another ratio, clocks the
       AXI4-Lite registers on wrong edges.
     - minor
     - test=axi_stopped. The pin held low, then high, for 8 ``clk`` cycles with a read
       of ``ID`` offered, then running again. It fails when an output changes while
       the pin is held or the read is answered more than once.
     - Fails. Held low, the slave takes the read at the edge where the pin would have
       risen. The master never sees that handshake, and the read is answered twice.
       Held high, the outputs change in 7 of the 8 cycles and the read is answered 5
       times. This is a miss, and the specification was not changed to match. Other
       ratios and the waveform of the generated clock in timing were not run.
       Release 1.1 (ECO 1) passes on the patched RTL and on the ECO netlist: no output
       change and one response with the pin held low and high.
   * - T10
     - The next state of ``uop_ready`` and the end of each stall were not
       cycle-exact.
     - minor
     - test=ready_timing. Cycles with no valid slot behind a held group. ``STALLS``
       over a stall with both group registers full. ``HOLD`` written. Stalls ended by
       an issue from the full queue 0, a raise of ``QLIMIT0``, four retired tags and
       a released checkpoint. Three free tags and a group of four writers with
       branches in slots 1 and 3 and a retire in its cycle, then a recovery to the
       slot 1 branch.
     - Passes with the figures now in the specification (Taking uops): renamed in
       *t*, *t* + 1, *t* + 2 and *t* + 3, ``uop_ready`` following ``HOLD`` in *t* + 1.
       No group is taken without a valid slot, and ``STALLS`` rose by exactly the 16
       stall cycles. After the recovery the next group's first tag is the one that
       slot 2 had.
   * - T11
     - Plan figures that do not follow from the requirements: the issue rate of 3.95,
       the 0.555 ns output delay of ``uop_ready`` and the input delay of
       ``s_axi_aclk``, which also needs a minimum.
     - minor
     - None.
     - Open. The plan was not changed here. With ECO 1 the branch-dense issue rate
       was measured: 1.60 uops a cycle with one to four branches a group in turn
       (test=branch_dense of the main testbench, 1.599 on release 1.0), the bound of
       one snapshot write a cycle. It is in the interface specification.

In release 1.0 three runs fail and stay in as misses: test=branch_latency (T2),
test=axi_same_step (T1) and test=axi_stopped (T9). They are kept out of the sign-off
list, since the coverage and mutant checks need every run to pass, and ``make
review-misses`` runs them. ECO 1 (release 1.1) passes T2 and T9 on the patched RTL and
on the ECO netlist, and its sign-off configuration takes both into its extra bench.
test=axi_same_step still fails there, with test=axi_stopped_busy (U1 below), and
``make eco1-review`` runs both. The other checks were each seen to fail on a bad
input: ``+test=axi_phase +inject=early`` moves the pin 20 ps ahead of the ``clk``
edge, ``+test=held_recovery +inject=early_path`` offers the path after a recovery
already in *R*, and ``+test=nonspec_reuse +inject=remove_x`` recovers the old *n*
while X waits. These runs are not in the sign-off list.

Review of ECO 1
---------------

ECO 1 changes the rule for ``uop_ready`` and the clocking of the AXI4-Lite slave
(*Chilaw-ISQ plan*, Snapshot room and Clocking). Before the patch was written, its
description was reviewed against the requirements, the plan and the interface
specification alone, with the cases worked by hand and in small models of the
review's own. The rule for ``uop_ready`` was checked on every offer sequence of up to
7 cycles with 0 to 4 branches a group, and on 200,000 random ones, and no taken
group waited more than one cycle for snapshots. The findings:

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 30

   * - ID
     - Finding
     - Severity
     - Fix and run
     - Result
   * - U1
     - The pin stops low for an odd number of extra cycles, so that it starts again
       in the other phase, while ``s_axi_bvalid`` waits and ``s_axi_bready`` is high.
       The slave takes the response at the first edge where the pin does not rise, so
       at the next real edge the master sees ``s_axi_bvalid`` low with no handshake.
       The same holds for R.
     - serious
     - No fix in the design: before the edge the block cannot tell a stopped pin
       from a rising one, and a response's valid must fall at the edge that takes it.
       The integration notes allow a low stop only while the slave is idle. The
       planned restore of such a response was left out, since it cannot reach the
       master before its next edge. Run test=axi_stopped_busy.
     - test=axi_stopped_busy fails, and stays in as a listed miss: none of eight low
       stops with a write or read response waiting gave the master exactly one
       response at the rising edges of the pin. A version of the patch that still
       took responses at unconfirmed edges gave two of eight.
   * - U2
     - A request taken at one edge and another at the next both arrive before the
       slave acts on the first, so one place per channel beside the recording
       register overflowed when the first waited (a response waiting, or a write
       address without its data).
     - serious
     - A confirmed request that finds its held register full stays in the recording
       register, which is not written again, and ready is low while either place is
       full. Run test=axi_two_requests.
     - test=axi_two_requests passes: three reads behind a held write response and
       three writes behind two addresses, each answered once, in order and with the
       right data. It fails on a slave whose ready ignores the held register.
   * - U3
     - While the pin is held low the AXI4-Lite registers are clocked at every
       ``clk`` edge, where timing checks them at 2.222 ns.
     - serious
     - With a low stop only while the slave is idle, no register but the recording
       registers changes at these edges, and those take the master's outputs, which
       do not change while its clock is stopped. test=axi_stopped checks that no
       output changes.
     - test=axi_stopped passes (no output change and one response with the pin held
       low and high).
   * - U4
     - A held request could start after a response handshake that the pin never
       confirmed, and its response would then replace the first one.
     - serious
     - As for U1: excluded by the idle rule for low stops, and no response handshake
       is ever undone. Run test=axi_stopped_busy.
     - As U1.
   * - U5
     - The AXI4-Lite reset synchronizer runs on the gated clock, so a reset pulse
       inside a high stop is never seen, and during a low stop it acts at edges that
       are not real.
     - minor
     - The specification and integration notes now say that ``s_axi_aresetn`` acts
       only at AXI4-Lite edges.
     - Not run.
   * - U6
     - The specification did not give the new ``uop_ready`` rule with its cases, nor
       say that ``uop_ready`` can also be low in *R* + 1, that ``HOLD`` cleared can
       be followed by up to two low cycles, and that rename holds a branch group
       while two or more snapshots wait, not one.
     - minor
     - The rule, a table of cases and these statements are now in the specification
       (Taking uops, Recovery).
     - test=branch_latency, test=ready_timing and test=snapshot_drop pass.
   * - U7
     - The snapshot count for ``uop_ready`` took the recovery and its live lookup,
       which lengthens the new path for nothing, since a recovery holds
       ``uop_ready`` low in that cycle anyway.
     - minor
     - The count leaves out reset and recovery.
     - The first patch missed setup by 273 ps at ``uop_ready`` after routing. The
       patch now gives the offered group's branch bits only a threshold function of
       a budget from registers, and the changed paths have +120.3 ps in the ECO
       layout (runs/eco1_1.rst).
   * - U8
     - A recovery of a checkpoint that is not live takes the SRAM port while one
       snapshot waits. If rename then loaded the next group's snapshots, the waiting
       one would be lost.
     - question
     - Rename already holds a group with a branch while one snapshot waits and a
       recovery takes the port. The specification now says so.
     - test=snapshot_drop (a recovery that names no live checkpoint while snapshots
       wait) passes.
   * - U9
     - The same-time-step case (T1) stays a race, now at the clock gate's latch.
     - question
     - None. The run is not changed.
     - test=axi_same_step still fails (T1).

Two review runs changed with the rule, and both were seen to fail on release 1.0's
RTL. test=snapshot_drop offered P and Q with four branches two cycles apart, which
``uop_ready`` no longer allows, so it now expects P in *R* - 5. Where a recovery of a
checkpoint that is not live comes in the first write cycle of four snapshots, it
expects ``uop_ready`` low in *R* + 2 and high in *R* + 3. The main testbench's check
that a held write address or data word keeps its ready low now starts at the edge
after the one that took it, and it fails on a slave whose ready ignores the held
register.


Layout review of release 1.1
----------------------------

The router's last report of the release 1.0 layout, on which release 1.1 is built,
and the sign-off's DRC report of both releases were read against the technology
LEF and the kit's DRC deck.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 30

   * - ID
     - Finding
     - Severity
     - Fix and run
     - Result
   * - V1
     - The M8 and M9 straps are 2.0 um wide at a 4.8 um pitch for each rail, so every
       VDD strap stands 0.4 um from a VSS strap over the whole block. The LEF's
       spacing table asks 1.0 um between wires of that width that run side by side,
       and the deck asks 1.0 um between any two M8 or M9 edges of 1.0 um or longer.
       The detailed route ends with 111 such violations (44 on M8, 67 on M9), and
       the sign-off's DRC lists the same pairs in its windows (40 M8.S.8 and 55
       M9.S.8 markers), which it counts among the markers of a stock block. The
       drop figures of both releases rest on 42% of each top layer for each rail.
     - serious
     - ECO 2 draws the top straps again within both rules, as a metal-only change
       on the release 1.1 database. The router's own check of the whole die becomes
       a check of ``make signoff`` that fails on any violation.
     - Closed by ECO 2 (2.0 um straps every 6.25 um a rail, 1.125 um gaps). The
       router's check of the ECO 2 database finds no violation over the whole die,
       and it fails on the release 1.1 database with the 111. The deck's report of
       the ECO 2 layout lists no M8 or M9 marker, and the drop is 14.7 mV (VDD) and
       14.3 mV (VSS) against 15.2 mV (signoff_6, runs/eco2_1.rst).


Review of release 1.2
---------------------

The release 1.2 records (ECO 2), its stage script and sign-off configuration, the
drop maps and the picture of the top layers were read after signoff_6.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 30

   * - ID
     - Finding
     - Severity
     - Fix and run
     - Result
   * - X1
     - No check compares the M7 supply straps across ECO 2. The frozen table of
       ``isq_eco2`` leaves M7 out, because the sign-off counts the M7-M8 vias as M7's,
       and the goal of two rerouted nets holds every net but VDD and VSS, so an M7
       strap of either rail could change unseen.
     - low
     - ``scripts/supply_shapes.py`` compares every VDD and VSS wire and via on M1 to
       M7 of two DEFs, vias by their geometry. ``make eco2-supply-check`` runs it on
       the ECO 1 and ECO 2 layouts in ``make signoff``, and ``make
       eco2-supply-check-altered`` moves one VDD M7 strap of a copy by one track and
       passes only if the check fails on it. tests/test_supply_shapes.py holds the
       small cases.
     - Closed. The two layouts hold the same 24 sets of VDD and VSS shapes up to M7
       (0 differences), and the altered copy fails with the moved strap named.
   * - X2
     - The locked 900 MHz limits take a macro power that the power reports do not
       give (4.99 and 2.55 mW on the virus), and add 0.45 mW to each checkpoint SRAM.
     - low
     - None for the released limits, which err strict. The grade's limits add
       nothing to Liberty's power.
     - The grade's power report counts 5.53 mW a payload SRAM and 2.82 mW a
       checkpoint SRAM at 1.000 ns, as Liberty gives them.
   * - X3
     - The drop margin of release 1.2 is thin (14.7 mV against 15.2 on VDD).
     - medium
     - The grade plans its grid for its higher current (the plan, 1.0 GHz grade).
     - See G3 and the grade's ir check.

Plan review of the 1.0 GHz grade
--------------------------------

One reading of the grade's plan and limits against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 30

   * - ID
     - Finding
     - Severity
     - Fix and run
     - Result
   * - G1
     - A bump column moved over the payload SRAMs leaves room for three columns a
       rail instead of four, each carrying 1.48 times the current.
     - high
     - The bumps keep their pitch and offset. ``make 1g-feed-points`` compares the
       grade's feed points with release 1.2's (``scripts/feed_points.py``, failing
       cases in tests/test_feed_points.py).
     - Closed. The grade's 33 feed points a rail equal release 1.2's, and so do the
       bump offset and pitch (make 1g-feed-points in signoff_7).
   * - G2
     - M7 doubled over the payload columns cost the loop 18 to 24 ps in the third
       grid's trials.
     - high
     - No M7 is added over the columns. The drop is taken in M5 and M6 stacks and
       V6 arrays at the SRAMs and in the payload columns' place.
     - Closed. The grade's M7 straps over the columns are release 1.2's, and its
       wakeup loop keeps +123.3 ps at 1.000 ns in the flow's report (``make
       loop-report`` on the grade).
   * - G3
     - The top checkpoint SRAM is release 1.2's second VDD worst point, and the
       checkpoint column has no stacks.
     - high
     - The 7% gain is planned at the checkpoint column too: M5 at twice the density,
       M6 straps and V6 arrays of its own.
     - Closed. The top checkpoint SRAM's drop fell from 14.2 mV on the grade's first
       layout to 8.9 mV, and the worst payload SRAM's from 16.2 to 13.5 mV on VDD
       (runs/g1_grid.rst, signoff_7).
   * - G4
     - The plan named the loop as the limiting path, where the dispatch buffer's
       checkpoint compare, rename and ECO 1's cones limit.
     - medium
     - The plan's timing section groups release 1.2's sign-off endpoints by array and
       projects them to 1.000 ns.
     - Closed. The dispatch buffer's count and rename's free-list count limit at
       1.000 ns, and the map write keeps 87 ps. The grade met 1.000 ns with the flow's
       own repair, and its worst setup path is the dispatch buffer's checkpoint
       compare into its count (+113.4 ps at SS, signoff_7).
   * - G5
     - Two port budgets were thought rounded loose.
     - low
     - None: 500 and 610 ps of the 900 MHz period give exactly 450 and 549 ps of
       1.000 ns, as the grade's limits and SDC take them.
     - The grade's sdc check passes with 450 and 549 ps.

Review of release 1.3
---------------------

The release 1.3 records (the 1.0 GHz grade), its constraints, flow settings and
sign-off configuration, the routed picture and the drop maps were read after
release_4.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 30

   * - ID
     - Finding
     - Severity
     - Fix and run
     - Result
   * - Y1
     - The pending row of T1 gives the ``s_axi_aclk`` pin's window as 0 to 0.389 ns
       after the ``clk`` edge for both products, where the grade's constraints bound
       the pin at 0.350 ns.
     - low
     - The row gives each product's window: 0.389 ns at 900 MHz (releases 1.0 to 1.2
       and the dense derivative) and 0.350 ns at 1.0 GHz, as the functional SDC of
       each sets ``-max`` on the pin.
     - Closed. ``signoff lock`` passes with the row, and the sdc checks of
       ``isq_eco2``, ``isq_1g`` and ``isq_dense`` pass on those SDCs (signoff_8).
   * - Y2
     - Both products hold about 110 ps of setup slack, bought with LVT and SLVT cells.
     - low
     - None. By the kit's TT Liberty the logic leaks about 0.07 mW of the grade's
       86.0 mW, and the virus's switching power sits in wires and flops, so power
       recovery would buy about 1%. The slack stays as room for ECOs.
     - No change. The slack stays as room for ECOs. The leakage figures are the
       finding's and were not measured here.
   * - Y3
     - The grade's VSS margin (14.3 mV against 15.2) sits in the short logic rows
       between the northern payload pairs, which the grade's stacks do not serve.
     - medium
     - The dense derivative estimates the drop below M8 in the logic rows, scaled by
       its density, and places its pairs with 7.1 um between them (the plan, Dense
       derivative, Drop and Floorplan).
     - Closed for the derivative: its worst VSS point is the inner payload SRAM of
       queue 3 at 13.0 mV, and the rows between the northern pairs are not among its
       worst points (ir check of ``isq_dense``, signoff_8; runs/ir_dense_VSS.png).

Plan review of the dense derivative
-----------------------------------

One reading of the derivative's plan against the budgets, before its first layout.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 30 30

   * - ID
     - Finding
     - Severity
     - Fix and run
     - Result
   * - D1
     - At 346 rows the cells do not fit the rows at the flow's placement density: global
       placement would see 64% of the rows against a density of 0.60, and release
       1.2's final cells and taps would fill 72%.
     - high
     - Utilization is stated over the rows, the outline has 354 rows, and a
       placement and global-route trial of the ECO 1 netlist in the derivative's core
       set the density before the floorplan was fixed. The floorplan check takes the
       derivative's outline and utilization as inputs and judges placed cells over
       the rows (``make dense-floorplan-check``; its failing cases are in
       tests/test_floorplan_check.py).
     - Closed. Trial d_t1 placed at a density of 0.70 (65.1% minimum feasible) with
       no global-route edge short of tracks, and the floorplan check passes with
       53.9% over the core at floorplan and 64.9% of the rows placed (runs/dense_1.rst,
       signoff_8).
   * - D2
     - Scaling the grade's drop by the 900 MHz load leaves out the current that each
       bump row serves, the pairs' distance to their row and the drop below M8, which
       rises with density. VSS could reach 15.2 to 15.6 mV.
     - medium
     - The plan's estimate splits the current by bump row (57.2 and 56.4 mA a rail),
       adds a lower-grid term scaled by density and weighs the pairs' distance to the
       rows. The bump rows stand at 24.25 and 74.25 um, each serving half the die,
       with three straps of its rail under every pad. The pairs stay one to a quarter
       of the height, 10.5 to 13.4 um from their rows: trial d_t2, with two pairs
       about each row, kept 27 ps less at global route and gained nothing in the
       sheet model. No strap is added on M5 or M7.
     - Closed. Estimate 13.2 mV on VDD and 14.3 mV on VSS; sign-off 12.8 and 13.0 mV,
       16.0 and 16.25 mV at 1.25 times (ir check of ``isq_dense`` and ``make
       dense-ir-margin``, signoff_8).
   * - D3
     - The payload column's spare left out the 4 um gaps between pairs: at 346 rows the
       grade's 6.5 um pull of the outer pairs would leave 0.06 um between pairs.
     - medium
     - The spare is stated with the gaps (16.4 um at 354 rows), and the pairs stay in
       their bands without the pull, 7.1 um apart.
     - Closed. The floorplan check finds no cell within 2 um of a macro, and the
       router's own check finds no violation over the die (``make dense-router-drc``,
       signoff_8).

Review of ECO 3
---------------

ECO 3 (release 1.5) clocks the AXI4-Lite slave, its register file and the
synchronizer of ``s_axi_aresetn`` by the ``s_axi_aclk`` pin (*Chilaw-ISQ plan*,
AXI4-Lite clock in release 1.5). Its plan was reviewed before the work, and its
description was then reviewed once against the requirements, the plan and the
interface specification, with a 1.111 ns ``clk`` and an AXI4-Lite edge at every second
``clk`` edge. The cases were worked edge by edge, and the stops and requests also in
a short simulation of the control unit that is not kept in the project: the pin stopped high and
low for one to four extra cycles with a write or read response waiting and started in
either phase, a BIST start and a counter clear at both phases and across high and low
stops, each reset alone in mid-traffic, scan shift, and the setup and hold of every
crossing at SS and FF. Each finding of the plan review (E1 to E4) and of the release
1.4 records (Z1 to Z3) is listed with how ECO 3 addresses it. The runs named below
passed on the ECO 3 sources and on the final netlist in runs eco3_1 and signoff_9
(runs/eco3_1.rst, runs/signoff_9.rst), and each new run was seen to fail on a changed copy of the RTL or bench, as listed
there.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A toggle crossing fires a BIST start or a counter clear when one side alone is
       reset. BIST started by a write, ``HOLD`` later written 0 and traffic resumed.
       ``s_axi_aresetn`` alone resets the AXI4-Lite toggle, the core sees it differ
       from its copy and runs March C- on live entries. ``rst_n`` alone does the same
       from the other side after every core reset.
     - serious
     - No toggle. A request is a level that lasts one AXI4-Lite cycle, the core acts
       on its rise once, and the core's copy follows the level in every cycle, core
       reset included (interface specification, Requests to the core).
     - test=reset_after_requests and test=requests_once, on the RTL and the final
       netlist. reset_after_requests fails with the copies reset by the core reset
       and with a toggle scheme.
   * - E2
     - With one place per request channel, test=axi_two_requests (a write and a read
       taken at edge 1 with ``bready`` low until edge 8) takes the second read at edge
       10, not 2, and refuses a second write address.
     - serious
     - The two places per channel stay, on the pin's clock. Only the phase-sampling
       flop and the confirmation go.
     - test=axi_two_requests, unchanged, on the RTL and the final netlist
   * - E3
     - The benches drive the pin a delta after ``clk``, so every path from ``clk`` to
       ``s_axi_aclk`` takes no cycle in RTL and zero-delay netlist simulation: a read
       at the edge where the synchronized core reset rises returns ``STATUS[0]`` = 1
       in simulation and 0 in silicon. test=axi_phase's 100 to 600 ps offsets lie
       outside a clock pin's allowance.
     - medium
     - Every bench drives the pin in the same time step as its ``clk`` edge.
       test=axi_phase's offsets move inside the 50 ps allowance, with its failing case
       drawn again. test=axi_same_step and test=axi_stopped_busy keep their stimulus
       and checks. Each bench change is listed with its reason, and no check is
       removed.
     - every run of the design, review and unit benches on the changed benches.
       test=axi_phase fails with the pin 100 ps after or before the edge
       (``+inject=late``, ``+inject=early``).
   * - E4
     - The two trees share no clock path, so the derates on about 169 ps of tree at
       FF add about 17 ps: a crossing needs 8 + 50 + 17 ps of hold with matched
       trees, plus any mismatch. Padding at shared register inputs cannot be paid for
       at SS (``hold`` reaches the ``uop_ready`` flops, about +106 ps on their
       ``uop_data`` paths; ``clear_request`` reaches 192 counter flops and 6 gate
       enables).
     - medium
     - The budget is stated with the derates, crossing hold is repaired on the
       crossing's own net (at the launching flop from ``s_axi_aclk``, at the
       capturing AXI4-Lite register from ``clk``), and the root delay is matched at
       SS and FF.
     - sign-off hold at FF of ``isq_eco3``, its crossing check with the clocks
       declared related, its port budgets: pass in signoff_9 and release_6 (hold
       +1.3 ps at FF in both modes). In eco3_1 the ``shift`` hold of the AXI4-Lite
       inputs failed, and its constraints were mended.
   * - Z1
     - test=axi_same_step (T1) and test=axi_stopped_busy (U1) fail on the RTL that
       releases 1.2 to 1.4 share, so no product passes the whole sign-off run.
     - serious
     - ECO 3, release 1.5, on release 1.2's database. The grade and the derivative
       keep the function of releases 1.1 to 1.4, and the pending rows of T1 and U1
       then name only them.
     - test=axi_same_step and test=axi_stopped_busy with their stimulus and checks
       unchanged, pass on the ECO 3 RTL and netlist (eight of eight low stops give
       one response); test=low_stop_response passes
   * - Z2
     - The derivative's hold at FF is +0.6 ps, with no room for more cells at some
       port registers.
     - low
     - None in ECO 3, which is built on release 1.2's database. A later change to the
       derivative sets its hold margin first.
     - runs of the derivative
   * - Z3
     - Two tests tested a pin-placement script and a route-guide report, which are
       build scripts.
     - low
     - Removed.
     - CI
   * - F1
     - The control unit's bench connects ``clk`` and ``scan_en`` of the AXI4-Lite
       clock wrapper, which release 1.5 removes, so it does not build on the ECO 3
       sources (the elaborator stops on the two missing pins). Its checks that the
       AXI4-Lite clock pulses at exactly the ``clk`` edges where the pin rises, and at
       every ``clk`` edge in shift, describe the gate.
     - low
     - The ECO's bench changes take in this bench: the wrapper connected as in
       release 1.5, the pin driven in the ``clk`` time step, and the shift check
       counting the pin's own edges. The change is listed with its reason.
     - the control unit's bench passes on the ECO 3 sources in the simulator and in
       Verilator, and fails with the pin a delta after ``clk``. No make target runs
       it.
   * - F2
     - The integration notes asked ``s_axi_aresetn`` to be held for 4 ``clk`` cycles.
       A chip that stops the pin low and resets the master with a 4-cycle pulse in
       the stop resets the master only. A write response that waited is then given
       at the first edge after the restart to a master that expects none.
     - medium
     - The integration notes ask for ``s_axi_aresetn`` low at two rising edges of the
       running pin, and say that a pulse inside a stop, high or low, is not seen.
     - none in the benches, which keep the pin running through every AXI4-Lite
       reset
   * - F3
     - The interface specification said only that an AXI4-Lite reset drops the
       transfer in flight. With ``s_axi_aresetn`` low at edge 1, a
       ``START`` write that the slave acts on at edge 1 or 2 raises the request level
       before the reset lowers it at edge 3, so BIST runs though the write gets no
       response. The same holds for ``COUNTER_CLEAR``.
     - low
     - None in the design: the start needs ``HOLD`` and an idle core, and the master
       is in reset. The interface specification now states it (Clocks and resets).
     - none: no run resets the slave at edges 1 and 2 after such a write
   * - F4
     - In releases 1.1 to 1.4 the core's copy of the request level is reset with the
       core. A ``START`` written, the pin held high and a core reset in the stop: the
       level stays high, the copy is 0 when the reset ends, and BIST runs again.
     - low
     - None for releases 1.1 to 1.4: ``HOLD`` is set and the core is empty after the
       reset, so the second run only delays ``uop_ready``. The interface
       specification states it. Release 1.5 keeps the copy through the reset.
     - test=reset_after_requests on release 1.5 (a core reset inside a high stop
       with the level still high): BIST does not run again. Not run on releases 1.1
       to 1.4.

Bench changes of ECO 3
~~~~~~~~~~~~~~~~~~~~~~

Every bench change of ECO 3 is in eco/eco3.patch. No check was removed.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Bench
     - Change
     - Reason
   * - tb/isq_tb.sv, tb/netlist/isq_bist_tb.sv, tb/netlist/isq_reset_x_tb.sv,
       tb/unit/isq_bist_march_tb.sv
     - One process drives both clocks with blocking assignments in the same time
       step, the pin first, in place of a nonblocking assignment to the pin at the
       ``clk`` edge.
     - E3: a pin set a delta after ``clk`` makes every crossing take no cycle in
       simulation.
   * - tb/isq_review_tb.sv, clock generator
     - The running pin (``PIN_RUNNING``, formerly ``PIN_AFTER``) and the held pin are
       set by the generator in the time step of the edge. The restart of the pin in
       test=axi_stopped and test=axi_stopped_busy names the new mode; their stimulus
       and checks are otherwise unchanged, as are those of test=axi_same_step.
     - E3
   * - tb/isq_review_tb.sv, every run
     - A new check: every change of an AXI4-Lite output lies within 50 ps of a
       ``clk`` rising edge.
     - The pin's allowance in release 1.5; the outputs come from flops on the pin.
   * - tb/isq_review_tb.sv, test=axi_phase
     - The pin at the edge, then 10, 25 and 50 ps after and before it, in place of
       20 to 600 ps after it; the failing case is the pin 100 ps after or before the
       edge (``+inject=late``, ``+inject=early``).
     - E3: the old offsets modelled the window of releases 1.1 to 1.4.
   * - tb/isq_review_tb.sv, new runs
     - test=reset_after_requests, test=requests_once, test=first_access and
       test=low_stop_response, with their helpers and a record of the stall cycles.
     - E1, and the resets, requests and stops of the ECO's review.
   * - tb/unit/isq_control_tb.sv
     - The clock wrapper's new ports; the pin driven in the ``clk`` time step, and
       with ``clk`` in shift; the alignment check now asks that ``axi_clk`` rises in
       the time step of exactly the ``clk`` edges where the pin rises, and a new
       check that each crossing between counters on the two clocks takes one cycle.
     - F1, E3
   * - tb/netlist/isq_scan_shift_tb.sv, tb/netlist/isq_axi_master.svh,
       tb/netlist/isq_signals.svh
     - None. The scan bench already drives both pins with ``clk``.
     - E3, read

Repairs of release 1.5 (ECO 4)
------------------------------

Three faults of release 1.5's RTL were found at the ports after its sign-off. ECO 4
(release 1.6) repairs them in one change on release 1.5's filled database. Each has
a run that fails on release 1.5's sources and passes on ECO 4's, with its output in
runs/eco4_1.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A recovery of a checkpoint that is not live took the checkpoint SRAMs' port
       and pushed the pending snapshot writes back a cycle, with no bound. A four-branch
       group with recoveries of checkpoint 20 in the three cycles after its rename
       still had its fourth snapshot pending when that branch's recovery read the
       SRAM, and the next uop was renamed from an unwritten word. A taken recovery
       also emptied the whole snapshot buffer, older branches' writes included.
     - serious
     - The port goes to a recovery only when its checkpoint is live, so no write
       waits, every snapshot is written before its branch leaves, and every write
       that a taken recovery drops belongs to a younger branch. Rename and
       ``uop_ready`` still take the *R* + 1 of any recovery as holding a snapshot
       write back; since no write waits, a later branch group can be renamed a cycle
       earlier than in release 1.5.
     - test=nonlive_recoveries, test=nonlive_older (an older checkpoint one cycle
       after a recovery), on the RTL and the final netlist
   * - H2
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` followed the synchronized AXI4-Lite
       reset, so a response due at the first edge that saw ``s_axi_aresetn`` low rose
       with the pin low, and one already waiting stayed high for two edges. The AXI4
       reset rule asks a slave to hold both low during reset.
     - serious
     - Both outputs are also gated by the pin itself. The path from the pin is
       bounded by the reset pins' maximum delay less the output budget.
     - test=axi_reset_due, test=axi_reset_waiting (write and read, the pin falling
       in either ``clk`` cycle), on the RTL and the final netlist; in the design's
       own bench, a check of both valids against the pin in every run, and two
       resets with a response waiting in test=resets
   * - H3
     - The simulation checks of six modules were armed by a flag set only in an
       assertion's pass action, so a run that turned assertions on after reset got
       no check at all, the flag writer without ``fast`` included.
     - minor
     - The flag is set by a plain assignment. Only the checks read it, and
       synthesis leaves no register for it.
     - tb/isq_flag_assert_late_tb.sv with tests/assertion/run_flag_assertion_late.sh
       (make eco4-assertion, and make eco4-assertion-release15, which passes only
       while the bench stays silent on release 1.5)

The run test=snapshot_drop keeps its expectation of ``uop_ready`` after a recovery
that is not live, and passes on ECO 4's sources, because rename and the snapshot
room rule take the *R* + 1 of such a recovery as holding a write back.
