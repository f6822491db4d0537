Run eco2_1: top straps within the spacing rules, on the release 1.1 database
============================================================================

The M8 and M9 straps of releases 1.0 and 1.1 stand 0.4 um apart, where the layers
ask 1.0 um (*Design review*, V1). ``make eco2`` draws them again on the filled ECO 1
database, ``6_1_fill.odb`` of the variant eco1, which ``make`` rebuilds from the
frozen sources and the ECO 1 patch. flow/eco_grid.tcl takes out every M8 and M9 shape
of VDD and VSS with the M7-M8 and M8-M9 vias, draws the new straps across the core,
puts an array at every crossing of a rail's M7 and M8 straps and of its M8 and M9
straps, and writes the sign-off's feed points under the bumps from the new straps.
The frozen flow's own steps finish and stream the variant eco2. The stage takes 3 s,
finishing and streaming 25 s.

Grid before and after
---------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.1
     - ECO 2
   * - M8 and M9 straps
     - 2.0 um at 4.8 um a rail, 0.4 um gaps, 42% of each layer a rail
     - 2.0 um at 6.25 um a rail, 1.125 um gaps, 32% of each layer a rail
   * - Straps a rail, M8 / M9
     - 22 and 23 / 34
     - 17 / 26
   * - V7 arrays (26 by 7 cuts), VDD / VSS
     - 704 / 736
     - 519 / 544
   * - V8 arrays (17 by 18 cuts), VDD / VSS
     - 748 / 782
     - 442 / 442
   * - Feed points under the bumps, VDD / VSS
     - 46 / 39
     - 33 / 33

The arrays keep the cut pitch of the release layout (0.078 um for V7, 0.114 um for
V8); the stage builds them from the old arrays' parameters and reports the counts.
The lowest VDD strap on M8 starts below the ends of the M7 straps that stop at
y = 3.68 um, so 25 of its crossings with M7 have no via; it meets the longer M7
straps over the payload columns. The derivation of the grid is in the plan (*Chilaw-ISQ
plan*, ECO 2: top grid).

Drop
----

Each grid was measured by ``signoff run --only power,ir,frozen,goals`` on a finished
and streamed layout (configurations in build/trials, the ECO 2 configuration with
the trial's feed points).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
     - Worst points
   * - Release 1.1, 2.0 um at 4.8 um (signoff_5)
     - 13.2
     - 12.3
     - top checkpoint SRAM (VDD), north payload SRAM (VSS)
   * - First trial, 2.0 um at 6.0 um, VDD at x = 5.22 + 6 *k* um
     - 16.2
     - 13.7
     - south payload SRAM at (144.2, 14.9) (VDD)
   * - ECO 2, 2.0 um at 6.25 um
     - 14.7
     - 14.3
     - south payload SRAM at (144.2, 14.9) (VDD), north payload SRAM (VSS)

The first trial fed VDD at 25 points and VSS at 30: at a 6.0 um pitch the straps
move by 2 um against the pads from one bump column to the next, and some pads cover
only two straps of their rail each way. At 6.25 um, eight pitches to the bumps'
50 um, every pad of a rail sees its straps at the same phase, and the offsets give
33 points to each rail. The strap-level mesh of the plan (flow/top_grid.py) had
estimated 15.6 and 14.1 mV for the first trial and 14.7 and 14.1 mV for the second.

The maps of the ECO 2 layout are ``runs/ir_eco2_VDD.png`` and ``runs/ir_eco2_VSS.png``
(scripts/ir_map.py on signoff_6's voltage files), beside ``runs/ir_VDD.png`` and
``runs/ir_VSS.png`` of the release 1.0 grid, which ECO 1 kept. The worst VDD points
are now the south payload SRAM (14.69 mV) and the top checkpoint SRAM (14.67 mV),
the worst VSS point the north payload SRAM (14.29 mV). These payload SRAMs lie about
39 um from the nearest bump of the rail, the farthest of any, and their current now
crosses that distance on a quarter less top metal. At 1.25
times the power the drop is 18.38 and 17.88 mV against 19 mV (scripts/ir_margin.py).

Router and DRC
--------------

``make release-router-drc`` runs the router's own check (flow/router_drc.tcl,
scripts/router_drc.py) on the ECO 1 database over the whole die, and fails:

.. code-block:: text

   FAIL  M8   Metal Spacing: 44
   FAIL  M9   Metal Spacing: 67
   111 violations in build/flow/eco2/router_drc_eco1/violations.rpt
   ROUTER DRC FAIL

On the ECO 2 database it finds none (``make eco2-router-drc``, run in signoff_6):

.. code-block:: text

   0 violations in build/flow/eco2/router_drc/violations.rpt
   ROUTER DRC PASS

The sign-off's DRC runs the kit's deck on 41 of the die's 204 windows, the same
windows in every run, and counts the markers of rules that stock blocks break too
without judging them. Its reports in signoff_6, for the M8, M9, V7 and V8 rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.0 (isq)
     - Release 1.1 (isq_eco1)
     - ECO 2 (isq_eco2)
   * - M8.S.8 (1.0 um between M8 edges of 1.0 um or longer)
     - 40
     - 40
     - 0
   * - M9.S.8 (the same on M9)
     - 55
     - 59
     - 0
   * - Other M8 and M9 spacing and width rules (M8.S.1 to S.7, M8.W.1 to W.5, and
       M9's)
     - 0
     - 0
     - 0
   * - V7.M8.AUX.2 (V7 as wide as the M8 wire across it)
     - 48,171
     - 47,873
     - 35,756
   * - V8 rules
     - 0
     - 0
     - 0
   * - Stock rules counted, markers not judged
     - 16 rules, 75,660
     - 16 rules, 76,018
     - 14 rules, 63,802

V7.M8.AUX.2 marks V7 cuts that are narrower than the M8 wire over them, which every
via array under an M8 strap is, and it stays among the stock rules.

Timing and checks
-----------------

The netlist, the cells and every wire and via up to V6 are those of ECO 1, so only
the coupling above M7 changed. Sign-off's own extraction and timing (signoff_6):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (isq_eco1)
     - ECO 2 (isq_eco2)
   * - Setup, func at SS (ps)
     - +113.7
     - +114.1
   * - Hold, func at FF (ps)
     - +4.4
     - +4.2
   * - Hold, shift at FF (ps)
     - +1.1
     - +1.5
   * - Setup, shift at SS (ps)
     - +3,421.7
     - +3,423.6
   * - Clock skew, port skew (ps)
     - 21.6, 13.2
     - 21.7, 13.3
   * - Power on the virus (mW)
     - 79.7
     - 79.6
   * - Static drop VDD / VSS (mV)
     - 13.2 / 12.3
     - 14.7 / 14.3

The frozen table of ``isq_eco2`` keeps ports, pins, pin order, outline, netlist,
placement, clock tree, base layers and every layer from M1 to V6, and all 20 items
pass with no exception. M7 is not in the list. The check counts the M7-M8 vias as
M7's, and they move with the M8 straps: with M7 in the list (first trial) the check
failed on exactly two nets, VDD and VSS, for those vias. The goals give 0 cells
added, removed or moved, and 2 nets rerouted, VDD and VSS. A signal or clock net whose
wires changed on any layer would raise that count.

Our own checks pass on the ECO 2 netlist and layout in signoff_6: scan shift through
all 16 chains, BIST on all 12 macros, the four-state reset check, the cell counts, the
power-virus figures, the IR margin, and the two review runs that release 1.0 missed
(test=branch_latency, test=axi_stopped). The runs T1 and U1 still miss, as in
release 1.1.

Not done
--------

- More M7 straps or stacks over the checkpoint SRAMs were not needed and not tried.
- The mesh model was not run for other bump offsets, and the offset stays.
- The deck's windows cover 41 of 204; the router's check covers the whole die.
