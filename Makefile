# nvme_tx_digest build: synthesis, equivalence, layout and models

SHELL := /bin/bash
.DEFAULT_GOAL := synth

DESIGN := nvme_tx_digest
BUILD := build
THREADS ?= 8

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Content stamps
# A stage runs again only when its command or the content of its inputs changes, whatever
# their dates. $(1) is the stamp, $(2) the inputs, $(3) the command and $(4) the outputs.
# The stamp holds the command and a hash of each input, and is written only after success.
define content_stage
	@mkdir -p $(dir $(1))
	@{ echo '$(subst ','\'',$(3))'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1) && ls $(4) > /dev/null 2>&1; then \
		rm $(1).new; echo "$(1): inputs unchanged"; \
	else \
		rm -f $(1); echo "$(1): running"; \
		$(3) && mv $(1).new $(1); \
	fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC := constraints/func.sdc
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl $(SYNTH_LIBS)

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/modules/cells_by_module.rpt
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/flavours.rpt

$(SYNTH_NETLIST): FORCE
	$(call content_stage,$(SYNTH_DIR)/synth.stamp,$(SYNTH_INPUTS),$(SYNTH_CMD),$@ $(SYNTH_DIR)/stages)

$(SYNTH_DIR)/modules/cells_by_module.rpt: FORCE
	$(call content_stage,$(SYNTH_DIR)/modules/synth.stamp,$(SYNTH_INPUTS),$(SYNTH_MODULES_CMD),$@)

# Equivalence of the netlist with the RTL
EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_INPUTS = $(RTL_FILES) $(SYNTH_NETLIST) $(SYNTH_LIBS)

.PHONY: equivalence
equivalence: $(SYNTH_NETLIST)
	$(call content_stage,$(EQUIVALENCE_DIR)/equivalence.stamp,$(EQUIVALENCE_INPUTS),$(EQUIVALENCE_STEPS),$(EQUIVALENCE_DIR)/report.json)

# The reference is built from the RTL as it is now, so the netlist must come from the same
# content: the hashes in the synthesis stamp are checked again first.
EQUIVALENCE_STEPS = grep -E '^[0-9a-f]{64}  ' $(SYNTH_DIR)/synth.stamp | sha256sum --check --quiet \
	&& rm -rf $(EQUIVALENCE_DIR)/in && mkdir -p $(EQUIVALENCE_DIR)/in \
	&& $(EQUIVALENCE_REF_CMD) \
	&& $(EQUIVALENCE_NETLIST_CMD) \
	&& cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages \
	&& $(EQUIVALENCE_JOB_CMD) \
	&& $(EQUIVALENCE_CMD)

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(EQUIVALENCE_DIR)

-include flow/flow.mk
-include model/murphi/model.mk
-include scripts/checks.mk
-include eco/eco.mk

# Equivalence of the placed netlist, with the scan chains stitched, with the RTL.
# The placed netlist comes from the database by the own checks' netlist rule.
PLACED_NETLIST := $(BUILD)/checks/netlists/detail_place.v
EQUIVALENCE_PLACED_DIR := $(BUILD)/equivalence_placed

.PHONY: equivalence-placed
equivalence-placed: EQUIVALENCE_DIR := $(EQUIVALENCE_PLACED_DIR)
equivalence-placed: SYNTH_NETLIST := $(PLACED_NETLIST)
equivalence-placed: $(PLACED_NETLIST)
	$(call content_stage,$(EQUIVALENCE_DIR)/equivalence.stamp,$(RTL_FILES) $(PLACED_NETLIST) $(SYNTH_LIBS),$(EQUIVALENCE_STEPS),$(EQUIVALENCE_DIR)/report.json)

# Equivalence of mutants with the RTL
# Each case in tests/cases/mutants is a patch against rtl/, applied to a copy in the build
# folder. Its line "Scopes:" names where the mutant is compared with the RTL: chip, the block,
# ring, the ring node in the surroundings that the specification gives it, or paced, the same
# with ring_clk made from clk at the specified ratio. The mutant is synthesized, its netlist is
# proved against its own RTL, and then compared with the RTL.
# The synthesis job takes the mutant's reference and the mutant job the RTL's. A case passes
# only when the mutant is proved equal, so a difference or an undecided comparison fails it.
MUTANT_CASES := tests/cases/mutants
MUTANTS ?= lane_ends_high link_echo_raise server_load_queue
MUTANT_DIR ?= $(BUILD)/mutant_equivalence
MUTANT_SCOPES ?= chip ring paced
# Patches applied to the RTL before the mutant, for both sides of the comparison
# (eco/ring_node.patch compares a mutant with the released RTL)
MUTANT_BASE_PATCHES ?=

# Scopes
# In the paced view a reset of four ring_clk cycles takes up to 24 rounds of clk.
MUTANT_TOP_chip := $(DESIGN)
MUTANT_FILES_chip := $(patsubst rtl/sram_256x64.sv,$(MUTANT_CASES)/sram_view.sv,$(RTL_FILES))
MUTANT_REMOVE_chip := --remove-port scan_out
MUTANT_CLOCKS_chip := clk ring_clk
MUTANT_ROUNDS_chip := 4
MUTANT_TOP_ring := ring_node_view
MUTANT_FILES_ring := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/ring_link.sv rtl/ring_server.sv rtl/ring_node.sv \
	$(MUTANT_CASES)/ring_node_view.sv
MUTANT_CLOCKS_ring := clk ring_clk
MUTANT_ROUNDS_ring := 4
MUTANT_TOP_paced := ring_node_paced
MUTANT_FILES_paced := $(MUTANT_FILES_ring) $(MUTANT_CASES)/ring_node_paced.sv
MUTANT_CLOCKS_paced := clk
MUTANT_ROUNDS_paced := 24

.PHONY: mutant-equivalence mutant-equivalence-case
mutant-equivalence:
	@mkdir -p $(MUTANT_DIR); rm -f $(MUTANT_DIR)/summary.txt; failed=0; \
	for name in $(MUTANTS); do \
		scopes=$$(sed -n 's/^Scopes: //p' $(MUTANT_CASES)/$$name.patch); \
		if [ -z "$$scopes" ]; then echo "$$name: no patch or no Scopes line"; failed=$$((failed+1)); fi; \
		for scope in $$scopes; do \
			case " $(MUTANT_SCOPES) " in *" $$scope "*) ;; *) continue;; esac; \
			echo "== mutant $$name, $$scope"; \
			$(MAKE) --no-print-directory mutant-equivalence-case NAME=$$name SCOPE=$$scope || failed=$$((failed+1)); \
			echo "$$name $$scope $$(cat $(MUTANT_DIR)/$$name/$$scope/mutant/verdict 2> /dev/null || echo failed)" \
				>> $(MUTANT_DIR)/summary.txt; \
		done; \
	done; \
	echo "mutant scope verdict seconds"; cat $(MUTANT_DIR)/summary.txt; test $$failed -eq 0

MUTANT_CASE_DIR = $(abspath $(MUTANT_DIR)/$(NAME)/$(SCOPE))
MUTANT_GOLDEN_DIR = $(abspath $(MUTANT_DIR)/golden/$(SCOPE))
MUTANT_TOP = $(MUTANT_TOP_$(SCOPE))
MUTANT_FILES = $(MUTANT_FILES_$(SCOPE))

mutant-equivalence-case:
	test -f $(MUTANT_CASES)/$(NAME).patch && test -n "$(MUTANT_TOP)"
	rm -rf $(MUTANT_CASE_DIR) $(MUTANT_GOLDEN_DIR)
	mkdir -p $(MUTANT_CASE_DIR)/base/$(MUTANT_CASES) $(MUTANT_CASE_DIR)/ref $(MUTANT_CASE_DIR)/synth $(MUTANT_GOLDEN_DIR)
	cp -r rtl $(MUTANT_CASE_DIR)/base/rtl
	cp $(MUTANT_CASES)/*.sv $(MUTANT_CASE_DIR)/base/$(MUTANT_CASES)/
	for base in $(MUTANT_BASE_PATCHES); do patch -p1 -s -d $(MUTANT_CASE_DIR)/base < $$base || exit 1; done
	cp -r $(MUTANT_CASE_DIR)/base $(MUTANT_CASE_DIR)/src
	patch -p1 -s -d $(MUTANT_CASE_DIR)/src < $(MUTANT_CASES)/$(NAME).patch

	$(call MUTANT_REF_CMD,$(MUTANT_CASE_DIR)/base,$(MUTANT_GOLDEN_DIR),$(MUTANT_TOP),$(MUTANT_FILES),$(MUTANT_REMOVE_$(SCOPE)))
	$(call MUTANT_REF_CMD,$(MUTANT_CASE_DIR)/src,$(MUTANT_CASE_DIR)/ref,$(MUTANT_TOP),$(MUTANT_FILES),$(MUTANT_REMOVE_$(SCOPE)))
	$(call MUTANT_SYNTH_CMD_$(SCOPE),$(MUTANT_CASE_DIR)/src,$(MUTANT_CASE_DIR)/synth,$(MUTANT_TOP),$(MUTANT_FILES))

	mkdir -p $(MUTANT_CASE_DIR)/synthesis/in $(MUTANT_CASE_DIR)/mutant/in
	cp $(MUTANT_CASE_DIR)/ref/ref.v $(MUTANT_CASE_DIR)/ref/ref.v.boxes $(MUTANT_CASE_DIR)/ref/ref.findings \
		$(MUTANT_CASE_DIR)/synthesis/in/
	cp $(MUTANT_GOLDEN_DIR)/ref.v $(MUTANT_GOLDEN_DIR)/ref.v.boxes $(MUTANT_GOLDEN_DIR)/ref.findings \
		$(MUTANT_CASE_DIR)/mutant/in/
	for job in synthesis mutant; do \
		perl -0pe 's/,\s*scan_out\s*\)/)/; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/' \
			$(MUTANT_CASE_DIR)/synth/$(MUTANT_TOP).v > $(MUTANT_CASE_DIR)/$$job/in/netlist.v \
			&& cp -r $(MUTANT_CASE_DIR)/synth/stages $(MUTANT_CASE_DIR)/$$job/in/stages || exit 1; \
	done
	$(call MUTANT_JOB_CMD,$(MUTANT_CASE_DIR)/synthesis,$(MUTANT_TOP),synthesis,$(MUTANT_CLOCKS_$(SCOPE)))
	$(call MUTANT_JOB_CMD,$(MUTANT_CASE_DIR)/mutant,$(MUTANT_TOP),mutant,$(MUTANT_CLOCKS_$(SCOPE)),$(MUTANT_ROUNDS_$(SCOPE)))

	$(call MUTANT_EQUIVALENCE_CMD,$(MUTANT_CASE_DIR)/synthesis)
	$(call MUTANT_EQUIVALENCE_CMD,$(MUTANT_CASE_DIR)/mutant)

# Continuous integration: function checks of the released one-lane design (release 1.5, the
# patched copy that make builds from eco/, eco/ring_reset and eco/header_length), its flow
# through placement, equivalence of its placed netlist, the early sign-off checks and the
# floorplan check, the same for the two-lane derivative (flow/two_lane.mk), and the lock,
# design and bench of release 1.0.
# Each step runs even when an earlier one failed, and the summary counts them. The
# function steps and the layout steps run side by side, each group in its order, with
# each step's output in its own log that is shown when the step ends.
CI_DIR := $(BUILD)/ci
CI_FUNCTION_STEPS := function function-1.0 units
CI_LAYOUT_STEPS := place equivalence-placed early floorplan
CI_TWO_LANE_STEPS := two-lane-function two-lane-place two-lane-equivalence-placed two-lane-early two-lane-floorplan
CI_STEPS := $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS) $(CI_TWO_LANE_STEPS)

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci: eco-source ring-reset-source header-length-source two-lane-source
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.verdict; \
	run_steps() { \
		for step in "$$@"; do \
			start=$$(date +%s); \
			if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
			echo "$$verdict $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$step.verdict; \
			echo "== ci step $$step"; tail -n 25 $(CI_DIR)/$$step.log; echo "ci step $$step: $$verdict ($$(( $$(date +%s) - start )) s)"; \
		done; \
	}; \
	run_steps $(CI_FUNCTION_STEPS) & run_steps $(CI_LAYOUT_STEPS) & run_steps $(CI_TWO_LANE_STEPS) & wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if grep -qs '^PASS' $(CI_DIR)/$$step.verdict; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/$(DESIGN)_header_length.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function

ci-function-1.0:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(CI_DIR)/function-1.0

# The pipeline's unit test runs on release 1.0's and release 1.5's RTL at one lane and on the
# two-lane derivative's at two.
# Release 1.0's ring node has the clk-side hole of design review row E2, so its directed runs
# of that case are listed misses there and must fail. The ring node of releases 1.4 and 1.5 is
# checked by its own counting rule, which the directed runs of row F1 need, so they run on it
# alone. Release 1.5's reset synchronizers are built from kit cells, whose models its runs read.
ci-units:
	tests/unit/crc32c/run.sh 1 && RING_UNIT_MISSES='*_stale_echo_*' tests/unit/ring/run.sh 1 && tests/unit/pipeline/run.sh 1 \
		&& PIPELINE_UNIT_RTL=$(CURDIR)/$(HEADER_SOURCE)/rtl PIPELINE_UNIT_LANES=1 PIPELINE_UNIT_BUILD=$(CURDIR)/$(BUILD)/header_length/unit \
			tests/unit/pipeline/run.sh 1 \
		&& PIPELINE_UNIT_RTL=$(CURDIR)/$(TWO_LANE_SOURCE)/rtl PIPELINE_UNIT_LANES=2 PIPELINE_UNIT_BUILD=$(CURDIR)/$(BUILD)/two_lane/unit \
			tests/unit/pipeline/run.sh 1 \
		&& RING_UNIT_RTL=$(CURDIR)/$(ECO_SOURCE)/rtl RING_UNIT_BUILD=$(CURDIR)/$(BUILD)/ring/unit_eco tests/unit/ring/run.sh 1 \
		&& RING_UNIT_RTL=$(CURDIR)/$(RESET_SOURCE)/rtl RING_UNIT_RULES=1.4 RING_UNIT_BUILD=$(CURDIR)/$(BUILD)/ring/unit_ring_reset \
			tests/unit/ring/run.sh 1 \
		&& RING_UNIT_RTL=$(CURDIR)/$(HEADER_SOURCE)/rtl RING_UNIT_CELLS="$(addprefix $(CURDIR)/,$(HEADER_CELL_MODELS))" \
			RING_UNIT_RULES=1.4 RING_UNIT_BUILD=$(CURDIR)/$(BUILD)/ring/unit_header_length tests/unit/ring/run.sh 1

ci-place: header-length-place

ci-equivalence-placed: header-length-equivalence-placed

ci-early:
	signoff run signoff/$(DESIGN)_header_length.toml --early $(HEADER_FLOW_DIR)/detail_place.def --out $(CI_DIR)/early

ci-floorplan: header-length-check-floorplan

# The two-lane derivative: function checks on its RTL, its flow through placement, the placed
# netlist's equivalence, the early checks and the floorplan check
ci-two-lane-function:
	signoff run signoff/$(DESIGN)_two_lane.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/two_lane_function

ci-two-lane-place: two-lane-place

ci-two-lane-equivalence-placed: two-lane-equivalence-placed

ci-two-lane-early:
	signoff run signoff/$(DESIGN)_two_lane.toml --early $(TWO_LANE_DIR)/flow/detail_place.def --out $(CI_DIR)/two_lane_early

ci-two-lane-floorplan: two-lane-check-floorplan
-include flow/eco.mk
-include flow/recovery.mk
-include flow/ring_reset.mk
-include flow/two_lane.mk
-include flow/two_lane_handoff.mk
-include flow/header_length.mk
-include eco/header_length/bench.mk
