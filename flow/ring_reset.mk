# Release 1.4: the ring reset ECO on release 1.3's routed database, included by the Makefile
# The patches in eco/ring_reset/ go on top of release 1.2's, in a copy in the build folder.
# The stages are the ring ECO's scripts, started from the recovery's final database, and
# write into build/ring_reset/flow.

include tools/ring_reset.mk

RESET_DIR := $(BUILD)/ring_reset
RESET_SOURCE := $(RESET_DIR)/source
RESET_PATCHES := $(sort $(wildcard eco/ring_reset/*.patch))
RESET_SOURCE_INPUTS = $(ECO_SOURCE_INPUTS) $(RESET_PATCHES)

# Patched copy
RESET_SOURCE_CMD = rm -rf $(RESET_SOURCE) && mkdir -p $(RESET_SOURCE) \
	&& cp -r $(ECO_COPIED) $(RESET_SOURCE)/ \
	&& for patch in $(ECO_PATCHES) $(RESET_PATCHES); do patch -s -p1 -d $(RESET_SOURCE) < $$patch || exit 1; done \
	&& python3 eco/source_json.py $(RESET_SOURCE)/design.json $(RESET_SOURCE) > $(RESET_SOURCE)/eco_design.json

.PHONY: ring-reset-source
ring-reset-source: $(RESET_SOURCE)/eco_design.json
$(RESET_SOURCE)/eco_design.json: FORCE
	$(call content_stage,$(RESET_DIR)/source.stamp,$(RESET_SOURCE_INPUTS),$(RESET_SOURCE_CMD),$@)

# Synthesis of the patched RTL. The reset synchronizers are kept as written, so their
# scan mux stays a gate of its own, and the paths into the ring node are reported.
RESET_SYNTH_DIR := $(RESET_DIR)/synth
RESET_SYNTH_NETLIST := $(RESET_SYNTH_DIR)/$(DESIGN).v
RESET_RTL_FILES := $(addprefix $(RESET_SOURCE)/,$(RTL_FILES))
RESET_SYNTH_KEEP := u_reset_main u_reset_ring
RESET_SYNTH_REPORT_TO := u_ring.*

.PHONY: ring-reset-synth
ring-reset-synth: $(RESET_SYNTH_NETLIST)
$(RESET_SYNTH_NETLIST): SYNTH_DIR := $(RESET_SYNTH_DIR)
$(RESET_SYNTH_NETLIST): RTL_FILES := $(RESET_RTL_FILES)
$(RESET_SYNTH_NETLIST): $(RESET_SOURCE)/eco_design.json FORCE
	@mkdir -p $(RESET_SYNTH_DIR)
	$(call content_stage,$(RESET_SYNTH_DIR)/synth.stamp,$(RESET_RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl $(SYNTH_LIBS),$(RESET_SYNTH_CMD),$@ $(RESET_SYNTH_DIR)/stages $(RESET_SYNTH_DIR)/report_to.rpt)

# Edit list and patched netlist: release 1.2's patched netlist, which names the registers
# as the database does, with the changed registers' cones from the new synthesis. The
# cones stop at the synchronized resets. Each joins the start's own reset net, or where
# release 1.2 left none that the functional mode frees of the raw reset port, a copy of
# release 1.0's reset mux.
# Registers whose cones are replaced: the whole ring link, both synchronizers of the
# other side's reset, and the ring server's registers that read a changed signal or a
# reset that release 1.2's synthesis had merged with its raw port.
RESET_SCOPE := u_ring.u_link. u_ring.u_sync_rst. u_ring.u_sync_ring_rst. \
	u_ring.u_server.main_down u_ring.u_server.main_due u_ring.u_server.ring_echo \
	u_ring.u_server.shared_history u_ring.u_server.acknowledge_toggle u_ring.u_server.load_valid \
	u_ring.u_server.read_valid u_ring.u_server.load_queue u_ring.u_server.load_seq \
	u_ring.u_server.answer_value u_ring.u_server.dropped_echo u_ring.u_server.counter[3]
RESET_BOUNDARY := u_reset_main.rst u_reset_ring.rst
RESET_PATCHED_DIR := $(RESET_DIR)/synth_patched
RESET_PATCHED_NETLIST := $(RESET_PATCHED_DIR)/$(DESIGN).v
RESET_FLOW_DIR := $(RESET_DIR)/flow
RESET_EDITS := $(RESET_FLOW_DIR)/eco_edits.tcl
RESET_EDITS_CMD = mkdir -p $(RESET_PATCHED_DIR) $(RESET_FLOW_DIR) && python3 flow/eco_cones.py \
	--new $(RESET_SYNTH_NETLIST) --old $(ECO_PATCHED_NETLIST) $(addprefix --scope ,$(RESET_SCOPE)) \
	$(addprefix --boundary ,$(RESET_BOUNDARY)) --case scan_mode=0 --reference $(SYNTH_NETLIST) \
	$(addprefix --lib ,$(SYNTH_LIBS)) --prefix reset_eco \
	$(addprefix --lef ,$(ECO_PATCHED_LEFS)) --output $(RESET_EDITS) --patched-netlist $(RESET_PATCHED_NETLIST) \
	> $(RESET_PATCHED_DIR)/patch.log 2>&1 || { tail -n 20 $(RESET_PATCHED_DIR)/patch.log; exit 1; }

.PHONY: ring-reset-synth-patched
ring-reset-synth-patched: $(RESET_PATCHED_NETLIST)
$(RESET_PATCHED_NETLIST): $(RESET_SYNTH_NETLIST) $(ECO_PATCHED_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_stage,$(RESET_PATCHED_DIR)/patch.stamp,flow/eco_cones.py $(RESET_SYNTH_NETLIST) $(ECO_PATCHED_NETLIST) $(SYNTH_NETLIST) $(ECO_PATCHED_LEFS) $(SYNTH_LIBS),$(RESET_EDITS_CMD),$@ $(RESET_EDITS))
$(RESET_EDITS): $(RESET_PATCHED_NETLIST)

# Equivalence of the patched netlist with the patched RTL, with release 1.0's synthesis
# stages as hints, as for release 1.2
.PHONY: ring-reset-equivalence-patched ring-reset-equivalence-patched-run
ring-reset-equivalence-patched: $(RESET_PATCHED_NETLIST)
	$(MAKE) --no-print-directory ring-reset-equivalence-patched-run
ring-reset-equivalence-patched-run: EQUIVALENCE_DIR := $(RESET_DIR)/equivalence_patched
ring-reset-equivalence-patched-run: SYNTH_NETLIST := $(RESET_PATCHED_NETLIST)
ring-reset-equivalence-patched-run: RTL_FILES := $(RESET_RTL_FILES)
ring-reset-equivalence-patched-run:
	$(call content_stage,$(EQUIVALENCE_DIR)/equivalence.stamp,$(RTL_FILES) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages/* $(SYNTH_LIBS),$(ECO_EQUIVALENCE_STEPS),$(EQUIVALENCE_DIR)/report.json)

# Layout stages, on the recovery's database, which holds RVT cells
RESET_START := $(RECOVERY_FLOW_DIR)/final.odb
RESET_START_DEF := $(RECOVERY_FLOW_DIR)/final.def
RESET_THREADS := 8
RESET_COMMON := $(ECO_COMMON)
RESET_ENV := FLOW_BUILD_DIR=$(RESET_FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	FLOW_THREADS=$(RESET_THREADS) FLOW_FLAVORS="L SL R"
RESET_LAYOUT = $(RESET_ENV) $(1) $(call LAYOUT_CMD,flow/$(2).tcl,$(RESET_FLOW_DIR)/$(3).log) > /dev/null \
	|| { tail -n 30 $(RESET_FLOW_DIR)/$(3).log; exit 1; }
RESET_MODES := func shift

$(RESET_FLOW_DIR)/eco_patch.odb: private LAYOUT_THREADS = $(RESET_THREADS)
$(RESET_FLOW_DIR)/eco_patch.odb: $(RECOVERY_FLOW_DIR)/final.odb $(RESET_PATCHED_NETLIST) FORCE
	$(call content_stage,$(RESET_FLOW_DIR)/eco_patch.stamp,flow/eco_patch.tcl flow/queries.tcl $(RESET_COMMON) $(RESET_START) $(RESET_EDITS),$(call RESET_LAYOUT,ECO_START=$(RESET_START) ECO_EDITS=$(RESET_EDITS),eco_patch,eco_patch),$@ $(RESET_FLOW_DIR)/eco_endpoints.txt $(RESET_FLOW_DIR)/eco_nets.txt $(RESET_FLOW_DIR)/eco_cells.txt)

# Slack of the ECO's endpoints, each mode in a session of its own
RESET_TIMING_CMD = $(foreach mode,$(RESET_MODES),$(call RESET_LAYOUT,ECO_TIMING_STAGE=$(1) ECO_MODE=$(mode),eco_timing,$(1)_$(mode)) &&) true
define reset_timing
$(RESET_FLOW_DIR)/reports/$(1)_func.slack: private LAYOUT_THREADS = $(RESET_THREADS)
$(RESET_FLOW_DIR)/reports/$(1)_func.slack: $(RESET_FLOW_DIR)/$(1).odb FORCE
	$$(call content_stage,$(RESET_FLOW_DIR)/$(1)_timing.stamp,flow/eco_timing.tcl $(RESET_COMMON) constraints/shift.sdc $(RESET_FLOW_DIR)/$(1).odb $(RESET_FLOW_DIR)/eco_endpoints.txt,$$(call RESET_TIMING_CMD,$(1)),$(foreach mode,$(RESET_MODES),$(RESET_FLOW_DIR)/reports/$(1)_$(mode).slack $(RESET_FLOW_DIR)/reports/$(1)_$(mode).summary))
endef
$(eval $(call reset_timing,eco_patch))
$(eval $(call reset_timing,final))

# Hold repair of the endpoints that miss, and its route. A register of the start that
# the new cones read and that starts a path with under RESET_LEAF_SLACK ps of setup
# slack gets a buffer for the new loads: release 1.3's buffer on u_pipe.s8_valid's far
# load went with the old cone that it fed, and that path was the block's worst.
RESET_HOLD_MARGIN ?=
RESET_LEAF_SLACK := 40
$(RESET_FLOW_DIR)/eco_repair.odb: private LAYOUT_THREADS = $(RESET_THREADS)
$(RESET_FLOW_DIR)/eco_repair.odb: $(RESET_FLOW_DIR)/reports/eco_patch_func.slack FORCE
	$(call content_stage,$(RESET_FLOW_DIR)/eco_repair.stamp,flow/eco_repair.tcl $(RESET_COMMON) $(RESET_FLOW_DIR)/eco_patch.odb $(RESET_FLOW_DIR)/eco_nets.txt $(RESET_FLOW_DIR)/eco_cells.txt $(foreach mode,$(RESET_MODES),$(RESET_FLOW_DIR)/reports/eco_patch_$(mode).slack),$(call RESET_LAYOUT,ECO_HOLD_MARGIN=$(RESET_HOLD_MARGIN) ECO_LEAF_SLACK=$(RESET_LEAF_SLACK),eco_repair,eco_repair),$@)

# Fill and the final views
$(RESET_FLOW_DIR)/final.odb: private LAYOUT_THREADS = $(RESET_THREADS)
$(RESET_FLOW_DIR)/final.odb: $(RESET_FLOW_DIR)/eco_repair.odb FORCE
	$(call content_stage,$(RESET_FLOW_DIR)/final.stamp,flow/eco_final.tcl $(RESET_COMMON) $(RESET_FLOW_DIR)/eco_repair.odb,$(call RESET_LAYOUT,,eco_final,final),$@ $(RESET_FLOW_DIR)/final.def $(RESET_FLOW_DIR)/final.v $(RESET_FLOW_DIR)/final.spef)

RESET_GDS_CMD := $(PYTHON_EXE) flow/gds.py $(RESET_FLOW_DIR)/final.def $(RESET_FLOW_DIR)/final.gds > $(RESET_FLOW_DIR)/gds.log 2>&1 \
	|| { tail -n 20 $(RESET_FLOW_DIR)/gds.log; exit 1; }
$(RESET_FLOW_DIR)/final.gds: $(RESET_FLOW_DIR)/final.odb FORCE
	$(call content_stage,$(RESET_FLOW_DIR)/gds.stamp,flow/gds.py $(RESET_FLOW_DIR)/final.def,$(RESET_GDS_CMD),$@)

# Summary: changes against release 1.3, the endpoints' slack and the router's violations
RESET_SUMMARY := $(RESET_FLOW_DIR)/reports/eco_summary.rpt
RESET_SUMMARY_INPUTS := flow/eco_report.py $(RESET_START_DEF) $(RESET_FLOW_DIR)/final.def \
	$(foreach mode,$(RESET_MODES),$(RESET_FLOW_DIR)/reports/final_$(mode).summary) \
	$(RESET_FLOW_DIR)/reports/eco_patch_drc.rpt $(RESET_FLOW_DIR)/reports/eco_repair_drc.rpt $(RESET_FLOW_DIR)/reports/final_drc.rpt
RESET_SUMMARY_CMD := python3 flow/eco_report.py --start $(RESET_START_DEF) --final $(RESET_FLOW_DIR)/final.def \
	--timing $(foreach mode,$(RESET_MODES),$(RESET_FLOW_DIR)/reports/final_$(mode).summary) \
	--route $(RESET_FLOW_DIR)/reports/eco_patch_drc.rpt $(RESET_FLOW_DIR)/reports/eco_repair_drc.rpt \
	$(RESET_FLOW_DIR)/reports/final_drc.rpt --output $(RESET_SUMMARY)
$(RESET_SUMMARY): $(RESET_FLOW_DIR)/final.odb $(RESET_FLOW_DIR)/reports/final_func.slack FORCE
	$(call content_stage,$(RESET_FLOW_DIR)/summary.stamp,$(RESET_SUMMARY_INPUTS),$(RESET_SUMMARY_CMD),$@)

.PHONY: ring-reset-layout
ring-reset-layout: $(RESET_SUMMARY) $(RESET_FLOW_DIR)/final.gds
	@head -n 6 $(RESET_SUMMARY)

# Slack at SS of the new ring server cones after synthesis, before the layout: the paths
# into RING_DROPPED and its registered increment, and into the ring link
RESET_CONE_REPORT := $(RESET_SYNTH_DIR)/cone_slack.rpt
RESET_CONE_PATTERNS := u_ring.u_server.counter[3]* u_ring.u_server.dropped_increment* u_ring.u_server.acknowledge_toggle* u_ring.u_link.*
.PHONY: ring-reset-cone-slack
ring-reset-cone-slack: $(RESET_SYNTH_NETLIST)
	$(call RESET_CONE_SLACK_CMD,$(RESET_SYNTH_NETLIST),$(RESET_CONE_REPORT),$(foreach pattern,$(RESET_CONE_PATTERNS),'$(pattern)'))
	@grep -A1 '^==\|^Endpoint' $(RESET_CONE_REPORT) | grep '^==\|^Endpoint' | awk '/^==/{print; n=0; next} n++ < 1'

# The project's own checks on the ECO's database: scan shift through every chain, reset in
# four states on release 1.4's RTL and its netlist, SLVT share and clock arrivals
# The checks time RVT cells too. The flavors are private to each target here, so that a
# stage that these targets rebuild first never runs with them.
.PHONY: ring-reset-own-checks
ring-reset-own-checks: private export FLOW_FLAVORS = L SL R
ring-reset-own-checks: $(RESET_SYNTH_NETLIST)
	$(MAKE) --no-print-directory own-check-cells
	$(MAKE) --no-print-directory own-checks CHECK_FLOW_DIR=$(RESET_FLOW_DIR) CHECK_DIR=$(RESET_DIR)/checks \
		RTL_FILES="$(RESET_RTL_FILES)" SYNTH_NETLIST=$(RESET_SYNTH_NETLIST)

# Sign-off of release 1.4: the ECO's database under its own configuration, then its own checks
.PHONY: signoff-ring-reset
signoff-ring-reset: ring-reset-layout $(RESET_PATCHED_NETLIST)
	status=0; \
	signoff run signoff/$(DESIGN)_ring_reset.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory ring-reset-own-checks || status=1; \
	exit $$status

# Hand-off views of release 1.4, made and read back as the earlier releases' are
RESET_HANDOFF_DIR := $(RESET_DIR)/handoff

.PHONY: ring-reset-handoff ring-reset-handoff-check
ring-reset-handoff: private export FLOW_FLAVORS = L SL R
ring-reset-handoff: private FLOW_DIR = $(RESET_FLOW_DIR)
ring-reset-handoff: private HANDOFF_DIR = $(RESET_HANDOFF_DIR)
ring-reset-handoff: private HANDOFF_SDC = $(RESET_HANDOFF_DIR)/func_views.sdc
ring-reset-handoff: $(RESET_FLOW_DIR)/final.odb $(RESET_FLOW_DIR)/final.gds
	$(call content_stage,$(RESET_HANDOFF_DIR)/handoff.stamp,$(HANDOFF_INPUTS),$(HANDOFF_CMD),$(HANDOFF_OUTPUTS))

# The netlist's proof runs without a guide: the stages of release 1.4's own synthesis, and
# those of release 1.2's, left it undecided on 17 points of the output stage, and without a
# guide it is decided in about half an hour (run record eco-ring-reset).
ring-reset-handoff-check: private export FLOW_FLAVORS = L SL R
ring-reset-handoff-check:
	$(MAKE) --no-print-directory handoff-check HANDOFF_VIEWS=$(RESET_HANDOFF_DIR) CHECK_FLOW_DIR=$(RESET_FLOW_DIR) \
		CHECK_DIR=$(RESET_DIR)/checks RTL_FILES="$(RESET_RTL_FILES)" SYNTH_LIBS="$(RECOVERY_LIBS)" HANDOFF_SYNTH_DIR=none

# Pictures of the ECO's routed block for the documents, and each macro's slack
.PHONY: ring-reset-doc-pictures ring-reset-macro-paths
ring-reset-doc-pictures: ring-reset-layout
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(RESET_FLOW_DIR)/final.def FLOW_PICTURE_NAME=routed \
		FLOW_PICTURE_CONGESTION=$(RESET_FLOW_DIR)/reports/eco_patch_congestion.rpt FLOW_FLAVORS="L SL R" \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(RESET_FLOW_DIR)/routed_picture.log 2>&1 \
		|| { tail -n 20 $(RESET_FLOW_DIR)/routed_picture.log; exit 1; }
	mkdir -p doc/pictures
	convert $(RESET_FLOW_DIR)/routed.png -resize 28% doc/pictures/routed_cells.png
	convert $(RESET_FLOW_DIR)/routed_wires.png -resize 45% doc/pictures/routed_wires.png

ring-reset-macro-paths: private export FLOW_FLAVORS = L SL R
ring-reset-macro-paths: ring-reset-layout
	FLOW_BUILD_DIR=$(RESET_FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(LAYOUT_THREADS) \
		$(call LAYOUT_CMD,flow/macro_paths.tcl,$(RESET_FLOW_DIR)/macro_paths.log) > /dev/null \
		|| { tail -n 30 $(RESET_FLOW_DIR)/macro_paths.log; exit 1; }
	@cat $(RESET_FLOW_DIR)/reports/macro_paths.rpt

# The ring node unit test's directed runs of design review row F1 before and after the
# change that removed the refusal during a drop report. The runs must fail after reaching
# the case on release 1.2's RTL with the ring reset patch of commit 7072396, taken from git,
# and pass on release 1.4's.
RESET_DROP_REPORT := $(RESET_DIR)/drop_report
RESET_BEFORE_F1_COMMIT := 7072396

.PHONY: ring-reset-drop-report-before-after
ring-reset-drop-report-before-after: eco-source ring-reset-source
	rm -rf $(RESET_DROP_REPORT) && mkdir -p $(RESET_DROP_REPORT)/before
	cp -r $(ECO_SOURCE)/rtl $(RESET_DROP_REPORT)/before/
	git show $(RESET_BEFORE_F1_COMMIT):eco/ring_reset/ring_reset.patch > $(RESET_DROP_REPORT)/ring_reset_before.patch
	patch -s -p1 -d $(RESET_DROP_REPORT)/before < $(RESET_DROP_REPORT)/ring_reset_before.patch
	@status=0; \
	for side in before after; do \
		if [ $$side = before ]; then rtl=$(CURDIR)/$(RESET_DROP_REPORT)/before/rtl; else rtl=$(CURDIR)/$(RESET_SOURCE)/rtl; fi; \
		work=$(CURDIR)/$(RESET_DROP_REPORT)/runs-$$side; \
		RING_UNIT_RUNS=drop_report RING_UNIT_RULES=1.4 RING_UNIT_RTL=$$rtl RING_UNIT_BUILD=$$work \
			tests/unit/ring/run.sh > $(RESET_DROP_REPORT)/$$side.log 2>&1 && verdict=PASS || verdict=FAIL; \
		grep '^FAILED: build' $(RESET_DROP_REPORT)/$$side.log && status=1; \
		runs=0; reached_and_failed=0; reached=0; \
		for log in $$work/*_drop_report_*.log; do \
			[ -f $$log ] || continue; \
			runs=$$((runs + 1)); \
			summary=$$(grep -h '^ring_node_drop_report_tb: [0-9]' $$log | sed 's/^ring_node_drop_report_tb: //'); \
			bench=$$(grep -h -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
			echo "$$side, $$(basename $$log .log): $${bench:-no verdict}, $${summary:-no summary}"; \
			case "$$summary" in *" cases, "*" reads dropped, 0 reach"*|"") ;; *) reached=$$((reached + 1));; esac; \
			case "$$bench $$summary" in "BENCH FAIL "*" reads dropped, 0 reach"*) ;; "BENCH FAIL "*" cases, "*) reached_and_failed=$$((reached_and_failed + 1));; esac; \
		done; \
		echo "$$side: run.sh $$verdict, $$runs runs, $$reached of them reach F1, $$reached_and_failed fail after reaching it"; \
		if [ $$side = before ]; then \
			grep -h -m 1 'reaches F1.*refused' $$work/sim_drop_report_1000_5000.log || true; \
			grep -h -m 1 '^FAIL' $$work/sim_drop_report_1000_5000.log || true; \
			[ $$verdict = FAIL ] && [ $$runs -gt 0 ] && [ $$reached_and_failed -eq $$runs ] || status=1; \
		else \
			[ $$verdict = PASS ] && [ $$runs -gt 0 ] && [ $$reached -eq $$runs ] || status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "F1 runs: they fail before the change and pass after it, as expected"; \
	else echo "F1 runs: not as expected (they must fail after reaching F1 before the change and pass after it)"; fi; \
	exit $$status
