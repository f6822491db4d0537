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

Figures are from the whole sign-off run signoff_2 at commit 4a882c4 and its layout,
unless the row names another run. Power and IR figures rest on typical-only SRAM
views and are estimates. The block is **not signed off**: signoff_2 passed every
check but the static IR drop (runs/signoff_2.rst, signoff/pending). The RTL was
frozen after one later fix (uop_ready during a BIST start); its layout has passed our
own checks and a partial sign-off run (runs/rtlfix_1.rst), not yet a whole one.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Core clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV | setup slack +114.7 ps (func, SS), TNS 0 | signoff_2 |
| Hold | SS and FF, both modes | func +31.4 ps (SS), +11.1 ps (FF); shift +12.3 ps (FF) | signoff_2 |
| Dependent single-cycle uops issue back-to-back | gap of 1 cycle | 1 | bench test=latency |
| Uop input to issue output | at most 7 cycles | 6 | bench test=latency |
| Issue rate under the power virus | at least 3.95 a cycle | 4.00 | bench test=workload |
| Port budgets (uops 500 ps, load tags 610, retire, recovery and crossing bus 445, issue 555, AXI4-Lite 35%) | held by the SDC | sdc, constrained and slack pass | signoff_2 |
| SLVT share | under 32% of cells | 2.2% | scripts/cell_counts.py on the signoff_2 layout |
| Static IR drop at the virus power | 15.2 mV (19 mV at 1.25 times) | 20.6 mV VDD, 21.2 mV VSS: **open** | signoff_2, runs/ir_1.rst |
| Placed instances | about 50,000 | 56,319 at placement with `ENTRIES` = 8, the nearest size (CI of commit f4c10ad); 64,747 in the signoff_2 layout, taps, fill and decap aside | runs/cell_count.rst, scripts/cell_counts.py |
| Outline | 3:2 at 47% starting utilization | die 166.86 x 111.24 um, core 163.62 x 109.08 um | make place |
| Power on the virus workload | estimate | 95.8 mW at TT, about 50 mW of it in the SRAMs | signoff_2 |
| DRC, LVS, routing, antennas | no violation beyond a stock block's | pass (antennas: no rules in the kit) | signoff_2 |
| Coverage, lines and branches | 90% | 100%, 99.6% | signoff_2 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 80.0% with six survivors in signoff_2; one survivor with the sharpened bench | signoff_2; CI of commit f4c10ad |

## Status

RTL freeze is declared: the RTL is frozen at this commit, and the outline with it
(die 166.86 x 111.24 um, 18,562 um2, from synthesis at 47% in 3:2). A later RTL
change needs a reason from a report, a review or a failing test.

Done:

- Specification (doc/interface.rst, doc/plan.rst), design review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Reference model (model/) and the self-checking testbench (tb/isq_tb.sv) with ten
  runs, all passing on the RTL and on both netlists.
- RTL of the whole block at full size, `ENTRIES` = 8.
- Synthesis, floorplan, power grid up to M9, scan insertion and 16 stitched chains,
  placement, clock tree, routing, GDS and hand-off views.
- A whole sign-off run in both modes (signoff_2), with its figures recorded in
  runs/signoff.csv.
- Our own checks on the final netlist: scan shift through every chain, BIST, the
  four-state reset check and the cell counts pass. The IR margin at 1.25 times the
  virus power fails with the IR drop.

Open (signoff/pending):

- Static IR drop: 20.6 and 21.2 mV against 15.2 mV, at the payload SRAMs, after two
  grids. The sign-off adds the specification's macro power to the macros' own
  Liberty power, so each payload SRAM draws 5.0 mW where the specification takes
  2.0 mW (runs/ir_1.rst).
- The layout of the last RTL fix has had no whole sign-off run.
- The placed instance count stays above the estimate of 50,000 at the smallest
  queue size (runs/cell_count.rst).
- One mutant survives, an extra payload read during BIST writes, which no port
  shows.
- Known weaknesses: some RTL assertions fire in the first two cycles of an RTL
  simulation that starts from random values, before reset acts; two array reads in
  the free list and the ready table can leave their range only from states that
  legal operation does not reach.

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
