include = ["signoff/isq.limits.toml", "signoff/isq_dense.limits.toml", "signoff/isq_dense.bumps.toml"]
name = "isq_dense"
design = "build/dense/design.json"
patience = 2

# The dense derivative: release 1.2's function at 900 MHz from the patched copy of the
# sources (dense/dense.mk), laid out anew as the flow variant dense in a die of release
# 1.2's width and 354 rows. The benches, constraints and limits are release 1.2's; the
# outline is the derivative's own goal. Its feed points come from its own bumps.
[vars]
layout = "build/flow_dense/orfs/results/asap7/isq/dense"

[files]
synth = "build/dense/synth/isq.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# FROZEN
# A new layout in a shorter slot: the ports of release 1.2 and their order along each
# edge. The pin shapes and the outline change with the die's height.
[frozen]
start = "build/flow/orfs/results/asap7/isq/eco2/6_final.def"
keep = ["ports", "pin_order"]
reason = "the derivative is laid out anew from its RTL in a shorter die, with release 1.2's ports in their order on each edge"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MODES
[[mode]]
name = "func"
sdc = ["build/dense/src/constraints/isq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/dense/src/constraints/isq_shift.sdc"]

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
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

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
# with the two that release 1.0 missed. test=axi_same_step stays out, as in release
# 1.0, and scripts/review_misses.py runs it.
[[extra_bench]]
top = "isq_review_tb"
files = ["build/dense/src/tb/isq_review_tb.sv"]
plusargs = [
    "+test=held_recovery", "+test=nonspec_reuse", "+test=axi_phase", "+test=snapshot_drop",
    "+test=tight_resolve", "+test=double_recovery", "+test=domain_resets", "+test=ready_timing",
    "+test=branch_latency", "+test=axi_stopped", "+test=axi_two_requests",
]
