Run release_3: release bars of ECO 2
====================================

After signoff_6, ``signoff run signoff/isq_eco2.toml --release --out
build/signoff/release_eco2`` ran in the same clean clone at commit a4030a0, with the
runs/signoff.csv that signoff_6 had recorded, on the ECO 1 and ECO 2 layouts that
``make signoff`` had built there. The release bars leave the extra bench out of
coverage and mutants, and allow nothing open. It took 19 minutes on 10 cores.

.. code-block:: text

   PASS  frozen       20 of 20 items passed, 261 s
   PASS  drc          3 of 3 items passed, 698 s
   PASS  mutants      2 of 2 items passed, 701 s
   PASS  ir           2 of 2 items passed, 703 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isq_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of signoff_6: setup +114.1 ps at SS in func, hold +4.2 ps
(func) and +1.5 ps (shift) at FF, 79.6 mW on the virus, 14.7 mV of drop on VDD and
14.3 mV on VSS, no cell added, removed or moved, and two nets rerouted (VDD and VSS).
The deck's report lists no M8 or M9 marker.

With the design's own bench alone, the mutant check keeps the two survivors of
release_2 (29 of 30, and 19 of 20 in control): release 1.0's extra payload read during
BIST writes, which tests/test_bist_march.py catches at the macro pins, and ECO 1's
write-data request held at an unconfirmed edge (``isq_axi_slave.sv:108``), which the
review bench's test=axi_stopped catches in the normal sign-off run.
