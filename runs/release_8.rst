Run release_8: release bars of release 1.6 with the mended main bench
=====================================================================

release_7 passed, but at its bars, which count the design's own bench alone, the
mutant that holds the pin's gate on ``s_axi_bvalid`` open survived (19 of 20 control
mutants). Commit 500e311 adds a check of both valids against ``s_axi_aresetn`` to every
run of ECO 4's main bench and two AXI4-Lite resets with a response waiting to
test=resets (runs/eco4_1.rst has no part of it; the commit message gives the runs that
fail on release 1.5's sources and on both stuck-open copies). The layout reads nothing
of the bench: in signoff_10's clone moved to 500e311, ``make eco4`` reran no stage and
the final DEF and netlist kept their hashes. ``signoff run signoff/isq_eco4.toml
--release -j 10 --out build/signoff/release_8`` then judged signoff_10's layout with
the new bench, beside a clean-clone CI run on the same machine.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  gatesim      20 of 20 items passed, 1214 s
   PASS  mutants      2 of 2 items passed, 1261 s
           note: survivor 1 (all): isq_sram_1r1w.sv:25: u_sched.g_queue[0].u_queue.u_issue.u_payload_high.bist[51] stuck at 1 in 'bist.enable ? bist.read : read_enable'
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS isq_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

The only survivor is release 1.0's extra payload read during BIST writes, which
tests/test_bist_march.py catches at the macro pins: 29 of 30, and 20 of 20 in control,
by the design's own bench alone. Every other figure equals signoff_10's.

The clean-clone CI run at 500e311 with an empty HOME passed (exit 0) in 50 minutes,
beside this run.
