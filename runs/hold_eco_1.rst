Run hold_eco_1: hold repaired on the extracted layout
=====================================================

route_3 padded every register input whose hold slack at the fast corner was under a
blanket 20 ps, after the tree and again on the global routes, because hold had lost
about 10 ps from the global-route estimate to the extracted layout in route_2. That
took 5,808 padding buffers besides 1,559 from the repair itself, 11% of the cells.

We measured the correlation on the base layout (commit 12a5452, second grid) with
``make hold-correlation``, which reads the hold slack of every register and SRAM input
at both corners on the global routes' estimate and on the extracted layout. Over the 11,372 ends with
an estimated hold slack under 40 ps, the extracted layout read 0.2 ps better in the
median, and 98% of them fell within -5.5 and +6.9 ps (0.1% beyond -8.1 ps). The
20 ps margin had pushed 3,578 ends into the 20 to 25 ps band, where only the margin
held them. The loss that route_2 saw was the tail of this spread, not a shift of all
ends.

Fix: the tree and the global routes now repair only the misses that their estimates
show (HOLD_SLACK_MARGIN = 0), and a new stage, flow/eco_hold.tcl, runs on the routed
database before fill. It extracts the layout, reads the SPEF at both corners, and puts
one delay cell (HB1 to HB4, chosen by the deficit at the fast corner and allowed only
where setup at the slow corner pays for it) in front of each register or SRAM input
still under 2 ps. It legalizes them, removes the wires of the nets it touched or moved,
and routes them again incrementally, round by round. The 2 ps margin is the measured
difference between the flow's extraction and sign-off's timing at the fast corner:
+0.8 ps on the base layout (13.7 ps in the flow, 14.5 ps in sign-off) and -0.3 ps after
the ECO (2.0 ps against 1.7 ps).

Both layouts were timed and measured by ``signoff run --only slack,electrical,power,ir,goals``
from the same sources and workload (commit 12a5452 with the changed limits), so only
the layout differs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Blanket 20 ps (base)
     - ECO at 2 ps
   * - Hold buffers from repair (tree, global route)
     - 1,508 and 51
     - 1,444 and 292
   * - Padding after repair (tree, global route)
     - 5,191 and 617
     - 142 and 0
   * - ECO delay cells on the routed layout
     - none
     - 96 (2 rounds)
   * - All hold cells
     - 7,367
     - 1,974
   * - Instances at placement, after the tree, final (taps and fill left out)
     - 56,319, 63,858, 64,526
     - 56,319, 58,745, 59,133
   * - Virus power at TT (sign-off)
     - 75.9 mW
     - 75.3 mW
   * - Sign-off hold at FF, func and shift
     - +14.5 ps, +14.8 ps
     - +1.7 ps, +1.7 ps
   * - Sign-off setup at SS, func
     - +97.0 ps
     - +84.2 ps
   * - Static drop, VDD and VSS (sign-off)
     - 16.1 mV, 16.6 mV
     - 16.0 mV, 16.6 mV

The ECO stage takes about 40 s on 8 threads, its detailed route included. Its log
lines:

.. code-block:: text

   eco_hold.tcl: routed: worst register hold -2.1 ps, 13 register pins below zero
   eco_hold.tcl: round 1, 94 of 94 pins padded, 94 cells placed or moved
   eco_hold.tcl: round 1: worst register hold 2.0 ps, 0 register pins below zero
   eco_hold.tcl: round 2, 2 of 2 pins padded, 2 cells placed or moved
   eco_hold.tcl: 96 delay cells inserted

The hold cells fell by 5,400, a twelfth of the instances. The virus power fell by only
0.6 mW, because padding cells switch with the data they delay and most of them sat on
inputs that change seldom. Setup at SS lost 13 ps. The worst path is the same in both
layouts (a dispatch buffer's checkpoint compare into its slot clock gate, queue 3), and
the loss comes with a different tree and repair rather than from padding on the path.
It is within the plan's margin, and no padding cell sits on it. The hold slack at FF
of 1.7 ps is small but measured on the extracted layout with the SDC's 8 ps of hold
uncertainty in place.

Not done here: the drop is unchanged and still above the limit (runs/ir_2.rst). The
placed count of 56,319 is the corrected estimate of about 56,000 at ENTRIES = 8;
make stage-counts now lists what each later stage adds.
