Run ir_2: third power grid
==========================

With the changed limits, ``signoff run --only power,ir,goals`` measured the second grid
again on the layout of commit 12a5452 (79.8 mW at TT on the workload of commit 3a7f2a3).
Both rails stayed above the limit of 15.2 mV and above the 13.7 mV at which we had
planned a third grid:

.. code-block:: text

   fail drop/VDD: 2.4771 % (at most 2.17), 17.3 mV at clkbuf_leaf_176_clk (150.012, 22.41)
   fail drop/VSS: 2.4349 % (at most 2.17), 17 mV at u_sched.g_queue[0]...source_tag[27]$_DFF_P_ (151.011, 75.6)

The power report of that run gives each payload SRAM 4.99 mW and each checkpoint SRAM
2.55 mW from Liberty alone, and the sign-off adds 0.45 mW to each checkpoint SRAM. The
limits take Liberty's figures as 3.0 and 1.05 mW, which is not what the report shows,
so the drop is computed with 5.0 mW a payload SRAM and 3.0 mW a checkpoint SRAM, where
the specification takes 2.0 and 1.5 mW for IR. The macros are 51.9 mW of the 79.8 mW.
This overstates the load, so it makes the check stricter and we left it as it is.

Drop maps
---------

``scripts/ir_map.py`` draws sign-off's voltage file of each rail (``runs/ir_grid2_VDD.png``,
``runs/ir_grid2_VSS.png``). The voltage files give the drop at the cells' and macros'
supply pins only, all on M1, so they split nothing by layer. Two places stood out:

- The rows just east of the outer payload SRAMs, 17.3 mV at (150, 22) on VDD and 17.0 mV
  at (150, 76) on VSS. These rows start at the macro halo, and their M1 and M2 rails ran
  up to 10 um to their first M5 strap (M5 every 10.8 um), through rails 18 nm wide and a
  single-cut stack of three vias at each strap.
- The payload SRAMs themselves, 15.3 and 15.7 mV. A single M7 strap of each rail
  crossed three M6 straps over each macro, so 4.3 mA a macro went down through three
  M6-to-M7 vias and twelve M5-to-M6 vias.

flow/bump_offset.py solves the M8 and M9 straps as a sheet fed by the bump pads, with
the macros at the power that sign-off counts and the logic spread over the core. At
the chosen offset (8.5, 30.5) it gives 14.4 mV in the top straps at the worst payload
SRAM, the least of all offsets on a 1 um step (the same figure at (8.0, 30.0)). So the
offset that flow/floorplan.py picks for the payload pairs stays, and the chip must place
the block at it (doc/integration.rst). The sheet model overstates the drop, since M7
carries current sideways too, but it ranks offsets.

Attempts
--------

Each attempt is a whole layout to GDS from the same netlist, measured by sign-off with
``--only power,ir,goals``. The loop slack is ``make loop-report`` (flow extraction, slow
corner); the overflow is that of the first global routes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Grid change
     - Drop VDD / VSS (mV)
     - Worst payload SRAM (mV)
     - Flow setup WNS (ps)
     - Loop slack (ps)
     - First-route overflow (tracks)
   * - second grid, ECO
     - none
     - 16.0 / 16.6 (1)
     - 15.0 / 15.5 (1)
     - +65.3
     - +102.3
     - 5,823
   * - g3
     - M7 doubled over the columns, M5 and M6 doubled over the payload SRAMs
     - 16.0 / 17.0 (1)
     - 13.0 / 11.8 (1)
     - +39.7
     - +45.7
     - 7,177
   * - g3b
     - as g3, the extra M7 only over the payload SRAMs
     - 17.1 / 15.8
     - not read
     - +58.2
     - +70.0
     - 6,970
   * - g4
     - g3b, and M5 every 5.4 um over the core
     - 13.2 / 12.3
     - 12.4 / 12.3
     - +47.6
     - +106.7
     - 8,564
   * - g4s (third grid)
     - g4, with repair to a setup margin of 80 ps
     - whole run
     - whole run
     - +107.3
     - +140.5
     - 8,583

(1) On the workload of commit 12a5452; the other rows on that of commit 3a7f2a3, whose
tag lines toggle more, at 79.0 to 79.5 mW.

The stacks over the payload SRAMs took 2 to 4 mV off the macros but left the rows
beside them, so g3 changed nothing at the worst place. M5 straps every 5.4 um halved
the longest rail run and gave each rail twice the via stacks, which took both rails
under the limit. In g4 the worst points are the checkpoint SRAM at the top of its
column (VDD, 13.2 mV, which has no stacks of its own) and a payload SRAM (VSS,
12.3 mV). The straps take 6% of M5 where they took 3%. M5 and M7, which carry the tag
lines north and south along the spine, kept 94% and 98% of their global-route
capacity, and their use stayed at 29% and 24 to 25%. The loop's worst path kept its
slack in g4. Setup at the slow corner lost up to 25 ps in g3, g3b and g4. Those paths
are the dispatch buffers' checkpoint compare and rename's map write. Repair to a
setup margin of 80 ps (g4s, flow/config.mk) won it back: +107 ps in the flow.

.. code-block:: text

   g4  ir    PASS  drop/VDD 13.171 mV, drop/VSS 12.30 mV, ir_drop_mv 13.171 (at most 15.2), 79.538 mW

Pictures of g4: ``runs/ir_grid3_VDD.png`` and ``runs/ir_grid3_VSS.png``. The whole
sign-off run on g4s measures the drop of the final layout (runs/README.rst).

Not tried: stacks over the checkpoint SRAMs, now the worst VDD point. The drop at 1.25
times the virus power comes from scripts/ir_margin.py on the whole run.

Grid history
------------

These notes stood in flow/pdn.tcl until release 1.1, which keeps only each action
with its reason there.

.. list-table::
   :header-rows: 1

   * - Grid
     - Straps
     - Worst drop on the virus
     - Record
   * - First
     - each rail 27% of M8 and M9, M7 every 10.8 um, M5 every 10.8 um
     - 33.5 mV at the payload SRAMs
     - ir_1
   * - Second
     - each rail 2.0 um straps at a 4.8 um pitch on M8 and M9 (42%), M7 every 5.4 um
     - 21 mV, and 17.3 mV with the corrected macro power
     - ir_1, ir_2
   * - Third
     - M5 every 5.4 um, a second M7 strap of each rail over each payload SRAM, M5 and
       M6 at twice the density over the payload SRAMs
     - 13.2 mV (VDD), 12.3 mV (VSS)
     - ir_2, signoff_3

With M5 every 10.8 um, the worst drop of the second grid sat in the rows beside the
payload SRAMs, whose rails start at the macro halo and ran up to 10 um to their first
M5 strap. At the payload SRAMs the second grid left up to 15.5 mV, of which the top
straps took about 12 mV (flow/bump_offset.py), and the rest was the few vias down to
each macro: a single M7 strap of each rail crossed three M6 straps over it.
