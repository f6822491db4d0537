Run release_2: release bars of ECO 1
====================================

After signoff_5, ``signoff run signoff/isq_eco1.toml --release --out
build/signoff/release_eco1`` ran in the same clean clone at commit 97632e4, with the
runs/signoff.csv that signoff_5 had recorded, on the release 1.0 and ECO layouts that
``make signoff`` had built there. The release bars leave the extra bench out of
coverage and mutants, and allow nothing open. It took 20 minutes on 10 cores.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 155 s
   PASS  frozen       7 of 7 items passed
   PASS  mutants      2 of 2 items passed, 770 s
   PASS  ir           2 of 2 items passed, 811 s
   PASS  clocks       13 of 13 items passed, 1212 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of signoff_5: setup +113.7 ps at SS in func, hold +4.4 ps
(func) and +1.1 ps (shift) at FF, 79.7 mW on the virus, 13.2 mV of drop, 100% of lines
and branches, 1,150 cells added and 507 removed with none moved, and no DRC
violation.

With the design's own bench alone, the mutant check keeps two survivors. One is
release 1.0's extra payload read during BIST writes, which tests/test_bist_march.py
catches at the macro pins. The other, new with ECO 1, holds a confirmed write-data
request in its recording register at an unconfirmed edge
(``isq_axi_slave.sv:108``, stuck at 1). Only a pin held low reaches that branch, and
the review bench's test=axi_stopped catches it in the normal sign-off run. Both are
within the bars (29 of 30, and 19 of 20 in control).
