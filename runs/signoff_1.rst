Run signoff_1: first whole sign-off run
=======================================

The first whole run of ``signoff run signoff/isq.toml`` on the routed block, at
commit 2aa3909 with the clock-tree and routing stages of commit fd6d722 (the layout
of ``make final`` at 07:25; netlist of 50,167 cells at ``ENTRIES`` = 8). It took
39 minutes on 8 cores and ended in SIGNOFF FAIL with 24 checks passed.

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 185 s
           fail other/rst_n: s_axi_aresetn: matches no crossing that an earlier entry has not taken
   FAIL  slack        33 of 36 items passed, 502 s
           fail hold/shift/SS: -0.033687 ns (at least 0), s_axi_aresetn to u_axi_reset.first_stage$_DFF_P_/D
   ERROR ir           0 of 2 items passed, 1625 s
           error drop/VDD: power.sources: ['M9', 24.12, 113.58] lies on no wire of VDD
   ERROR goals        3 of 4 items passed, 0 s
           error ir_drop_mv: this run measured no figure ir_drop_mv
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL isq (not signed off): 24 passed; failed: crossings, ir, slack, goals, record

Causes and fixes:

- crossings: an entry for the reset pins in ``shift`` named inputs that the check
  does not search in that mode, since ``shift`` only shifts the chains. The entry
  was removed.
- slack: the reset pins are asynchronous in both modes, but only the ``func`` SDC
  bounded them and left out their hold check. In ``shift`` the flops take their scan
  input, so no reset path ends on a captured D pin. The ``shift`` SDC now treats the
  pins as the ``func`` SDC does, with the reason written beside the exception.
- ir and goals: the bump sources were generated for the die of the 12-entry
  floorplan, and the die shrank with ``ENTRIES`` = 8. The sources were generated
  again from the current grid, and ``make signoff`` now regenerates them.
- record: ``runs/signoff.csv`` is written by a run with ``--record``.

Figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF (ps)
     - +64.5 / +274.0 / +346.9
   * - Hold slack, func, SS / TT / FF (ps)
     - +34.5 / +23.9 / +13.0
   * - Hold slack, shift, SS / FF (ps)
     - -33.7 / -20.9 (reset pins only)
   * - Clock latency, skew, port skew, clock slew
     - 317 ps, 21.7 ps, 11.0 ps, 30.9 ps
   * - Placed cells, cell area, utilization
     - 64,380, 9,146 um2, 57.8%
   * - Die
     - 166.86 x 111.24 um (core 163.62 x 109.08 um)
   * - Wire, vias, router violations
     - 500,054 um, 749,436, 0
   * - Power at TT on the workload run
     - 95.6 mW (macros 50 mW, see below)
   * - Coverage, lines and branches
     - 100%, 99.6%
   * - Mutants caught, all and control
     - 93.3%, 80.0%
   * - DRC, LVS, gatesim, equiv, rtl, structure
     - pass

Each payload SRAM came out at 5.0 mW and each checkpoint SRAM at 2.55 mW: the
sign-off adds the specification's 2.0 and 1.5 mW to what the kit's macro Liberty
already states (about 3.0 and 1.05 mW on the workload). The power figure of the
specification counts the macros at 2.0 and 1.5 mW, so the sign-off power and drop
overstate the macros by about 28 mW. Both figures rest on typical-only SRAM views
and are estimates.

The mutation check passed its bars but left six survivors, which the bench must
answer: the AXI4-Lite clock phase inverted, a second write address accepted while
one is held, a longer last March element, a counter clear acting for two cycles, an
extra payload read during BIST writes, and the test-mode reset bypass inverted.
