Run release_1: release bars on the signed-off layout
====================================================

After signoff_3, ``signoff run signoff/isq.toml --release --out build/signoff/release``
ran in the same clean clone at commit 80057aa (signoff_3's commit with its recorded
runs/signoff.csv), on the layout that ``make signoff`` had built there. The release
bars leave the extra bench out of coverage and mutants, and allow nothing open. It
took 22 minutes on 10 cores.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 41 s
   PASS  mutants      2 of 2 items passed, 726 s
   PASS  ir           2 of 2 items passed, 849 s
   PASS  clocks       13 of 13 items passed, 1324 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of signoff_3: setup +117.3 ps at SS in func, hold +3.2 ps at
FF in both modes, 79.6 mW on the virus, 13.2 mV of drop, 100% of lines and branches,
29 of 30 mutants (20 of 20 in control), and no DRC violation. This is release 1.0.
