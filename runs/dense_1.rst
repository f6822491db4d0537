Runs d_t1, d_t2, dense_1 and dense_ir2: the dense derivative's trial and first layout
=====================================================================================

The derivative was built as the flow variant ``dense`` (``make dense-flow``) from its
own copy of the sources, whose synthesis equals the ECO 1 netlist byte for byte. Both
trials took the grade's grid and release 1.2's columns in the 166.86 x 97.74 um die,
with the payload columns 8 um west as in the grade and placement at a density of 0.70.

Placement and global-route trial
--------------------------------

d_t1 kept one payload pair in the middle of each quarter of the core's height, and
d_t2 put two pairs about each bump row, 4 um apart across it
(``DENSE_FLOORPLAN_ARGS`` with ``--pairs-at-bumps 4``, in build/trials). Both were
run to global route (``FLOW_TARGET="place place-report global-route"``).

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.2
     - d_t1
     - d_t2
   * - Global placement: free area (um2), minimum feasible density
     - 15,046, 0.554
     - 12,851, 0.651
     - 12,865, 0.650
   * - Placed setup slack at SS, flow report (ps)
     - +43.2
     - +25.8
     - +56.2
   * - Global route: edges over the adjusted capacity (all with free tracks)
     - 2
     - 6
     - 7
   * - Global route: setup / hold slack, flow estimate (ps)
     - +95.6 / +4.1
     - +122.9 / +0.2
     - +95.5 / +3.7
   * - Wire length after global route (um)
     - 627,591
     - 611,571
     - 608,929

The router's final congestion report of d_t1::

    M2              346970         99186           28.59%             1 /  0 /  1
    M4              397376        194344           48.91%             0 /  0 /  0
    M6              252244        124805           49.48%             1 /  0 / 11
    Total          2131475        816700           38.32%             2 /  0 / 12

The tightest area, at (28.5, 8.0) um east of the checkpoint column near the south
edge, holds 107% of what detailed routing can fill, and 0.4% of the die is above 100%.

After the incremental routes of repair, 6 gcell edges exceed the adjusted capacity
by one track each, all with free tracks. d_t1 was kept for its 27 ps more at global
route. The sheet model of the top straps did not favour d_t2 either::

    python3 flow/bump_offset.py --floorplan FOLDER --payload-mw 4.99 --checkpoint-mw 3.0 --logic-mw 27.6 --offset X Y
    d_t1, 8.5 24.0:    # 11.46 11.46 11.46 at 8.5 24.0
    d_t1, 8.5 24.25:   # 11.46 11.46 11.46 at 8.5 24.2
    d_t1, 8.5 30.5:    # 12.82 12.82 11.80 at 8.5 30.5
    d_t2, 8.5 24.0:    # 11.57 11.57 11.57 at 8.5 24.0
    grade, 8.5 30.5:   # 11.09 10.81 11.09 at 8.5 30.5

(worse rail, VDD, VSS in mV at the payload SRAMs, then the offset, which the script
prints to one decimal). The use of each layer by region
(``flow/guide_use.py``) is in the plan (Dense derivative, Placement trial).

First layout
------------

dense_1 is d_t1 taken on to GDS (``make dense``), with the bump rows where the
floorplan script's fit put them, at y = 24.0 and 74.0 um. A whole sign-off run in
the working tree gave::

    PASS  frozen       2 of 2 items passed, 240 s
    PASS  slack        36 of 36 items passed, 266 s
    PASS  drc          3 of 3 items passed, 614 s
    PASS  ir           2 of 2 items passed, 709 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... die_area_um2=16309 core_area_um2=15639 cell_area_um2=8832.8 wire_length_um=4.7405e+05 power_mw=79.083 period_ns=1.111 setup_slack_ns=0.15054 hold_slack_ns=0.000618 ...
    SIGNOFF FAIL isq_dense (not signed off): 28 passed; failed: mutants, record; not applicable: antenna, rebuilt, levels, faults

The record check fails until runs/signoff.csv has a row for ``isq_dense``. The mutant
check failed with a missing source file: a make run in the same tree copied the
sources again while it ran. Run alone (``--only mutants``), it passed, with release
1.0's known survivor in the BIST read enable. Setup was +150.5 ps at SS (rename's map
write from the free list's head) and hold +0.6 ps at FF, on a scan path between two
issue registers. The flow's own checks passed: equivalence of the final netlist,
scan shift through all 16 chains, BIST, the four-state reset check, cell counts
(59,863 instances, SLVT 4.3%, LVT 6.3%, RVT 89.4%), the virus figures at 1.111 ns,
the floorplan check, the router's own check (0 violations) and the two review runs
that the release passes.

Hold repair after the tree found no room in the rows for more hold cells, twice: its
first pass inserted 1,338 cells and left 341 ends short, worst -14.7 ps at the
AXI4-Lite slave's address registers, and its second inserted 166 and left the input
skid registers and bus flops up to 3.7 ps short. Repair at global route inserted 548
cells, left scan inputs of the input registers up to 14.1 ps short, and found no room
again. After detailed routing 24 register pins were below zero (worst
-11.2 ps), and the hold ECO padded them with 88 cells to +2.1 ps in the flow's
extraction. Release 1.2 and the grade never met this limit. The derivative's hold at
FF, +0.6 ps, is the thinnest of the three products.

Weaknesses found here and left as they are: the source copy's stamp includes
dense/dense.mk, so an edit of that file copies the sources again and a run that reads
them at that moment fails, as dense_1's mutant check did; ``make dense-ir-margin``
reads whatever sign-off report is in build/signoff/isq_dense, which ``make signoff``
writes just before it; and ``flow/floorplan.py`` checks a given bump offset only for
whole pads and a VSS bump, not for the strap phase, which ``make dense-feed-points``
holds by comparing the feed points with the committed ones.

The drop passed, with VSS the worse rail::

    drop/VDD: 1.8339 % (at most 2.17), 12.8 mV at _071557_ (141.642, 20.25)
    drop/VSS: 1.9799 % (at most 2.17), 13.9 mV at u_sched.g_queue[3].u_queue.u_issue.u_payload_high.u_macro (122.056, 12.384)

Bump offset
-----------

The feed points explained the difference between the rails: 33 on VDD and 22 on VSS.
The M8 straps of each rail repeat every 6.25 um, and a 16 um pad covers three of them
only at some phases. The fitted offset moved the pads 6.5 um from release 1.2's, so
each VSS pad covered two of its straps. At y = 24.25 um the pads keep release 1.2's
phase (30.5 - 6.25), every pad covers three straps of its rail, and the two rows still
split the die's height in half (49.25 and 48.5 um). The layout does not depend on the
offset: the rebuilt DEF and netlist equal dense_1's byte for byte, and only the feed
points change (33 a rail). Power and ir alone in their own output folder (dense_ir2)::

    drop/VDD: 1.8339 % (at most 2.17), 12.8 mV at _071557_ (141.642, 20.25)
    drop/VSS: 1.8523 % (at most 2.17), 13 mV at u_sched.g_queue[3].u_queue.u_issue.u_payload_high.u_macro (122.056, 12.384)

The worst points are the inner payload SRAM of queue 3 on VSS and the logic east of
that pair on VDD, both at the south bump row. The checkpoint SRAMs reach 9.3 and 8.7 mV.
The rows between the northern payload pairs, the grade's VSS worst point, are not
among the worst (runs/ir_dense_VDD.png, runs/ir_dense_VSS.png, scripts/ir_map.py on
dense_ir2's voltage files).
