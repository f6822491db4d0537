Run release_4: release bars of the 1.0 GHz grade
================================================

After signoff_7, the clean clone was moved to commit aaf1b76, which adds the grade's
hand-off views and changes nothing that the layout reads: ``make 1g-views`` reran no
stage of the layout, and built and checked the views (VIEW CHECK PASS). Then
``signoff run signoff/isq_1g.toml --release --out build/signoff/release_1g`` ran
there, with the runs/signoff.csv that signoff_7 had recorded. The release bars leave
the extra bench out of coverage and mutants, and allow nothing open. It took 22
minutes on 10 cores.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 759 s
   PASS  ir           2 of 2 items passed, 1093 s
   PASS  sdc          20 of 20 items passed, 1321 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isq_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of signoff_7: setup +113.4 ps at SS in ``func`` at 1.000 ns,
hold +3.2 ps (``func``) and +1.1 ps (``shift``) at FF, 86.0 mW on the virus, 13.5 mV
of drop on VDD and 14.3 mV on VSS, coverage 100% of lines and branches.

With the design's own bench alone, the mutant check keeps the two survivors of
release_2 and release_3 (29 of 30, and 19 of 20 in control): release 1.0's extra
payload read during BIST writes (``isq_sram_1r1w.sv:25``), which
tests/test_bist_march.py catches at the macro pins, and ECO 1's write-data request
held at an unconfirmed edge (``isq_axi_slave.sv:108``), which the review bench's
test=axi_stopped catches in the normal sign-off run.
