# Chilaw-ISQ

Chilaw-ISQ is the integer scheduler of an out-of-order x86-class core, with flags
renamed as operands. It renames four decoded uops a cycle, keeps them in four wakeup
queues, and issues the oldest ready uop of each queue on its own port, so that a
chain of dependent single-cycle uops issues one a cycle. The block `isq` is hardened
flat in ASAP7, with 12 SRAM macros (eight 1R1W payload macros and four single-port
checkpoint macros), an AXI4-Lite register slave with memory BIST, and a 256-bit
crossing bus that passes through it on its own flops.

Release 1.6 is the 900 MHz product: release 1.5 with three faults of its RTL repaired
by ECO 4 on its database. Releases 1.2 to 1.4 keep the function of release 1.1, whose
AXI4-Lite registers run on `clk` behind a gate that the `s_axi_aclk` pin enables;
releases 1.5 and 1.6 clock them from the pin. Releases 1.2, 1.3, 1.5 and 1.6 share one
slot (outline, pins, pin order and bumps); release 1.4, the dense derivative, keeps
release 1.2's clocks, ports and pin order in a die 12% smaller.

| Product | Core clock | Die (um) | Commit of its figures | Sign-off command | Signed off against every target |
| --- | --- | --- | --- | --- | --- |
| Release 1.6 (`isq_eco4`), release 1.5 repaired | 900 MHz (1.111 ns) | 166.86 x 111.24 | 500e311 (layout and sign-off of 71dc93e) | SIGNOFF PASS (signoff_10, release_8) | yes: every check, own check and review run of release 1.6 passes |
| Release 1.5 (`isq_eco3`), the AXI4-Lite domain on its own clock pin | 900 MHz (1.111 ns) | 166.86 x 111.24 | 01b8df3 (layout and sign-off of 10d8868) | SIGNOFF PASS (signoff_9, release_6) | no: faults H1 to H3, repaired in release 1.6 |
| Release 1.2 (`isq_eco2`) | 900 MHz (1.111 ns) | 166.86 x 111.24 | a4030a0 | SIGNOFF PASS (signoff_6, release_3; again in signoff_9) | no: review runs T1 and U1 miss |
| Release 1.3, the 1.0 GHz grade (`isq_1g`) | 1.0 GHz (1.000 ns) | 166.86 x 111.24 | aaf1b76 (layout and sign-off of 02fb901) | SIGNOFF PASS (signoff_7, release_4; again in signoff_9) | no: review runs T1 and U1 miss |
| Release 1.4, the dense derivative (`isq_dense`) | 900 MHz (1.111 ns) | 166.86 x 97.74 | e39ccc1 (layout and sign-off of 179b8f1) | SIGNOFF PASS (signoff_8, release_5; again in signoff_9) | no: review runs T1 and U1 miss |

![Routed layout of release 1.6](runs/routed_eco4.png)

The routed release 1.6: checkpoint SRAMs in the west column, the crossing-bus channel
left of centre, the wakeup array in the middle with the AXI4-Lite slave north of it,
and the payload SRAMs in two columns near the east edge. ECO 4's cells are marked in
runs/eco4.png and ECO 3's in runs/eco3.png. The derivative's layout is in
runs/routed_dense.png and the grade's in runs/routed_1g.png.

## Release 1.6: release 1.5 repaired

Release 1.6 is release 1.5 with ECO 4, a functional ECO on its filled database, and is
the 900 MHz product. It repairs three faults of release 1.5's RTL (doc/design_review.rst,
Repairs of release 1.5):

- H1: a recovery that named a checkpoint that was not live took the checkpoint SRAMs'
  port, so a run of them pushed the pending snapshot writes back without bound, and a
  later recovery could restore a snapshot that was never written. The port now goes
  to a recovery only when its checkpoint is live, so no write waits and every
  snapshot is written before its branch leaves. Rename and `uop_ready` still take the
  *R* + 1 of any recovery as holding a snapshot write back; since no write waits, a
  later branch group can be renamed a cycle earlier than in release 1.5.
- H2: `s_axi_bvalid` and `s_axi_rvalid` followed the synchronized AXI4-Lite reset and
  could be high for two edges with `s_axi_aresetn` low. They are now also gated by the
  pin, low while it is low, as the AXI4 reset rule asks of a slave.
- H3: the simulation checks of six modules armed only when assertions were on during
  reset. The flag is now set by a plain assignment.

The change is eco/eco4.patch, applied after ECO 1's and ECO 3's to a copy of the
frozen sources, and `make eco4` on ECO 3's filled database: 30 endpoints changed, 179
cells added and 32 removed with repair, none moved or resized (runs/eco4_1.rst). The
rest keeps release 1.5's placement and wires, and the supply wires and vias on every
layer equal ECO 2's. Releases 1.0 to 1.5 are unchanged, and `make` rebuilds them.
Release 1.6 is commit 500e311. Its figures come from the whole sign-off of
`isq_eco4` from a clean checkout of commit 71dc93e (signoff_10), whose ECO 4 layout
equals the development run eco4_1's byte for byte; the commits since change no input
of a layout stage (the tree-arrivals target, a check and two resets in ECO 4's main
bench, records and documents), and make reran no stage for them.

**Release 1.6 is signed off against every target.**
The whole sign-off of `isq_eco4` from a clean checkout of commit 71dc93e (run
signoff_10, runs/signoff_10.rst, 62 minutes with the build) gave SIGNOFF PASS with 29
checks, frozen and goals included. The release run at commit 500e311 in its own
output folder (release_8, runs/release_8.rst) gave SIGNOFF PASS with 30 checks, record
included, with mutants 29 of 30 and 20 of 20 by the design's own bench alone; the
earlier release run at 39b4545 (release_7) had passed too, with a control survivor
that the mended bench now catches.
The router's own check finds no violation over the whole die, the supply wires and
vias equal ECO 2's on every layer, our own checks pass on its netlist and layout, and
all 21 review runs pass on its final netlist, the four new ones included. `make
signoff` as a whole (seven configurations) was not run for this release, and it still
ends with an error from the review runs T1 and U1 of releases 1.2 to 1.4 (Status).
Power and drop rest on typical-only SRAM views and are estimates.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Core clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty; 85 ps between `clk` and `s_axi_aclk` | setup +116.6 ps (func, SS), TNS 0, worst in rename; shift +3,465 ps | signoff_10 |
| Hold | SS and FF, 8 ps uncertainty, 58 ps between the two clocks, both modes | func +16.9 ps (SS), +1.4 ps (FF, `queue_limit[4]` to a payload SRAM's write enable); shift the same | signoff_10 |
| `s_axi_aresetn` to `s_axi_bvalid` and `s_axi_rvalid` | the reset pins' 1.111 ns maximum delay less the 778 ps output budget | +119.5 ps (`s_axi_rvalid`), +135.6 ps (`s_axi_bvalid`) at SS | signoff_10 |
| Clocks | `s_axi_aclk` a clock on its pin, 2.222 ns, rising with `clk`; related, with no exception between them | crossings, exceptions, constrained and sdc pass | signoff_10 |
| Mean arrival, `s_axi_aclk` at its registers against `clk` at its own | within 25 ps at SS and FF | 294.3 against 287.7 ps at SS, 150.7 against 157.2 ps at FF | make eco4-tree-arrivals in signoff_10 |
| Port budgets | release 1.2's; AXI4-Lite 35% of 2.222 ns | sdc, constrained and slack pass; port skew 7.2 ps at SS | signoff_10 |
| Review runs | every run of the review bench on the RTL and the final netlist | 21 of 21 on the final netlist, all in the sign-off bench; test=nonlive_recoveries, test=nonlive_older, test=axi_reset_due and test=axi_reset_waiting fail on release 1.5's RTL | make eco4-review, signoff_10 (bench), eco4_1 |
| Checks armed with assertions turned on after reset | the flag-writer assertion fires | 28 of 28 flag writers without `fast`; none on legal uops; silent on release 1.5 | make eco4-assertion, make eco4-assertion-release15 |
| Static IR drop at the virus power | 15.2 mV a rail (19 mV at 1.25 times) | 14.7 mV VDD, 14.3 mV VSS; 18.4 and 17.9 mV at 1.25 times | signoff_10; scripts/ir_margin.py |
| Power on the virus | estimate | 79.6 mW at TT | signoff_10 |
| Outline, pins, pin order | release 1.2's | equal (frozen: ports, pins, pin order, outline, against ECO 3) | signoff_10 |
| Supply wires and vias | equal to ECO 2's on every layer | 0 differences on M1 to M9 | make eco4-supply-check in signoff_10 |
| Placement of the rest | release 1.5's | 179 cells added, 32 removed, 0 moved, 0 resized; 399 nets routed again | signoff_10 (frozen figures, goals) |
| Router's DRC over the whole die | no violation | 0 | make eco4-router-drc in signoff_10 |
| DRC, LVS, routing | no violation beyond a stock block's | pass | signoff_10 |
| Equivalence of the final netlist with the patched RTL | proved, both clocks | equivalent | make eco4-equivalence in signoff_10 |
| Issue rate, latency, dependent gap | 3.95 a cycle, 7 cycles, 1 cycle | 4.00, 6, 1 | signoff_10 (bench) |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 20 of 20, also by the design's own bench alone | signoff_10, release_8 |
| SLVT share, instances | under 32% of cells; about 56,000 placed | 2.8% (LVT 6.2%, RVT 91.0%); 62,137 cells in the final layout, taps, fill and decap aside | scripts/cell_counts.py in signoff_10 |
| Scan shift at 100 MHz with both pins driven, BIST, four-state reset, virus figures at 1.111 ns | pass | pass on all 16 chains, all 12 macros, the netlist; 4.00 issues a cycle on the virus | make eco4-own-checks in signoff_10 |
| Hand-off views | GDS, LEF, Liberty at slow and fast with both clock pins, netlist, SPEF, SDC for each mode | built and checked (build/eco4/handoff/) | make eco4-views in signoff_10 |

## Release 1.5: the AXI4-Lite domain on its own clock pin

Release 1.5 is release 1.2 with ECO 3, a functional ECO on its filled database. It was
the 900 MHz product until release 1.6 repaired the faults H1 to H3 found in its RTL:
a run of recoveries of checkpoints that are not live can make a later recovery
restore a snapshot never written, `s_axi_bvalid` and `s_axi_rvalid` can be high for
two edges with `s_axi_aresetn` low, and its simulation checks stay off when
assertions are turned on after reset. In releases 1.1 to 1.4 the AXI4-Lite registers run on `clk`
behind a clock gate that the `s_axi_aclk` pin's level enables, which misses two review
runs: test=axi_same_step (T1), where the pin and `clk` change in one time step, and
test=axi_stopped_busy (U1), a low stop of the pin with a response waiting. In release
1.5 the slave, its register file and the synchronizer of `s_axi_aresetn` are clocked
by the pin, through a root of nine buffers from the pin to the old gate's place, whose
delay matches the mean arrival of `clk` at the core registers. The pin may stop high
or low at any time and start again in either phase of `clk`. Every path between the
two clocks is a timed synchronous path, with 50 ps of pin-to-pin skew in the
uncertainty and no exception between them, and the crossings' hold is repaired at the
launching registers (doc/plan.rst, AXI4-Lite clock in release 1.5; doc/interface.rst;
doc/integration.rst; runs/eco3_1.rst). The change is eco/eco3.patch, applied after
ECO 1's to a copy of the frozen sources, and `make eco3` on ECO 2's filled database.
Everything else keeps release 1.2's placement and wires, and the supply wires and vias
on every layer equal ECO 2's. Releases 1.0 to 1.4 are unchanged, and `make` rebuilds
them. Release 1.5 is commit 01b8df3. Its figures come from `make signoff` at commit 10d8868, whose layout the development run eco3_1 built byte for byte; the commits since change no input of a layout stage (the tree-arrival bound as a variable, two goals of no moved or resized cell, records and documents).

**The sign-off command passes release 1.5, but it is not signed off against every
target, because of the faults H1 to H3.** `make signoff` from a clean checkout of commit 10d8868 (run signoff_9,
runs/signoff_9.rst, 247 minutes) gave SIGNOFF PASS for all six configurations, and the
release run of `isq_eco3` in its own output folder (release_6, runs/release_6.rst)
gave SIGNOFF PASS with 30 checks, record and goals included. The router's own check finds no violation over the whole die, the
supply wires and vias equal ECO 2's on every layer, and our own checks pass on its
netlist and layout. Every run of the review bench passes on release 1.5's RTL and
final netlist, test=axi_same_step and test=axi_stopped_busy included. `make signoff`
still ends with an error, from the review runs T1 and U1 of releases 1.2 to 1.4, which
keep the gate (Status). The first whole run of the layout in the working tree
(eco3_1) failed on `shift` hold of the AXI4-Lite inputs, which the constraints timed
against `clk`; the patch's shift constraints now time them against `s_axi_aclk`.
Power and drop rest on typical-only SRAM views and are estimates.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Core clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty; 85 ps between `clk` and `s_axi_aclk` | setup +94.9 ps (func, SS), TNS 0, worst on a crossing from `clk` into the read data; shift +5,977 ps | signoff_9 |
| Hold | SS and FF, 8 ps uncertainty, 58 ps between the two clocks, both modes | func +16.5 ps (SS), +1.3 ps (FF, `queue_limit[4]` to a payload SRAM's write enable); shift the same | signoff_9 |
| Clocks | `s_axi_aclk` a clock on its pin, 2.222 ns, rising with `clk`; related, with no exception between them | crossings, exceptions, constrained and sdc pass, the two clocks declared related | signoff_9 |
| Mean arrival, `s_axi_aclk` at its registers against `clk` at its own | within 25 ps at SS and FF (the block's skew limit at port registers) | 294.2 against 287.9 ps at SS, 150.7 against 157.3 ps at FF | signoff_9 (clocks); make eco3-tree-arrivals |
| Port budgets | release 1.2's; AXI4-Lite 35% of 2.222 ns from `s_axi_aclk`'s mean arrival | sdc, constrained and slack pass; port skew 5.2 ps (`s_axi_aclk`) and 7.2 ps (`clk`) at SS | signoff_9 |
| Review runs | every run of the review bench on the RTL and the final netlist | 17 of 17 pass on the final netlist, and all pass in the sign-off bench; test=axi_same_step and test=axi_stopped_busy (eight of eight low stops give one response) on the RTL too | make eco3-review, signoff_9 (bench) |
| Static IR drop at the virus power | 15.2 mV a rail (19 mV at 1.25 times) | 14.7 mV VDD, 14.3 mV VSS; 18.4 and 17.9 mV at 1.25 times | signoff_9; scripts/ir_margin.py |
| Power on the virus | estimate | 79.6 mW at TT | signoff_9 |
| Outline, pins, pin order | release 1.2's | equal (frozen: ports, pins, pin order, outline) | signoff_9 |
| Supply wires and vias | equal to ECO 2's on every layer | 0 differences on M1 to M9 | make eco3-supply-check in signoff_9 |
| Placement of the rest | release 1.2's | 1,012 cells added, 892 removed, 0 moved, 0 resized; 2,727 nets routed again | signoff_9 (frozen figures, goals) |
| Router's DRC over the whole die | no violation | 0 | make eco3-router-drc in signoff_9 |
| DRC, LVS, routing | no violation beyond a stock block's | pass | signoff_9 |
| Equivalence of the final netlist with the patched RTL | proved, both clocks | equivalent | make eco3-equivalence in signoff_9 |
| Issue rate, latency, dependent gap | 3.95 a cycle, 7 cycles, 1 cycle | 4.00, 6, 1 | signoff_9 (bench) |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 20 of 20 | signoff_9 |
| SLVT share, instances | under 32% of cells; about 56,000 placed | 2.7% (LVT 6.2%, RVT 91.1%); 61,990 cells in the final layout, taps, fill and decap aside | scripts/cell_counts.py in signoff_9 |
| Scan shift at 100 MHz with both pins driven, BIST, four-state reset, virus figures at 1.111 ns | pass | pass on all 16 chains (the AXI4-Lite chain of 189 flops on `s_axi_aclk`), all 12 macros, the netlist; 4.00 issues a cycle on the virus | make eco3-own-checks in signoff_9 |
| Hand-off views | GDS, LEF, Liberty at slow and fast with both clock pins, netlist, SPEF, SDC for each mode | built and checked (build/eco3/handoff/) | make eco3-views in signoff_9 |


## Release 1.4: the dense derivative

Release 1.4 is release 1.2's function at 900 MHz laid out again from its RTL for a
denser core's slot: 166.86 x 97.74 um (16,308.9 um2) against 166.86 x 111.24 um, the
same width and 50 rows fewer. The sources are the frozen tree with the ECO 1 patch and
the constraints are release 1.2's, unchanged, so its benches, budgets and limits are
release 1.2's, with the die area as its own goal. The ports and their order along each
edge are release 1.2's; the layout keeps release 1.2's columns and the grade's grid
and payload columns, and its bump rows stand at y = 24.25 and 74.25 um, derived for the
shorter die (doc/plan.rst, Dense derivative; doc/integration.rst). Nothing of releases
1.0 to 1.3 changed, and `make` rebuilds them. Release 1.4 is commit e39ccc1. Its
figures come from `make signoff` at commit 179b8f1; the commits since change no input
of a layout stage (the derivative's floorplan check target, records and documents),
and make reran no stage when the clone moved to e39ccc1.

**The sign-off command passes the derivative, but it is not signed off against every
target (Status).** `make signoff` from a clean checkout of commit 179b8f1 (run
signoff_8, runs/signoff_8.rst) gave SIGNOFF PASS for all five configurations, and the
release run of `isq_dense` at commit e39ccc1 in its own output folder (release_5,
runs/release_5.rst) gave SIGNOFF PASS, record included. The router's own check finds
no violation over the whole die, and our own checks pass on the derivative's netlist
and layout. In signoff_8 the derivative's floorplan check failed on a placed DEF that
its target had not asked the flow for; commit d8c0c90 fixed the target, and the check
passed in the same clone. The review runs T1 and U1 still miss on its RTL, which is
release 1.2's. Power and drop
rest on typical-only SRAM views and are estimates.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Die | at most 16,310 um2 (354 rows, core 163.62 um wide) | 166.86 x 97.74 um, 16,309 um2; core 163.62 x 95.58 um | signoff_8 (goals) |
| Core clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup +150.5 ps (func, SS), TNS 0; shift +3,505 ps | signoff_8 |
| Hold | SS and FF, 8 ps uncertainty, both modes | func +8.3 ps (SS), +0.6 ps (FF); shift +7.5 ps (SS), +0.6 ps (FF) | signoff_8 |
| Port budgets | release 1.2's | sdc, constrained and slack pass | signoff_8 |
| Static IR drop at the virus power | 15.2 mV a rail (19 mV at 1.25 times) | 12.8 mV VDD, 13.0 mV VSS; 16.0 and 16.25 mV at 1.25 times | signoff_8; scripts/ir_margin.py |
| Power on the virus | estimate | 79.1 mW at TT | signoff_8 |
| Utilization | over the core and over the rows | 53.9% of the core at floorplan, 64.9% of the rows placed; 63.9% of the core and 68.2% of the rows final | make dense-floorplan-check after signoff_8, scripts/cell_counts.py in signoff_8 |
| SLVT share | under 32% of cells | 4.3% (LVT 6.3%, RVT 89.4%) | scripts/cell_counts.py in signoff_8 |
| Instances | about 56,000 placed at `ENTRIES` = 8 | 56,869 placed; 59,863 in the final layout, taps, fill and decap aside | make dense-flow FLOW_TARGET=stage-counts, scripts/cell_counts.py |
| Ports and pin order | release 1.2's | equal (frozen: ports, pin order) | signoff_8 |
| Feed points | from its own bumps | 33 a rail | make dense-feed-points in signoff_8 |
| Global route | no overflow before detailed routing | 6 edges over the adjusted capacity, all with free tracks | run d_t1 (runs/dense_1.rst) |
| Issue rate, latency, dependent gap | 3.95 a cycle, 7 cycles, 1 cycle | 4.00, 6, 1 | signoff_8 (bench) |
| Router's DRC over the whole die | no violation | 0 | make dense-router-drc in signoff_8 |
| DRC, LVS, routing | no violation beyond a stock block's | pass | signoff_8 |
| Equivalence of the final netlist with the patched RTL | proved | equivalent | make dense-equivalence in signoff_8 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 20 of 20 | signoff_8 |
| Scan shift at 100 MHz, BIST, four-state reset, virus figures at 1.111 ns | pass | pass on all 16 chains, all 12 macros, the netlist; 4.00 issues a cycle on the virus | make dense-own-checks in signoff_8 |
| Hand-off views | GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC for each mode | built and checked (build/dense/handoff/) | make dense-views in signoff_8 |

Release 1.2 against the derivative, with the congestion, paths and drop maps:
runs/signoff_8.rst and runs/dense_1.rst.

## Release 1.3: the 1.0 GHz grade

Release 1.3 is release 1.2's function laid out again from its RTL at a 1.000 ns core
clock, with the AXI4-Lite clock at 2.000 ns, in release 1.2's outline, pins, pin order
and bumps. The sources are the frozen tree with the ECO 1 patch, with no further
patch. Synthesis at the new clock and the flow's own repair met timing, and the
grade's changes are in the layout: the payload columns stand 8 um nearer the bump
column that feeds them, the outer payload pairs 6.5 um inward, and both kinds of SRAM
have M5 and M6 stacks with V6 arrays of their own (doc/plan.rst, 1.0 GHz grade;
runs/g1_grid.rst). Nothing of the 900 MHz releases changed: `make` rebuilds the final
DEFs and netlists of releases 1.0, 1.1 and 1.2 byte for byte, and their GDS apart from
the date stamps (signoff_7). Release 1.3 is commit aaf1b76. Its
figures come from `make signoff` at commit 02fb901, whose layouts aaf1b76 rebuilds
unchanged; aaf1b76 adds only the grade's hand-off views (`make 1g-views`), which were
built and checked on that layout.

**The sign-off command passes the grade, but it is not signed off against every
target (Status).** `make signoff` from a clean checkout of commit 02fb901 (run
signoff_7, runs/signoff_7.rst) gave SIGNOFF PASS for all four configurations, and the
release run of `isq_1g` at commit aaf1b76 in the same clone (release_4,
runs/release_4.rst) gave SIGNOFF PASS with 30 checks, record included. The router's
own check finds no violation over the whole die, and our own checks pass on the
grade's netlist and layout. The review runs T1 and U1 still miss on the grade's RTL,
as on release 1.2's. Power and drop rest on typical-only SRAM views and are estimates.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Core clock | 1.000 ns at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty; AXI4-Lite 2.000 ns | setup +113.4 ps (func, SS), TNS 0; shift +3,370 ps | signoff_7 |
| Hold | SS and FF, 8 ps uncertainty, both modes | func +10.6 ps (SS), +3.2 ps (FF); shift +10.6 ps (SS), +1.1 ps (FF) | signoff_7 |
| Port budgets | uops in 450 ps, load tags 549, retire, recovery and crossing bus in 401, crossing bus out 401, issue and `uop_ready` out 500, AXI4-Lite 35% | sdc, constrained and slack pass | signoff_7 |
| Static IR drop at the virus power | 15.2 mV a rail (19 mV at 1.25 times) | 13.5 mV VDD, 14.3 mV VSS; 16.9 and 17.9 mV at 1.25 times | signoff_7; scripts/ir_margin.py |
| Drop at the SRAM columns, VDD | a gain of 7% on release 1.2's grid at 1.0 GHz | payload SRAMs 16.2 to 13.5 mV, checkpoint SRAMs 14.2 to 8.9 mV | g1_1, signoff_7 (runs/g1_grid.rst) |
| Power on the virus | estimate | 86.0 mW at TT, 55.6 mW of it in the SRAMs | signoff_7 |
| SLVT share | under 32% of cells | 6.0% (LVT 8.6%, RVT 85.4%) | scripts/cell_counts.py in signoff_7 |
| Instances, utilization | about 56,000 placed at `ENTRIES` = 8 | 61,729 cells in the final layout, taps, fill and decap aside; 57.1% of the core | scripts/cell_counts.py in signoff_7 |
| Outline, pins, pin order | release 1.2's | equal (frozen: ports, pins, pin order, outline) | signoff_7 |
| Feed points and bumps | release 1.2's | 33 a rail, equal | make 1g-feed-points in signoff_7 |
| Issue rate, latency, dependent gap | 3.95 a cycle, 7 cycles, 1 cycle | 4.00, 6, 1 at 1.000 ns | signoff_7 (bench) |
| Router's DRC over the whole die | no violation | 0 | make 1g-router-drc in signoff_7 |
| DRC, LVS, routing | no violation beyond a stock block's | pass | signoff_7 |
| Equivalence of the final netlist with the grade's RTL | proved | equivalent | make 1g-equivalence in signoff_7 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 20 of 20 | signoff_7 |
| Scan shift at 100 MHz, BIST, four-state reset, virus figures at 1.000 ns | pass | pass on all 16 chains, all 12 macros, the netlist; 4.00 issues a cycle on the virus | make 1g-own-checks in signoff_7 |
| Hand-off views | GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC for each mode | built and checked (build/1g/handoff/) | make 1g-views at aaf1b76, in signoff_7's clone |

Release 1.2 against the grade, path by path, with the drop maps: runs/grade_1g.rst.

## Release 1.2

Release 1.2 is release 1.1 with ECO 2, a metal-only ECO on its filled database. The
M8 and M9 supply straps of releases 1.0 and 1.1 stood 0.4 um apart, where the layers
ask 1.0 um. ECO 2 draws them again at 2.0 um every 6.25 um for each rail, with gaps of
1.125 um (32% of each layer for each rail, against 42%), and their vias to M7 and
between each other. Cells, placement, the clock tree, the signal wires and every
supply strap and via below the M7-M8 vias are those of release 1.1. Release 1.2 is
commit a4030a0, and its figures come from that commit.

**The sign-off command passes the delivered design, and its top straps keep the
layers' rules, but it is not signed off against every target (Status).** `make
signoff` from a clean checkout of that commit (run signoff_6, runs/signoff_6.rst)
gave SIGNOFF PASS for release 1.0 (28 checks), ECO 1 (29 checks) and ECO 2 (29
checks, frozen and goals included), and the release run of `isq_eco2` (release_3,
runs/release_3.rst) gave SIGNOFF PASS with 30 checks, record included. The router's
own check of the ECO 2 database finds no violation over the whole die, and our own
checks pass on the ECO 2 netlist and layout. Two review runs still miss (T1 and U1, below), so `make
signoff` ends with an error and both stand in signoff/pending. The figures below come
from signoff_6 unless the row names another run. Power and drop rest on
typical-only SRAM views and are estimates.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Core clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup slack +114.1 ps (func, SS; release 1.1 +113.7), TNS 0; shift +3,424 ps | signoff_6 |
| Hold | SS and FF, 8 ps uncertainty, both modes | func +16.6 ps (SS), +4.2 ps (FF); shift +16.6 ps (SS), +1.5 ps (FF) | signoff_6 |
| Dependent single-cycle uops issue back-to-back | gap of 1 cycle | 1 | bench test=latency |
| Uop input to issue output, sources ready and queue not full | at most 7 cycles | 6 on the latency test; 7 behind groups with two to four branches | bench test=latency; review test=branch_latency, RTL and ECO 2 netlist |
| Issue rate under the power virus | 4 a cycle (plan: at least 3.95) | 4.00; 1.60 with one to four branches a group, the bound of one snapshot write a cycle | bench test=workload, test=branch_dense |
| Held `s_axi_aclk` pin | no output change, no request taken or answered | pass held high, and held low with the slave idle; a low stop with a response waiting misses (U1) | review test=axi_stopped, axi_stopped_busy |
| Port budgets (uops 500 ps, load tags 610, retire, recovery and crossing bus 445, issue 555, AXI4-Lite 35%) | held by the SDC | sdc, constrained and slack pass | signoff_6 |
| SLVT share | under 32% of cells | 2.6% | scripts/cell_counts.py, signoff_6 |
| Static IR drop at the virus power | 15.2 mV a rail (19 mV at 1.25 times) | 14.7 mV VDD, 14.3 mV VSS; 18.4 and 17.9 mV at 1.25 times (release 1.1: 13.2 and 12.3 mV on straps that broke the spacing rule) | signoff_6; scripts/ir_margin.py |
| Power on the virus | estimate | 79.6 mW at TT, 51.9 mW of it in the SRAMs | signoff_6 |
| Instances | about 56,000 placed at `ENTRIES` = 8 (first estimate 50,000) | 56,319 placed in release 1.0; 61,870 in the final layout, taps, fill and decap aside | make stage-counts, scripts/cell_counts.py |
| ECO 1 size | at most 1,264 cells added (1.5 times the patch's 843), placement and clock tree of release 1.0 kept | 1,150 added, 507 removed, 0 moved or resized | signoff_6 (isq_eco1 frozen, goals) |
| ECO 2 change | metal only: no cell added, removed or moved, no signal or clock net rerouted, M1 to V6 kept | 0 cells added, removed or moved; 2 nets rerouted (VDD and VSS); M1 to V6, netlist, placement and clock tree unchanged | signoff_6 (isq_eco2 frozen, goals) |
| Outline | 3:2 at 47% starting utilization, fixed at RTL freeze (18,562 um2) | die 166.86 x 111.24 um (18,561.5 um2), core 163.62 x 109.08 um | signoff_6 |
| Router's DRC over the whole die | no violation | 0 (release 1.1: 111, all M8 and M9 strap spacing) | make eco2-router-drc in signoff_6; make release-router-drc |
| DRC, LVS, routing, antennas | no violation beyond a stock block's | pass; the deck's report of 41 sampled windows lists no M8 or M9 marker (release 1.1: 40 M8.S.8 and 59 M9.S.8, counted as stock); antennas: no rules in the kit | signoff_6 |
| Coverage, lines and branches | 90% | 100%, 100% | signoff_6 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff_6 |
| Scan shift, BIST, four-state reset on the final netlist | pass | pass on all 16 chains (both edges through every flop), all 12 macros, the netlist | make signoff, signoff_6 |

The sign-off command's DRC runs the kit's deck on 41 of the die's 204 windows and
does not judge the markers of rules that stock blocks break too. It passed release
1.1 with its strap spacing markers among those. The router's own check
(flow/router_drc.tcl, scripts/router_drc.py) covers the whole die with the
technology LEF's rules, supply wires included, and `make signoff` fails on any
violation that it finds.

The supply straps on M7 to M9 (runs/top_layers_eco2.png; below, a corner of release
1.1 on the left and of release 1.2 on the right):

![Top layers](runs/top_layers_eco2.png)

## Release 1.1

Release 1.1 is commit 97632e4: release 1.0 with ECO 1, a functional ECO on its routed
database. `uop_ready` holds for snapshot room, so that no taken uop waits past 7
cycles behind groups with many branches, and the AXI4-Lite clock gate follows the
level of the `s_axi_aclk` pin and the slave acts only on confirmed edges, so that a
held pin changes nothing (a low stop only while the slave is idle). The sign-off
command passed it (signoff_5, release_2), but its top straps break the M8 and M9
spacing rule: the router's check finds 111 violations (44 on M8, 67 on M9), and its
drop figures (13.2 and 12.3 mV) rest on those straps. `make` still rebuilds it, and
ECO 2 starts from its filled database. Its figures are in runs/signoff_5.rst,
runs/release_2.rst and runs/eco1_1.rst.

## Release 1.0

Release 1.0 is commit 80057aa. `make` still rebuilds its layout from the frozen RTL
and scripts, and ECO 1 starts from that layout. Its release run gave SIGNOFF PASS
(runs/release_1.rst), and signoff_6 passed it again from a clean checkout. It missed
the 7-cycle latency behind groups with three or four branches (8 and 9 cycles),
misbehaved with a held `s_axi_aclk` pin, and has the top straps of release 1.1, so it
was not signed off against every target. Its figures are in runs/signoff_3.rst and
runs/release_1.rst.

## Status

Closed with release 1.6:

- H1: every recovery that the interface allows restores its checkpoint as it stood
  just after the branch, whatever recoveries of checkpoints that are not live came
  before, and no write of an older branch is lost; test=nonlive_recoveries and
  test=nonlive_older pass on the RTL and the final netlist and fail on release 1.5's.
- H2: `s_axi_bvalid` and `s_axi_rvalid` are low while `s_axi_aresetn` is low;
  test=axi_reset_due and test=axi_reset_waiting pass on the RTL and the final netlist
  and fail on release 1.5's.
- H3: the checks of the six modules arm whether or not assertions are on during
  reset; the late-assertion bench sees 28 of 28 reports, and stays silent on release
  1.5 (`make eco4-assertion`, `make eco4-assertion-release15`).
- CI runs coverage and mutants on release 1.5's and release 1.6's sources, beside
  their lock, design and bench checks.
- The interface specification states what releases 1.5 and 1.6 do where it was wrong
  or silent: queue writes after a recovery and after a `QLIMITq` write, one queue
  write a cycle, when a branch's checkpoint number may be named, the slave's outputs
  in test mode, counting of recoveries and reset cycles, the `QLIMITq` check after
  `wstrb`, misaligned addresses, the crossing bus in a core reset, what a BIST start
  clears, and no load tag returned after it is retired.

Closed with release 1.5:

- T1 and U1 for the 900 MHz product: test=axi_same_step and test=axi_stopped_busy
  pass on release 1.5's RTL and final netlist with their stimulus and checks
  unchanged, beside every other run of the review bench and the four new runs of the
  ECO's review (each reset alone after requests, requests acting once across stops,
  the first access after each reset, low stops with a response waiting). The pin may
  stop high or low at any time (doc/integration.rst).
- ECO 3's plan review (E1 to E4) and its own review (F1 to F4), with the runs that
  cover them (doc/design_review.rst); Z1 for release 1.5, Z3 (the tests of two build
  scripts removed).
- The crossings between `clk` and `s_axi_aclk`: timed synchronous paths with the
  clocks related and no exception, hold repaired at the launching registers, and the
  root matched to `clk`'s mean arrival at SS and FF (runs/eco3_1.rst).

Closed with release 1.4:

- The dense derivative: SIGNOFF PASS for `isq_dense` with release 1.2's locked limits
  and its own die area (16,309 um2 against 16,310), the router's check clean over the
  whole die, drop 12.8 and 13.0 mV against 15.2 mV, and our own checks passing on its
  netlist and layout (runs/signoff_8.rst).
- The derivative's plan review (D1 to D3 in doc/design_review.rst): the placement and
  global-route trial set the density (0.70) before the floorplan was fixed, the
  floorplan check takes the derivative's outline and utilization and judges the rows,
  the drop was estimated by bump row and density and the bump rows were derived for
  the slot, and the payload pairs keep their gaps (runs/dense_1.rst).
- The review of release 1.3 (Y1 to Y3): the pending row of T1 gives each product's
  window for the `s_axi_aclk` pin, and the derivative's drop map shows the short rows
  between the northern payload pairs off its worst points.

Closed with release 1.3:

- The 1.0 GHz grade: SIGNOFF PASS for `isq_1g` with the grade's locked limits, the
  router's check clean over the whole die, drop 13.5 and 14.3 mV against 15.2 mV, and
  our own checks passing on its netlist and layout (runs/signoff_7.rst).
- The drop at the SRAM columns at the higher power (findings X3, G1 to G3): the
  payload SRAMs went from 16.2 to 13.5 mV and the checkpoint SRAMs from 14.2 to
  8.9 mV on VDD, with the bumps, feed points and M7 over the columns as in release 1.2
  (runs/g1_grid.rst).
- The M7 supply straps across ECO 2 (finding X1): `make eco2-supply-check` finds the
  VDD and VSS wires and vias up to M7 of the ECO 2 layout equal to ECO 1's, in `make
  signoff`, and fails on a copy with one M7 strap moved.

Closed with release 1.2:

- The M8 and M9 straps within the layers' spacing rules (finding V1): the router's
  check finds no violation on the ECO 2 database, the deck's report lists no M8 or M9
  marker, and the drop stays within 15.2 mV on both rails (runs/eco2_1.rst).

Closed with release 1.1:

- The 7-cycle target behind branch-dense groups (review finding T2):
  test=branch_latency passes on the patched RTL and on the ECO netlists.
- A held `s_axi_aclk` pin (T9): test=axi_stopped passes on both. The pin may stop
  high at any time, and low while the slave is idle (doc/integration.rst).
- The change was reviewed before its patch was written (U1 to U9 in
  doc/design_review.rst), and the branch-dense issue rate is measured and specified
  (1.60 uops a cycle, T11).

Open:

- T1 and U1 on releases 1.2 to 1.4, which keep the AXI4-Lite clock gate: with the
  pin and `clk` changing in one simulation time step, the pin races with the edge at
  the gate's latch, and test=axi_same_step fails; a low stop of the pin with a
  response waiting is lost, and test=axi_stopped_busy fails. Both stand in
  signoff/pending for those three products. `make eco2-review`, `make 1g-review` and
  `make dense-review` fail on them, so `make signoff` ends with an error. The grade
  and the derivative take ECO 3's function only in a later change.
- Release 1.6's hold at FF is +1.4 ps (release 1.5's +1.3 ps), on a crossing from
  `queue_limit[4]` to a payload SRAM's write enable, with the 58 ps of inter-clock
  uncertainty in; a later ECO has little to spare there.
- Releases 1.0 to 1.5 are unchanged and keep the faults H1 to H3 wherever their RTL
  has them; only release 1.6 is repaired.
- ECO 4 takes the cones of the request levels in the register file and of six queue
  entry write gates as unchanged (`--same`): synthesis of the ECO 4 RTL builds them in
  other shapes, and pushes the AXI4-Lite reset's test-mode choice into the request
  levels' cone, where the reset pins would reach registers that the sign-off crossing
  check takes for synchronizer stages. The equivalence check proves the result. A
  layout from a fresh synthesis of the ECO 4 RTL would meet that check again
  (runs/eco4_1.rst).
- CI takes about 50 minutes with the coverage and mutants of releases 1.5 and 1.6
  (seen twice in clean-clone runs beside a sign-off run), against about 10 before.
- The ECO takes the AXI4-Lite reset's test-mode choice in the release's AO32 form,
  because synthesis of the patched RTL builds it as an OA222 with a redundant
  consensus term that the sign-off crossing check follows (scripts/eco_consensus.py,
  runs/eco3_1.rst). A later synthesis of the patched RTL alone would meet that check
  again.
- The new review run test=reset_after_requests cannot show a spurious counter clear
  right at the end of a core reset, since the counters are 0 then; no run resets the
  slave at the first two edges after a `START` or `COUNTER_CLEAR` write (F3).
- Release 1.2's drop margin is thin: 14.7 mV against 15.2 on VDD, and 18.4 mV
  against 19 at 1.25 times the power. The grade's is 0.9 mV on VSS (14.3 mV), in the
  short rows between the two northern payload pairs. The derivative's is 2.2 mV
  (13.0 mV on VSS at the south payload pair).
- The derivative's hold at FF is +0.6 ps in both modes, on a scan path between two
  issue registers, with the SDC's 8 ps uncertainty in but little to spare for an ECO.
  Its rows are full enough that hold repair after the tree and at global route found
  no room for more cells at some port registers, and the hold ECO on the routed
  layout closed them (runs/dense_1.rst).
- One mutant survives the sign-off benches, an extra payload read during BIST
  writes, which no port shows. tests/test_bist_march.py catches it at the macro pins.
  At the release bars, which count the design's own bench alone, a second one
  survives in the slave's handling of a held-low pin, which the review bench's
  test=axi_stopped catches (runs/release_2.rst).
- Release 1.2's sign-off counts each payload SRAM at 5.0 mW and each checkpoint SRAM
  at 3.0 mW on the virus, where the specification takes 2.0 and 1.5 mW for IR, so the
  measured drop includes about 30 mW more than the specification's load. The grade's
  limits add nothing to Liberty's power (5.53 and 2.82 mW at 1.000 ns), which is still
  above the specification's figures.
- The frozen table of ECO 2 keeps M1 to V6 but not M7, since the sign-off's check
  counts the M7-M8 vias as M7's and they move with the M8 straps. The goal of two
  rerouted nets (VDD and VSS) holds the M7 wires of every other net.
- Known weaknesses: two array reads in the free list and the ready table can leave
  their range only from states that legal operation does not reach; the slow and fast
  SPEF views come from the kit's one extraction rule set.

## Using it

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks on
release 1.0 and on the patched sources of ECO 1, ECO 3 and ECO 4, the lock and design
checks of ECO 2's configuration, the lock, design and bench checks of the grade's
configuration at 1.000 ns and of the dense derivative's, the late-assertion test on
ECO 4's sources and on release 1.5's (where it must fail), the model and script
tests, synthesis and the flow through placement, the equivalence check of the placed
netlist, our own netlist checks on it, the early sign-off run on the placed layout,
and the floorplan and scan target check.

`make signoff` rebuilds release 1.0 from a clean checkout to GDS and proves its final
netlist equivalent, then applies ECO 1 to its routed database (`make eco1`: the patch
in eco/ applied to a copy of the sources, synthesis of that copy and the ECO stage)
and proves that netlist equivalent to the patched RTL. It then applies ECO 2 to the
filled ECO 1 database (`make eco2`), builds and checks the hand-off views from the
ECO 2 database (build/handoff/: GDS, LEF, Liberty for each corner, netlist, SPEF for
each corner, an SDC for each mode and the routed database), proves the ECO 2 netlist
equivalent to the patched RTL. It lays out the 1.0 GHz grade from its own patched
copy of the sources (`make 1g`: grade/1g.mk, flow/config_1g.mk) and the dense
derivative from its own (`make dense`: dense/dense.mk, flow/config_dense.mk), proves
their final netlists equivalent to that RTL, applies ECO 3 to the filled ECO 2
database (`make eco3-synth`, `make eco3`: eco/eco3.mk) and ECO 4 to the filled ECO 3
database (`make eco4-synth`, `make eco4`: eco/eco4.mk) with their views and
equivalence, and runs the whole sign-off of the seven configurations
(signoff/isq.toml, signoff/isq_eco1.toml, signoff/isq_eco2.toml, signoff/isq_1g.toml,
signoff/isq_dense.toml, signoff/isq_eco3.toml and signoff/isq_eco4.toml). ECO 3 and
ECO 4 then get the router's own check, the comparison of their supply shapes with
ECO 2's on every layer, our own checks, the two trees' mean arrivals (`make
eco3-tree-arrivals`, `make eco4-tree-arrivals`), the IR margin and every review run
on their netlists (`make eco3-review`, `make eco4-review`). Last come the router's own DRC check
of the ECO 2, grade and derivative databases, the comparison of ECO 2's supply shapes
up to M7 with ECO 1's and its altered copy, the feed points of the grade (release
1.2's) and of the derivative (its own), the derivative's floorplan check, and our own
checks on the ECO 2, grade and derivative netlists and layouts: scan shift, BIST, the
four-state reset check, the cell counts, the power-virus figures, the IR margin and
the review runs. The hand-off views of release 1.2 go to build/handoff/, those of the
grade (`make 1g-views`) to build/1g/handoff/ and those of the derivative (`make
dense-views`) to build/dense/handoff/.
Other targets: `make eco4-cones`, `make eco4-function`, `make eco4-picture`, `make
eco4-assertion`, `make eco4-assertion-release15`, `make eco3-cones`, `make eco3-function`, `make eco3-clock`, `make
eco3-hold`, `make eco3-picture`, `make 1g-place`, `make 1g-global-route`, `make 1g-flow
FLOW_TARGET=NAME`, `make 1g-pictures`, `make dense-place`, `make dense-global-route`,
`make dense-flow FLOW_TARGET=NAME`, `make dense-pictures`, `make dense-bumps`,
`make synth`, `make place`, `make final`, `make views`, `make check-views`, `make
eco1-synth`, `make eco1`, `make eco1-frozen`, `make eco1-picture`, `make eco2`, `make
eco2-picture`, `make router-drc DRC_DB=FILE`, `make release-router-drc` (the same
check on the release 1.1 database, which fails), `make review-misses`, `make
stage-counts`, `make loop-report` and `make hold-correlation`. Every stage reruns
only when the content of its inputs changes. build/ holds every generated file.

The project needs:

- the `signoff` command, which is the project's sign-off (configurations in
  signoff/isq.toml, signoff/isq_eco1.toml, signoff/isq_eco2.toml,
  signoff/isq_1g.toml, signoff/isq_dense.toml, signoff/isq_eco3.toml and
  signoff/isq_eco4.toml, locked limits in
  signoff/isq.limits.toml, signoff/isq_1g.limits.toml and
  signoff/isq_dense.limits.toml);
- the synthesis tool, the router, the simulator and the equivalence checker listed
  in tools/README.rst, with their versions and the step each one runs;
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA,
  KLayout, ImageMagick, Verilator and `patch`;
- Python 3 with pytest, and numpy for flow/bump_offset.py and flow/top_grid.py.

## Layout of the repository

| Folder | Content |
| --- | --- |
| rtl/ | SystemVerilog RTL of release 1.0, one module a file |
| eco/ | ECO 1, ECO 3 and ECO 4: the patches of the RTL, testbenches, cases and constraints, and their make rules; the make rules of ECO 2 |
| grade/ | make rules of the 1.0 GHz grade |
| dense/ | make rules of the dense derivative |
| sim/ | our own models of the two SRAM macros |
| tb/ | the top-level testbench, the review testbench, unit benches and netlist benches |
| model/ | the reference model and the case generators |
| tests/ | model and script tests, cases (tests/cases/) |
| constraints/ | SDC for `func`, `shift` and the flow, and the grade's `func` and flow SDC |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, hold ECO, functional and top-grid ECO, router DRC and view stages |
| tools/ | tool settings and versions |
| scripts/ | our own checks |
| signoff/ | sign-off configurations, limits, feed points and ECO 1's frozen table |
| doc/ | specification, plan, review table, integration notes |
| runs/ | run table, run records and layout pictures |
