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

## Release 1.0

Release 1.0 is commit 80057aa, and its figures come from that commit. **The block is
not signed off against every target.** The release run of the sign-off command
(`signoff run signoff/isq.toml --release`, runs/release_1.rst) gave SIGNOFF PASS,
with 29 checks passed and none open, on the layout that `make signoff` built from a
clean checkout of commit 8966348 (runs/signoff_3.rst). `make signoff` still ends with
an error, because three runs of the review testbench miss: the 7-cycle latency
behind groups with three or four branches (T2), a held `s_axi_aclk` pin (T9) and the
pin changing in the same simulation step as `clk` (T1). They stand in
signoff/pending as the project's own rows. The figures below come from the release
run unless the row names another. Power and drop rest on typical-only SRAM views and
are estimates.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Core clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup slack +117.3 ps (func, SS), TNS 0; shift +3,450 ps | release_1 |
| Hold | SS and FF, 8 ps uncertainty, both modes | func +13.5 ps (SS), +3.2 ps (FF); shift +15.7 ps (SS), +3.2 ps (FF) | release_1 |
| Dependent single-cycle uops issue back-to-back | gap of 1 cycle | 1 | bench test=latency |
| Uop input to issue output, sources ready and queue not full | at most 7 cycles | 6 on the latency test; **8 and 9 cycles behind a group with three or four branches (open)** | bench test=latency; make review-misses |
| Issue rate under the power virus | 4 a cycle (plan: at least 3.95) | 4.00 | bench test=workload |
| Port budgets (uops 500 ps, load tags 610, retire, recovery and crossing bus 445, issue 555, AXI4-Lite 35%) | held by the SDC | sdc, constrained and slack pass | release_1 |
| SLVT share | under 32% of cells | 2.6% | scripts/cell_counts.py, signoff_3 |
| Static IR drop at the virus power | 15.2 mV a rail (19 mV at 1.25 times) | 13.2 mV VDD, 12.3 mV VSS; 16.5 and 15.4 mV at 1.25 times | release_1; scripts/ir_margin.py, signoff_3 |
| Power on the virus | estimate | 79.6 mW at TT, 51.9 mW of it in the SRAMs | release_1 |
| Placed instances | about 56,000 at `ENTRIES` = 8 (first estimate 50,000) | 56,319 placed; 61,239 in the final layout, taps, fill and decap aside | make stage-counts, signoff_3 |
| Outline | 3:2 at 47% starting utilization, fixed at RTL freeze (18,562 um2) | die 166.86 x 111.24 um (18,561.5 um2), core 163.62 x 109.08 um | release_1 |
| DRC, LVS, routing, antennas | no violation beyond a stock block's | pass (antennas: no rules in the kit) | release_1 |
| Coverage, lines and branches | 90% | 100%, 100% | release_1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | release_1 |
| Scan shift, BIST, four-state reset on the final netlist | pass | pass on all 16 chains (both edges through every flop), all 12 macros, the netlist | make signoff, signoff_3 |

## Status

Closed: the hold padding now happens on the extracted, routed layout by an ECO stage
(runs/hold_eco_1.rst); a third power grid brought the drop under the limit
(runs/ir_2.rst); the hand-off views, the power-virus figures and the netlist
simulations are built and checked by `make signoff`; the RTL assertions are gated by
reset; the review of the architecture changes S1 to S5 is in doc/design_review.rst
with a run for each finding.

Open:

- Uop input to issue output: a group that follows a group with three or four
  branches waits in rename while the earlier group's snapshots are written, one a
  cycle, and leaves after 8 or 9 cycles against 7. The checkpoint SRAMs take one write
  a cycle. The run test=branch_latency of tb/isq_review_tb.sv shows it, and
  `make review-misses` fails on it. The RTL was not changed.
- The `s_axi_aclk` pin: with the pin and `clk` changing in one simulation time step
  the sampled phase follows the event order, and a stopped pin leaves the AXI4-Lite
  clock gate open or shut (test=axi_same_step and axi_stopped, T1 and T9 in
  doc/design_review.rst). The integration notes require the pin to toggle at half the
  core clock, 0 to 0.389 ns after its `clk` edge.
- One mutant survives the sign-off benches, an extra payload read during BIST
  writes, which no port shows. tests/test_bist_march.py catches it at the macro pins.
- The sign-off counts each payload SRAM at 5.0 mW and each checkpoint SRAM at 3.0 mW
  on the virus, where the specification takes 2.0 and 1.5 mW for IR, so the measured
  drop includes about 30 mW more than the specification's load.
- Known weaknesses: two array reads in the free list and the ready table can leave
  their range only from states that legal operation does not reach; the slow and fast
  SPEF views come from the kit's one extraction rule set.

## Using it

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks, the
model and script tests, synthesis and the flow through placement, the equivalence
check of the placed netlist, our own netlist checks on it, the early sign-off run on
the placed layout, and the floorplan and scan target check.

`make signoff` rebuilds the block from a clean checkout to GDS and the hand-off views
(build/handoff/: GDS, LEF, Liberty for each corner, netlist, SPEF for each corner, an
SDC for each mode and the routed database), checks the views, proves the final
netlist equivalent, runs the whole sign-off and then our own checks on the final
netlist: scan shift, BIST, the four-state reset check, the cell counts, the
power-virus figures, the IR margin and the review runs that the design misses. Other
targets: `make synth`, `make place`, `make final`, `make views`, `make check-views`,
`make stage-counts`, `make loop-report` and `make hold-correlation`. Every stage
reruns only when the content of its inputs changes. build/ holds every generated
file.

The project needs:

- the `signoff` command, which is the project's sign-off (configuration in
  signoff/isq.toml, locked limits in signoff/isq.limits.toml);
- the synthesis tool, the router, the simulator and the equivalence checker listed
  in tools/README.rst, with their versions and the step each one runs;
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA,
  KLayout, ImageMagick and Verilator;
- Python 3 with pytest, and numpy for flow/bump_offset.py.

## Layout of the repository

| Folder | Content |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module a file |
| sim/ | our own models of the two SRAM macros |
| tb/ | the top-level testbench, the review testbench, unit benches and netlist benches |
| model/ | the reference model and the case generators |
| tests/ | model and script tests, cases (tests/cases/) |
| constraints/ | SDC for `func`, `shift` and the flow |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, hold ECO and view stages |
| tools/ | tool settings and versions |
| scripts/ | our own checks |
| signoff/ | sign-off configuration and limits |
| doc/ | specification, plan, review table, integration notes |
| runs/ | run table, run records and layout pictures |
