# Two-lane derivative (level nvme_tx_digest_two_lane), included by the Makefile
# Its sources are a patched copy of rtl/, tb/ and model/: release 2.0 (the patches of eco/,
# eco/ring_reset and two_lane/), then the locator and bench patches of eco/header_length. It
# is laid out from its own synthesis by the release flow's stage scripts, with the settings
# of flow/two_lane_settings.tcl over flow/settings.tcl, into build/two_lane/flow.

TWO_LANE_DIR := $(BUILD)/two_lane
TWO_LANE_SOURCE := $(TWO_LANE_DIR)/source
TWO_LANE_RELEASE_2_0_PATCHES := two_lane/rtl.patch $(wildcard two_lane/bench.patch)
HEADER_PATCHES := eco/header_length/locator.patch eco/header_length/bench.patch
TWO_LANE_PATCHES := $(TWO_LANE_RELEASE_2_0_PATCHES) $(HEADER_PATCHES)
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

# Layout
# The release flow's stage rules, evaluated once more for the derivative's folder, netlist and
# settings. FLOW_DIR and FLOW_COMMON are read when each rule is made, and the recipes take
# the derivative's values from the variables below, private to its targets.
TWO_LANE_FLOW_DIR := $(TWO_LANE_DIR)/flow
TWO_LANE_SETTINGS := flow/two_lane_settings.tcl
RELEASE_FLOW_DIR := $(FLOW_DIR)
RELEASE_FLOW_COMMON := $(FLOW_COMMON)
RELEASE_FLOW_NETLIST := $(FLOW_NETLIST)
FLOW_DIR := $(TWO_LANE_FLOW_DIR)
FLOW_COMMON := $(RELEASE_FLOW_COMMON) $(TWO_LANE_SETTINGS)
FLOW_NETLIST := $(TWO_LANE_SYNTH_NETLIST)
$(layout_stages)
FLOW_DIR := $(RELEASE_FLOW_DIR)
FLOW_COMMON := $(RELEASE_FLOW_COMMON)
FLOW_NETLIST := $(RELEASE_FLOW_NETLIST)

TWO_LANE_COMMON := $(RELEASE_FLOW_COMMON) $(TWO_LANE_SETTINGS)
TWO_LANE_ENV = FLOW_BUILD_DIR=$(TWO_LANE_FLOW_DIR) FLOW_NETLIST=$(TWO_LANE_SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	FLOW_THREADS=$(LAYOUT_THREADS) FLOW_SETTINGS=$(TWO_LANE_SETTINGS)
$(TWO_LANE_FLOW_DIR)/%: private FLOW_DIR = $(TWO_LANE_FLOW_DIR)
$(TWO_LANE_FLOW_DIR)/%: private FLOW_ENV = $(TWO_LANE_ENV)

# Power recovery on the routed block, as release 1.3's, into build/two_lane/recovery. Its
# final database is the one that signs off.
TWO_LANE_RECOVERY_DIR := $(TWO_LANE_DIR)/recovery
TWO_LANE_RECOVERY_SETTINGS := flow/two_lane_recovery_settings.tcl
$(eval $(call recovery_stages,$(TWO_LANE_RECOVERY_DIR),$(TWO_LANE_FLOW_DIR),FLOW_SETTINGS=$(TWO_LANE_SETTINGS) RECOVERY_SETTINGS=$(TWO_LANE_RECOVERY_SETTINGS),$(TWO_LANE_SETTINGS) $(TWO_LANE_RECOVERY_SETTINGS)))
TWO_LANE_SIGNOFF_DIR := $(TWO_LANE_RECOVERY_DIR)

# Timing and congestion of the placed design, its pictures, and the routed block's GDS and pictures
$(TWO_LANE_FLOW_DIR)/reports/place_paths.rpt: $(TWO_LANE_FLOW_DIR)/detail_place.odb FORCE
	$(call content_stage,$(TWO_LANE_FLOW_DIR)/place_report.stamp,flow/place_report.tcl $(TWO_LANE_COMMON) $(TWO_LANE_FLOW_DIR)/detail_place.odb,$(FLOW_ENV) $(call LAYOUT_CMD,flow/place_report.tcl,$(TWO_LANE_FLOW_DIR)/place_report.log) > /dev/null || { tail -n 30 $(TWO_LANE_FLOW_DIR)/place_report.log; exit 1; },$@)

$(TWO_LANE_FLOW_DIR)/place.png: $(TWO_LANE_FLOW_DIR)/detail_place.odb $(TWO_LANE_FLOW_DIR)/reports/place_paths.rpt FORCE
	$(call content_stage,$(TWO_LANE_FLOW_DIR)/picture.stamp,flow/picture.tcl $(TWO_LANE_COMMON) $(TWO_LANE_FLOW_DIR)/detail_place.def $(TWO_LANE_FLOW_DIR)/reports/congestion.rpt,FLOW_SETTINGS=$(TWO_LANE_SETTINGS) $(FLOW_PICTURE_CMD),$@ $(TWO_LANE_FLOW_DIR)/place_congestion.png)

$(TWO_LANE_FLOW_DIR)/final.gds: $(TWO_LANE_FLOW_DIR)/final.odb FORCE
	$(call content_stage,$(TWO_LANE_FLOW_DIR)/gds.stamp,flow/gds.py $(TWO_LANE_FLOW_DIR)/final.def,$(FLOW_GDS_CMD),$@)

# The router leaves no congestion report when the first routes end with no overflow, so the
# report is an input only where it exists, as the recipe is expanded after the route.
$(TWO_LANE_FLOW_DIR)/routed.png: $(TWO_LANE_FLOW_DIR)/final.odb FORCE
	$(call content_stage,$(TWO_LANE_FLOW_DIR)/routed_picture.stamp,flow/picture.tcl $(TWO_LANE_COMMON) $(TWO_LANE_FLOW_DIR)/final.def $(wildcard $(TWO_LANE_FLOW_DIR)/reports/route_congestion.rpt),FLOW_SETTINGS=$(TWO_LANE_SETTINGS) $(FLOW_ROUTED_PICTURE_CMD),$@ $(TWO_LANE_FLOW_DIR)/routed_wires.png $(TWO_LANE_FLOW_DIR)/routed_small.png)

.PHONY: two-lane-floorplan two-lane-place two-lane-layout two-lane-check-floorplan
two-lane-floorplan: $(TWO_LANE_FLOW_DIR)/pins.odb
two-lane-place: $(TWO_LANE_FLOW_DIR)/detail_place.odb $(TWO_LANE_FLOW_DIR)/reports/place_paths.rpt $(TWO_LANE_FLOW_DIR)/place.png
two-lane-layout: $(TWO_LANE_FLOW_DIR)/final.odb $(TWO_LANE_FLOW_DIR)/final.gds $(TWO_LANE_FLOW_DIR)/routed.png two-lane-recovery

.PHONY: two-lane-recovery
two-lane-recovery: $(TWO_LANE_RECOVERY_DIR)/reports/recovery_summary.rpt $(TWO_LANE_RECOVERY_DIR)/final.gds
	@head -n 6 $(TWO_LANE_RECOVERY_DIR)/reports/recovery_summary.rpt

# Floorplan and scan targets on the derivative's placed design
two-lane-check-floorplan: $(TWO_LANE_FLOW_DIR)/detail_place.odb
	FLOW_SETTINGS=$(TWO_LANE_SETTINGS) FLOW_CHECK_DEF=$(TWO_LANE_FLOW_DIR)/detail_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Cells by module, from the synthesis script's modules view
$(TWO_LANE_SYNTH_DIR)/modules/cells_by_module.rpt: SYNTH_DIR := $(TWO_LANE_SYNTH_DIR)
$(TWO_LANE_SYNTH_DIR)/modules/cells_by_module.rpt: RTL_FILES := $(TWO_LANE_RTL_FILES)
$(TWO_LANE_SYNTH_DIR)/modules/cells_by_module.rpt: $(TWO_LANE_SOURCE)/eco_design.json FORCE
	@mkdir -p $(TWO_LANE_SYNTH_DIR)/modules
	$(call content_stage,$(TWO_LANE_SYNTH_DIR)/modules/synth.stamp,$(TWO_LANE_RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl $(SYNTH_LIBS),$(SYNTH_MODULES_CMD),$@)

.PHONY: two-lane-modules
two-lane-modules: $(TWO_LANE_SYNTH_DIR)/modules/cells_by_module.rpt
	@cat $(TWO_LANE_SYNTH_DIR)/modules/modules.rpt

# Equivalence of the placed netlist, with the scan chains stitched, with the derivative's RTL,
# guided by its own synthesis
TWO_LANE_CHECK_DIR := $(TWO_LANE_DIR)/checks
TWO_LANE_PLACED_NETLIST := $(TWO_LANE_CHECK_DIR)/netlists/detail_place.v

.PHONY: two-lane-equivalence-placed two-lane-equivalence-placed-run
two-lane-equivalence-placed: $(TWO_LANE_FLOW_DIR)/detail_place.odb
	$(MAKE) --no-print-directory $(TWO_LANE_PLACED_NETLIST) CHECK_FLOW_DIR=$(TWO_LANE_FLOW_DIR) CHECK_DIR=$(TWO_LANE_CHECK_DIR)
	$(MAKE) --no-print-directory two-lane-equivalence-placed-run
two-lane-equivalence-placed-run: EQUIVALENCE_DIR := $(TWO_LANE_DIR)/equivalence_placed
two-lane-equivalence-placed-run: SYNTH_DIR := $(TWO_LANE_SYNTH_DIR)
two-lane-equivalence-placed-run: SYNTH_NETLIST := $(TWO_LANE_PLACED_NETLIST)
two-lane-equivalence-placed-run: RTL_FILES := $(TWO_LANE_RTL_FILES)
two-lane-equivalence-placed-run:
	$(call content_stage,$(EQUIVALENCE_DIR)/equivalence.stamp,$(RTL_FILES) $(SYNTH_NETLIST) $(SYNTH_LIBS),$(EQUIVALENCE_STEPS),$(EQUIVALENCE_DIR)/report.json)

# Constraints and taps of the placed design, by the sign-off command
.PHONY: two-lane-check-early
two-lane-check-early: $(TWO_LANE_FLOW_DIR)/detail_place.odb
	signoff run signoff/$(DESIGN)_two_lane.toml --early $(TWO_LANE_FLOW_DIR)/detail_place.def --out $(TWO_LANE_DIR)/early

# The project's own checks on the derivative's routed block: scan shift through every chain,
# reset in four states on its RTL and synthesized netlist, SLVT share and clock arrivals. Our
# simulator runs of the RTL need models of the kit cells in its reset synchronizer, which
# the bench patch adds to tb/cells.
TWO_LANE_CELL_MODELS := $(addprefix $(TWO_LANE_SOURCE)/tb/cells/,NAND2x1_ASAP7_75t_L.sv OA21x2_ASAP7_75t_L.sv)

.PHONY: two-lane-own-checks signoff-two-lane
two-lane-own-checks: private export FLOW_FLAVORS = L SL R
two-lane-own-checks: $(TWO_LANE_SYNTH_NETLIST)
	$(MAKE) --no-print-directory own-check-cells
	$(MAKE) --no-print-directory own-checks CHECK_FLOW_DIR=$(TWO_LANE_SIGNOFF_DIR) CHECK_DIR=$(TWO_LANE_CHECK_DIR) \
		RTL_FILES="$(TWO_LANE_RTL_FILES) $(TWO_LANE_CELL_MODELS)" SYNTH_NETLIST=$(TWO_LANE_SYNTH_NETLIST)

# Sign-off of the derivative: the sign-off command under its own configuration, then the own
# checks and the floorplan check. Every step runs even if an earlier one fails.
signoff-two-lane: two-lane-layout
	status=0; \
	signoff run signoff/$(DESIGN)_two_lane.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory two-lane-own-checks || status=1; \
	$(MAKE) --no-print-directory two-lane-check-floorplan || status=1; \
	exit $$status

# Each macro's read and input paths on the derivative's closed block
.PHONY: two-lane-macro-paths
two-lane-macro-paths: two-lane-recovery
	FLOW_BUILD_DIR=$(TWO_LANE_SIGNOFF_DIR) FLOW_SETTINGS=$(TWO_LANE_SETTINGS) FLOW_FLAVORS="L SL R" FLOW_THREADS=$(LAYOUT_THREADS) \
		$(call LAYOUT_CMD,flow/macro_paths.tcl,$(TWO_LANE_SIGNOFF_DIR)/macro_paths.log) > /dev/null \
		|| { tail -n 30 $(TWO_LANE_SIGNOFF_DIR)/macro_paths.log; exit 1; }
	@cat $(TWO_LANE_SIGNOFF_DIR)/reports/macro_paths.rpt

# Pictures of the derivative's closed block for the documents
.PHONY: two-lane-doc-pictures
two-lane-doc-pictures: two-lane-recovery
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(TWO_LANE_SIGNOFF_DIR)/final.def FLOW_PICTURE_NAME=routed \
		FLOW_PICTURE_CONGESTION=$(TWO_LANE_SIGNOFF_DIR)/reports/recover_congestion.rpt FLOW_FLAVORS="L SL R" \
		FLOW_SETTINGS=$(TWO_LANE_SETTINGS) openroad -no_init -no_splash -exit flow/picture.tcl > $(TWO_LANE_SIGNOFF_DIR)/routed_picture.log 2>&1 \
		|| { tail -n 20 $(TWO_LANE_SIGNOFF_DIR)/routed_picture.log; exit 1; }
	mkdir -p doc/pictures
	convert $(TWO_LANE_SIGNOFF_DIR)/routed.png -resize 28% doc/pictures/two_lane_routed_cells.png
	convert $(TWO_LANE_SIGNOFF_DIR)/routed_congestion.png -resize 28% doc/pictures/two_lane_route_congestion.png
