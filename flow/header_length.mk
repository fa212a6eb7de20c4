# Release 1.5 (level nvme_tx_digest_header_length), included by the Makefile
# The one-lane block laid out anew from release 1.4's sources with the patches of
# eco/header_length, by the release flow's stage scripts and settings, into
# build/header_length/flow, and then its power recovery, as release 1.3's, into
# build/header_length/recovery, whose final database signs off.

HEADER_DIR := $(BUILD)/header_length
HEADER_SOURCE := $(HEADER_DIR)/source

# The reset synchronizers' scan bypass in kit cells, as the derivative's, so that synthesis
# adds no term in which a raw reset port passes with scan_mode low, and models of those
# cells for our own simulator runs. The derivative takes the same change from two_lane/.
HEADER_ONE_LANE_PATCHES := eco/header_length/reset_bypass.patch
HEADER_SOURCE_INPUTS = $(RESET_SOURCE_INPUTS) $(HEADER_PATCHES) $(HEADER_ONE_LANE_PATCHES)

# Patched copy
HEADER_SOURCE_CMD = rm -rf $(HEADER_SOURCE) && mkdir -p $(HEADER_SOURCE) \
	&& cp -r $(ECO_COPIED) $(HEADER_SOURCE)/ \
	&& for patch in $(ECO_PATCHES) $(RESET_PATCHES) $(HEADER_ONE_LANE_PATCHES) $(HEADER_PATCHES); do \
		patch -s -p1 -d $(HEADER_SOURCE) < $$patch || exit 1; done \
	&& python3 eco/source_json.py $(HEADER_SOURCE)/design.json $(HEADER_SOURCE) > $(HEADER_SOURCE)/eco_design.json

.PHONY: header-length-source
header-length-source: $(HEADER_SOURCE)/eco_design.json
$(HEADER_SOURCE)/eco_design.json: FORCE
	$(call content_stage,$(HEADER_DIR)/source.stamp,$(HEADER_SOURCE_INPUTS),$(HEADER_SOURCE_CMD),$@)

# Synthesis, as release 1.4's: the reset synchronizers kept as written
HEADER_SYNTH_DIR := $(HEADER_DIR)/synth
HEADER_SYNTH_NETLIST := $(HEADER_SYNTH_DIR)/$(DESIGN).v
HEADER_RTL_FILES := $(addprefix $(HEADER_SOURCE)/,$(RTL_FILES))

.PHONY: header-length-synth
header-length-synth: $(HEADER_SYNTH_NETLIST)
	@grep -h 'FLOW-040' $(HEADER_SYNTH_DIR)/synth.log || true
	@cat $(HEADER_SYNTH_DIR)/flavours.rpt
$(HEADER_SYNTH_NETLIST): SYNTH_DIR := $(HEADER_SYNTH_DIR)
$(HEADER_SYNTH_NETLIST): RTL_FILES := $(HEADER_RTL_FILES)
$(HEADER_SYNTH_NETLIST): $(HEADER_SOURCE)/eco_design.json FORCE
	@mkdir -p $(HEADER_SYNTH_DIR)
	$(call content_stage,$(HEADER_SYNTH_DIR)/synth.stamp,$(HEADER_RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl $(SYNTH_LIBS),$(RESET_SYNTH_CMD),$@ $(HEADER_SYNTH_DIR)/stages)

# Layout
# The release flow's stage rules, evaluated once more for this folder and netlist, as the
# derivative's are (flow/two_lane.mk)
HEADER_FLOW_DIR := $(HEADER_DIR)/flow
HEADER_RELEASE_FLOW_DIR := $(FLOW_DIR)
HEADER_RELEASE_FLOW_NETLIST := $(FLOW_NETLIST)
FLOW_DIR := $(HEADER_FLOW_DIR)
FLOW_NETLIST := $(HEADER_SYNTH_NETLIST)
$(layout_stages)
FLOW_DIR := $(HEADER_RELEASE_FLOW_DIR)
FLOW_NETLIST := $(HEADER_RELEASE_FLOW_NETLIST)

HEADER_ENV = FLOW_BUILD_DIR=$(HEADER_FLOW_DIR) FLOW_NETLIST=$(HEADER_SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	FLOW_THREADS=$(LAYOUT_THREADS)
$(HEADER_FLOW_DIR)/%: private FLOW_DIR = $(HEADER_FLOW_DIR)
$(HEADER_FLOW_DIR)/%: private FLOW_ENV = $(HEADER_ENV)

# Power recovery on the routed block, as release 1.3's. Its final database is the one that
# signs off.
HEADER_RECOVERY_DIR := $(HEADER_DIR)/recovery
HEADER_RECOVERY_SETTINGS := flow/header_length_recovery_settings.tcl
$(eval $(call recovery_stages,$(HEADER_RECOVERY_DIR),$(HEADER_FLOW_DIR),RECOVERY_SETTINGS=$(HEADER_RECOVERY_SETTINGS),$(HEADER_RECOVERY_SETTINGS)))

# Timing and congestion of the placed design, and the routed block's GDS and pictures
$(HEADER_FLOW_DIR)/reports/place_paths.rpt: $(HEADER_FLOW_DIR)/detail_place.odb FORCE
	$(call content_stage,$(HEADER_FLOW_DIR)/place_report.stamp,flow/place_report.tcl $(FLOW_COMMON) $(HEADER_FLOW_DIR)/detail_place.odb,$(FLOW_ENV) $(call LAYOUT_CMD,flow/place_report.tcl,$(HEADER_FLOW_DIR)/place_report.log) > /dev/null || { tail -n 30 $(HEADER_FLOW_DIR)/place_report.log; exit 1; },$@)

$(HEADER_FLOW_DIR)/final.gds: $(HEADER_FLOW_DIR)/final.odb FORCE
	$(call content_stage,$(HEADER_FLOW_DIR)/gds.stamp,flow/gds.py $(HEADER_FLOW_DIR)/final.def,$(FLOW_GDS_CMD),$@)

# The router leaves no congestion report when the first routes end with no overflow, so the
# report is an input only where it exists, as the recipe is expanded after the route.
$(HEADER_FLOW_DIR)/routed.png: $(HEADER_FLOW_DIR)/final.odb FORCE
	$(call content_stage,$(HEADER_FLOW_DIR)/routed_picture.stamp,flow/picture.tcl $(FLOW_COMMON) $(HEADER_FLOW_DIR)/final.def $(wildcard $(HEADER_FLOW_DIR)/reports/route_congestion.rpt),$(FLOW_ROUTED_PICTURE_CMD),$@ $(HEADER_FLOW_DIR)/routed_wires.png $(HEADER_FLOW_DIR)/routed_small.png)

.PHONY: header-length-place header-length-layout header-length-recovery header-length-check-floorplan
header-length-place: $(HEADER_FLOW_DIR)/detail_place.odb $(HEADER_FLOW_DIR)/reports/place_paths.rpt
header-length-layout: $(HEADER_FLOW_DIR)/final.odb $(HEADER_FLOW_DIR)/final.gds $(HEADER_FLOW_DIR)/routed.png header-length-recovery
header-length-recovery: $(HEADER_RECOVERY_DIR)/reports/recovery_summary.rpt $(HEADER_RECOVERY_DIR)/final.gds
	@head -n 6 $(HEADER_RECOVERY_DIR)/reports/recovery_summary.rpt

# Floorplan and scan targets on the placed design
header-length-check-floorplan: $(HEADER_FLOW_DIR)/detail_place.odb
	FLOW_CHECK_DEF=$(HEADER_FLOW_DIR)/detail_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Equivalence of the placed netlist, with the scan chains stitched, with the RTL, guided by
# its own synthesis
HEADER_CHECK_DIR := $(HEADER_DIR)/checks
HEADER_PLACED_NETLIST := $(HEADER_CHECK_DIR)/netlists/detail_place.v

.PHONY: header-length-equivalence-placed header-length-equivalence-placed-run
header-length-equivalence-placed: $(HEADER_FLOW_DIR)/detail_place.odb
	$(MAKE) --no-print-directory $(HEADER_PLACED_NETLIST) CHECK_FLOW_DIR=$(HEADER_FLOW_DIR) CHECK_DIR=$(HEADER_CHECK_DIR)
	$(MAKE) --no-print-directory header-length-equivalence-placed-run
header-length-equivalence-placed-run: EQUIVALENCE_DIR := $(HEADER_DIR)/equivalence_placed
header-length-equivalence-placed-run: SYNTH_DIR := $(HEADER_SYNTH_DIR)
header-length-equivalence-placed-run: SYNTH_NETLIST := $(HEADER_PLACED_NETLIST)
header-length-equivalence-placed-run: RTL_FILES := $(HEADER_RTL_FILES)
header-length-equivalence-placed-run:
	$(call content_stage,$(EQUIVALENCE_DIR)/equivalence.stamp,$(RTL_FILES) $(SYNTH_NETLIST) $(SYNTH_LIBS),$(EQUIVALENCE_STEPS),$(EQUIVALENCE_DIR)/report.json)

# The project's own checks on the routed block: scan shift through every chain, reset in
# four states on its RTL and synthesized netlist, SLVT share and clock arrivals. The
# checks time RVT cells too, and our simulator runs of the RTL read the models of the kit
# cells in the reset synchronizers.
HEADER_CELL_MODELS := $(addprefix $(HEADER_SOURCE)/tb/cells/,NAND2x1_ASAP7_75t_L.sv OA21x2_ASAP7_75t_L.sv)

.PHONY: header-length-own-checks signoff-header-length
header-length-own-checks: private export FLOW_FLAVORS = L SL R
header-length-own-checks: $(HEADER_SYNTH_NETLIST)
	$(MAKE) --no-print-directory own-check-cells
	$(MAKE) --no-print-directory own-checks CHECK_FLOW_DIR=$(HEADER_RECOVERY_DIR) CHECK_DIR=$(HEADER_CHECK_DIR) \
		RTL_FILES="$(HEADER_RTL_FILES) $(HEADER_CELL_MODELS)" SYNTH_NETLIST=$(HEADER_SYNTH_NETLIST)

# Sign-off of release 1.5: the sign-off command under its own configuration, then the own
# checks and the floorplan check. Every step runs even if an earlier one fails.
signoff-header-length: header-length-layout
	status=0; \
	signoff run signoff/$(DESIGN)_header_length.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory header-length-own-checks || status=1; \
	$(MAKE) --no-print-directory header-length-check-floorplan || status=1; \
	exit $$status

# Hand-off views of release 1.5, made and read back as the earlier releases' are. The netlist's
# proof is guided by the stages of release 1.5's own synthesis, which the layout started from.
HEADER_HANDOFF_DIR := $(HEADER_DIR)/handoff

.PHONY: header-length-handoff header-length-handoff-check
header-length-handoff: private export FLOW_FLAVORS = L SL R
header-length-handoff: private FLOW_DIR = $(HEADER_RECOVERY_DIR)
header-length-handoff: private FLOW_NETLIST = $(HEADER_SYNTH_NETLIST)
header-length-handoff: private HANDOFF_DIR = $(HEADER_HANDOFF_DIR)
header-length-handoff: private HANDOFF_SDC = $(HEADER_HANDOFF_DIR)/func_views.sdc
header-length-handoff: $(HEADER_RECOVERY_DIR)/final.odb $(HEADER_RECOVERY_DIR)/final.gds
	$(call content_stage,$(HEADER_HANDOFF_DIR)/handoff.stamp,$(HANDOFF_INPUTS),$(HANDOFF_CMD),$(HANDOFF_OUTPUTS))

HEADER_HANDOFF_CHECK = handoff-check HANDOFF_VIEWS=$(HEADER_HANDOFF_DIR) CHECK_FLOW_DIR=$(HEADER_RECOVERY_DIR) \
	CHECK_DIR=$(HEADER_CHECK_DIR) RTL_FILES="$(HEADER_RTL_FILES)" SYNTH_LIBS="$(RECOVERY_LIBS)" \
	HANDOFF_SYNTH_DIR=$(HEADER_SYNTH_DIR)

# The self-test's gate is an AND into bit 0 of every bank's held residue, named as in the
# hand-off netlist. Gate names change with each synthesis and layout, so it has to follow
# the netlist.
HEADER_HANDOFF_BAD_GATE := _081333_

.PHONY: header-length-handoff-check-selftest
header-length-handoff-check: private export FLOW_FLAVORS = L SL R
header-length-handoff-check: header-length-source
	$(MAKE) --no-print-directory $(HEADER_HANDOFF_CHECK)

header-length-handoff-check-selftest: private export FLOW_FLAVORS = L SL R
header-length-handoff-check-selftest: header-length-source
	$(MAKE) --no-print-directory $(subst handoff-check ,handoff-check-selftest ,$(HEADER_HANDOFF_CHECK)) \
		HANDOFF_BAD_GATE=$(HEADER_HANDOFF_BAD_GATE)

# Each macro's read and input paths on the closed block, and pictures of it for the documents
.PHONY: header-length-macro-paths header-length-doc-pictures
header-length-macro-paths: private export FLOW_FLAVORS = L SL R
header-length-macro-paths: header-length-recovery
	FLOW_BUILD_DIR=$(HEADER_RECOVERY_DIR) FLOW_NETLIST=$(HEADER_SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(LAYOUT_THREADS) \
		$(call LAYOUT_CMD,flow/macro_paths.tcl,$(HEADER_RECOVERY_DIR)/macro_paths.log) > /dev/null \
		|| { tail -n 30 $(HEADER_RECOVERY_DIR)/macro_paths.log; exit 1; }
	@cat $(HEADER_RECOVERY_DIR)/reports/macro_paths.rpt

header-length-doc-pictures: header-length-recovery
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(HEADER_RECOVERY_DIR)/final.def FLOW_PICTURE_NAME=routed \
		FLOW_PICTURE_CONGESTION=$(HEADER_RECOVERY_DIR)/reports/recover_congestion.rpt FLOW_FLAVORS="L SL R" \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(HEADER_RECOVERY_DIR)/routed_picture.log 2>&1 \
		|| { tail -n 20 $(HEADER_RECOVERY_DIR)/routed_picture.log; exit 1; }
	mkdir -p doc/pictures
	convert $(HEADER_RECOVERY_DIR)/routed.png -resize 28% doc/pictures/routed_cells.png
	convert $(HEADER_RECOVERY_DIR)/routed_wires.png -resize 45% doc/pictures/routed_wires.png

# Sign-off survivor 21 of release 1.5 (a reset port held high at its scan bypass gate) in the
# wrappers' unit test, which checks that scan_mode passes a low reset port at once. The run
# must fail on the mutant, in that check, and pass on release 1.5's RTL (ci-units).
HEADER_BYPASS_MUTANT := $(HEADER_DIR)/bypass_mutant

.PHONY: header-length-bypass-mutant
header-length-bypass-mutant: header-length-source
	rm -rf $(HEADER_BYPASS_MUTANT) && mkdir -p $(HEADER_BYPASS_MUTANT)
	cp -r $(HEADER_SOURCE)/rtl $(HEADER_BYPASS_MUTANT)/
	patch -s -p1 -d $(HEADER_BYPASS_MUTANT) < tests/cases/reset_bypass_port_high.patch
	@if RING_UNIT_RUNS=random RING_UNIT_RTL=$(CURDIR)/$(HEADER_BYPASS_MUTANT)/rtl \
		RING_UNIT_CELLS="$(addprefix $(CURDIR)/,$(HEADER_CELL_MODELS))" RING_UNIT_RULES=1.4 \
		RING_UNIT_BUILD=$(CURDIR)/$(HEADER_BYPASS_MUTANT)/runs tests/unit/ring/run.sh 1 > $(HEADER_BYPASS_MUTANT)/run.log 2>&1; then \
		echo "survivor 21: the unit test passed on the mutant"; exit 1; fi
	@grep -h 'reset_sync asserts at once in scan mode' $(HEADER_BYPASS_MUTANT)/runs/sim_wrappers.log \
		|| { echo "survivor 21: the unit test failed elsewhere"; tail -n 5 $(HEADER_BYPASS_MUTANT)/run.log; exit 1; }
	@echo "survivor 21: the wrappers' unit test fails on the mutant, as it must"

# Sign-off survivors 14 and 30 (the writer's byte select) and 108 (the ring server's
# load_queue) of release 1.5, proved and checked as release 1.4's and the derivative's are
# (scripts/checks.mk), on release 1.5's sources in folders of their own
HEADER_REGION_VARIABLES = REGION_DIR=$(HEADER_DIR)/regions REGION_LANES=1 REGION_SUBJECT="the RTL of release 1.5" \
	REGION_PATCHES="$(ECO_PATCHES) $(RESET_PATCHES) $(HEADER_ONE_LANE_PATCHES) $(HEADER_PATCHES)" \
	REGION_CELL_MODELS="$(patsubst $(HEADER_SOURCE)/%,%,$(HEADER_CELL_MODELS))"
HEADER_REGION_TARGETS := $(addprefix header-length-region-,checks $(REGION_CHECKS))
.PHONY: $(HEADER_REGION_TARGETS)
$(HEADER_REGION_TARGETS):
	@$(MAKE) --no-print-directory $(patsubst header-length-%,%,$@) $(HEADER_REGION_VARIABLES)

HEADER_LOAD_QUEUE_DIR = $(HEADER_DIR)/load_queue
HEADER_WORD_ALWAYS = $(HEADER_LOAD_QUEUE_DIR)/word_always
header_word_always = rm -rf $(HEADER_WORD_ALWAYS) && mkdir -p $(HEADER_LOAD_QUEUE_DIR) \
	&& cp -r $(HEADER_SOURCE) $(HEADER_WORD_ALWAYS) \
	&& patch -s -p1 -d $(HEADER_WORD_ALWAYS) < $(LOAD_QUEUE_CASES)/link_word_always.patch

.PHONY: header-length-load-queue-proof header-length-load-queue-proof-selftest
header-length-load-queue-proof: header-length-source
	@echo "== survivor 108 on release 1.5's ring node"
	@$(call load_queue_proof,$(HEADER_SOURCE)/rtl,$(HEADER_LOAD_QUEUE_DIR)/proof/release_1.5,prove cover,$(abspath $(HEADER_CELL_MODELS)))
	@$(call region_proved,$(HEADER_LOAD_QUEUE_DIR)/proof/release_1.5,2) || { echo "FAIL header-length-load-queue-proof: not proved"; exit 1; }
	@echo "header-length-load-queue-proof: PASS"

header-length-load-queue-proof-selftest: header-length-source
	@echo "== survivor 108 on release 1.5's ring node with a ring link that rewrites the word"
	@$(header_word_always)
	@$(call load_queue_proof,$(HEADER_WORD_ALWAYS)/rtl,$(HEADER_LOAD_QUEUE_DIR)/proof/word_always,prove,$(abspath $(HEADER_CELL_MODELS)))
	@$(call region_refuted,$(HEADER_LOAD_QUEUE_DIR)/proof/word_always) \
		|| { echo "FAIL header-length-load-queue-proof-selftest: no failed assertion"; exit 1; }
	@echo "header-length-load-queue-proof-selftest: the bad ring link failed an assertion"
