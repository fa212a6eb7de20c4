# Release 1.1: the ring node ECO on release 1.0's routed database, included by the Makefile
# The patches in eco/ are applied to a copy of the sources in the build folder, so rtl/ and
# tb/ stay those of release 1.0 and make still rebuilds its database.

ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model design.json
ECO_SOURCE_INPUTS = $(ECO_PATCHES) eco/source_json.py $(shell find $(ECO_COPIED) -type f | sort)

# Patched copy
# design.json in the copy names the copy's files, so sign-off, the bench and synthesis read
# the patched RTL and bench from there.
ECO_SOURCE_CMD = rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) \
	&& cp -r $(ECO_COPIED) $(ECO_SOURCE)/ \
	&& for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done \
	&& python3 eco/source_json.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $(ECO_SOURCE)/eco_design.json

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/eco_design.json
$(ECO_SOURCE)/eco_design.json: FORCE
	$(call content_stage,$(ECO_DIR)/source.stamp,$(ECO_SOURCE_INPUTS),$(ECO_SOURCE_CMD),$@)

# Synthesis of the patched RTL, with release 1.0's script and constraints
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)
$(ECO_SYNTH_NETLIST): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_SOURCE)/eco_design.json FORCE
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call content_stage,$(ECO_SYNTH_DIR)/synth.stamp,$(ECO_RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl $(SYNTH_LIBS),$(SYNTH_CMD),$@ $(ECO_SYNTH_DIR)/stages)

# Equivalence of that netlist with the patched RTL
ECO_EQUIVALENCE_DIR := $(ECO_DIR)/equivalence

.PHONY: eco-equivalence
eco-equivalence: EQUIVALENCE_DIR := $(ECO_EQUIVALENCE_DIR)
eco-equivalence: SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-equivalence: SYNTH_NETLIST := $(ECO_SYNTH_NETLIST)
eco-equivalence: RTL_FILES := $(ECO_RTL_FILES)
eco-equivalence: $(ECO_SYNTH_NETLIST)
	$(call content_stage,$(EQUIVALENCE_DIR)/equivalence.stamp,$(RTL_FILES) $(SYNTH_NETLIST) $(SYNTH_LIBS),$(EQUIVALENCE_STEPS),$(EQUIVALENCE_DIR)/report.json)

# The project's own checks on the ECO database: scan shift through every chain, the
# restitched ring chain included, reset in four states on the patched RTL and its netlist,
# SLVT share and clock skew.
.PHONY: eco-own-checks
eco-own-checks: $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory own-checks CHECK_FLOW_DIR=$(ECO_DIR)/flow CHECK_DIR=$(ECO_DIR)/checks \
		RTL_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)

# Sign-off of release 1.1: the ECO database under its own configuration, then its own checks
.PHONY: signoff-eco
signoff-eco: eco-layout $(ECO_FROZEN_EXCEPT)
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Read-back of the hand-off views built from the ECO database, against the patched RTL
.PHONY: eco-handoff-check
eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check HANDOFF_VIEWS=$(ECO_DIR)/handoff CHECK_FLOW_DIR=$(ECO_DIR)/flow \
		CHECK_DIR=$(ECO_DIR)/checks RTL_FILES="$(ECO_RTL_FILES)"

# Cells that the ECO removed, as [frozen] exceptions of its sign-off
ECO_FROZEN_EXCEPT := $(ECO_DIR)/flow/frozen_except.toml
$(ECO_FROZEN_EXCEPT): eco-layout
	python3 eco/frozen_except.py $(ECO_DIR)/flow/reports/eco_summary.rpt $@
