Run signoff_2: second whole sign-off run
========================================

The whole run of ``signoff run signoff/isq.toml --record`` at commit 4a882c4, on the
layout of the second power grid (runs/ir_1.rst), with the fixes that followed
signoff_1. It took 37 minutes on 8 cores. Every check passed but the drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1454 s
           fail drop/VDD: 2.9417 % (at most 2.17), 20.6 mV at u_sched.g_queue[3].u_queue.u_issue.u_payload_low.u_macro (144.196, 14.88)
           fail drop/VSS: 3.0349 % (at most 2.17), 21.2 mV at u_sched.g_queue[0].u_queue.u_issue.u_payload_low.u_macro (144.196, 95.904)
   PASS  mutants      2 of 2 items passed, 1552 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL isq (not signed off): 26 passed; failed: ir, goals

The run was started before signoff/pending listed the drop, so its verdict is FAIL
rather than OPEN. The drop and its goal now stand in that list, with the causes of
runs/ir_1.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_1
     - signoff_2
   * - Setup slack, func, SS / TT / FF (ps)
     - +64.5 / +274.0 / +346.9
     - +114.7 / +281.0 / +348.4
   * - Hold slack, func, SS / TT / FF (ps)
     - +34.5 / +23.9 / +13.0
     - +31.4 / +24.4 / +11.1
   * - Hold slack, shift, SS / FF (ps)
     - -33.7 / -20.9
     - +31.4 / +12.3
   * - Clock latency, skew, port skew, clock slew
     - 317 ps, 21.7 ps, 11.0 ps, 30.9 ps
     - 276 ps, 18.0 ps, 8.5 ps, 26.8 ps
   * - Placed cells, utilization
     - 64,380, 57.8%
     - 64,735, 58.0%
   * - Power at TT on the workload
     - 95.6 mW
     - 95.8 mW
   * - IR drop, VDD / VSS
     - not measured (stale sources)
     - 20.6 / 21.2 mV
   * - Failed checks
     - crossings, slack, ir, goals, record
     - ir, goals

The denser M7 straps of the second grid moved the tree and the routes; setup slack
at SS grew by 50 ps and hold at FF fell by 2 ps. The mutation check, run on the bench
of that commit, still had the six survivors that signoff_1 listed; the sharpened
bench of commit 9c0dea6 catches five of them.

Not covered by this run: the RTL fix of commit 3835ff5 (uop_ready during a BIST
start), which came after it. Its layout passed our own checks (scan shift, BIST,
cell counts) and the partial run named in runs/README.rst.
