Run eco4_1: repairs of release 1.5 on the ECO 3 database
========================================================

Three faults of release 1.5's RTL were found at the ports (doc/design_review.rst, H1
to H3). ECO 4 repairs them on release 1.5's filled database, so the layout stays
release 1.5's apart from the cones that change:

- H1: a recovery of a checkpoint that is not live took the checkpoint SRAMs' port, so
  each one pushed the pending snapshot writes back a cycle, with no bound. After a
  four-branch group and three such recoveries, the fourth branch's recovery read its
  snapshot before it was written.
- H2: ``s_axi_bvalid`` and ``s_axi_rvalid`` followed the synchronized AXI4-Lite reset
  and stayed high for up to two edges with ``s_axi_aresetn`` low.
- H3: six modules armed their checks by a flag that only an assertion's pass action
  set, so a run that turned assertions on after reset had no checks.

``make eco4`` runs in three steps, each writing its own database: ECO 3's layout
without fill (``flow/eco4_base.tcl``), the cone copy of the release's
``flow/eco_function.tcl`` with its setup and hold repair, and the frozen flow's fill,
finish and stream. The development build first rebuilt releases 1.0 to 1.5 from a
clean build folder at commit eabd926 in 13 minutes; ECO 3's final DEF and netlist
hashed the same before and after ``scripts/eco_cones.py`` gained ``--same``.

The repair
----------

The SRAM port goes to a recovery only when its checkpoint is live (``write = pending
!= 0 && !squash_valid``). No write waits any more, so every snapshot is written by the
fourth cycle after its group's rename, before its branch can leave, and a taken
recovery drops only writes of younger branches. The first version also gave rename's
stall and the ``uop_ready`` count the live lookup. That changed the timing of groups
after a recovery that is not live and moved 383 endpoints into the copy (map, free
list, ring, input stage and the queue write gates). The final version keeps both on
the registered pin, as in release 1.5, so rename and the snapshot room rule still
take the *R* + 1 of any recovery as holding a write back, and the live lookup reaches
only the SRAMs' write enable and address select. Since no write waits, a later branch
group can be renamed a cycle earlier than in release 1.5 (no run in this record
measures that difference).

BVALID and RVALID take one more gate with the pin. The path from the pin to the two
outputs is bounded by the reset pins' 1.111 ns maximum delay less the 778 ps output
budget.

Cone copy
---------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Changed endpoints, cells copied
     - What decided
   * - 1: stall and count on the live lookup, scope the checkpoint unit and the two
       outputs
     - 383, 3,109
     - the 184 write data pins of the checkpoint SRAMs and the snapshot buffer came in
       by scope alone, and the stall change reached rename, the free list and the
       queues. The RTL went back to release 1.5's stall and count.
   * - 2: final RTL, scope the two outputs
     - 38, 323
     - besides the expected 30 endpoints, ``start_request``, ``clear_request`` and six
       queue entry write gates, whose RTL did not change, were copied because their
       cones had other shapes and one-sided signatures. The new cone of
       ``start_request`` reads ``s_axi_aresetn``, ``rst_n`` and ``test_mode`` through
       their input buffers, since synthesis pushed the test-mode reset choice into
       it, which the sign-off crossing check refuses.
   * - 3: as 2, with ``--same`` for the register file and the scheduler (final)
     - 30, 100
     - the 20 address and 4 write enable pins of the checkpoint SRAMs, the four
       ``pending`` flops and the two outputs; the equivalence check proves the rest

Synthesis of ECO 4 builds no OA222 consensus form of the AXI4-Lite reset's test-mode
choice, so ECO 3's rewrite (``scripts/eco_consensus.py``) is not needed and not run.

.. code-block:: text

   eco_cones.py: 5160 endpoints of the same shape, 6454 of the same signature, 8 taken as the same by --same
   eco_cones.py: 30 endpoints changed, 100 cells and 0 registers added, 0 registers removed, 102 nets reused by shape and 13 by signature, 30 pins reconnected
   eco_function.tcl: routed: worst setup -46.3 ps, worst hold 4.8 ps
   eco_function.tcl: isolation: new loads of 29 nets of the layout behind a buffer of their own
   eco_function.tcl: repair: 50 cells added, changed paths now 116.5 ps
   eco_function.tcl: summary: 179 cells added (0 registers, 0 delay cells), 32 removed, 0 moved, instances 64660 to 64807
   eco_function.tcl: summary: after worst setup 105.7 ps, worst hold 4.8 ps, changed paths setup 116.5 ps, hold 29.5 ps
   eco_function.tcl: summary: 0 routing violations, 23 s

Before repair the copied cones missed setup by 46 ps on the SRAMs' address pins, where
the live lookup now sits; repair of the new cells alone brought them to +116.5 ps.

Results
-------

Sign-off's slack, electrical, crossings and frozen checks on the development layout
(``--only``, output folder eco4_quick), against the slack check of release 1.5's
layout rebuilt in the same folder (``--only slack``, output folder eco3_slack):

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.5
     - ECO 4, eco4_1
   * - Setup, ``func`` at SS / TT / FF (ps)
     - +94.9 / +261.8 / +330.9
     - +116.6 / +193.3 / +235.1
   * - Hold, ``func`` and ``shift`` at SS / TT / FF (ps)
     - +16.5 / +10.7 / +1.3
     - +16.9 / +10.2 / +1.4
   * - Setup, ``shift`` at SS (ps)
     - +3,390.0
     - +3,465.1
   * - ``s_axi_aresetn`` to ``s_axi_rvalid`` / ``s_axi_bvalid`` at SS (ps)
     - no path
     - +119.5 / +135.6 against 333 ps
   * - Cells added, removed, moved, resized against ECO 3
     - 
     - 179, 32, 0, 0 (399 nets routed again)

In ``shift`` the worst setup path of both layouts runs from ``s_axi_aresetn`` through
the test-mode reset choice to an AXI4-Lite output (``s_axi_bvalid`` in release 1.5,
``s_axi_wready`` here), which the shift constraints bound like the other reset paths.
signoff_9 recorded +5,977.2 ps for release 1.5's ``shift`` setup; the layout rebuilt
here, whose other slacks equal signoff_9's to the last digit, reads +3,390.0 ps in
eco3_slack. The cause was not looked into, and only the pair in this table is
compared. The worst hold at FF is release 1.5's,
from ``queue_limit[4]`` into a payload SRAM's write enable. Crossings
passed with the new path and no new entry, and frozen (ports, pins, pin order,
outline) passed. ``make eco4-equivalence`` proved the final netlist equal to the ECO 4
RTL with both clocks (exit 0).

Tests
-----

The review runs and the late-assertion bench came from the specification and the
fault report, written apart from the RTL. Each fails on release 1.5's sources:

.. code-block:: text

   nonlive_recoveries: ERROR cycle 39: port 0: uop 5 issue_data 0000000140000000000000000110, expected 00000001400000000000404c0114 (dst 16/20 src 0,0/19,16 flags 0,0,0/0,0,0)
   nonlive_older:      ERROR cycle 40: port 0: uop 5 issue_data 0000000140000000000000000110, expected 0000000140000000000040480113 (dst 16/19 src 0,0/18,16 flags 0,0,0/0,0,0)
   axi_reset_due:      ERROR cycle 18: write of QLIMIT0, s_axi_aresetn low in the first clk cycle after edge n + 0: s_axi_bvalid 1, s_axi_rvalid 0 with s_axi_aresetn low, after edge n + 1
   axi_reset_waiting:  ERROR cycle 19: write of QLIMIT0, s_axi_aresetn low in the first clk cycle after edge n + 1: s_axi_bvalid 1, s_axi_rvalid 0 with s_axi_aresetn low, after edge n + 1
   run_flag_assertion_late.sh: FAIL: the assertion fired 0 times for 28 flag writers without fast

The simulator starts the SRAM model at zero, so the stale snapshot reads as tag 0 and
head 16, not the report's values. With ECO 4's sources the four runs pass, the
assertion fires 28 times for the 28 flag writers and never in the legal companion run,
and the sign-off bench (lock, design, bench, output folder eco4_bench) passes all 13
items: the main bench's ten runs and the 21 review runs. test=snapshot_drop, which
checks ``uop_ready`` after a recovery that is not live, failed with the first version
of the repair and passes with the final one.

Not run in this record: the whole sign-off, coverage and mutants, and the review runs
on the final netlist, which signoff_10 covers.
