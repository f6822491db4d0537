Run ir_1: static IR drop on the virus workload
==============================================

The first whole sign-off run (signoff_1) could not judge the drop, because the bump
sources had been generated for the 12-entry die. With sources generated from the
current grid, ``signoff run --only power,ir,goals`` measured the drop at the power of
the workload run (95.6 mW at TT). The limit is 15.2 mV (2.17% of 0.70 V).

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 836 s
           fail drop/VDD: 4.7844 % (at most 2.17), 33.5 mV at u_sched.g_queue[3].u_queue.u_issue.u_payload_low.u_macro (144.196, 14.88)
           fail drop/VSS: 4.7157 % (at most 2.17), 33 mV at u_sched.g_queue[0].u_queue.u_issue.u_payload_low.u_macro (144.196, 95.904)

The map of the drop at the cells' M1 pins (mean over 20 um squares) showed 6 to 16
mV over the logic and 23 to 25 mV around the payload SRAMs in the south-east for VDD
and the north-east for VSS, the corners of the east column farthest from a bump of
that rail. Two causes:

- The M8 and M9 straps gave each rail 27% of the layer, and the power is about twice
  the plan's estimate of 40 to 50 mW, so the spread from bumps 71 to 100 um apart
  cost about 10 mV even over the logic.
- The sign-off adds the specification's macro power (2.0 mW a payload SRAM, 1.5 mW
  a checkpoint SRAM) to what the kit's macro Liberty already states, so each
  payload SRAM draws 5.0 mW and each checkpoint SRAM 2.55 mW on the workload: 50 mW
  in the macros, where the specification counts 22 mW. The specification takes the
  macros at those figures for IR, so this overstates the macro load by about 28 mW,
  all of it in the east column and the west column.

Fix in flow/pdn.tcl (second grid): M8 and M9 straps of 2.0 um (the widest the layers
allow) at a 4.8 um pitch, 42% of each layer a rail, and M7 straps every 5.4 um in
place of 10.8 um. Routing stayed clean with the denser M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid
     - Second grid
   * - M8 and M9 share of each rail
     - 27%
     - 42%
   * - M7 strap pitch
     - 10.8 um
     - 5.4 um
   * - Drop, VDD / VSS (mV)
     - 33.5 / 33.0
     - 20.6 / 21.2
   * - Mean drop over the logic (mV)
     - 6 to 16
     - 3 to 9
   * - Worst place
     - payload SRAMs, east column corners
     - the same
   * - Sign-off routing check
     - pass
     - pass

The drop still misses the limit by 5.4 to 6.0 mV, at the payload SRAMs. It stays
open in signoff/pending with these figures. Scaling the east column's regional and
local drop by the macro power that the specification states (16 mW instead of 40 mW
in the payload SRAMs) suggests about 11 mV there, inside the limit, but that is an
estimate by hand and no run has measured it. Not tried yet: a bump offset chosen for
the worst drop instead of the distance to the payload pairs, and denser M6 and M7
over the payload columns. Power and drop rest on typical-only SRAM views and are
estimates.
