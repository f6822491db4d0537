# Chilaw-ISQ

Chilaw-ISQ is the integer scheduler of an out-of-order x86-class core, with flags
renamed as operands. It renames four decoded uops a cycle, keeps them in four wakeup
queues, and issues the oldest ready uop of each queue on its own port, so that a
chain of dependent single-cycle uops issues one a cycle. The block `isq` is hardened
flat in ASAP7 at 900 MHz, with 12 SRAM macros (eight 1R1W payload macros and four
single-port checkpoint macros), an AXI4-Lite register slave with memory BIST, and a
256-bit crossing bus that passes through it on its own flops.

![Routed layout](runs/routed.png)

The routed block: checkpoint SRAMs in the west column, the crossing-bus channel
left of centre, the wakeup array in the middle and the payload SRAMs in two columns
at the east edge.

## Targets and results

Figures are from commit 2aa3909 and its layout (`make final` of commit fd6d722),
taken from the runs named. The block is **not signed off**: the last whole sign-off
run ended in SIGNOFF FAIL, and the open items are listed below. Power and IR figures
rest on typical-only SRAM views and are estimates.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Core clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV | setup slack +64.5 ps (func, SS) | signoff_1 |
| Hold, func | SS and FF | +34.5 ps (SS), +13.0 ps (FF) | signoff_1 |
| Timing, shift | 100 MHz | setup +3.7 ns; hold -33.7 ps at the two reset pins, fixed in the constraints since | signoff_1 |
| Dependent single-cycle uops issue back-to-back | gap of 1 cycle | 1 | bench test=latency |
| Uop input to issue output | at most 7 cycles | 6 | bench test=latency |
| Issue rate under the power virus | at least 3.95 a cycle | 4.00 | bench test=workload |
| Port budgets (uops 500 ps, load tags 610, retire, recovery and crossing bus 445, issue 555, AXI4-Lite 35%) | held by the SDC | sdc and constrained checks pass | signoff_1 |
| SLVT share | under 32% of cells | 1.9% | scripts/cell_counts.py on the final layout |
| Placed instances | about 50,000 | 56,544 at placement (64,392 after clock tree and hold repair), with `ENTRIES` = 8 | runs/cell_count.rst, scripts/cell_counts.py |
| Outline | 3:2 at 47% starting utilization | die 166.86 x 111.24 um, core 163.62 x 109.08 um | make place |
| Static IR drop | 15.2 mV at the virus power (19 mV at 1.25 times) | not measured yet | signoff_1 (sources stale) |
| Power on the virus workload | estimate | 95.6 mW at TT, of which 50 mW in the macros | signoff_1 |
| DRC, LVS, routing | no violation beyond a stock block's | pass | signoff_1 |
| Coverage, lines and branches | 90% | 100%, 99.6% | signoff_1 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 80.0% | signoff_1 |

## Status

Done:

- Specification (doc/interface.rst, doc/plan.rst), design review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Reference model (model/), the self-checking testbench (tb/isq_tb.sv) with ten
  runs, all passing on the RTL and on both netlists.
- RTL of the whole block at full size, `ENTRIES` = 8.
- Synthesis, floorplan, power grid, scan insertion and stitching (16 chains),
  placement, clock tree, routing, GDS and hand-off views.
- Our own checks on the final netlist: scan shift through every chain, BIST, the
  four-state reset check and the cell counts all pass.

Open:

- Whole sign-off: the failures of signoff_1 (crossings entry, shift hold at the
  reset pins, stale bump sources, no recorded figures) are fixed in the
  configuration and constraints, and a new whole run has not yet passed.
- Static IR drop has not been measured on the current die.
- Surviving mutants need sharper bench checks (runs/signoff_1.rst lists them).
- The placed instance count stays above the estimate of 50,000 at the smallest
  queue size (runs/cell_count.rst).

## Using it

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks, the model
and script tests, synthesis and the flow through placement, the equivalence check
of the placed netlist, the early sign-off run on the placed layout, and the
floorplan and scan target check.

Other targets: `make synth`, `make place`, `make final` (GDS, final DEF and
netlist), `make views` (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in
build/handoff/), `make own-checks`, and `make signoff`, which rebuilds the block
from a clean checkout and runs the whole sign-off and our own checks. Every stage
reruns only when the content of its inputs changes. build/ holds every generated
file.

The project needs:

- the `signoff` command, which is the project's sign-off (configuration in
  signoff/isq.toml, locked limits in signoff/isq.limits.toml);
- the synthesis tool, the router, the simulator and the equivalence checker listed
  in tools/README.rst, with their versions and the step each one runs;
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, KLayout
  and Verilator;
- Python 3 with pytest.

## Layout of the repository

| Folder | Content |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module a file |
| sim/ | our own models of the two SRAM macros |
| tb/ | the top-level testbench, unit benches and netlist benches |
| model/ | the reference model and the case generator |
| tests/ | model and script tests, cases (tests/cases/) |
| constraints/ | SDC for `func`, `shift` and the flow |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing and view stages |
| tools/ | tool settings and versions |
| scripts/ | our own checks |
| signoff/ | sign-off configuration and limits |
| doc/ | specification, plan, review table, integration notes |
| runs/ | run table, run records and layout pictures |
