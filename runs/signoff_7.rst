Run signoff_7: whole sign-off of releases 1.0 to 1.2 and the 1.0 GHz grade
==========================================================================

``make signoff SIGNOFF_ARGS=--record`` with ``FLOW_CORES=8 SIGNOFF_JOBS=10`` ran from a
clean clone of commit 02fb901 with an empty build folder. It rebuilt release 1.0 to
GDS, applied ECO 1 and ECO 2, built and checked release 1.2's hand-off views, laid out
the grade from its own patched copy of the sources, proved all four final netlists
equivalent to their RTL, ran the whole sign-off of the four configurations, the
router's own check of the ECO 2 and grade databases, the comparison of ECO 2's
supply shapes with ECO 1's and its altered copy, the grade's feed points, and our own
checks on the ECO 2 and grade layouts. It took 109 minutes. The verdicts:

.. code-block:: text

   SIGNOFF PASS isq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEFs and netlists of release 1.0, ECO 1 and ECO 2 equal, byte for byte,
those of signoff_6's clean build of release 1.2. Their GDS files hold the same
records and differ only in the date stamps of the library and cell headers. The
figures of the three releases equal signoff_6's. The grade's final DEF equals the
development build's.

The grade
---------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 310 s
   PASS  slack        36 of 36 items passed, 347 s
   PASS  power        3 of 3 items passed, 619 s
   PASS  ir           2 of 2 items passed, 747 s
   PASS  drc          3 of 3 items passed, 834 s
   PASS  sdc          20 of 20 items passed, 1445 s
   PASS  goals        5 of 5 items passed, 0 s

Setup at SS is +113.4 ps in ``func`` at 1.000 ns, on the dispatch buffer's checkpoint
compare into its count. Hold is +10.6 ps at SS and +3.2 ps at FF in ``func``, and
+1.1 ps at FF in ``shift``. The virus draws 86.0 mW. The drop is 13.45 mV on VDD at
the inner payload SRAM of queue 0 and 14.29 mV on VSS in the short rows between the
northern payload pairs (scripts/ir_map.py; runs/ir_1g_VDD.png and
runs/ir_1g_VSS.png). Release 1.2 against the grade: runs/grade_1g.rst.

Our own checks
--------------

.. code-block:: text

   ROUTER DRC PASS                          (ECO 2 and grade, whole die, 0 violations each)
   SUPPLY SHAPES PASS                       (ECO 2 against ECO 1, M1 to M7)
   SUPPLY SHAPES FAIL                       (the altered copy, as the target expects)
   only in B: VDD M7 wire width 544 STRIPE ( 143172 2176 ) ( 143172 108512 )
   FEED POINTS PASS                         (grade against release 1.2, 33 a rail)
   PASS  slvt share     6.0% of 61729 cells (under 32%); LVT 8.6%, RVT 85.4%, SLVT 6.0%
   PASS  utilization    57.1% of the 163.62 x 109.08 um core (17,848 um2) with cells, taps and macros
   PASS  VDD            13.50 mV at the signed-off power, 16.88 mV at 1.25 times (at most 19)
   PASS  VSS            14.30 mV at the signed-off power, 17.88 mV at 1.25 times (at most 19)

Scan shift through all 16 chains at 100 MHz, the four-state reset check, BIST on all
twelve macros and the virus figures at 1.000 ns (4.00 issues a cycle, 7.000 entries a
queue, a new tag on every line) passed on the grade's netlist, and the same checks
passed on the ECO 2 netlist. The grade's final netlist is equivalent to its
synthesized RTL. The review runs test=branch_latency and test=axi_stopped passed on
both final netlists.

``make signoff`` ended with an error from ``make eco2-review`` and ``make 1g-review``,
on the two review runs that miss on the RTL that both share:

.. code-block:: text

   FAIL  test=axi_same_step MISS, ... ERROR cycle 216: AXI write to 010 got no response
   FAIL  test=axi_stopped_busy MISS, ... answered 2 times at rising edges of the pin
   REVIEW MISSES FAIL: 2 of 2 runs miss

Both stay in signoff/pending (T1 and U1 in doc/design_review.rst). The run recorded
the figures of all four configurations in runs/signoff.csv. The grade's hand-off
views were built and checked afterwards in the same clone at commit aaf1b76, which
adds ``make 1g-views`` and changes nothing that the layout reads (VIEW CHECK PASS).
