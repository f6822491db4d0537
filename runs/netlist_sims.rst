Run netlist_sims: simulations on the final netlist and the virus figures
========================================================================

We ran our own netlist simulations first on the final netlist of a layout before
closure (sha256 6e27406c9353, 9,684 scan flops), and then ``make signoff`` ran them
again on the final netlist of the signed-off layout (signoff_3, commit 8966348,
sha256 1d0396dce6b5), with the chain list of the same run. The excerpts below are
from signoff_3 where it gave the same lines, and from the first netlist where they
show a check failing on a bad input. Every run is a zero-delay simulation with the
kit's cell models and our SRAM models, started from X.

.. code-block:: text

   python3 scripts/virus_figures.py build/flow/orfs/results/asap7/isq/base/6_final.v
   python3 scripts/scan_shift.py build/flow/orfs/results/asap7/isq/base/6_final.v --chains build/flow/scan_chains.json
   python3 scripts/bist_simulation.py build/flow/orfs/results/asap7/isq/base/6_final.v
   python3 scripts/reset_x_check.py --netlist build/flow/orfs/results/asap7/isq/base/6_final.v

All four passed on both netlists, with the same figures.

Power virus
-----------

``scripts/virus_figures.py`` runs the testbench's workload (``+test=workload``,
the case files of ``tests/cases/``) on the netlist and samples the flops and macro
pins behind each figure once a cycle. The figures cover the workload's steady
window, 236.9 ns to 3626.2 ns (cycles 212 to 3260 of the testbench, 3,047 cycles).

.. code-block:: text

   FIGURE virus_valid_q0 7.000
   FIGURE virus_valid_q1 7.000
   FIGURE virus_valid_q2 7.000
   FIGURE virus_valid_q3 7.000
   FIGURE virus_issues 4.000
   FIGURE virus_load_wakeups 2.000
   FIGURE virus_checkpoint_writes 1.000
   FIGURE virus_tag_toggle 0.500
   FIGURE virus_tag_change 1.000
   FIGURE virus_crossing_toggle 0.997
   VIRUS FIGURES PASS

The bars come from the requirements' virus. A queue that issues every cycle holds
``ENTRIES`` or ``ENTRIES`` - 1 valid entries (the plan, section *Queue credits*), so
the bar is 7 of 8. Issues, load wakeups and checkpoint writes must reach 4, 2 and 1
a cycle. We read "tags that toggle every comparator" as a new tag on each of the six
broadcast lines in every cycle (bar 0.95 of the line-cycles) with the bit activity
of random tags (bar 0.45 of the 48 tag-line bits). The crossing bus can toggle all
its bits but the valid bit, which stays high, so its bar is 287 of 288. The ALU tag
lines leave the select mux without a flop, so their registered copies stand in for
them.

The committed workload fell short on the tag lines. The branch of queue 3 wrote no
tag, so that line stayed at 0, and the free list handed out tags in nearly
sequential order, so each line stepped by four and its low bits held. We changed the
workload only, in ``model/gen_cases.py``:

- The branch now writes register 7, which it also reads, like a call that updates
  its stack pointer.
- The two loads rotate over the 14 other registers and read results six groups old.
- The generator retires each freed tag at random from a pool of 96 held tags, which
  the interface allows, so consecutive pops from the free list are unrelated.

Only ``workload.groups.hex`` and ``workload.uops.hex`` changed. The other cases
regenerate unchanged. The testbench passes ``+test=workload`` in the simulator and
in Verilator, with ``issue_rate`` 4.000 in both.

.. list-table::
   :header-rows: 1

   * - Figure on this netlist
     - Old workload
     - New workload
   * - Valid entries per queue
     - 7.000
     - 7.000
   * - Issues, load wakeups, checkpoint writes a cycle
     - 4.000, 2.000, 1.000
     - 4.000, 2.000, 1.000
   * - Broadcast lines with a new tag each cycle
     - 0.833 (fail)
     - 1.000
   * - Tag-line bits toggling each cycle
     - 0.305 (fail)
     - 0.500
   * - Crossing-bus bits toggling each cycle
     - 0.997
     - 0.997

The same workload with one idle cycle before every group failed nine of the ten
bars (issues 2.000, load wakeups 1.000, checkpoint writes 0.500, tag bits 0.406),
as the test of the script expects.

Scan shift
----------

Every chain now starts with the lead-in 001100, so a rising and a falling edge pass
through every scan flop whatever its polarity, followed by an LFSR of its own. The
script counts both transitions at each scan output.

.. code-block:: text

   pattern lead-in 001100 on every chain, then a 16-bit LFSR of its own per chain, 256 bits compared after the longest chain fills
   PASS  chain 0        638 stages, output true, 256 bits compared at scan_out[0], 0 wrong, 55 rising and 55 falling
   PASS  chain 14       626 stages, output true, 268 bits compared at scan_out[14], 0 wrong, 66 rising and 66 falling
   PASS  chain 15       126 stages, output true, 768 bits compared at scan_out[15], 0 wrong, 185 rising and 184 falling
   longest chain 638 stages, 6.38 us a pattern at 10 ns, 894 cycles simulated
   SCAN SHIFT PASS

Chains 0 to 13 hold 638 flops each. A stream of zeros alone (``--lead-in 00000000
--pattern 4``) failed all 16 chains with "no rising transition passed the chain".

BIST
----

The BIST run now counts the accesses at each macro's enables and reports each macro
by its BIST_STATUS bit. All twelve saw the 160 writes and 160 reads of March C-.

.. code-block:: text

   PASS  macro 5        u_sched.g_queue[2].u_queue.u_issue.u_payload_high.u_macro: 160 writes and 160 reads of 160 and 160, BIST_STATUS bit 9 clear
   PASS  macro 9        u_front.u_checkpoints.g_sram[1].u_sram.u_macro: 160 writes and 160 reads of 160 and 160, BIST_STATUS bit 13 clear
   BIST SIMULATION PASS

With the test models of ``tests/cases/bist_simulation/`` and one bit stuck in a
single macro, that macro alone failed, on this netlist for macros 5 and 9 and on the
RTL for each of the twelve:

.. code-block:: text

   plusargs +stuck_macro=u_front.u_checkpoints.g_sram[1].u_sram.u_macro
   FAIL  macro 9        u_front.u_checkpoints.g_sram[1].u_sram.u_macro: 160 writes and 160 reads of 160 and 160, BIST_STATUS bit 13 set
   FAIL  result         fail 1, failing macros: 9

Four-state reset check
----------------------

The reset check runs on the netlist as well as on the RTL, because every control
output resolves from X after reset in the netlist too. ``make reset-x-check`` now
takes ``CHECK_NETLIST`` when it is given on the command line, as ``make signoff``
does, and otherwise runs on the RTL. The script names the design it ran.

.. code-block:: text

   design  the netlist build/flow/orfs/results/asap7/isq/base/6_final.v (sha256 1d0396dce6b5)
   run     3000 cycles, seed 1, 2992 judged from the eighth cycle of reset on, 1570 uops issued, 258 register transfers, 86 releases, 5 recoveries
   RESET X CHECK PASS

Not checked
-----------

- The power and drop on the new workload are those of signoff_3 (79.6 mW, 13.2 mV),
  up from the old workload's 75.9 mW on the second grid (runs/hold_eco_1.rst).
- No simulation here has delays. Timing is left to the sign-off checks.
