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

$(eval $(call layout_stage,floorplan,,$(FLOW_NETLIST)))
$(eval $(call layout_stage,scan_swap,floorplan))
$(eval $(call layout_stage,macros,scan_swap))
$(eval $(call layout_stage,pdn,macros))
$(eval $(call layout_stage,pins,pdn))
$(eval $(call layout_stage,global_place,pins))
$(eval $(call layout_stage,scan_stitch,global_place))
$(eval $(call layout_stage,detail_place,scan_stitch))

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
