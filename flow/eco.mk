# Functional ECO on release 1.0's routed block, included by the Makefile
# The stages start from the release's final database and write their own into build/eco/flow.
# Variables that a recipe reads are expanded here, so that the private settings of
# eco-handoff reach no other recipe.

ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_START := $(FLOW_DIR)/final.odb
ECO_START_DEF := $(FLOW_DIR)/final.def
# Registers whose cones the change replaces: the whole ring link, and those
# of the ring server that read its reset handshake or its freeze. Every new
# register is added as well.
ECO_SCOPE := u_ring.u_link. u_ring.u_server.main_down u_ring.u_server.ring_echo \
	u_ring.u_server.acknowledge_toggle u_ring.u_server.load_valid u_ring.u_server.read_valid \
	u_ring.u_server.load_queue u_ring.u_server.load_seq u_ring.u_server.answer_value
ECO_THREADS := 8
ECO_COMMON := $(FLOW_COMMON) $(FLOW_TIMING) flow/eco_procs.tcl
ECO_ENV := FLOW_BUILD_DIR=$(ECO_FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(ECO_THREADS)
ECO_LAYOUT = $(ECO_ENV) $(1) $(call LAYOUT_CMD,flow/$(2).tcl,$(ECO_FLOW_DIR)/$(3).log) > /dev/null \
	|| { tail -n 30 $(ECO_FLOW_DIR)/$(3).log; exit 1; }

# Edit list: the changed registers' cones in the patched netlist
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
ECO_EDITS := $(ECO_FLOW_DIR)/eco_edits.tcl
ECO_EDITS_CMD := python3 flow/eco_cones.py --new $(ECO_SYNTH_NETLIST) --old $(FLOW_NETLIST) $(addprefix --scope ,$(ECO_SCOPE)) \
	$(addprefix --lef ,$(ECO_LEFS)) --output $(ECO_EDITS) > $(ECO_FLOW_DIR)/eco_edits.log 2>&1 \
	|| { tail -n 20 $(ECO_FLOW_DIR)/eco_edits.log; exit 1; }
$(ECO_EDITS): $(ECO_SYNTH_NETLIST) $(FLOW_NETLIST) FORCE
	$(call content_stage,$(ECO_FLOW_DIR)/eco_edits.stamp,flow/eco_cones.py $(ECO_SYNTH_NETLIST) $(FLOW_NETLIST) $(ECO_LEFS),$(ECO_EDITS_CMD),$@)

# Patch, placement and routing of the new cones
$(ECO_FLOW_DIR)/eco_patch.odb: private LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_FLOW_DIR)/eco_patch.odb: $(ECO_START) $(ECO_EDITS) FORCE
	$(call content_stage,$(ECO_FLOW_DIR)/eco_patch.stamp,flow/eco_patch.tcl flow/queries.tcl $(ECO_COMMON) $(ECO_START) $(ECO_EDITS),$(call ECO_LAYOUT,ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS),eco_patch,eco_patch),$@ $(ECO_FLOW_DIR)/eco_endpoints.txt $(ECO_FLOW_DIR)/eco_nets.txt $(ECO_FLOW_DIR)/eco_cells.txt)

# Slack of the ECO's endpoints, each mode in a session of its own
ECO_MODES := func shift
ECO_TIMING_CMD = $(foreach mode,$(ECO_MODES),$(call ECO_LAYOUT,ECO_TIMING_STAGE=$(1) ECO_MODE=$(mode),eco_timing,$(1)_$(mode)) &&) true
define eco_timing
$(ECO_FLOW_DIR)/reports/$(1)_func.slack: private LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_FLOW_DIR)/reports/$(1)_func.slack: $(ECO_FLOW_DIR)/$(1).odb FORCE
	$$(call content_stage,$(ECO_FLOW_DIR)/$(1)_timing.stamp,flow/eco_timing.tcl $(ECO_COMMON) constraints/shift.sdc $(ECO_FLOW_DIR)/$(1).odb $(ECO_FLOW_DIR)/eco_endpoints.txt,$$(call ECO_TIMING_CMD,$(1)),$(foreach mode,$(ECO_MODES),$(ECO_FLOW_DIR)/reports/$(1)_$(mode).slack $(ECO_FLOW_DIR)/reports/$(1)_$(mode).summary))
endef
$(eval $(call eco_timing,eco_patch))
$(eval $(call eco_timing,final))

# Hold repair of the endpoints that miss, and its route
# ECO_HOLD_MARGIN in ps replaces the flow's hold margin on the global routes.
ECO_HOLD_MARGIN ?=
$(ECO_FLOW_DIR)/eco_repair.odb: private LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_FLOW_DIR)/eco_repair.odb: $(ECO_FLOW_DIR)/reports/eco_patch_func.slack FORCE
	$(call content_stage,$(ECO_FLOW_DIR)/eco_repair.stamp,flow/eco_repair.tcl $(ECO_COMMON) $(ECO_FLOW_DIR)/eco_patch.odb $(ECO_FLOW_DIR)/eco_nets.txt $(ECO_FLOW_DIR)/eco_cells.txt $(foreach mode,$(ECO_MODES),$(ECO_FLOW_DIR)/reports/eco_patch_$(mode).slack),$(call ECO_LAYOUT,ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN),eco_repair,eco_repair),$@)

# Fill and the final views
$(ECO_FLOW_DIR)/final.odb: private LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/eco_repair.odb FORCE
	$(call content_stage,$(ECO_FLOW_DIR)/final.stamp,flow/eco_final.tcl $(ECO_COMMON) $(ECO_FLOW_DIR)/eco_repair.odb,$(call ECO_LAYOUT,,eco_final,final),$@ $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final.spef)

ECO_GDS_CMD := $(PYTHON_EXE) flow/gds.py $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds > $(ECO_FLOW_DIR)/gds.log 2>&1 \
	|| { tail -n 20 $(ECO_FLOW_DIR)/gds.log; exit 1; }
$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb FORCE
	$(call content_stage,$(ECO_FLOW_DIR)/gds.stamp,flow/gds.py $(ECO_FLOW_DIR)/final.def,$(ECO_GDS_CMD),$@)

# Summary: changes against the start, the endpoints' slack and the router's violations.
# It fails on a violation, a timing miss or a moved cell of the start.
ECO_SUMMARY := $(ECO_FLOW_DIR)/reports/eco_summary.rpt
ECO_SUMMARY_INPUTS := flow/eco_report.py $(ECO_START_DEF) $(ECO_FLOW_DIR)/final.def \
	$(foreach mode,$(ECO_MODES),$(ECO_FLOW_DIR)/reports/final_$(mode).summary) \
	$(ECO_FLOW_DIR)/reports/eco_patch_drc.rpt $(ECO_FLOW_DIR)/reports/eco_repair_drc.rpt $(ECO_FLOW_DIR)/reports/final_drc.rpt
ECO_SUMMARY_CMD := python3 flow/eco_report.py --start $(ECO_START_DEF) --final $(ECO_FLOW_DIR)/final.def \
	--timing $(foreach mode,$(ECO_MODES),$(ECO_FLOW_DIR)/reports/final_$(mode).summary) \
	--route $(ECO_FLOW_DIR)/reports/eco_patch_drc.rpt $(ECO_FLOW_DIR)/reports/eco_repair_drc.rpt \
	$(ECO_FLOW_DIR)/reports/final_drc.rpt --output $(ECO_SUMMARY)
$(ECO_SUMMARY): $(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/reports/final_func.slack FORCE
	$(call content_stage,$(ECO_FLOW_DIR)/summary.stamp,$(ECO_SUMMARY_INPUTS),$(ECO_SUMMARY_CMD),$@)

.PHONY: eco-layout
eco-layout: $(ECO_SUMMARY) $(ECO_FLOW_DIR)/final.gds
	@head -n 6 $(ECO_SUMMARY)

# Hand-off views of the ECO, made as the release's are
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

.PHONY: eco-handoff
eco-handoff: private FLOW_DIR = $(ECO_FLOW_DIR)
eco-handoff: private HANDOFF_DIR = $(ECO_HANDOFF_DIR)
eco-handoff: private HANDOFF_SDC = $(ECO_HANDOFF_DIR)/func_views.sdc
eco-handoff: $(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.gds
	$(call content_stage,$(ECO_HANDOFF_DIR)/handoff.stamp,$(HANDOFF_INPUTS),$(HANDOFF_CMD),$(HANDOFF_OUTPUTS))
