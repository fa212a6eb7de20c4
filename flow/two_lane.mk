# Two-lane derivative (level nvme_tx_digest_two_lane), included by the Makefile
# Its sources are release 1.4's, a patched copy of rtl/, tb/ and model/ with the patches of
# eco/ and eco/ring_reset, and then those of two_lane/. It is laid out from its own synthesis
# by the release flow's stage scripts, with the settings of flow/two_lane_settings.tcl over
# flow/settings.tcl, into build/two_lane/flow.

TWO_LANE_DIR := $(BUILD)/two_lane
TWO_LANE_SOURCE := $(TWO_LANE_DIR)/source
TWO_LANE_PATCHES := two_lane/rtl.patch $(wildcard two_lane/bench.patch)
TWO_LANE_SOURCE_INPUTS = $(RESET_SOURCE_INPUTS) $(TWO_LANE_PATCHES)

# Patched copy
TWO_LANE_SOURCE_CMD = rm -rf $(TWO_LANE_SOURCE) && mkdir -p $(TWO_LANE_SOURCE) \
	&& cp -r $(ECO_COPIED) $(TWO_LANE_SOURCE)/ \
	&& for patch in $(ECO_PATCHES) $(RESET_PATCHES) $(TWO_LANE_PATCHES); do \
		patch -s -p1 -d $(TWO_LANE_SOURCE) < $$patch || exit 1; done \
	&& python3 eco/source_json.py $(TWO_LANE_SOURCE)/design.json $(TWO_LANE_SOURCE) > $(TWO_LANE_SOURCE)/eco_design.json

.PHONY: two-lane-source
two-lane-source: $(TWO_LANE_SOURCE)/eco_design.json
$(TWO_LANE_SOURCE)/eco_design.json: FORCE
	$(call content_stage,$(TWO_LANE_DIR)/source.stamp,$(TWO_LANE_SOURCE_INPUTS),$(TWO_LANE_SOURCE_CMD),$@)

# Synthesis, as release 1.4's: the reset synchronizers kept as written
TWO_LANE_SYNTH_DIR := $(TWO_LANE_DIR)/synth
TWO_LANE_SYNTH_NETLIST := $(TWO_LANE_SYNTH_DIR)/$(DESIGN).v
TWO_LANE_RTL_FILES := $(addprefix $(TWO_LANE_SOURCE)/,$(RTL_FILES))

.PHONY: two-lane-synth
two-lane-synth: $(TWO_LANE_SYNTH_NETLIST)
	@grep -h 'FLOW-040' $(TWO_LANE_SYNTH_DIR)/synth.log || true
	@cat $(TWO_LANE_SYNTH_DIR)/flavours.rpt
$(TWO_LANE_SYNTH_NETLIST): SYNTH_DIR := $(TWO_LANE_SYNTH_DIR)
$(TWO_LANE_SYNTH_NETLIST): RTL_FILES := $(TWO_LANE_RTL_FILES)
$(TWO_LANE_SYNTH_NETLIST): $(TWO_LANE_SOURCE)/eco_design.json FORCE
	@mkdir -p $(TWO_LANE_SYNTH_DIR)
	$(call content_stage,$(TWO_LANE_SYNTH_DIR)/synth.stamp,$(TWO_LANE_RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl $(SYNTH_LIBS),$(RESET_SYNTH_CMD),$@ $(TWO_LANE_SYNTH_DIR)/stages)
