Run release_6: release bars of release 1.5
==========================================

After signoff_9, commit 01b8df3 recorded signoff_9's figures in runs/signoff.csv. It
changes nothing that the layout reads. A second clone of that commit, with its build
folder linked to signoff_9's, ran ``signoff run signoff/isq_eco3.toml --release -j 12
--out build/signoff/release_eco3``, so the release bars judged exactly signoff_9's
layout, netlists and extracted parasitics. The release bars leave the extra bench out
of coverage and mutants, and allow nothing open. It took 26 minutes on 12 cores.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 225 s
   PASS  slack        36 of 36 items passed, 351 s
   PASS  frozen       4 of 4 items passed, 360 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  sdc          20 of 20 items passed, 1568 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isq_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of signoff_9: setup +94.9 ps at SS in ``func``, hold +1.3 ps
at FF in both modes, 79.6 mW on the virus, 14.7 mV of drop on VDD and 14.3 mV on VSS,
coverage 100% of lines and branches, no cell of ECO 2's layout moved or resized.

With the design's own bench alone, the mutant check keeps one survivor (29 of 30, and
20 of 20 in control): release 1.0's extra payload read during BIST writes
(``isq_sram_1r1w.sv:25``), which tests/test_bist_march.py catches at the macro pins.
ECO 1's survivor in the slave's handling of an unconfirmed edge is gone with the
confirmation.
