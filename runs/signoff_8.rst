Run signoff_8: whole sign-off of releases 1.0 to 1.3 and the dense derivative
============================================================================

``make signoff SIGNOFF_ARGS=--record`` with ``FLOW_CORES=8 SIGNOFF_JOBS=10`` ran from a
clean clone of commit 179b8f1 with an empty build folder. It rebuilt release 1.0 to
GDS, applied ECO 1 and ECO 2, laid out the 1.0 GHz grade and the dense derivative from
their own patched copies of the sources, built and checked the hand-off views of
release 1.2, the grade and the derivative, proved all five final netlists equivalent
to their RTL, ran the whole sign-off of the five configurations and then the router's
own check, the feed points and our own checks. It took 121 minutes. The verdicts:

.. code-block:: text

   SIGNOFF PASS isq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isq_dense: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEFs and netlists of release 1.0, ECO 1, ECO 2 and the grade equal, byte for
byte, those of signoff_7's clean build, so the figures of releases 1.0 to 1.3 are
unchanged. The derivative's final DEF and netlist equal the development build's
(runs dense_1 and dense_ir2).

The derivative
--------------

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 251 s
   PASS  slack        36 of 36 items passed, 309 s
   PASS  power        3 of 3 items passed, 747 s
   PASS  drc          3 of 3 items passed, 777 s
   PASS  mutants      2 of 2 items passed, 785 s
   PASS  ir           2 of 2 items passed, 836 s
   PASS  sdc          20 of 20 items passed, 1348 s
   PASS  goals        6 of 6 items passed, 0 s

Release 1.2 against the derivative, from the two configurations' reports, the router's
congestion report after global route and ``scripts/ir_map.py`` on the voltage files:

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.2 (``isq_eco2``)
     - Derivative (``isq_dense``)
   * - Die (um), area (um2)
     - 166.86 x 111.24, 18,561.5
     - 166.86 x 97.74, 16,308.9
   * - Rows, row area (um2)
     - 404, 15,262
     - 354, 13,060
   * - Cells and macros over the core at floorplan, final
     - 47.0%, 57.3%
     - 53.9%, 63.9%
   * - Cells over the rows at placement, final (cells and taps)
     - 55.3%, 59.8%
     - 64.9%, 68.2%
   * - Cells in the final layout, cell area (um2)
     - 61,870, 9,052
     - 59,851, 8,833
   * - Wire length (um), vias
     - 502,172, 748,877
     - 474,053, 754,220
   * - Global-route use, M2 / M3 / M4 / M5 / M6 / M7 (%)
     - 25.6 / 35.5 / 44.5 / 29.0 / 44.7 / 24.4
     - 28.6 / 39.2 / 48.9 / 33.4 / 49.5 / 28.3
   * - Setup, ``func`` at SS / TT / FF (ps)
     - +114.1 / +255.9 / +330.8
     - +150.5 / +297.7 / +360.2
   * - Setup, ``shift`` at SS / TT / FF (ps)
     - +3,423.6 / +3,597.2 / +3,693.4
     - +3,505.2 / +3,645.8 / +3,724.7
   * - Hold, ``func`` at SS / TT / FF (ps)
     - +16.6 / +9.5 / +4.2
     - +8.3 / +6.0 / +0.6
   * - Hold, ``shift`` at SS / TT / FF (ps)
     - +16.6 / +8.2 / +1.5
     - +7.5 / +4.9 / +0.6
   * - Clock arrival at SS (largest mean of a clock), skew (ps)
     - 296, 21.7
     - 274, 21.7
   * - SLVT, LVT, RVT share of cells
     - 2.6%, 6.3%, 91.2%
     - 4.3%, 6.3%, 89.4%
   * - Power on the virus at TT (mW)
     - 79.6
     - 79.1
   * - Drop VDD / VSS: payload SRAMs (mV)
     - 14.69 / 14.29
     - 12.80 / 12.97
   * - Drop VDD / VSS: checkpoint SRAMs (mV)
     - 14.67 / 11.00
     - 9.29 / 8.69
   * - Drop VDD / VSS: logic (mV)
     - 13.63 / 12.93
     - 12.84 / 12.49

The worst paths at SS:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Derivative
   * - Setup, ``func``
     - ``uop_data[117]`` into the ``uop_ready`` flop of slot 2
     - rename's free-list head into the map (``map[42]``)
   * - Hold, ``func``
     - input group register into a skid register's scan input
     - ``uop_data[226]`` into its skid register
   * - Hold at FF, both modes
     - ``s_axi_wdata[27]`` into the slave's write data (``shift``)
     - issue register of queue 1 into the scan input of queue 3's

The derivative's wires are 6% shorter, with the north-south spans, and its setup slack
36 ps larger, set now by rename's map write rather than the ``uop_ready`` port path.
Its hold is thinner at every corner: hold repair found no room for more cells at some
port registers after the tree and at global route, and the hold ECO closed them
(runs/dense_1.rst). The drop is lower at both SRAM columns and in the logic, with the
bump rows balanced and the grade's stacks (runs/ir_dense_VDD.png,
runs/ir_dense_VSS.png). Release 1.2's placement figures come from its placed layout,
which signoff_8 rebuilt, and its final fill over the rows counts 9,052 um2 of cells
and 78 um2 of taps.

Our own checks
--------------

.. code-block:: text

   ROUTER DRC PASS                          (ECO 2, grade and derivative, whole die, 0 violations each)
   SUPPLY SHAPES PASS                       (ECO 2 against ECO 1, M1 to M7)
   SUPPLY SHAPES FAIL                       (the altered copy, as the target expects)
   FEED POINTS PASS                         (grade against release 1.2, derivative against its own, 33 a rail)
   PASS  slvt share     4.3% of 59851 cells (under 32%); LVT 6.3%, RVT 89.4%, SLVT 4.3%
   PASS  utilization    63.9% of the 163.62 x 95.58 um core (15,639 um2) with cells, taps and macros
   PASS  VDD            12.80 mV at the signed-off power, 16.00 mV at 1.25 times (at most 19)
   PASS  VSS            13.00 mV at the signed-off power, 16.25 mV at 1.25 times (at most 19)

Scan shift through all 16 chains at 100 MHz, the four-state reset check, BIST on all
twelve macros, the cell counts and the virus figures passed on the ECO 2, grade and
derivative netlists, and so did the review runs test=branch_latency and
test=axi_stopped. The ir margin passed for ECO 2, the grade and the derivative. The
derivative's VSS margin reads the sign-off's rounded 13 mV; the report's percentage
gives 12.97 mV and 16.2 mV at 1.25 times.

The derivative's floorplan check failed in this run on an input it could not read::

   FAIL  input          build/flow_dense/isq_placed.def does not exist
   FLOORPLAN CHECK FAIL

``make dense`` builds the final layout, and only ``make place`` copies the placed
DEF out of the flow. Commit d8c0c90 makes the check ask for it first. In the same
clone, moved to that commit, ``make dense-floorplan-check`` copied the placed DEF
without rerunning any stage and passed (53.9% of the core at floorplan, 64.9% of the
rows placed, the core 163.62 x 95.58 um and release 1.2's margins).

``make signoff`` ended with an error from that check and from ``make eco2-review``,
``make 1g-review`` and ``make dense-review``, on the two review runs that miss on the
RTL that all three share:

.. code-block:: text

   FAIL  test=axi_same_step MISS, ... ERROR cycle 216: AXI write to 010 got no response
   FAIL  test=axi_stopped_busy MISS, ... answered 2 times at rising edges of the pin
   REVIEW MISSES FAIL: 2 of 2 runs miss

Both stay in signoff/pending (T1 and U1 in doc/design_review.rst). The run recorded
the figures of all five configurations in runs/signoff.csv.
