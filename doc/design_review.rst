Design review
=============

The plan was reviewed before any design work, independently of its writing and with
only the requirements and the plan as input. The review worked concrete cases
through the plan, recomputed its budgets and kept only faults that a failing case
shows. Every finding was fixed in the plan (R1 to R15). A second review found five
more cases (S1 to S5), and their fixes are part of the interface specification.
Where a later fix replaced an earlier one, the row says so.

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
       following branch group while writes are pending. A recovery cannot name a
       pending snapshot, because a branch needs at least six cycles to issue.
     - test=latency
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
