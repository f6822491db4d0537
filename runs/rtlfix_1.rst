Run rtlfix_1: layout of the BIST hold fix
=========================================

The control run's exact BIST-length check found that a single write of START with
HOLD clear, while HOLD read 1, let ``uop_ready`` rise for one cycle before BIST busy
rose:

.. code-block:: text

   fail run/test=control: isq_tb: uop_ready rose 1 cycles after bvalid of the BIST start (1 rises), expected 325

Commit 3835ff5 holds ``uop_ready`` low on the start request as well, one gate in
``isq_control``. The bench then passed. We rebuilt the layout from synthesis to GDS
in a separate build folder (``make final SYNTH_DIR=build/synth3 FLOW_DIR=build/flow3``)
and ran ``signoff run --only equiv,rtl,slack,structure`` on it, in 7 minutes, beside
our own checks on its final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_2 (before the fix)
     - rtlfix_1
   * - equiv, rtl, structure
     - pass
     - pass
   * - Setup slack, func, SS (ps)
     - +114.7
     - +97.0
   * - Worst hold slack (ps)
     - +11.1
     - +14.5
   * - Instances in the final layout (taps, fill and decap aside)
     - 64,747
     - 64,526
   * - Scan shift, BIST, cell counts (our scripts)
     - pass
     - pass

Not run on this layout: DRC, LVS, routing, power, drop, clocks, gatesim and the
other checks of a whole run. The figures of the README stay those of signoff_2.
