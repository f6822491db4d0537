Run signoff_5: whole sign-off of release 1.0 and ECO 1
======================================================

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8 SIGNOFF_JOBS=10`` ran from a clean
clone of commit 97632e4 with an empty build folder and an empty HOME. It rebuilt
release 1.0 to GDS and proved its final netlist equivalent, synthesized the patched
copy of the sources, applied ECO 1 to the routed release 1.0 database, built and
checked the hand-off views from the ECO database, proved the ECO netlist equivalent
to the patched RTL, ran the whole sign-off of both configurations and then our own
checks on the ECO netlist and layout. It took 47 minutes. The verdicts:

.. code-block:: text

   SIGNOFF PASS isq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0's figures equal those of signoff_3. For isq_eco1 every check passed,
frozen and goals included:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 247 s
           note: placement: frozen.except allows 507 changes
           note: clock_tree: frozen.except allows 72 changes
   PASS  goals        6 of 6 items passed, 0 s
   cells_added: 1150 (at most 1264)
   drop/VDD: 1.8824 % (at most 2.17), 13.2 mV at u_front.u_checkpoints.g_sram[0].u_sram.u_macro
   drop/VSS: 1.7591 % (at most 2.17), 12.3 mV at u_sched.g_queue[0].u_queue.u_issue.u_payload_low.u_macro

The ECO's figures against release 1.0 are in runs/eco1_1.rst: setup +113.7 ps at SS
(release 1.0 +117.3 ps), hold +4.4 ps (func) and +1.1 ps (shift) at FF, the same
drop, 1,150 cells added, 507 removed and none moved.

Our own checks on the ECO netlist and layout all passed: the view check, the
equivalence of the ECO netlist with the patched RTL, scan shift through all 16 chains
(the AXI4-Lite chain now holds 192 flops), the four-state reset check, BIST on all
twelve macros, the cell counts (61,870 cells, SLVT 2.6%, utilization 57.3%), the
virus figures (4.000 issues, 2.000 load wakeups and 1.000 checkpoint writes a cycle)
and the IR margin (16.50 and 15.38 mV at 1.25 times, at most 19). The review runs
test=branch_latency and test=axi_stopped passed on the ECO netlist.

``make signoff`` ended with an error from ``make eco1-review``, which runs the two
review runs that still miss on the patched RTL:

.. code-block:: text

   FAIL  test=axi_same_step MISS, ... ERROR cycle 216: AXI write to 010 got no response
   FAIL  test=axi_stopped_busy MISS, ... ERROR cycle 30: write, response raised at the first held edge, pin low 1 clk cycle longer: answered 2 times
   REVIEW MISSES FAIL: 2 of 2 runs miss

Both stand in signoff/pending (T1 and U1 in doc/design_review.rst). The run before
it, signoff_4 on the previous ECO stage, failed clocks and electrical
(runs/eco1_1.rst).
