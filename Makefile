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

# Equivalence of the placed netlist, with the scan chains stitched, with the RTL.
# The placed netlist comes from the database by the own checks' netlist rule.
PLACED_NETLIST := $(BUILD)/checks/netlists/detail_place.v
EQUIVALENCE_PLACED_DIR := $(BUILD)/equivalence_placed

.PHONY: equivalence-placed
equivalence-placed: EQUIVALENCE_DIR := $(EQUIVALENCE_PLACED_DIR)
equivalence-placed: SYNTH_NETLIST := $(PLACED_NETLIST)
equivalence-placed: $(PLACED_NETLIST)
	$(call content_stage,$(EQUIVALENCE_DIR)/equivalence.stamp,$(RTL_FILES) $(PLACED_NETLIST) $(SYNTH_LIBS),$(EQUIVALENCE_STEPS),$(EQUIVALENCE_DIR)/report.json)

# Continuous integration: function checks, the flow through placement,
# equivalence of its netlist, the early sign-off checks and the floorplan check.
# Each step runs even when an earlier one failed, and the summary counts them.
CI_DIR := $(BUILD)/ci
CI_STEPS := function units place equivalence-placed early floorplan

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== ci step $$step"; \
		if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed+1)); echo "ci step $$step: PASS"; \
		else failed=$$((failed+1)); echo "ci step $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function

ci-units:
	tests/unit/crc32c/run.sh 1 && tests/unit/ring/run.sh 1 && tests/unit/pipeline/run.sh 1

ci-place: place

ci-equivalence-placed: equivalence-placed

ci-early:
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/detail_place.def --out $(CI_DIR)/early

ci-floorplan: check-floorplan
