Run signoff_6: whole sign-off of release 1.0, ECO 1 and ECO 2
=============================================================

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8 SIGNOFF_JOBS=10`` ran from a clean
clone of commit a4030a0 with an empty build folder. It rebuilt release 1.0 to GDS and
proved its final netlist equivalent, applied ECO 1 to its routed database and proved
that netlist equivalent to the patched RTL, applied ECO 2 to the filled ECO 1
database, built and checked the hand-off views from the ECO 2 database, proved the
ECO 2 netlist equivalent to the patched RTL, ran the whole sign-off of the three
configurations, the router's own check of the ECO 2 database, and our own checks on
the ECO 2 netlist and layout. It took 70 minutes. The final DEF of each of the three
layouts equals, byte for byte, the one that the development build made. The verdicts:

.. code-block:: text

   SIGNOFF PASS isq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0's and ECO 1's figures equal those of signoff_5. For isq_eco2:

.. code-block:: text

   PASS  frozen       20 of 20 items passed, 270 s
   PASS  slack        36 of 36 items passed, 283 s
   PASS  drc          3 of 3 items passed, 644 s
   PASS  ir           2 of 2 items passed, 807 s
   drop/VDD: 2.0993 % (at most 2.17), 14.7 mV at u_sched.g_queue[3].u_queue.u_issue.u_payload_low.u_macro (144.196, 14.88)
   drop/VSS: 2.0409 % (at most 2.17), 14.3 mV at u_sched.g_queue[0].u_queue.u_issue.u_payload_low.u_macro (144.196, 95.904)
   goals: cells_added 0, cells_removed 0, cells_moved 0 (at most 0), nets_rerouted 2 (at most 2)

Setup at SS is +114.1 ps (func), hold at FF +4.2 ps (func) and +1.5 ps (shift), and
the virus draws 79.6 mW. The ECO's figures against release 1.1 are in
runs/eco2_1.rst.

Our own checks on the ECO 2 database, netlist and layout all passed: the router's
check over the whole die (0 violations), the view check, the equivalence of the
ECO 2 netlist with the patched RTL, scan shift through all 16 chains, the four-state
reset check, BIST on all twelve macros, the cell counts (61,870 cells, SLVT 2.6%,
utilization 57.3%), the virus figures and the IR margin (18.38 and 17.88 mV at 1.25
times, at most 19). The review runs test=branch_latency and test=axi_stopped passed
on the ECO 2 netlist.

``make signoff`` ended with an error from ``make eco2-review``, on the two review runs
that still miss on the patched RTL, as in signoff_5:

.. code-block:: text

   FAIL  test=axi_same_step MISS, ... ERROR cycle 216: AXI write to 010 got no response
   FAIL  test=axi_stopped_busy MISS, ... ERROR cycle 30: write, response raised at the first held edge, pin low 1 clk cycle longer: answered 2 times
   REVIEW MISSES FAIL: 2 of 2 runs miss

Both stay in signoff/pending (T1 and U1 in doc/design_review.rst). The run recorded
the figures of all three configurations in runs/signoff.csv.
