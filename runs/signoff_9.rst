Run signoff_9: whole sign-off of releases 1.0 to 1.5
====================================================

``make signoff SIGNOFF_ARGS=--record`` with ``FLOW_CORES=8 SIGNOFF_JOBS=12`` ran from a
clean clone of commit 10d8868 with an empty build folder. It rebuilt release 1.0 to
GDS, applied ECO 1 and ECO 2, laid out the 1.0 GHz grade and the dense derivative from
their own patched copies of the sources, applied ECO 3 to the filled ECO 2 database,
built and checked the hand-off views of release 1.2, the grade, the derivative and
release 1.5, proved all six final netlists equivalent to their RTL, ran the whole
sign-off of the six configurations and then the router's own check, the supply
shapes, the feed points, the tree arrivals, our own checks and the review runs. It
took 247 minutes. The verdicts:

.. code-block:: text

   SIGNOFF PASS isq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_dense: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The five earlier configurations wrote the same figures to runs/signoff.csv as
signoff_8 recorded, to the last digit. ECO 3's final DEF and netlist equal, byte for
byte, those of the development build of run eco3_1, and so does ECO 2's final DEF.
Each configuration's sign-off took 25 to 38 minutes, most of it in the single-threaded
audit of the constraints (exceptions, clocks, constrained, sdc), which ended 2,100 to
2,300 s into each run.

Release 1.5
-----------

The sign-off of ``isq_eco3`` passed every check, ``shift`` hold included with the
mended constraints:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 82 s
   PASS  crossings    3 of 3 items passed, 166 s
   PASS  frozen       4 of 4 items passed, 350 s
   PASS  slack        36 of 36 items passed, 1212 s
   PASS  ir           2 of 2 items passed, 1537 s
   PASS  mutants      2 of 2 items passed, 1541 s
   PASS  clocks       16 of 16 items passed, 2534 s
   PASS  sdc          20 of 20 items passed, 2540 s
   PASS  goals        5 of 5 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.2 (``isq_eco2``)
     - Release 1.5 (``isq_eco3``)
   * - Setup, ``func`` at SS / TT / FF (ps)
     - +114.1 / +255.9 / +330.8
     - +94.9 / +261.8 / +330.9
   * - Worst setup path at SS
     - in the scheduler
     - ``u_front.u_ring.live[0]`` to ``u_control.u_axi_slave.read_data[1]``, a crossing
       from ``clk``
   * - Hold, ``func`` at SS / TT / FF (ps)
     - +16.6 / +9.5 / +4.2
     - +16.5 / +10.7 / +1.3
   * - Worst hold path at FF
     - 
     - ``u_control.u_registers.queue_limit[4]`` to a payload SRAM's ``wen_in``, a
       crossing from ``s_axi_aclk``
   * - Setup, ``shift`` at SS (ps)
     - +3,423.6
     - +5,977.2
   * - Hold, ``shift`` at SS / TT / FF (ps)
     - +16.6 / +8.2 / +1.5
     - +16.5 / +10.7 / +1.3
   * - Mean clock arrival at SS / FF (ps)
     - 287.8 (one tree)
     - ``clk`` 287.9 / 157.3, ``s_axi_aclk`` 294.2 / 150.7
   * - Port skew at SS (ps)
     - 13.3
     - ``clk`` 7.2, ``s_axi_aclk`` 5.2
   * - Drop at the virus, VDD / VSS (mV)
     - 14.7 / 14.3
     - 14.7 / 14.3; 18.38 / 17.88 at 1.25 times
   * - Power on the virus (mW)
     - 79.6
     - 79.6
   * - Coverage, mutants
     - 100%, 100%; 29 of 30, 20 of 20
     - 100%, 100%; 29 of 30, 20 of 20
   * - Cells added, removed, moved, resized; nets routed again
     - 
     - 1,012, 892, 0, 0; 2,727

The mutant that survives is release 1.0's extra payload read during BIST writes
(``isq_sram_1r1w.sv:25``), which tests/test_bist_march.py catches at the macro pins.

Checks after the sign-off
-------------------------

- Router's own check over the whole die: 0 violations on ECO 2, the grade, the
  derivative and ECO 3.
- Supply shapes: ECO 2 against ECO 1 up to M7, 0 differences, and the altered copy
  fails as it should; ECO 3 against ECO 2 on M1 to M9, 0 differences.
- Feed points of the grade and the derivative, and the derivative's floorplan check:
  pass.
- Our own checks on the ECO 2, grade, derivative and ECO 3 netlists and layouts (scan
  shift, four-state reset, BIST, cell counts, virus figures) and the IR margin: pass.
  ECO 3's scan shift drives both clock pins through all 16 chains.
- ECO 3's tree arrivals: ``s_axi_aclk`` +6.4 ps from ``clk`` at SS and -6.6 ps at FF,
  within 25 ps.
- Review runs: all 17 on ECO 3's final netlist and test=axi_same_step and
  test=axi_stopped_busy on its RTL pass (``make eco3-review``). On releases 1.2 to
  1.4, test=branch_latency and test=axi_stopped pass on the netlists, and
  test=axi_same_step and test=axi_stopped_busy miss on the RTL (``make eco2-review``,
  ``1g-review`` and ``dense-review``), as they did in signoff_8, so ``make signoff``
  ends with an error from those three targets alone:

.. code-block:: text

   FAIL  test=axi_same_step MISS, with the s_axi_aclk pin and clk in one time step the pin races with the clk edge: ERROR cycle 216: AXI write to 010 got no response
   FAIL  test=axi_stopped_busy MISS, a low stop of s_axi_aclk with a response waiting, which the integration notes forbid: ERROR cycle 30: write, response raised at the first held edge, pin low 1 clk cycle longer: answered 2 times at rising edges of the pin
   REVIEW MISSES PASS: 0 of 17 runs miss
