# Own checks of what the sign-off command does not measure, included by the Makefile

CHECK_DIR := $(BUILD)/checks
CHECK_FLOW_DIR ?= $(BUILD)/flow
CASE_DIR := $(CHECK_DIR)/cases
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS := $(foreach flavor,L SL R,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeram_256x64.lef

# Layout stage under check: the last one built, unless CHECK_STAGE names one
CHECK_STAGES := detail_place cts cts_repair global_route detail_route final
CHECK_STAGE ?= $(lastword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(CHECK_FLOW_DIR)/$(stage).odb),$(stage))))
PLACED_STAGE := detail_place

# A stage's netlist is the flow's own if it wrote one, else one written here from its database.
stage_netlist = $(if $(wildcard $(CHECK_FLOW_DIR)/$(1).v),$(CHECK_FLOW_DIR)/$(1).v,$(CHECK_DIR)/netlists/$(1).v)

$(CHECK_DIR)/netlists/%.v: FORCE
	@mkdir -p $(dir $@)
	@test -f $(CHECK_FLOW_DIR)/$*.odb || { echo "FAIL netlist: no database $(CHECK_FLOW_DIR)/$*.odb"; exit 1; }
	@CHECK_DB=$(CHECK_FLOW_DIR)/$*.odb CHECK_NETLIST=$@ $(call LAYOUT_CMD,scripts/write_netlist.tcl,$(CHECK_DIR)/netlists/$*.log) > /dev/null \
		|| { tail -n 20 $(CHECK_DIR)/netlists/$*.log; echo "FAIL netlist: $@ was not written"; exit 1; }

# The kit's cell models carry RVT names, so each flavour of ours gets a renamed copy.
CELL_MODELS := $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
$(CHECK_DIR)/cells/asap7sc7p5t_%.v: FORCE
	@mkdir -p $(dir $@)
	@test -n "$(CELL_MODELS)" || { echo "FAIL cells: no cell models in $(ASAP7_DIR)/verilog/stdcell"; exit 1; }
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODELS) > $@

.PHONY: own-check-cells
own-check-cells: $(CHECK_DIR)/cells/asap7sc7p5t_L.v $(CHECK_DIR)/cells/asap7sc7p5t_SL.v $(CHECK_DIR)/cells/asap7sc7p5t_R.v

# Scan shift: $(1) the netlist, $(2) the work folder. The Verilator build runs
# a make of its own, which must not inherit the goals and flags of this one.
scan_shift_check = mkdir -p $(2) && echo $(1) > $(2)/netlist.f && python3 scripts/check_scan_shift.py \
	--netlist $(1) --lef $(CHECK_LEFS) --log $(2)/shift.log \
	--simulate 'MAKEFLAGS= $(call CHECK_VERILATE_CMD,tests/checks/scan_shift.f $(2)/netlist.f,scan_shift_tb,$(2)/obj) > $(2)/build.log 2>&1 && $(2)/obj/Vscan_shift_tb'

# Reset in four states: $(1) the file list of the RTL, $(2) the work folder, $(3) the netlist or nothing
reset_x_check = mkdir -p $(2) && python3 scripts/check_reset_x.py --require $(3) \
	--run rtl '$(call CHECK_SIMULATE_CMD,tests/checks/reset_x_rtl.f $(1),reset_x_tb,1)' $(2)/rtl.log \
	$(if $(3),--run synthesis '$(call CHECK_SIMULATE_CMD,tests/checks/reset_x_gates.f $(2)/netlist.f,reset_x_tb,1)' $(2)/synthesis.log)

# SLVT share: $(1) the DEF
slvt_share_check = python3 scripts/check_slvt_share.py $(1)

# Clock skew: $(1) the database, $(2) its netlist, $(3) the work folder
skew_check = mkdir -p $(3) && python3 scripts/check_clock_skew.py --database $(1) --netlist $(2) --lef $(CHECK_LEFS) \
	--arrivals $(3)/arrivals.txt --log $(3)/timing.out \
	--time 'CHECK_DB=$(1) CHECK_SDC=constraints/func.sdc CHECK_ARRIVALS=$(3)/arrivals.txt $(call LAYOUT_CMD,scripts/clock_arrivals.tcl,$(3)/timing.log)'

.PHONY: own-checks own-check-scan own-check-reset-x own-check-slvt own-check-skew own-check-stage
own-check-stage:
	@test -n "$(CHECK_STAGE)" || { echo "FAIL stage: no layout database in $(CHECK_FLOW_DIR)"; exit 1; }
	@echo "layout stage under check: $(CHECK_STAGE)"

own-check-scan: own-check-stage own-check-cells $(call stage_netlist,$(CHECK_STAGE))
	@$(call scan_shift_check,$(call stage_netlist,$(CHECK_STAGE)),$(CHECK_DIR)/scan)

own-check-reset-x: own-check-cells
	@mkdir -p $(CHECK_DIR)/reset_x
	@printf '%s\n' $(RTL_FILES) > $(CHECK_DIR)/reset_x/rtl.f
	@echo $(SYNTH_NETLIST) > $(CHECK_DIR)/reset_x/netlist.f
	@$(call reset_x_check,$(CHECK_DIR)/reset_x/rtl.f,$(CHECK_DIR)/reset_x,$(SYNTH_NETLIST))

own-check-slvt: own-check-stage
	@$(call slvt_share_check,$(CHECK_FLOW_DIR)/$(CHECK_STAGE).def)

own-check-skew: own-check-stage $(call stage_netlist,$(CHECK_STAGE))
	@$(call skew_check,$(CHECK_FLOW_DIR)/$(CHECK_STAGE).odb,$(call stage_netlist,$(CHECK_STAGE)),$(CHECK_DIR)/skew)

# Every check runs, and the target fails if any of them did.
OWN_CHECKS := scan reset-x slvt skew
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== own-check-$$check"; \
		$(MAKE) --no-print-directory own-check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Self-test: each check on its bad input from tests/cases must fail, with the
# reason that the case names. $(1) the case, $(2) the check's command.
expect_failure = mkdir -p $(CASE_DIR) && { $(2); } > $(CASE_DIR)/$(1).log 2>&1; status=$$?; \
	cat $(CASE_DIR)/$(1).log; python3 scripts/bad_case.py judge tests/cases/$(1).case $(CASE_DIR)/$(1).log $$status

.PHONY: own-checks-selftest $(addprefix own-selftest-,scan-cut scan-swap scan-enable reset-x slvt skew skew-port)
own-selftest-scan-cut: own-check-stage own-check-cells $(call stage_netlist,$(CHECK_STAGE))
	@python3 scripts/bad_case.py make tests/cases/scan_cut_scan_in.case $(call stage_netlist,$(CHECK_STAGE)) \
		$(CASE_DIR)/scan_cut_scan_in.v --lef $(CHECK_LEFS)
	@$(call expect_failure,scan_cut_scan_in,$(call scan_shift_check,$(CASE_DIR)/scan_cut_scan_in.v,$(CASE_DIR)/scan_cut_scan_in))

own-selftest-scan-swap: own-check-stage own-check-cells $(call stage_netlist,$(CHECK_STAGE))
	@python3 scripts/bad_case.py make tests/cases/scan_swapped_flops.case $(call stage_netlist,$(CHECK_STAGE)) \
		$(CASE_DIR)/scan_swapped_flops.v --lef $(CHECK_LEFS)
	@$(call expect_failure,scan_swapped_flops,$(call scan_shift_check,$(CASE_DIR)/scan_swapped_flops.v,$(CASE_DIR)/scan_swapped_flops))

own-selftest-scan-enable: own-check-stage own-check-cells $(call stage_netlist,$(CHECK_STAGE))
	@python3 scripts/bad_case.py make tests/cases/scan_enable_tied.case $(call stage_netlist,$(CHECK_STAGE)) \
		$(CASE_DIR)/scan_enable_tied.v --lef $(CHECK_LEFS)
	@$(call expect_failure,scan_enable_tied,$(call scan_shift_check,$(CASE_DIR)/scan_enable_tied.v,$(CASE_DIR)/scan_enable_tied))

own-selftest-reset-x: own-check-cells
	@python3 scripts/bad_case.py make tests/cases/reset_x_ready_reset.case design.json $(CASE_DIR)/reset_x_ready_reset
	@$(call expect_failure,reset_x_ready_reset,$(call reset_x_check,$(CASE_DIR)/reset_x_ready_reset/rtl.f,$(CASE_DIR)/reset_x_ready_reset,))

own-selftest-slvt: own-check-stage
	@python3 scripts/bad_case.py make tests/cases/slvt_all_cells.case $(CHECK_FLOW_DIR)/$(CHECK_STAGE).def $(CASE_DIR)/slvt_all_cells.def
	@$(call expect_failure,slvt_all_cells,$(call slvt_share_check,$(CASE_DIR)/slvt_all_cells.def))

# The placed database has no clock tree yet, so it stays a bad input for the skew check.
own-selftest-skew: $(call stage_netlist,$(PLACED_STAGE))
	@$(call expect_failure,skew_before_tree,$(call skew_check,$(CHECK_FLOW_DIR)/$(PLACED_STAGE).odb,$(call stage_netlist,$(PLACED_STAGE)),$(CASE_DIR)/skew_before_tree))

# A port register clocked from the port, which needs a stage with a tree
own-selftest-skew-port: own-check-stage $(call stage_netlist,$(CHECK_STAGE))
	@python3 scripts/bad_case.py make tests/cases/skew_port_register.case $(call stage_netlist,$(CHECK_STAGE)) \
		$(CASE_DIR)/skew_port_register --lef $(CHECK_LEFS) --database $(CHECK_FLOW_DIR)/$(CHECK_STAGE).odb
	@$(call LAYOUT_CMD,$(CASE_DIR)/skew_port_register/edit.tcl,$(CASE_DIR)/skew_port_register/edit.log) > /dev/null \
		|| { tail -n 20 $(CASE_DIR)/skew_port_register/edit.log; echo "FAIL selftest skew_port_register: the edit failed"; exit 1; }
	@$(call expect_failure,skew_port_register,$(call skew_check,$(CASE_DIR)/skew_port_register/$(CHECK_STAGE).odb,$(CASE_DIR)/skew_port_register/$(CHECK_STAGE).v,$(CASE_DIR)/skew_port_register))

OWN_SELFTESTS := scan-cut scan-swap scan-enable reset-x slvt skew $(if $(filter-out $(PLACED_STAGE),$(CHECK_STAGE)),skew-port)
own-checks-selftest:
	@failed=""; \
	for test in $(OWN_SELFTESTS); do \
		echo "== own-selftest-$$test"; \
		$(MAKE) --no-print-directory own-selftest-$$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "self-tests failed:$$failed"; exit 1; fi; \
	echo "every own check failed on its bad input"

# Hand-off views, each read by the kind of tool that consumes it. The views'
# folder and the routed layout's folder can point at a copy of either.
HANDOFF_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_LAYOUT ?= $(CHECK_FLOW_DIR)
HANDOFF_CHECK_DIR ?= $(CHECK_DIR)/handoff
HANDOFF_CASE_DIR = $(HANDOFF_CHECK_DIR)/cases
HANDOFF_NETLIST = $(HANDOFF_VIEWS)/$(DESIGN).v
HANDOFF_VIEW_FILES = $(HANDOFF_VIEWS)/func_views.sdc \
	$(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_VIEWS)/%,$(HANDOFF_OUTPUTS))
# Largest difference in ps of a port's figure between a timing view and the routed block
HANDOFF_TIMING_TOLERANCE := 2

# One session of the layout tool: $(1) the variables, $(2) the script,
# $(3) the log. Only the verdict lines are shown, or the end of the output.
handoff_session = ( HANDOFF_VIEWS=$(HANDOFF_VIEWS) $(1) $(call LAYOUT_CMD,$(2),$(3)) > $(3:.log=.out) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |: (PASS|FAIL)' $(3:.log=.out) || tail -n 20 $(3:.log=.out); exit $$status )

# Abstract: $(1) the LEF, $(2) the work folder
handoff_abstract_check = mkdir -p $(2) && $(call handoff_session,HANDOFF_LEF=$(1) HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def,scripts/handoff_abstract.tcl,$(2)/abstract.log)

# Timing of the routed block and of a timing view: $(1) the side, flat or
# model, $(2) the corner, $(3) the work folder, $(4) further variables
handoff_timing_session = $(call handoff_session,HANDOFF_SIDE=$(1) HANDOFF_CORNER=$(2) HANDOFF_FIGURES=$(3)/$(1)_$(2).tsv $(4),scripts/handoff_timing.tcl,$(3)/$(1)_$(2).log)
handoff_timing_compare = python3 scripts/handoff_timing.py --figures $(1) --corners $(2) \
	--tolerance $(HANDOFF_TIMING_TOLERANCE) --table $(1)/table.tsv

# Constraints of a mode: $(1) the mode, $(2) the corner, $(3) the work folder, $(4) further variables
handoff_constraints_session = $(call handoff_session,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(4),scripts/handoff_constraints.tcl,$(3)/$(1)_$(2).log)

# Parasitics of every corner against the routed DEF's nets: $(1) the SPEF of each corner as corner=file
handoff_parasitics_check = python3 scripts/handoff_spef.py --def $(HANDOFF_LAYOUT)/final.def --spef $(1)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_VIEWS)/$(DESIGN)_$(corner).spef)

# GDS: $(1) the GDS
handoff_gds_check = $(PYTHON_EXE) scripts/handoff_gds.py --gds $(1) --lef $(HANDOFF_VIEWS)/$(DESIGN).lef \
	--def $(HANDOFF_LAYOUT)/final.def --top $(DESIGN)

.PHONY: handoff-check $(addprefix handoff-check-,files abstract netlist timing parasitics constraints gds)
handoff-check-files:
	@missing=0; for file in $(HANDOFF_VIEW_FILES) $(HANDOFF_LAYOUT)/final.def; do \
		test -s $$file || { echo "FAIL  files        $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0 && echo "PASS  files        $(words $(HANDOFF_VIEW_FILES)) views in $(HANDOFF_VIEWS) and the DEF in $(HANDOFF_LAYOUT)"

handoff-check-abstract:
	@$(call handoff_abstract_check,$(HANDOFF_VIEWS)/$(DESIGN).lef,$(HANDOFF_CHECK_DIR))

# Netlist against the RTL, by the same steps as the placed netlist. The
# hand-off netlist carries no fill, tap or decap cells, which would stop the proof.
# The stages of the synthesis in HANDOFF_SYNTH_DIR guide the proof, and its stamp
# must match the RTL under comparison. A release patched into an earlier layout
# names the synthesis of its own patched RTL, because the earlier release's stages
# start from other RTL and leave the proof undecided.
# HANDOFF_SYNTH_DIR=none runs the proof without a guide, for a netlist that no
# synthesis's stages serve: it takes about half an hour where a guide takes a minute.
HANDOFF_SYNTH_DIR ?= $(SYNTH_DIR)
HANDOFF_UNGUIDED_STEPS = rm -rf $(EQUIVALENCE_DIR)/in && mkdir -p $(EQUIVALENCE_DIR)/in \
	&& $(EQUIVALENCE_REF_CMD) \
	&& $(EQUIVALENCE_NETLIST_CMD) \
	&& $(EQUIVALENCE_UNGUIDED_JOB_CMD) \
	&& $(EQUIVALENCE_CMD)
ifeq ($(HANDOFF_SYNTH_DIR),none)
HANDOFF_GUIDE_INPUTS =
HANDOFF_PROOF_STEPS = $(HANDOFF_UNGUIDED_STEPS)
else
HANDOFF_GUIDE_INPUTS = $(SYNTH_DIR)/synth.stamp $(SYNTH_DIR)/stages/*
HANDOFF_PROOF_STEPS = $(EQUIVALENCE_STEPS)
endif
handoff-check-netlist: EQUIVALENCE_DIR = $(HANDOFF_CHECK_DIR)/equivalence
handoff-check-netlist: SYNTH_DIR := $(HANDOFF_SYNTH_DIR)
handoff-check-netlist: SYNTH_NETLIST = $(HANDOFF_NETLIST)
handoff-check-netlist:
	@test -f $(HANDOFF_NETLIST) || { echo "FAIL netlist: no $(HANDOFF_NETLIST)"; exit 1; }
ifneq ($(HANDOFF_SYNTH_DIR),none)
	@test -d $(SYNTH_DIR)/stages || { echo "FAIL netlist: no synthesis stages in $(SYNTH_DIR)"; exit 1; }
	@if sha256sum $(RTL_FILES) | grep -Fxvq -f $(SYNTH_DIR)/synth.stamp; then \
		echo "FAIL netlist: $(SYNTH_DIR) was not synthesized from the RTL under comparison"; exit 1; fi
endif
	@physical=$$(grep -Ec '^\s*(FILLER|TAPCELL|DECAP)\w*_ASAP7' $(HANDOFF_NETLIST)); \
		test "$$physical" -eq 0 || { echo "FAIL netlist: $$physical fill, tap or decap cells in $(HANDOFF_NETLIST)"; exit 1; }
	$(call content_stage,$(EQUIVALENCE_DIR)/equivalence.stamp,$(RTL_FILES) $(HANDOFF_NETLIST) $(HANDOFF_GUIDE_INPUTS) $(SYNTH_LIBS),$(HANDOFF_PROOF_STEPS),$(EQUIVALENCE_DIR)/report.json)
	@grep -h 'Verdict' $(EQUIVALENCE_DIR)/run.log

handoff-check-timing:
	@mkdir -p $(HANDOFF_CHECK_DIR)/timing; failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
		for side in flat model; do \
			$(call handoff_timing_session,$${side},$${corner},$(HANDOFF_CHECK_DIR)/timing) || failed=1; \
		done; \
	done; \
	$(call handoff_timing_compare,$(HANDOFF_CHECK_DIR)/timing,$(HANDOFF_CORNERS)) || failed=1; \
	exit $$failed

handoff-check-constraints:
	@mkdir -p $(HANDOFF_CHECK_DIR)/constraints; failed=0; \
	for mode in $(HANDOFF_MODES); do \
		for corner in slow fast; do \
			$(call handoff_constraints_session,$${mode},$${corner},$(HANDOFF_CHECK_DIR)/constraints) || failed=1; \
		done; \
	done; \
	exit $$failed

handoff-check-parasitics:
	@$(call handoff_parasitics_check,$(HANDOFF_SPEFS))

handoff-check-gds:
	@$(call handoff_gds_check,$(HANDOFF_VIEWS)/$(DESIGN).gds)

# Every check runs, and the target fails if any of them did.
HANDOFF_CHECKS := files abstract netlist timing parasitics constraints gds
handoff-check:
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
		echo "== handoff-check-$$check"; \
		$(MAKE) --no-print-directory handoff-check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off checks failed:$$failed"; exit 1; fi; \
	echo "hand-off checks passed"

# Self-test: each check on a bad copy of a view must fail, and show the
# line that names the fault. $(1) the case, $(2) that line, $(3) the check.
handoff_expect_failure = mkdir -p $(HANDOFF_CASE_DIR) && { $(3); } > $(HANDOFF_CASE_DIR)/$(1).txt 2>&1; status=$$?; \
	cat $(HANDOFF_CASE_DIR)/$(1).txt; \
	if [ $$status -ne 0 ] && grep -Eq '$(2)' $(HANDOFF_CASE_DIR)/$(1).txt; then echo "self-test $(1): failed as it must"; \
	else echo "self-test $(1): FAIL, exit $$status without a line matching '$(2)'"; exit 1; fi

HANDOFF_BAD_PIN := s_axis_tdata[0]
HANDOFF_BAD_GATE := _081854_
HANDOFF_SUPPLY_LAYER := M9
.PHONY: handoff-check-selftest $(addprefix handoff-selftest-,abstract netlist timing spef parasitics constraints gds)
handoff-selftest-abstract:
	@mkdir -p $(HANDOFF_CASE_DIR)
	@python3 scripts/handoff_bad_views.py lef --pin '$(HANDOFF_BAD_PIN)' $(HANDOFF_VIEWS)/$(DESIGN).lef $(HANDOFF_CASE_DIR)/pin_moved.lef
	@$(call handoff_expect_failure,pin_moved,^FAIL  pins .*s_axis_tdata\[0\] on M[46] at .*expected the west edge,$(call handoff_abstract_check,$(HANDOFF_CASE_DIR)/pin_moved.lef,$(HANDOFF_CASE_DIR)/pin_moved))
	@python3 scripts/handoff_bad_views.py cover --layer $(HANDOFF_SUPPLY_LAYER) $(HANDOFF_VIEWS)/$(DESIGN).lef $(HANDOFF_CASE_DIR)/supply_covered.lef
	@$(call handoff_expect_failure,supply_covered,^FAIL  supply-open .*V(DD|SS) on $(HANDOFF_SUPPLY_LAYER) .*covered by the obstruction,$(call handoff_abstract_check,$(HANDOFF_CASE_DIR)/supply_covered.lef,$(HANDOFF_CASE_DIR)/supply_covered))
	@python3 scripts/handoff_bad_views.py gap --layer $(HANDOFF_SUPPLY_LAYER) $(HANDOFF_VIEWS)/$(DESIGN).lef $(HANDOFF_CASE_DIR)/obstruction_gap.lef
	@$(call handoff_expect_failure,obstruction_gap,^FAIL  obstruction .*$(HANDOFF_SUPPLY_LAYER) open over,$(call handoff_abstract_check,$(HANDOFF_CASE_DIR)/obstruction_gap.lef,$(HANDOFF_CASE_DIR)/obstruction_gap))

# An AND gate of the residue path made an OR, in a copy of the netlist with a proof folder of its own
handoff-selftest-netlist:
	@mkdir -p $(HANDOFF_CASE_DIR)/gate_changed
	@python3 scripts/handoff_bad_views.py netlist --cell $(HANDOFF_BAD_GATE) --function OR2 $(HANDOFF_NETLIST) $(HANDOFF_CASE_DIR)/gate_changed/$(DESIGN).v
	@$(call handoff_expect_failure,gate_changed,$(EQUIVALENCE_DIFFERENCE),\
		$(MAKE) --no-print-directory handoff-check-netlist HANDOFF_VIEWS=$(HANDOFF_CASE_DIR)/gate_changed HANDOFF_CHECK_DIR=$(HANDOFF_CASE_DIR)/gate_changed)
	@rm -f $(HANDOFF_CASE_DIR)/gate_changed/$(DESIGN).v

# The slow view standing in for the fast one, as a view written with both corners loaded would
handoff-selftest-timing:
	@mkdir -p $(HANDOFF_CASE_DIR)/slow_view_as_fast
	@$(call handoff_expect_failure,slow_view_as_fast,^FAIL  fast view,\
		$(call handoff_timing_session,flat,slow,$(HANDOFF_CASE_DIR)/slow_view_as_fast) \
		&& $(call handoff_timing_session,model,slow,$(HANDOFF_CASE_DIR)/slow_view_as_fast) \
		&& $(call handoff_timing_session,flat,fast,$(HANDOFF_CASE_DIR)/slow_view_as_fast) \
		&& $(call handoff_timing_session,model,fast,$(HANDOFF_CASE_DIR)/slow_view_as_fast,HANDOFF_LIB=$(HANDOFF_VIEWS)/$(DESIGN)_slow.lib) \
		&& $(call handoff_timing_compare,$(HANDOFF_CASE_DIR)/slow_view_as_fast,slow fast))

handoff-selftest-spef:
	@mkdir -p $(HANDOFF_CASE_DIR)/net_dropped
	@python3 scripts/handoff_bad_views.py spef $(HANDOFF_VIEWS)/$(DESIGN)_slow.spef $(HANDOFF_CASE_DIR)/net_dropped.spef
	@$(call handoff_expect_failure,net_dropped,^FAIL  spef .*on a net,\
		$(call handoff_timing_session,flat,slow,$(HANDOFF_CASE_DIR)/net_dropped,HANDOFF_SPEF=$(HANDOFF_CASE_DIR)/net_dropped.spef))
	@rm -f $(HANDOFF_CASE_DIR)/net_dropped.spef

# One routed net left out of the fast corner's SPEF
handoff-selftest-parasitics:
	@mkdir -p $(HANDOFF_CASE_DIR)
	@python3 scripts/handoff_bad_views.py spef $(HANDOFF_VIEWS)/$(DESIGN)_fast.spef $(HANDOFF_CASE_DIR)/routed_net_dropped.spef
	@$(call handoff_expect_failure,routed_net_dropped,^FAIL  spef fast .*1 nets with wires in the DEF only,\
		$(call handoff_parasitics_check,fast=$(HANDOFF_CASE_DIR)/routed_net_dropped.spef))
	@rm -f $(HANDOFF_CASE_DIR)/routed_net_dropped.spef

# A budget 5 ps later shows at the fast corner less or more the offset of its reference pins
# (3.73 ps on the two-lane derivative), so its line is matched by the cause and not the size.
handoff-selftest-constraints:
	@mkdir -p $(HANDOFF_CASE_DIR)/period_changed
	@python3 scripts/handoff_bad_views.py sdc --clock clk --period 900 $(HANDOFF_VIEWS)/$(DESIGN)_func.sdc $(HANDOFF_CASE_DIR)/period_changed.sdc
	@$(call handoff_expect_failure,period_changed,^FAIL  project ,\
		$(call handoff_constraints_session,func,slow,$(HANDOFF_CASE_DIR)/period_changed,HANDOFF_MODE_SDC=$(HANDOFF_CASE_DIR)/period_changed.sdc))
	@mkdir -p $(HANDOFF_CASE_DIR)/budget_changed
	@python3 scripts/handoff_bad_views.py delay --port m_axis_tready --add 5 $(HANDOFF_VIEWS)/$(DESIGN)_func.sdc $(HANDOFF_CASE_DIR)/budget_changed.sdc
	@$(call handoff_expect_failure,budget_changed,^FAIL  project .*the same clocks and warnings; differences,\
		$(call handoff_constraints_session,func,fast,$(HANDOFF_CASE_DIR)/budget_changed,HANDOFF_MODE_SDC=$(HANDOFF_CASE_DIR)/budget_changed.sdc))

handoff-selftest-gds:
	@mkdir -p $(HANDOFF_CASE_DIR)
	@$(PYTHON_EXE) scripts/handoff_bad_views.py gds --pin '$(HANDOFF_BAD_PIN)' $(HANDOFF_VIEWS)/$(DESIGN).gds $(HANDOFF_CASE_DIR)/pin_shape_dropped.gds
	@$(call handoff_expect_failure,pin_shape_dropped,^FAIL  pins .*pin shapes differ,$(call handoff_gds_check,$(HANDOFF_CASE_DIR)/pin_shape_dropped.gds))
	@rm -f $(HANDOFF_CASE_DIR)/pin_shape_dropped.gds

HANDOFF_SELFTESTS := abstract netlist timing spef parasitics constraints gds
handoff-check-selftest:
	@failed=""; \
	for test in $(HANDOFF_SELFTESTS); do \
		echo "== handoff-selftest-$$test"; \
		$(MAKE) --no-print-directory handoff-selftest-$$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off self-tests failed:$$failed"; exit 1; fi; \
	echo "every hand-off check failed on its bad input"

# Region rules of the digest writer
# Sign-off survivors 14 and 30 change only the writer's byte select, and differ from the RTL
# only for a written beat that breaks a region rule: a unit ends a region only in a live beat
# and while active, and a region left open runs to the beat's last valid byte. region-proof
# proves the rules on the released RTL, region-equivalence proves each survivor equal to the
# RTL while they hold, and region-bench checks them in every run of the bench. Each target
# has a self-test that must fail on bad inputs.
# The variables below select the copy under check. The two-lane derivative sets them all
# (two-lane-region-checks), and the defaults are release 1.4's.
REGION_DIR := $(BUILD)/regions
REGION_CASES := tests/cases/regions
REGION_BENCH_PATCH := eco/ring_reset/bench_survivors.patch
REGION_FAULTS := lane_open_short lane_ends_idle dead_beat_ends
REGION_RELEASED = $(REGION_DIR)/released
REGION_SUBJECT := the released RTL
REGION_LANES := 1
REGION_PATCHES = $(ECO_PATCHES) $(filter-out $(ECO_PATCHES),$(REGION_BENCH_PATCH))
REGION_LANE_ENDS_HIGH := tests/cases/mutants/lane_ends_high.patch
REGION_WRITER_COVERS := tests/cases/mutants/writer_covers.patch
# Models of the kit cells that the copy's RTL instantiates, as paths in the copy
REGION_CELL_MODELS :=

# The sources with the bench patches, in folder $(1), with $(2) applied to the RTL. The
# release's list leaves the bench patch out when eco/ already applies it.
region_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_COPIED) $(1)/ \
	&& for patch in $(REGION_PATCHES) $(2); do \
		patch -s -p1 -d $(1) < $$patch || exit 1; done

# Formal proof over the copy $(1) in folder $(2): the sby tasks $(3), with $(4) added to the
# harness's reading. The clock gates become enables before the proof.
region_proof = rm -rf $(2) && mkdir -p $(2) \
	&& { echo "read_verilog $(abspath $(REGION_CASES)/cells.v)"; \
		echo "read_slang $(addprefix $(abspath $(1))/,$(RTL_FILES) $(REGION_CELL_MODELS)) $(abspath $(REGION_CASES)/region_proof.sv)" \
			"--top region_proof -G FOLD_LANES=$(REGION_LANES) $(4)"; \
	} > $(2)/read.ys \
	&& { (cd $(2) && GATES_READ=read.ys GATES_OUT=model.il yosys -q -y $(CURDIR)/scripts/gates_as_enables.py) > $(2)/gates.log 2>&1 \
		|| { tail -n 20 $(2)/gates.log; exit 1; }; } \
	&& cp $(REGION_CASES)/region_proof.sby $(2)/ && (cd $(2) && sby -f region_proof.sby $(3) > sby.log 2>&1); \
	grep -E '\] (DONE|summary: +(successful proof|failed assertion|reached cover|unreached cover))' $(2)/sby.log | sed 's/ at .*regions\// at /'

# Verdicts of a proof folder $(1): every one of $(2) tasks passed, or a task failed an assertion
region_proved = test "$$(grep -c '\] DONE (PASS' $(1)/sby.log)" -eq $(2) && ! grep -q '\] DONE (\(FAIL\|ERROR\|UNKNOWN\|TIMEOUT\)' $(1)/sby.log
region_refuted = grep -q '\] DONE (FAIL' $(1)/sby.log && grep -q 'summary: *failed assertion' $(1)/sby.log

.PHONY: region-proof region-proof-selftest
region-proof:
	@$(call region_copy,$(REGION_RELEASED),)
	@echo "== region rules on $(REGION_SUBJECT)"
	@$(call region_proof,$(REGION_RELEASED),$(REGION_DIR)/proof/released,prove cover,)
	@$(call region_proved,$(REGION_DIR)/proof/released,2) || { echo "FAIL region-proof: the rules are not proved"; exit 1; }
	@$(call region_copy,$(REGION_DIR)/lane_ends_high,$(REGION_LANE_ENDS_HIGH))
	@echo "== survivor 14: lane 1's ends flag on every written beat"
	@$(call region_proof,$(REGION_DIR)/lane_ends_high,$(REGION_DIR)/proof/lane_ends_high,prove,-G LANE_ENDS_HIGH=1)
	@$(call region_proved,$(REGION_DIR)/proof/lane_ends_high,1) || { echo "FAIL region-proof: survivor 14 is not proved"; exit 1; }
	@echo "region-proof: PASS"

# Each bad input must end in a failed assertion: the faults of tests/cases/regions, and
# the released RTL read as survivor 14.
region-proof-selftest:
	@failed=""; \
	for fault in $(REGION_FAULTS); do \
		echo "== fault $$fault"; \
		$(call region_copy,$(REGION_DIR)/$$fault,$(REGION_CASES)/$$fault.patch); \
		$(call region_proof,$(REGION_DIR)/$$fault,$(REGION_DIR)/proof/$$fault,prove,); \
		$(call region_refuted,$(REGION_DIR)/proof/$$fault) || failed="$$failed $$fault"; \
	done; \
	echo "== $(REGION_SUBJECT) read as survivor 14"; \
	$(call region_copy,$(REGION_RELEASED),); \
	$(call region_proof,$(REGION_RELEASED),$(REGION_DIR)/proof/released_lane_ends,prove,-G LANE_ENDS_HIGH=1); \
	$(call region_refuted,$(REGION_DIR)/proof/released_lane_ends) || failed="$$failed released_lane_ends"; \
	if [ -n "$$failed" ]; then echo "FAIL region-proof-selftest: no failed assertion for$$failed"; exit 1; fi; \
	echo "region-proof-selftest: every bad input failed an assertion"

# Equivalence of the writer with a survivor's in folder $(1): the reference's settings $(2), the
# candidate's settings $(3) and copy $(4), and the exit status $(5) that passes. Both sides
# take the copy's lane count.
REGION_VIEW_FILES = rtl/crc32c_pkg.sv rtl/digest_pkg.sv rtl/clock_gate.sv rtl/digest_writer.sv rtl/output_stage.sv \
	$(abspath $(REGION_CASES)/writer_view.sv)
region_equivalence = rm -rf $(1) && mkdir -p $(1)/reference $(1)/candidate $(1)/job/in \
	&& $(call REGION_REF_CMD,$(REGION_RELEASED),$(abspath $(1))/reference,-G FOLD_LANES=$(REGION_LANES) $(2),$(REGION_VIEW_FILES)) \
	&& $(call REGION_SYNTH_CMD,$(4),$(abspath $(1))/candidate,-G FOLD_LANES=$(REGION_LANES) $(3),$(REGION_VIEW_FILES)) \
	&& cp $(1)/reference/ref.v $(1)/reference/ref.v.boxes $(1)/job/in/ \
	&& cp $(1)/candidate/writer_view.v $(1)/job/in/netlist.v && cp -r $(1)/candidate/stages $(1)/job/in/ \
	&& $(call REGION_JOB_CMD,$(1)/job,$(1)/reference/ref.findings) \
	&& $(call REGION_EQUIVALENCE_CMD,$(1)/job,$(5))

.PHONY: region-equivalence region-equivalence-selftest
region-equivalence:
	@$(call region_copy,$(REGION_RELEASED),)
	@$(call region_copy,$(REGION_DIR)/writer_covers,$(REGION_WRITER_COVERS))
	@failed=""; \
	echo "== survivor 30, units that end a region only in a live beat and while active"; \
	$(call region_equivalence,$(REGION_DIR)/equivalence/writer_covers,-G SOUND_ENDS=1,-G SOUND_ENDS=1,$(REGION_DIR)/writer_covers,0) \
		|| failed="$$failed writer_covers"; \
	echo "== survivor 14, regions left open up to the last valid byte"; \
	$(call region_equivalence,$(REGION_DIR)/equivalence/lane_ends_high,-G SOUND_OPEN=1,-G SOUND_OPEN=1 -G LANE_ENDS_HIGH=1,$(REGION_RELEASED),0) \
		|| failed="$$failed lane_ends_high"; \
	if [ -n "$$failed" ]; then echo "FAIL region-equivalence:$$failed"; exit 1; fi; \
	echo "region-equivalence: PASS"

# Without the rules each survivor must be found different.
region-equivalence-selftest:
	@$(call region_copy,$(REGION_RELEASED),)
	@$(call region_copy,$(REGION_DIR)/writer_covers,$(REGION_WRITER_COVERS))
	@failed=""; \
	echo "== survivor 30 without the rules"; \
	$(call region_equivalence,$(REGION_DIR)/equivalence/writer_covers_free,,,$(REGION_DIR)/writer_covers,1) \
		|| failed="$$failed writer_covers"; \
	echo "== survivor 14 without the rules"; \
	$(call region_equivalence,$(REGION_DIR)/equivalence/lane_ends_high_free,,-G LANE_ENDS_HIGH=1,$(REGION_RELEASED),1) \
		|| failed="$$failed lane_ends_high"; \
	if [ -n "$$failed" ]; then echo "FAIL region-equivalence-selftest: no difference found for$$failed"; exit 1; fi; \
	echo "region-equivalence-selftest: both survivors differ without the rules"

# The bench with the region checks, built from the copy $(1) in folder $(2), and run with
# each entry of the copy's plusargs, or with $(3) alone, and with the first clock's period
# last as the sign-off adds it. A run passes with BENCH PASS, no region check message and a
# count of checked beats, which a bind that found no digest writer would not print.
region_bench = rm -rf $(2) && mkdir -p $(2) \
	&& (cd $(1) && python3 -c 'import json; d = json.load(open("design.json")); \
		print("\n".join(["-Itb", "-Imodel", "--timescale 1ns/1ps", "tb/cells/fakeram_256x64.sv", "tb/cells/ICGx1_ASAP7_75t_L.sv"] \
			+ d["files"] + d["bench"]["files"] + ["tb/nvme_tx_digest_tb_regions.sv"]))'; \
		for model in $(REGION_CELL_MODELS); do echo $$model; done) > $(2)/files.f \
	&& { (cd $(1) && MAKEFLAGS= $(call VERILATE_CMD,$(abspath $(2))/files.f,nvme_tx_digest_tb,$(abspath $(2))/obj)) \
		> $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }; } \
	&& period=$$(cd $(1) && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
	&& { if [ -n "$(3)" ]; then echo "$(3)"; else (cd $(1) && python3 -c 'import json; \
		print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); fi; } > $(2)/runs.txt \
	&& missed=0 && run=0 && while read -r args; do \
		run=$$((run + 1)); log=$(abspath $(2))/run_$$run.log; \
		(cd $(1) && $(abspath $(2))/obj/Vnvme_tx_digest_tb $$args +period_ns=$$period) > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'region checks:' $$log && grep -q 'regions checked: [1-9]' $$log; then \
			echo "pass  $$args ($$(grep -h -o 'regions checked: .*' $$log))"; \
		else \
			missed=$$((missed + 1)); \
			reason=$$(grep -m 1 -h -E 'region checks:|^MISMATCH' $$log); \
			[ -n "$$reason" ] || reason=$$([ "$$verdict" = "BENCH PASS" ] && echo "no beat was checked" || echo "$${verdict:-no verdict}"); \
			echo "FAIL  $$args: $$reason"; \
		fi; \
	done < $(2)/runs.txt && echo "$$((run - missed)) passed, $$missed failed" && test $$missed -eq 0

# REGION_RTL_PATCH runs the bench on a copy with that patch of the RTL, a survivor's say.
REGION_RTL_PATCH ?=
.PHONY: region-bench region-bench-selftest
region-bench:
	@$(call region_copy,$(REGION_DIR)/bench_source,$(REGION_RTL_PATCH))
	@$(call region_bench,$(REGION_DIR)/bench_source,$(REGION_DIR)/bench,)

# Each fault must make a region check fire in the workload run.
region-bench-selftest:
	@failed=""; \
	for fault in $(REGION_FAULTS); do \
		echo "== fault $$fault"; \
		$(call region_copy,$(REGION_DIR)/$$fault,$(REGION_CASES)/$$fault.patch); \
		$(call region_bench,$(REGION_DIR)/$$fault,$(REGION_DIR)/bench_$$fault,+test=workload); \
		grep -q 'region checks:' $(REGION_DIR)/bench_$$fault/run_1.log || failed="$$failed $$fault"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL region-bench-selftest: no region check fired for$$failed"; exit 1; fi; \
	echo "region-bench-selftest: a region check fired on every fault"

# All of them, each run even when an earlier one failed
REGION_CHECKS := proof proof-selftest equivalence equivalence-selftest bench bench-selftest
.PHONY: region-checks
region-checks:
	@failed=""; \
	for check in $(REGION_CHECKS); do \
		echo "== region-$$check"; \
		$(MAKE) --no-print-directory region-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "region checks failed:$$failed"; exit 1; fi; \
	echo "region checks passed"

# The same checks on the two-lane derivative, in its own folder. Its copy takes the patches of
# its sources, which include the bench checker, and its survivors' patches follow its
# sign-off's draw: lane 1's ends flag alone, and the byte select's term of lane 1 at byte 12.
TWO_LANE_REGION_VARIABLES = REGION_DIR=$(TWO_LANE_DIR)/regions REGION_LANES=2 \
	REGION_SUBJECT="the two-lane RTL" REGION_PATCHES="$(ECO_PATCHES) $(RESET_PATCHES) $(TWO_LANE_PATCHES)" \
	REGION_LANE_ENDS_HIGH=$(REGION_CASES)/two_lane_lane_ends_high.patch \
	REGION_WRITER_COVERS=$(REGION_CASES)/two_lane_writer_covers.patch \
	REGION_CELL_MODELS="$(patsubst $(TWO_LANE_SOURCE)/%,%,$(TWO_LANE_CELL_MODELS))"
TWO_LANE_REGION_TARGETS := $(addprefix two-lane-region-,checks $(REGION_CHECKS))

.PHONY: $(TWO_LANE_REGION_TARGETS)
$(TWO_LANE_REGION_TARGETS):
	@$(MAKE) --no-print-directory $(patsubst two-lane-%,%,$@) $(TWO_LANE_REGION_VARIABLES)

# Survivor 109 of release 1.4's mutant run
# The survivor loads the ring server's load_queue from the request word in every cycle without
# a capture. It can differ from the RTL only where the context store or the counter read takes
# load_queue while the word differs from the one captured. load-queue-proof proves on release
# 1.4's ring node, from power-up under the specification's reset rules and at any clock ratio,
# that the survivor's register equals load_queue at every such read. load-queue-bench checks
# the same at every read of every bench run. Each has a self-test on a bad input.
LOAD_QUEUE_DIR := $(BUILD)/load_queue
LOAD_QUEUE_CASES := tests/cases/mutants
LOAD_QUEUE_RTL := reset_sync.sv sync_2ff.sv ring_link.sv ring_server.sv ring_node.sv

# Proof over the RTL folder $(1) in folder $(2): the sby tasks $(3), with the models $(4) of
# kit cells that the RTL instantiates
load_queue_proof = rm -rf $(2) && mkdir -p $(2) \
	&& { echo "read_slang $(addprefix $(abspath $(1))/,$(LOAD_QUEUE_RTL)) $(4) $(abspath $(LOAD_QUEUE_CASES)/ring_node_view.sv) --top ring_node_view"; \
		echo "read_verilog -sv -formal $(abspath $(LOAD_QUEUE_CASES)/load_queue_proof.sv)"; \
		cat $(LOAD_QUEUE_CASES)/load_queue_proof.ys; } > $(2)/read.ys \
	&& { (cd $(2) && yosys -q -s read.ys) > $(2)/read.log 2>&1 || { tail -n 20 $(2)/read.log; exit 1; }; } \
	&& cp $(LOAD_QUEUE_CASES)/load_queue_proof.sby $(2)/ && (cd $(2) && sby -f load_queue_proof.sby $(3) > sby.log 2>&1); \
	grep -E '\] (DONE|summary: +(successful proof|failed assertion|reached cover|unreached cover))' $(2)/sby.log

.PHONY: load-queue-proof load-queue-proof-selftest
load-queue-proof: ring-reset-source
	@echo "== survivor 109 on release 1.4's ring node"
	@$(call load_queue_proof,$(RESET_SOURCE)/rtl,$(LOAD_QUEUE_DIR)/proof/release_1.4,prove cover)
	@$(call region_proved,$(LOAD_QUEUE_DIR)/proof/release_1.4,2) || { echo "FAIL load-queue-proof: not proved"; exit 1; }
	@echo "load-queue-proof: PASS"

# Release 1.0's ring link takes a new request while the server still reads the last one
load-queue-proof-selftest:
	@echo "== survivor 109 on release 1.0's ring node"
	@$(call load_queue_proof,rtl,$(LOAD_QUEUE_DIR)/proof/release_1.0,prove)
	@$(call region_refuted,$(LOAD_QUEUE_DIR)/proof/release_1.0) || { echo "FAIL load-queue-proof-selftest: no failed assertion"; exit 1; }
	@echo "load-queue-proof-selftest: release 1.0 failed an assertion"

# The bench of the copy $(1), with the checks bound in, in folder $(2), run with each entry of
# the copy's plusargs or with $(3) alone, and with the models $(4) of kit cells in the RTL as
# paths in the copy. A run passes with BENCH PASS, no check message and a count of checked
# reads.
load_queue_bench = rm -rf $(2) && mkdir -p $(2) \
	&& (cd $(1) && python3 -c 'import json; d = json.load(open("design.json")); \
		print("\n".join(["-Itb", "-Imodel", "--timescale 1ns/1ps", "tb/cells/fakeram_256x64.sv", "tb/cells/ICGx1_ASAP7_75t_L.sv"] \
			+ d["files"] + d["bench"]["files"]))'; for model in $(4); do echo $$model; done; \
		echo $(abspath $(LOAD_QUEUE_CASES)/load_queue_checks.sv)) > $(2)/files.f \
	&& { (cd $(1) && MAKEFLAGS= $(call VERILATE_CMD,$(abspath $(2))/files.f,nvme_tx_digest_tb,$(abspath $(2))/obj)) \
		> $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }; } \
	&& period=$$(cd $(1) && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
	&& { if [ -n "$(3)" ]; then echo "$(3)"; else (cd $(1) && python3 -c 'import json; \
		print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); fi; } > $(2)/runs.txt \
	&& missed=0 && run=0 && while read -r args; do \
		run=$$((run + 1)); log=$(abspath $(2))/run_$$run.log; \
		(cd $(1) && $(abspath $(2))/obj/Vnvme_tx_digest_tb $$args +period_ns=$$period) > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'load_queue checks:' $$log && grep -q 'load_queue checked: [1-9]' $$log; then \
			echo "pass  $$args ($$(grep -h -o 'load_queue checked: .*' $$log))"; \
		else \
			missed=$$((missed + 1)); \
			reason=$$(grep -m 1 -h -o -E 'load_queue checks:.*|^MISMATCH.*' $$log); \
			[ -n "$$reason" ] || reason=$$([ "$$verdict" = "BENCH PASS" ] && echo "no read was checked" || echo "$${verdict:-no verdict}"); \
			echo "FAIL  $$args: $$reason"; \
		fi; \
	done < $(2)/runs.txt && echo "$$((run - missed)) passed, $$missed failed" && test $$missed -eq 0

.PHONY: load-queue-bench load-queue-bench-selftest
load-queue-bench: ring-reset-source
	@$(call load_queue_bench,$(RESET_SOURCE),$(LOAD_QUEUE_DIR)/bench,)

# A ring link that writes the word of every request to the node must make a check fire
load-queue-bench-selftest: ring-reset-source
	@rm -rf $(LOAD_QUEUE_DIR)/word_always && mkdir -p $(LOAD_QUEUE_DIR) && cp -r $(RESET_SOURCE) $(LOAD_QUEUE_DIR)/word_always
	@patch -s -p1 -d $(LOAD_QUEUE_DIR)/word_always < $(LOAD_QUEUE_CASES)/link_word_always.patch
	@$(call load_queue_bench,$(LOAD_QUEUE_DIR)/word_always,$(LOAD_QUEUE_DIR)/bench_word_always,+test=ring_ratio +period_ns=5.0); \
	grep -q 'load_queue checks:' $(LOAD_QUEUE_DIR)/bench_word_always/run_1.log \
		|| { echo "FAIL load-queue-bench-selftest: no check fired"; exit 1; }; \
	echo "load-queue-bench-selftest: a check fired on the bad input"

# Survivor 108 of the two-lane derivative's mutant run is release 1.4's survivor 109, on the
# same ring node. Only the reset synchronizers differ, whose scan bypass is built from two kit
# cells, so the proof and the bench read our models of them. The bad input of both self-tests
# is the derivative's ring link writing the word of every request to the node.
TWO_LANE_LOAD_QUEUE_DIR = $(TWO_LANE_DIR)/load_queue
TWO_LANE_WORD_ALWAYS = $(TWO_LANE_LOAD_QUEUE_DIR)/word_always
two_lane_word_always = rm -rf $(TWO_LANE_WORD_ALWAYS) && mkdir -p $(TWO_LANE_LOAD_QUEUE_DIR) \
	&& cp -r $(TWO_LANE_SOURCE) $(TWO_LANE_WORD_ALWAYS) \
	&& patch -s -p1 -d $(TWO_LANE_WORD_ALWAYS) < $(LOAD_QUEUE_CASES)/link_word_always.patch

.PHONY: two-lane-load-queue-proof two-lane-load-queue-proof-selftest
two-lane-load-queue-proof: two-lane-source
	@echo "== survivor 108 on the two-lane derivative's ring node"
	@$(call load_queue_proof,$(TWO_LANE_SOURCE)/rtl,$(TWO_LANE_LOAD_QUEUE_DIR)/proof/two_lane,prove cover,$(abspath $(TWO_LANE_CELL_MODELS)))
	@$(call region_proved,$(TWO_LANE_LOAD_QUEUE_DIR)/proof/two_lane,2) || { echo "FAIL two-lane-load-queue-proof: not proved"; exit 1; }
	@echo "two-lane-load-queue-proof: PASS"

two-lane-load-queue-proof-selftest: two-lane-source
	@echo "== survivor 108 on the two-lane ring node with a ring link that rewrites the word"
	@$(two_lane_word_always)
	@$(call load_queue_proof,$(TWO_LANE_WORD_ALWAYS)/rtl,$(TWO_LANE_LOAD_QUEUE_DIR)/proof/word_always,prove,$(abspath $(TWO_LANE_CELL_MODELS)))
	@$(call region_refuted,$(TWO_LANE_LOAD_QUEUE_DIR)/proof/word_always) \
		|| { echo "FAIL two-lane-load-queue-proof-selftest: no failed assertion"; exit 1; }
	@echo "two-lane-load-queue-proof-selftest: the bad ring link failed an assertion"

.PHONY: two-lane-load-queue-bench two-lane-load-queue-bench-selftest
two-lane-load-queue-bench: two-lane-source
	@$(call load_queue_bench,$(TWO_LANE_SOURCE),$(TWO_LANE_LOAD_QUEUE_DIR)/bench,,$(patsubst $(TWO_LANE_SOURCE)/%,%,$(TWO_LANE_CELL_MODELS)))

two-lane-load-queue-bench-selftest: two-lane-source
	@$(two_lane_word_always)
	@$(call load_queue_bench,$(TWO_LANE_WORD_ALWAYS),$(TWO_LANE_LOAD_QUEUE_DIR)/bench_word_always,+test=ring_ratio +period_ns=5.0,$(patsubst $(TWO_LANE_SOURCE)/%,%,$(TWO_LANE_CELL_MODELS))); \
	grep -q 'load_queue checks:' $(TWO_LANE_LOAD_QUEUE_DIR)/bench_word_always/run_1.log \
		|| { echo "FAIL two-lane-load-queue-bench-selftest: no check fired"; exit 1; }; \
	echo "two-lane-load-queue-bench-selftest: a check fired on the bad input"
