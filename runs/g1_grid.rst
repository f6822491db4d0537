Runs g1_1 and g1_grid: the 1.0 GHz grade's first layout and its grid trials
===========================================================================

The first layout of the grade (g1_1) took release 1.2's floorplan, grid and flow
settings with the grade's RTL and constraints at 1.000 ns, in release 1.2's outline.
It and the trials below were built before the pins were fixed to release 1.2's: the
flow's pin placer put the pins anew within release 1.2's edge ranges.
Each grid trial then changed one lever and was built to GDS in its own folder
(``make 1g G1_FLOW_DIR=build/trials/NAME`` with ``GRADE_PDN_TCL`` and
``G1_FLOORPLAN_ARGS``), and measured by ``signoff run signoff/isq_1g.toml -D
layout=... --only power,ir`` in its own output folder.

First layout
------------

Sign-off timing of g1_1 (``--only timing``): 8 checks passed, setup +128.1 ps at SS
in ``func`` and hold +0.9 ps at FF, with 4.6% SLVT cells, 9.5% LVT and 85.9% RVT
(``make cell-counts`` on its DEF). The timing levers of the plan were not needed.

Its drop was over the limit on both rails, at the outer payload SRAM of the pair
farthest from its rail's bumps::

    PASS  power        3 of 3 items passed, 330 s
    FAIL  ir           0 of 2 items passed, 476 s
            fail drop/VDD: 2.3189 % (at most 2.17), 16.2 mV at u_sched.g_queue[3].u_queue.u_issue.u_payload_low.u_macro (144.196, 14.88)
            fail drop/VSS: 2.2697 % (at most 2.17), 15.9 mV at u_sched.g_queue[0].u_queue.u_issue.u_payload_low.u_macro (144.196, 95.904)
    figures: power_mw=85.999

The power of the virus at 1.000 ns is 86.0 mW (release 1.2: 79.6 mW at 1.111 ns), with
55.5 mW in the macros.

Cause
-----

The sign-off current file of trial C shows 17.5 mA crossing x = 124 um on M8 south of
y = 40 um, 2.2 mA on M6 and under 0.4 mA on M1 and M2, so the south payload pair
takes its VDD along M8 from the bump column at x = 108.5 um. The outer SRAM of each
pair stands 14 um farther from it than the inner one and is the worst SRAM in every
trial. The checkpoint SRAMs had no M6 straps of their own, and the flow's drop
analysis reported part of their rails as metal that no via joined (PSM-9101, 14 to
20% of a macro's pin area).

Trials
------

Drops in mV at the virus power from sign-off's voltage files, VDD / VSS, worst over
the payload SRAMs, the checkpoint SRAMs and the other cells. Setup is the flow's
final report at SS (its extraction), which reads lower than sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Payload
     - Checkpoint
     - Logic
     - Setup (ps)
     - Overflow, router
   * - g1_1
     - release 1.2's grid and floorplan
     - 16.2 / 15.9
     - 14.2 / 10.8
     - 14.9 / 14.4
     - +116.2
     - 1 edge, 0
   * - A1
     - checkpoint SRAMs: M5 every 0.768 um, M6 0.288 um every 2.7 um, V6 arrays
     - 16.2 / 15.9
     - 10.0 / 8.8
     - 15.0 / 14.3
     - +102.4
     - 5 edges, 0
   * - A2
     - A1, M6 0.576 um over both kinds of SRAM
     - 16.0 / 15.7
     - 8.8 / 8.3
     - 15.1 / 14.3
     - +104.3
     - 24 edges, 0
   * - B
     - outer payload pairs 6.5 um inward
     - 15.9 / 15.6
     - 14.2 / 10.8
     - 14.4 / 14.0
     - +109.0
     - 2 edges, 0
   * - C
     - A2 and B
     - 15.6 / 15.4
     - 8.8 / 8.3
     - 14.8 / 14.0
     - +113.9
     - 2 edges, 0
   * - E
     - A1, B, both payload columns 8 um west
     - 13.5 / 13.8
     - 10.0 / 8.8
     - 13.0 / 13.9
     - +117.3
     - 5 edges, 0
   * - D
     - A2, B, both payload columns 8 um west
     - 13.4 / 13.6
     - 8.9 / 8.3
     - 12.6 / 13.7
     - +98.6
     - 2 edges, 0

Overflow is the global router's last count of gcell edges over their adjusted
capacity, all of which had free tracks; the router's violations are those of the
detailed route. D was chosen (the plan, 1.0 GHz grade).

Pins
----

The first whole sign-off of D failed the frozen check on pins (1,536 changes) and pin
order (1,480 changes): the pin placer had placed every pin again around the new
placement. Placing release 1.2's pins with place_pin left 284 pins 1 nm longer on M7,
so flow/pins_1g.tcl now copies each pin's box from the placed release layout after
the scan stitch and fixes it, and the pin placer leaves it there. The frozen check
then passed (ports, pins, pin order, outline). At placement that build read -22.7 ps
of setup at SS with scan flops, clock gates, OCV and uncertainty in (``make 1g-flow
FLOW_TARGET=place-report``, ideal clocks, within 5% of the period), and its global
route left 2 gcell edges over their adjusted capacity, none short of tracks. That build is the grade's layout, whose
figures are in runs/signoff_7.rst: setup +113.4 ps at SS against the flow's +107.6 ps,
and drop 13.45 and 14.29 mV against D's 13.41 and 13.72 mV.

Not run
-------

Timing of the trials was read only from the flow's report; sign-off timing ran on
g1_1 and on the chosen layout. The mesh model was run once, for release 1.2's grid at
the grade's power (the plan), and not for the trials.
