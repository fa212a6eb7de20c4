# Hand-off views of the two-lane derivative and their read-back, included by the Makefile
# The views are made as release 1.4's, from the routed layout in TWO_LANE_HANDOFF_LAYOUT, with
# the derivative's settings and RVT read besides LVT and SLVT.

TWO_LANE_SIGNOFF_DIR ?= $(TWO_LANE_FLOW_DIR)
TWO_LANE_HANDOFF_LAYOUT ?= $(TWO_LANE_SIGNOFF_DIR)
TWO_LANE_HANDOFF_DIR := $(TWO_LANE_DIR)/handoff

# Views
.PHONY: two-lane-handoff
two-lane-handoff: private export FLOW_FLAVORS = L SL R
two-lane-handoff: private export FLOW_SETTINGS = $(TWO_LANE_SETTINGS)
two-lane-handoff: private FLOW_DIR = $(TWO_LANE_HANDOFF_LAYOUT)
two-lane-handoff: private FLOW_COMMON = $(TWO_LANE_COMMON)
two-lane-handoff: private FLOW_NETLIST = $(TWO_LANE_SYNTH_NETLIST)
two-lane-handoff: private HANDOFF_DIR = $(TWO_LANE_HANDOFF_DIR)
two-lane-handoff: private HANDOFF_SDC = $(TWO_LANE_HANDOFF_DIR)/func_views.sdc
two-lane-handoff: $(TWO_LANE_HANDOFF_LAYOUT)/final.odb $(TWO_LANE_HANDOFF_LAYOUT)/final.gds
	$(call content_stage,$(TWO_LANE_HANDOFF_DIR)/handoff.stamp,$(HANDOFF_INPUTS),$(HANDOFF_CMD),$(HANDOFF_OUTPUTS))

# Read-back
# The netlist's proof runs without a guide, as release 1.4's. TWO_LANE_HANDOFF_SYNTH_DIR can
# name a synthesis of the derivative's RTL whose stages guide it instead.
TWO_LANE_HANDOFF_SYNTH_DIR ?= none
TWO_LANE_HANDOFF_CHECK = handoff-check HANDOFF_VIEWS=$(TWO_LANE_HANDOFF_DIR) CHECK_FLOW_DIR=$(TWO_LANE_HANDOFF_LAYOUT) \
	CHECK_DIR=$(TWO_LANE_CHECK_DIR) RTL_FILES="$(TWO_LANE_RTL_FILES)" SYNTH_LIBS="$(RECOVERY_LIBS)" \
	HANDOFF_SYNTH_DIR=$(TWO_LANE_HANDOFF_SYNTH_DIR)

# The self-test's gate is an AND into bit 0 of every bank's held residue. Gate names
# change with each synthesis, so it has to follow the netlist.
TWO_LANE_HANDOFF_BAD_GATE := _091225_

.PHONY: two-lane-handoff-check two-lane-handoff-check-selftest
two-lane-handoff-check: private export FLOW_FLAVORS = L SL R
two-lane-handoff-check: private export FLOW_SETTINGS = $(TWO_LANE_SETTINGS)
two-lane-handoff-check: two-lane-source
	$(MAKE) --no-print-directory $(TWO_LANE_HANDOFF_CHECK)

two-lane-handoff-check-selftest: private export FLOW_FLAVORS = L SL R
two-lane-handoff-check-selftest: private export FLOW_SETTINGS = $(TWO_LANE_SETTINGS)
two-lane-handoff-check-selftest: two-lane-source
	$(MAKE) --no-print-directory $(subst handoff-check ,handoff-check-selftest ,$(TWO_LANE_HANDOFF_CHECK)) \
		HANDOFF_BAD_GATE=$(TWO_LANE_HANDOFF_BAD_GATE)
