include = ["signoff/isq.limits.toml", "signoff/isq_eco2.bumps.toml"]
name = "isq_eco4"
design = "build/eco4/design.json"
patience = 2
# s_axi_aclk is divided from clk outside the block and delivered rising with it, so the
# two clocks have a fixed phase and every path between them is timed.
related_clocks = [["clk", "s_axi_aclk"]]

[vars]
variant = "eco4"

# The patched copy of the sources (eco/eco1.patch, eco/eco3.patch, then eco/eco4.patch)
# and the ECO stage on ECO 3's filled database (eco/eco4.mk).
[files]
synth = "build/eco4/synth/isq.v"
def = "build/flow/orfs/results/asap7/isq/$variant/6_final.def"
gds = "build/flow/orfs/results/asap7/isq/$variant/6_final.gds"

# FROZEN
# The repair rewires the cones of the checkpoint SRAMs' port, the snapshot buffer's
# state and what follows from it, and the two response valid outputs, so cells and
# wires change there. The block's outline and its pins stay as ECO 3 has them.
[frozen]
start = "build/flow/orfs/results/asap7/isq/eco3/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a functional ECO of the checkpoint port and the AXI4-Lite responses on ECO 3's layout"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco4/src/constraints/isq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco4/src/constraints/isq_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement, and the ECO's new flops join the chain of their clock"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own domain"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
    "uop_data[75]", "uop_data[76]", "uop_data[77]", "uop_data[78]", "uop_data[79]", "uop_data[80]", "uop_data[81]", "uop_data[82]", "uop_data[83]", "uop_data[84]", "uop_data[85]", "uop_data[86]", "uop_data[87]", "uop_data[88]", "uop_data[89]", "uop_data[90]", "uop_data[91]", "uop_data[92]", "uop_data[93]", "uop_data[94]", "uop_data[95]",
    "uop_data[171]", "uop_data[172]", "uop_data[173]", "uop_data[174]", "uop_data[175]", "uop_data[176]", "uop_data[177]", "uop_data[178]", "uop_data[179]", "uop_data[180]", "uop_data[181]", "uop_data[182]", "uop_data[183]", "uop_data[184]", "uop_data[185]", "uop_data[186]", "uop_data[187]", "uop_data[188]", "uop_data[189]", "uop_data[190]", "uop_data[191]",
    "uop_data[267]", "uop_data[268]", "uop_data[269]", "uop_data[270]", "uop_data[271]", "uop_data[272]", "uop_data[273]", "uop_data[274]", "uop_data[275]", "uop_data[276]", "uop_data[277]", "uop_data[278]", "uop_data[279]", "uop_data[280]", "uop_data[281]", "uop_data[282]", "uop_data[283]", "uop_data[284]", "uop_data[285]", "uop_data[286]", "uop_data[287]",
    "uop_data[363]", "uop_data[364]", "uop_data[365]", "uop_data[366]", "uop_data[367]", "uop_data[368]", "uop_data[369]", "uop_data[370]", "uop_data[371]", "uop_data[372]", "uop_data[373]", "uop_data[374]", "uop_data[375]", "uop_data[376]", "uop_data[377]", "uop_data[378]", "uop_data[379]", "uop_data[380]", "uop_data[381]", "uop_data[382]", "uop_data[383]",
]
reason = "bits 95:75 of each uop slot are reserved, and the decoder drives them low"

# REVIEW BENCH
# Directed runs for the reviews of the architecture changes (doc/design_review.rst),
# in two tables, since a bench takes at most 12 runs. test=axi_same_step and
# test=axi_stopped_busy, which releases 1.1 to 1.4 miss, pass here and run with the
# rest. The last four runs fail on release 1.5.
[[extra_bench]]
top = "isq_review_tb"
files = ["build/eco4/src/tb/isq_review_tb.sv"]
plusargs = [
    "+test=held_recovery", "+test=nonspec_reuse", "+test=axi_phase", "+test=snapshot_drop",
    "+test=tight_resolve", "+test=double_recovery", "+test=domain_resets", "+test=ready_timing",
    "+test=branch_latency",
]

[[extra_bench]]
top = "isq_review_tb"
files = ["build/eco4/src/tb/isq_review_tb.sv"]
plusargs = [
    "+test=axi_stopped", "+test=axi_two_requests", "+test=axi_same_step", "+test=axi_stopped_busy",
    "+test=reset_after_requests", "+test=requests_once", "+test=first_access", "+test=low_stop_response",
    "+test=nonlive_recoveries", "+test=nonlive_older", "+test=axi_reset_due", "+test=axi_reset_waiting",
]

# TARGETS
# The cells of ECO 3's layout that the change does not replace keep their places and
# sizes; new cells are legalized around them.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
