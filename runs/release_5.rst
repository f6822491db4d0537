Run release_5: release bars of the dense derivative
===================================================

After signoff_8, the clean clone was moved to commit e39ccc1, which fixes the target of
the derivative's floorplan check and records signoff_8's figures, and changes nothing
that the layout reads: ``make dense-floorplan-check`` copied the placed DEF, reran no
stage of the layout and passed. Then ``signoff run signoff/isq_dense.toml --release
-j 10 --out build/signoff/release_dense`` ran there, with the runs/signoff.csv that
signoff_8 had recorded. The release bars leave the extra bench out of coverage and
mutants, and allow nothing open. It took 24 minutes on 10 cores.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 239 s
   PASS  slack        36 of 36 items passed, 290 s
   PASS  mutants      2 of 2 items passed, 660 s
   PASS  drc          3 of 3 items passed, 672 s
   PASS  ir           2 of 2 items passed, 765 s
   PASS  sdc          20 of 20 items passed, 1418 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isq_dense: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of signoff_8: the die 16,309 um2, setup +150.5 ps at SS in
``func``, hold +0.6 ps at FF in both modes, 79.1 mW on the virus, 12.8 mV of drop on
VDD and 13.0 mV on VSS, coverage 100% of lines and branches.

With the design's own bench alone, the mutant check keeps the two survivors of the
earlier release runs (29 of 30, and 19 of 20 in control): release 1.0's extra payload
read during BIST writes (``isq_sram_1r1w.sv:25``), which tests/test_bist_march.py
catches at the macro pins, and ECO 1's write-data request held at an unconfirmed edge
(``isq_axi_slave.sv:108``), which the review bench's test=axi_stopped catches in the
normal sign-off run.
