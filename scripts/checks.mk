# OWN CHECKS
# Short simulations and counts beside the sign-off command. They read the placed
# netlist, layout and chain list unless given others, such as the final ones.
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_DEF ?= $(PLACED_DEF)
CHECK_CHAINS ?= $(SCAN_CHAINS)
CHECK_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json

# The simulator's command line is kept with the tools.
export SIM_RUN

.PHONY: own-checks scan-shift reset-x-check bist-simulation cell-counts ir-margin

scan-shift:
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS)

# On the RTL unless a netlist is named on the command line, as make signoff does.
reset-x-check:
	python3 scripts/reset_x_check.py $(if $(filter command line environment,$(origin CHECK_NETLIST)),--netlist $(CHECK_NETLIST))

bist-simulation:
	python3 scripts/bist_simulation.py $(CHECK_NETLIST)

cell-counts:
	python3 scripts/cell_counts.py $(CHECK_DEF)

# Needs a whole sign-off run, whose ir check gives the drop per rail.
ir-margin:
	python3 scripts/ir_margin.py $(CHECK_REPORT)

own-checks: scan-shift reset-x-check bist-simulation cell-counts

# The workload run as the power virus: queues, issues, load wakeups, checkpoint writes and toggles.
.PHONY: virus-figures
virus-figures:
	python3 scripts/virus_figures.py $(CHECK_NETLIST)

own-checks: virus-figures

# The review bench's runs that the design misses, listed in doc/design_review.rst.
.PHONY: review-misses
review-misses:
	python3 scripts/review_misses.py
