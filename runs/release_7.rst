Run release_7: release bars of release 1.6
==========================================

After signoff_10, commit 39b4545 recorded signoff_10's figures in runs/signoff.csv and
moved the tree-arrivals target to ECO 4's own paths, which changes nothing that the
layout reads. The clone of signoff_10 moved to that commit and, with make rerunning
no stage, ran ``signoff run signoff/isq_eco4.toml --release -j 12 --out
build/signoff/release_7``, so the release bars judged exactly signoff_10's layout,
netlists and parasitics. The release bars leave the extra bench out of coverage and
mutants, and allow nothing open. It took about 35 minutes on 12 cores.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 227 s
   PASS  mutants      2 of 2 items passed, 290 s
           note: survivor 1 (all): isq_sram_1r1w.sv:25: u_sched.g_queue[0].u_queue.u_issue.u_payload_high.bist[51] stuck at 1 in 'bist.enable ? bist.read : read_enable'
           note: survivor 107 (control): isq_axi_slave.sv:199: u_control.u_axi_slave.aresetn_pin stuck at 1 in 'write_response_valid & !axi_reset & aresetn_pin'
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  frozen       4 of 4 items passed, 364 s
   PASS  slack        36 of 36 items passed, 384 s
   PASS  ir           2 of 2 items passed, 1229 s
   PASS  sdc          20 of 20 items passed, 1887 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isq_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of signoff_10: setup +116.6 ps at SS in ``func``, hold +1.4 ps
at FF in both modes, 79.6 mW on the virus, 14.7 mV of drop on VDD, coverage 100% of
lines and branches, no cell of ECO 3's layout moved or resized.

With the design's own bench alone the mutant check keeps two survivors (29 of 30, and
19 of 20 in control). One is release 1.0's extra payload read during BIST writes,
which tests/test_bist_march.py catches at the macro pins. The other is new: the pin's
hold on ``s_axi_bvalid`` stuck open, which the review runs test=axi_reset_due and
test=axi_reset_waiting catch (signoff_10 counts them: 20 of 20), but which no run of
the design's own bench reaches, since none has a response due or waiting when
``s_axi_aresetn`` falls.
