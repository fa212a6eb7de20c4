# Layout through placement, included by the Makefile

FLOW_DIR := $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC := constraints/func.sdc
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/queries.tcl $(FLOW_SDC) /opt/signoff/sdc.tcl tools/tools.mk
FLOW_ENV = FLOW_BUILD_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(LAYOUT_THREADS)

# One stage: $(1) its name, $(2) the stage it reads, $(3) further inputs
define layout_stage
$(FLOW_DIR)/$(1).odb: $(if $(2),$(FLOW_DIR)/$(2).odb) $(3) FORCE
	$$(call content_stage,$(FLOW_DIR)/$(1).stamp,flow/$(1).tcl $(FLOW_COMMON) $(if $(2),$(FLOW_DIR)/$(2).odb) $(3),$$(FLOW_ENV) $$(call LAYOUT_CMD,flow/$(1).tcl,$(FLOW_DIR)/$(1).log) > /dev/null || { tail -n 30 $(FLOW_DIR)/$(1).log; exit 1; },$(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def)
endef

# Every stage from the netlist to fill. The stages after placement time
# two corners, and detailed routing takes more threads. FLOW_DIR, FLOW_COMMON
# and FLOW_NETLIST are read when the rules are made.
ROUTE_THREADS ?= 8
FLOW_TIMING := flow/timing.tcl
define layout_stages
$(eval $(call layout_stage,floorplan,,$(FLOW_NETLIST)))
$(eval $(call layout_stage,scan_swap,floorplan))
$(eval $(call layout_stage,macros,scan_swap))
$(eval $(call layout_stage,pdn,macros))
$(eval $(call layout_stage,pins,pdn))
$(eval $(call layout_stage,global_place,pins))
$(eval $(call layout_stage,scan_stitch,global_place))
$(eval $(call layout_stage,detail_place,scan_stitch))
$(eval $(call layout_stage,cts,detail_place,$(FLOW_TIMING)))
$(eval $(call layout_stage,scan_order,cts))
$(eval $(call layout_stage,cts_repair,scan_order,$(FLOW_TIMING)))
$(eval $(call layout_stage,shift_repair,cts_repair,$(FLOW_TIMING) constraints/shift.sdc))
$(eval $(call layout_stage,global_route,shift_repair,$(FLOW_TIMING)))
$(eval $(call layout_stage,detail_route,global_route,$(FLOW_TIMING)))
$(eval $(call layout_stage,final,detail_route,$(FLOW_TIMING)))
$(eval $(FLOW_DIR)/detail_route.odb: private LAYOUT_THREADS = $(ROUTE_THREADS))
endef
$(layout_stages)

# GDS: the final DEF merged with the cells' layout by KLayout
FLOW_GDS_CMD = $(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds > $(FLOW_DIR)/gds.log 2>&1 \
	|| { tail -n 20 $(FLOW_DIR)/gds.log; exit 1; }
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb FORCE
	$(call content_stage,$(FLOW_DIR)/gds.stamp,flow/gds.py $(FLOW_DIR)/final.def,$(FLOW_GDS_CMD),$@)

# Timing and congestion of the placed design
FLOW_REPORT_INPUTS = flow/place_report.tcl $(FLOW_COMMON) $(FLOW_DIR)/detail_place.odb
$(FLOW_DIR)/reports/place_paths.rpt: $(FLOW_DIR)/detail_place.odb FORCE
	$(call content_stage,$(FLOW_DIR)/place_report.stamp,$(FLOW_REPORT_INPUTS),$(FLOW_ENV) $(call LAYOUT_CMD,flow/place_report.tcl,$(FLOW_DIR)/place_report.log) > /dev/null || { tail -n 30 $(FLOW_DIR)/place_report.log; exit 1; },$@)

# Pictures by the open GUI, which draws from the DEF
FLOW_PICTURE_CMD = QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(FLOW_DIR)/detail_place.def \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	|| { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }
$(FLOW_DIR)/place.png: $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/reports/place_paths.rpt FORCE
	$(call content_stage,$(FLOW_DIR)/picture.stamp,flow/picture.tcl flow/settings.tcl $(FLOW_DIR)/detail_place.def $(FLOW_DIR)/reports/congestion.rpt,$(FLOW_PICTURE_CMD),$@ $(FLOW_DIR)/place_congestion.png)

# Picture of the routed block
FLOW_ROUTED_PICTURE_CMD = QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(FLOW_DIR)/final.def FLOW_PICTURE_NAME=routed \
	FLOW_PICTURE_CONGESTION=$(FLOW_DIR)/reports/route_congestion.rpt \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/routed_picture.log 2>&1 \
	&& convert $(FLOW_DIR)/routed.png -resize 28% $(FLOW_DIR)/routed_small.png \
	|| { tail -n 20 $(FLOW_DIR)/routed_picture.log; exit 1; }
$(FLOW_DIR)/routed.png: $(FLOW_DIR)/final.odb FORCE
	$(call content_stage,$(FLOW_DIR)/routed_picture.stamp,flow/picture.tcl flow/settings.tcl $(FLOW_DIR)/final.def $(FLOW_DIR)/reports/route_congestion.rpt,$(FLOW_ROUTED_PICTURE_CMD),$@ $(FLOW_DIR)/routed_wires.png $(FLOW_DIR)/routed_small.png)

# Hand-off views: abstract, timing view and parasitics per corner,
# constraints per mode, netlist and GDS
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SDC := $(HANDOFF_DIR)/func_views.sdc
HANDOFF_INPUTS = $(FLOW_COMMON) flow/handoff_corner.tcl flow/handoff_mode.tcl flow/abstract_supply.py constraints/shift.sdc \
	$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds
HANDOFF_CMD = mkdir -p $(HANDOFF_DIR) \
	&& grep -v '^set_driving_cell' $(FLOW_SDC) > $(HANDOFF_SDC) \
	&& $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_CORNER=$(corner) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_SDC) \
		$(FLOW_ENV) $(call LAYOUT_CMD,flow/handoff_corner.tcl,$(HANDOFF_DIR)/$(corner).log) > /dev/null \
		|| { tail -n 30 $(HANDOFF_DIR)/$(corner).log; exit 1; } &&) \
	$(foreach mode,$(HANDOFF_MODES),HANDOFF_MODE=$(mode) HANDOFF_DIR=$(HANDOFF_DIR) \
		$(FLOW_ENV) $(call LAYOUT_CMD,flow/handoff_mode.tcl,$(HANDOFF_DIR)/$(mode).log) > /dev/null \
		|| { tail -n 30 $(HANDOFF_DIR)/$(mode).log; exit 1; } &&) \
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v \
	&& cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
HANDOFF_OUTPUTS = $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).gds \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)

.PHONY: handoff
handoff: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
	$(call content_stage,$(HANDOFF_DIR)/handoff.stamp,$(HANDOFF_INPUTS),$(HANDOFF_CMD),$(HANDOFF_OUTPUTS))

# Full sign-off of the two blocks that stand released: release 1.5, the one-lane block
# (flow/header_length.mk), and release 2.1, the two-lane derivative (flow/two_lane.mk), each
# laid out from its own synthesis and followed by the project's own sign-off scripts.
# SIGNOFF_LEVELS names the levels, each under its own configuration: header-length and
# two-lane, and the earlier releases' ring-reset (release 1.4, flow/ring_reset.mk), recovery
# (release 1.3), eco (release 1.2) and release-1.0, whose ECO stages the released blocks no
# longer need. Every step runs even if an earlier one fails. SIGNOFF_ARGS=--record renews the
# recorded figures in runs/signoff.csv.
SIGNOFF_LEVELS ?= header-length two-lane
.PHONY: layout signoff signoff-release-1.0
layout: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/routed.png
signoff:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
		$(MAKE) --no-print-directory signoff-$$level SIGNOFF_ARGS='$(SIGNOFF_ARGS)' || status=1; \
	done; \
	exit $$status

signoff-release-1.0: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || status=1; \
	if $(MAKE) -n own-checks > /dev/null 2>&1; then $(MAKE) own-checks || status=1; \
	else echo "no own-checks target: only the sign-off command ran"; fi; \
	exit $$status

# Routed DEFs of releases 1.5 and 2.1, each before and after its power recovery, against
# those that they were signed off with
RELEASE_DEFS := runs/release_defs.sha256
.PHONY: release-defs-check
release-defs-check:
	sha256sum --check --strict $(RELEASE_DEFS)

.PHONY: floorplan place place-report place-picture check-floorplan check-early
floorplan: $(FLOW_DIR)/pins.odb
place: $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/reports/place_paths.rpt $(FLOW_DIR)/place.png
place-report: $(FLOW_DIR)/reports/place_paths.rpt
place-picture: $(FLOW_DIR)/place.png

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/detail_place.odb
	FLOW_CHECK_DEF=$(FLOW_DIR)/detail_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Constraints and taps of the placed design, by the sign-off command
check-early: $(FLOW_DIR)/detail_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/detail_place.def

# Pictures kept in the documents, made from the routed block's pictures
.PHONY: doc-pictures
doc-pictures: $(FLOW_DIR)/routed.png
	mkdir -p doc/pictures
	cp $(FLOW_DIR)/routed_small.png doc/pictures/routed_cells.png
	convert $(FLOW_DIR)/routed_wires.png -resize 45% doc/pictures/routed_wires.png

# Slack of each macro's read and input paths on the routed block, for the rebank note
$(FLOW_DIR)/reports/macro_paths.rpt: $(FLOW_DIR)/final.odb FORCE
	$(call content_stage,$(FLOW_DIR)/macro_paths.stamp,flow/macro_paths.tcl flow/cell_classes.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef,$(FLOW_ENV) $(call LAYOUT_CMD,flow/macro_paths.tcl,$(FLOW_DIR)/macro_paths.log) > /dev/null || { tail -n 30 $(FLOW_DIR)/macro_paths.log; exit 1; },$@)

.PHONY: macro-paths
macro-paths: $(FLOW_DIR)/reports/macro_paths.rpt
	@cat $<

# Hold ends at FF by class before repair on the tree, and the routed block's
# hold cells by the class of the end they serve
HOLD_CLASS_RUNS := scan_order:func scan_order:shift final:func final:shift
HOLD_CLASS_CMD = $(foreach run,$(HOLD_CLASS_RUNS),HOLD_STAGE=$(word 1,$(subst :, ,$(run))) HOLD_MODE=$(word 2,$(subst :, ,$(run))) \
	$(FLOW_ENV) $(call LAYOUT_CMD,flow/hold_classes.tcl,$(FLOW_DIR)/hold_classes_$(subst :,_,$(run)).log) > /dev/null \
	|| { tail -n 30 $(FLOW_DIR)/hold_classes_$(subst :,_,$(run)).log; exit 1; } &&) true
$(FLOW_DIR)/reports/hold_classes_final_func.rpt: $(FLOW_DIR)/final.odb FORCE
	$(call content_stage,$(FLOW_DIR)/hold_classes.stamp,flow/hold_classes.tcl $(FLOW_COMMON) $(FLOW_TIMING) constraints/shift.sdc $(FLOW_DIR)/scan_order.odb $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef,$(HOLD_CLASS_CMD),$@)

.PHONY: hold-classes
hold-classes: $(FLOW_DIR)/reports/hold_classes_final_func.rpt
	@cat $(FLOW_DIR)/reports/hold_classes_*.rpt
