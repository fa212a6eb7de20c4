# Release 1.3: power and area recovery on release 1.2's routed database, included by the Makefile
# The stages start from the ring ECO's final database and write their own into build/recovery/flow.
# The function is release 1.2's, so the patched sources and synthesis of eco/ serve here too.

RECOVERY_DIR := $(BUILD)/recovery
RECOVERY_FLOW_DIR := $(RECOVERY_DIR)/flow
RECOVERY_START := $(ECO_FLOW_DIR)/final.odb
RECOVERY_START_DEF := $(ECO_FLOW_DIR)/final.def
RECOVERY_START_SPEF := $(ECO_FLOW_DIR)/final.spef
RECOVERY_THREADS := 8
RECOVERY_COMMON := $(FLOW_COMMON) $(FLOW_TIMING) flow/eco_procs.tcl flow/cell_classes.tcl flow/recovery_settings.tcl
RECOVERY_MODES := func shift

# One stage of a recovery: $(1) its folder, $(2) further variables, $(3) the script, $(4) the log
RECOVERY_LAYOUT = FLOW_BUILD_DIR=$(1) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	FLOW_THREADS=$(RECOVERY_THREADS) FLOW_FLAVORS="L SL R" $(2) $(call LAYOUT_CMD,flow/$(3).tcl,$(1)/$(4).log) > /dev/null \
	|| { tail -n 30 $(1)/$(4).log; exit 1; }
RECOVERY_TIMING_CMD = $(foreach mode,$(RECOVERY_MODES),$(call RECOVERY_LAYOUT,$(1),$(2) RECOVERY_TIMING_STAGE=$(3) RECOVERY_MODE=$(mode),recover_timing,$(3)_timing_$(mode)) &&) true

# Hold and setup of every endpoint on extracted wires, each mode in a session of its own:
# $(1) the folder, $(2) further variables, $(3) further inputs, $(4) the stage
define recovery_timing
$(1)/reports/$(4)_func.misses: private LAYOUT_THREADS = $(RECOVERY_THREADS)
$(1)/reports/$(4)_func.misses: $(1)/$(4).odb FORCE
	$$(call content_stage,$(1)/$(4)_timing.stamp,flow/recover_timing.tcl $(RECOVERY_COMMON) $(3) constraints/shift.sdc $(1)/$(4).odb,$$(call RECOVERY_TIMING_CMD,$(1),$(2),$(4)),$(foreach mode,$(RECOVERY_MODES),$(1)/reports/$(4)_$(mode).misses $(1)/reports/$(4)_$(mode).summary))
endef

# The stages of a recovery from a routed block's final database to its own: $(1) the folder,
# $(2) the start's folder, $(3) further variables, $(4) further inputs
define recovery_stages
# Sizes, threshold voltages and hold cells, and the route of the touched nets
$(1)/recover.odb: private LAYOUT_THREADS = $(RECOVERY_THREADS)
$(1)/recover.odb: $(2)/final.odb FORCE
	$$(call content_stage,$(1)/recover.stamp,flow/recover.tcl $(RECOVERY_COMMON) $(4) $(2)/final.odb $(2)/final.spef,$$(call RECOVERY_LAYOUT,$(1),$(3) RECOVERY_START=$(2)/final.odb RECOVERY_START_SPEF=$(2)/final.spef,recover,recover),$(1)/recover.odb $(1)/reports/recover.rpt)

$(eval $(call recovery_timing,$(1),$(3),$(4),recover))
$(eval $(call recovery_timing,$(1),$(3),$(4),final))

# Delay cells in front of the ends that fall below the floor in either mode, and their route
$(1)/recover_repair.odb: private LAYOUT_THREADS = $(RECOVERY_THREADS)
$(1)/recover_repair.odb: $(1)/reports/recover_func.misses FORCE
	$$(call content_stage,$(1)/recover_repair.stamp,flow/recover_repair.tcl $(RECOVERY_COMMON) $(4) $(1)/recover.odb $(foreach mode,$(RECOVERY_MODES),$(1)/reports/recover_$(mode).misses),$$(call RECOVERY_LAYOUT,$(1),$(3),recover_repair,recover_repair),$(1)/recover_repair.odb)

# Fill and the final views, as the ECOs make them
$(1)/final.odb: private LAYOUT_THREADS = $(RECOVERY_THREADS)
$(1)/final.odb: $(1)/recover_repair.odb FORCE
	$$(call content_stage,$(1)/final.stamp,flow/eco_final.tcl $(RECOVERY_COMMON) $(4) $(1)/recover_repair.odb,$$(call RECOVERY_LAYOUT,$(1),$(3) ECO_FINAL_FROM=recover_repair,eco_final,final),$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef)

$(1)/final.gds: $(1)/final.odb FORCE
	$$(call content_stage,$(1)/gds.stamp,flow/gds.py $(1)/final.def,$(PYTHON_EXE) flow/gds.py $(1)/final.def $(1)/final.gds > $(1)/gds.log 2>&1 || { tail -n 20 $(1)/gds.log; exit 1; },$(1)/final.gds)

# Summary: changes against the start, worst slack in each mode and the router's violations.
# It fails on a violation, a timing miss or a moved cell of the start.
$(1)/reports/recovery_summary.rpt: $(1)/final.odb $(1)/reports/final_func.misses FORCE
	$$(call content_stage,$(1)/summary.stamp,flow/eco_report.py $(2)/final.def $(1)/final.def $(foreach mode,$(RECOVERY_MODES),$(1)/reports/final_$(mode).summary) $(foreach stage,recover recover_repair final,$(1)/reports/$(stage)_drc.rpt),python3 flow/eco_report.py --start $(2)/final.def --final $(1)/final.def --timing $(foreach mode,$(RECOVERY_MODES),$(1)/reports/final_$(mode).summary) --route $(foreach stage,recover recover_repair final,$(1)/reports/$(stage)_drc.rpt) --output $(1)/reports/recovery_summary.rpt,$(1)/reports/recovery_summary.rpt)
endef

# Release 1.3's recovery on the ring ECO's final database
$(eval $(call recovery_stages,$(RECOVERY_FLOW_DIR),$(ECO_FLOW_DIR)))
RECOVERY_SUMMARY := $(RECOVERY_FLOW_DIR)/reports/recovery_summary.rpt

.PHONY: recovery-layout
recovery-layout: $(RECOVERY_SUMMARY) $(RECOVERY_FLOW_DIR)/final.gds
	@head -n 6 $(RECOVERY_SUMMARY)

# Slack histograms of a routed database, release 1.2's by default
RECOVERY_SLACK_DIR ?= $(ECO_FLOW_DIR)
RECOVERY_SLACK_STAGE ?= final
.PHONY: recovery-slack
recovery-slack:
	FLOW_BUILD_DIR=$(RECOVERY_SLACK_DIR) RECOVERY_SLACK_STAGE=$(RECOVERY_SLACK_STAGE) FLOW_THREADS=$(RECOVERY_THREADS) FLOW_FLAVORS="L SL R" \
		$(call LAYOUT_CMD,flow/recovery_slack.tcl,$(RECOVERY_SLACK_DIR)/recovery_slack.log) > /dev/null \
		|| { tail -n 30 $(RECOVERY_SLACK_DIR)/recovery_slack.log; exit 1; }
	@cat $(RECOVERY_SLACK_DIR)/reports/$(RECOVERY_SLACK_STAGE)_slack_histogram.rpt

# Power and cells by class, from a sign-off run's power table: the recovery's sign-off by
# default, or POWER_RUN=folder of another run with POWER_DB and POWER_SYNTH of its layout
POWER_RUN ?= $(BUILD)/signoff/$(DESIGN)_recovery
POWER_DB ?= $(RECOVERY_FLOW_DIR)/final.odb
POWER_SYNTH ?= $(ECO_PATCHED_NETLIST)
POWER_REPORT ?= $(POWER_RUN)/power_breakdown.rpt
.PHONY: power-breakdown
power-breakdown:
	BREAKDOWN_DB=$(POWER_DB) BREAKDOWN_POWER=$(POWER_RUN)/power/instances.tsv BREAKDOWN_SYNTH=$(POWER_SYNTH) \
		BREAKDOWN_REPORT=$(POWER_REPORT) $(call LAYOUT_CMD,flow/power_breakdown.tcl,$(POWER_REPORT).log) > /dev/null \
		|| { tail -n 30 $(POWER_REPORT).log; exit 1; }
	@cat $(POWER_REPORT)

# The project's own checks on the recovery's database. The checks time the
# RVT cells too, so they read that flavor as the stages do.
.PHONY: recovery-own-checks
recovery-own-checks: private export FLOW_FLAVORS = L SL R
recovery-own-checks: $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory own-check-cells
	$(MAKE) --no-print-directory own-checks CHECK_FLOW_DIR=$(RECOVERY_FLOW_DIR) CHECK_DIR=$(RECOVERY_DIR)/checks \
		RTL_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)

# Sign-off of release 1.3: the recovery's database under its own configuration, then its own checks
.PHONY: signoff-recovery
signoff-recovery: recovery-layout $(ECO_PATCHED_NETLIST)
	status=0; \
	signoff run signoff/$(DESIGN)_recovery.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory recovery-own-checks || status=1; \
	exit $$status

# Hand-off views of the recovery, made and read back as the release's are
RECOVERY_HANDOFF_DIR := $(RECOVERY_DIR)/handoff

.PHONY: recovery-handoff recovery-handoff-check
recovery-handoff: private export FLOW_FLAVORS = L SL R
recovery-handoff: private FLOW_DIR = $(RECOVERY_FLOW_DIR)
recovery-handoff: private HANDOFF_DIR = $(RECOVERY_HANDOFF_DIR)
recovery-handoff: private HANDOFF_SDC = $(RECOVERY_HANDOFF_DIR)/func_views.sdc
recovery-handoff: $(RECOVERY_FLOW_DIR)/final.odb $(RECOVERY_FLOW_DIR)/final.gds
	$(call content_stage,$(RECOVERY_HANDOFF_DIR)/handoff.stamp,$(HANDOFF_INPUTS),$(HANDOFF_CMD),$(HANDOFF_OUTPUTS))

# The netlist holds RVT cells, so the equivalence checker reads their Liberty too, ahead
# of the macro's, which is in other units and comes last.
RECOVERY_LIBS := $(filter-out %/fakeram_256x64.lib,$(SYNTH_LIBS)) $(call SS_LOGIC_LIBS,RVT) $(filter %/fakeram_256x64.lib,$(SYNTH_LIBS))
recovery-handoff-check: private export FLOW_FLAVORS = L SL R
recovery-handoff-check: $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory handoff-check HANDOFF_VIEWS=$(RECOVERY_HANDOFF_DIR) CHECK_FLOW_DIR=$(RECOVERY_FLOW_DIR) \
		CHECK_DIR=$(RECOVERY_DIR)/checks RTL_FILES="$(ECO_RTL_FILES)" SYNTH_LIBS="$(RECOVERY_LIBS)" HANDOFF_SYNTH_DIR=$(ECO_SYNTH_DIR)

# Pictures of the recovery's routed block for the documents, and each macro's slack
.PHONY: recovery-doc-pictures recovery-macro-paths
recovery-doc-pictures: recovery-layout
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(RECOVERY_FLOW_DIR)/final.def FLOW_PICTURE_NAME=routed \
		FLOW_PICTURE_CONGESTION=$(RECOVERY_FLOW_DIR)/reports/recover_congestion.rpt FLOW_FLAVORS="L SL R" \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(RECOVERY_FLOW_DIR)/routed_picture.log 2>&1 \
		|| { tail -n 20 $(RECOVERY_FLOW_DIR)/routed_picture.log; exit 1; }
	mkdir -p doc/pictures
	convert $(RECOVERY_FLOW_DIR)/routed.png -resize 28% doc/pictures/routed_cells.png
	convert $(RECOVERY_FLOW_DIR)/routed_wires.png -resize 45% doc/pictures/routed_wires.png

recovery-macro-paths: private export FLOW_FLAVORS = L SL R
recovery-macro-paths: recovery-layout
	FLOW_BUILD_DIR=$(RECOVERY_FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(LAYOUT_THREADS) \
		$(call LAYOUT_CMD,flow/macro_paths.tcl,$(RECOVERY_FLOW_DIR)/macro_paths.log) > /dev/null \
		|| { tail -n 30 $(RECOVERY_FLOW_DIR)/macro_paths.log; exit 1; }
	@cat $(RECOVERY_FLOW_DIR)/reports/macro_paths.rpt
