# Release 1.2: the ring node ECO on release 1.0's routed database, included by the Makefile
# The patches in eco/ are applied to a copy of the sources in the build folder, so rtl/ and
# tb/ stay those of release 1.0 and make still rebuilds its database.

ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model design.json
ECO_SOURCE_INPUTS = $(ECO_PATCHES) eco/source_json.py $(shell find $(ECO_COPIED) -type f | sort)

# Patched copy
# design.json in the copy names the copy's files, so sign-off, the bench and synthesis read
# the patched RTL and bench from there.
ECO_SOURCE_CMD = rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) \
	&& cp -r $(ECO_COPIED) $(ECO_SOURCE)/ \
	&& for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done \
	&& python3 eco/source_json.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $(ECO_SOURCE)/eco_design.json

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/eco_design.json
$(ECO_SOURCE)/eco_design.json: FORCE
	$(call content_stage,$(ECO_DIR)/source.stamp,$(ECO_SOURCE_INPUTS),$(ECO_SOURCE_CMD),$@)

# Synthesis of the patched RTL, with release 1.0's script and constraints
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)
$(ECO_SYNTH_NETLIST): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_SOURCE)/eco_design.json FORCE
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call content_stage,$(ECO_SYNTH_DIR)/synth.stamp,$(ECO_RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl $(SYNTH_LIBS),$(SYNTH_CMD),$@ $(ECO_SYNTH_DIR)/stages)

# The netlist that the ECO stage patches into the layout, as a synthesized netlist: release
# 1.0's synthesis with the changed registers' cones taken from the new synthesis and the old
# cones swept. It is what the sign-off compares the ECO's layout with, register by register,
# because a full synthesis of the patched RTL shares no gates with release 1.0's.
ECO_PATCHED_DIR := $(ECO_DIR)/synth_patched
ECO_RELEASE_NETLIST := $(SYNTH_NETLIST)
ECO_PATCHED_NETLIST := $(ECO_PATCHED_DIR)/$(DESIGN).v
ECO_PATCHED_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
ECO_PATCHED_CMD = mkdir -p $(ECO_PATCHED_DIR) && python3 flow/eco_cones.py --new $(ECO_SYNTH_NETLIST) --old $(ECO_RELEASE_NETLIST) \
	$(addprefix --scope ,$(ECO_SCOPE)) $(addprefix --lef ,$(ECO_PATCHED_LEFS)) --output $(ECO_PATCHED_DIR)/edits.tcl \
	--patched-netlist $(ECO_PATCHED_NETLIST) > $(ECO_PATCHED_DIR)/patch.log 2>&1 || { tail -n 20 $(ECO_PATCHED_DIR)/patch.log; exit 1; }

.PHONY: eco-synth-patched
eco-synth-patched: $(ECO_PATCHED_NETLIST)
$(ECO_PATCHED_NETLIST): $(ECO_SYNTH_NETLIST) $(ECO_RELEASE_NETLIST) FORCE
	$(call content_stage,$(ECO_PATCHED_DIR)/patch.stamp,flow/eco_cones.py $(ECO_SYNTH_NETLIST) $(ECO_RELEASE_NETLIST) $(ECO_PATCHED_LEFS),$(ECO_PATCHED_CMD),$@)

# Equivalence of that netlist with the patched RTL. The hints are release 1.0's synthesis
# stages, whose registers and gates the patched netlist keeps outside the ring link.
ECO_EQUIVALENCE_DIR := $(ECO_DIR)/equivalence
ECO_EQUIVALENCE_STEPS = rm -rf $(EQUIVALENCE_DIR)/in && mkdir -p $(EQUIVALENCE_DIR)/in \
	&& $(EQUIVALENCE_REF_CMD) \
	&& $(EQUIVALENCE_NETLIST_CMD) \
	&& cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages \
	&& $(EQUIVALENCE_JOB_CMD) \
	&& $(EQUIVALENCE_CMD)

# The settings of the run go to a target without prerequisites, since make hands a target's
# own settings on to the targets that it builds first.
.PHONY: eco-equivalence-patched eco-equivalence-patched-run
eco-equivalence-patched: $(ECO_PATCHED_NETLIST)
	$(MAKE) --no-print-directory eco-equivalence-patched-run
eco-equivalence-patched-run: EQUIVALENCE_DIR := $(ECO_DIR)/equivalence_patched
eco-equivalence-patched-run: SYNTH_NETLIST := $(ECO_PATCHED_NETLIST)
eco-equivalence-patched-run: RTL_FILES := $(ECO_RTL_FILES)
eco-equivalence-patched-run:
	$(call content_stage,$(EQUIVALENCE_DIR)/equivalence.stamp,$(RTL_FILES) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages/* $(SYNTH_LIBS),$(ECO_EQUIVALENCE_STEPS),$(EQUIVALENCE_DIR)/report.json)

.PHONY: eco-equivalence
eco-equivalence: EQUIVALENCE_DIR := $(ECO_EQUIVALENCE_DIR)
eco-equivalence: SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-equivalence: SYNTH_NETLIST := $(ECO_SYNTH_NETLIST)
eco-equivalence: RTL_FILES := $(ECO_RTL_FILES)
eco-equivalence: $(ECO_SYNTH_NETLIST)
	$(call content_stage,$(EQUIVALENCE_DIR)/equivalence.stamp,$(RTL_FILES) $(SYNTH_NETLIST) $(SYNTH_LIBS),$(EQUIVALENCE_STEPS),$(EQUIVALENCE_DIR)/report.json)

# The project's own checks on the ECO database: scan shift through every chain, the
# restitched ring chain included, reset in four states on the patched RTL and its netlist,
# SLVT share and clock skew.
.PHONY: eco-own-checks
# The checks' file lists name the cell models in the release's check folder, so they are
# made there first.
eco-own-checks: $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory own-check-cells
	$(MAKE) --no-print-directory own-checks CHECK_FLOW_DIR=$(ECO_DIR)/flow CHECK_DIR=$(ECO_DIR)/checks \
		RTL_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)

# Cells that the ECO removed, as [frozen] exceptions of its sign-off
ECO_FROZEN_EXCEPT := $(ECO_DIR)/flow/frozen_except.toml
$(ECO_FROZEN_EXCEPT): eco-layout
	python3 eco/frozen_except.py $(ECO_DIR)/flow/reports/eco_summary.rpt $@

# Sign-off of release 1.2: the ECO database under its own configuration, then its own checks
.PHONY: signoff-eco
signoff-eco: eco-layout $(ECO_FROZEN_EXCEPT) $(ECO_PATCHED_NETLIST)
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Read-back of the hand-off views built from the ECO database, against the patched RTL. The
# netlist's proof is guided by the stages of the patched RTL's own synthesis.
.PHONY: eco-handoff-check
eco-handoff-check: $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory handoff-check HANDOFF_VIEWS=$(ECO_DIR)/handoff CHECK_FLOW_DIR=$(ECO_DIR)/flow \
		CHECK_DIR=$(ECO_DIR)/checks RTL_FILES="$(ECO_RTL_FILES)" HANDOFF_SYNTH_DIR=$(ECO_SYNTH_DIR)

# The release 1.2 bench on release 1.0's RTL: the bench patch alone, applied to a copy, and the
# ring_ratio runs in the simulator. They are expected to fail on release 1.0 (see the ECO's run
# record), so the target prints each run's verdict and fails when any run fails.
ECO_RELEASE_BENCH := $(ECO_DIR)/bench_on_release
ECO_RATIO_RUNS := 1.0 5.0 10.0

.PHONY: eco-bench-on-release
eco-bench-on-release:
	rm -rf $(ECO_RELEASE_BENCH) && mkdir -p $(ECO_RELEASE_BENCH)/logs && cp -r $(ECO_COPIED) $(ECO_RELEASE_BENCH)/
	patch -s -p1 -d $(ECO_RELEASE_BENCH) < eco/bench.patch
	cd $(ECO_RELEASE_BENCH) && python3 -c 'import json; d = json.load(open("design.json")); \
		print("\n".join(["-Itb", "-Imodel", "--timescale 1ns/1ps", "tb/cells/fakeram_256x64.sv", "tb/cells/ICGx1_ASAP7_75t_L.sv"] + d["files"] + d["bench"]["files"]))' > files.f
	cd $(ECO_RELEASE_BENCH) && $(call VERILATE_CMD,files.f,nvme_tx_digest_tb,obj) > logs/build.log 2>&1 || { tail -n 20 $(ECO_RELEASE_BENCH)/logs/build.log; exit 1; }
	@failed=0; for period in $(ECO_RATIO_RUNS); do \
		log=$(ECO_RELEASE_BENCH)/logs/ring_ratio_$$period.log; \
		(cd $(ECO_RELEASE_BENCH) && obj/Vnvme_tx_digest_tb +test=ring_ratio +period_ns=$$period) > $$log 2>&1 || failed=1; \
		echo "ring_ratio, clk period $$period ns: $$(grep -c '^MISMATCH' $$log) mismatches, $$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)"; \
		grep -m 3 '^MISMATCH' $$log || true; \
	done; exit $$failed

# The ring node unit test's directed runs of design review row E2 on release 1.1's RTL, which
# must fail after reaching the case, and on release 1.2's, which must pass. Release 1.1's RTL is
# rtl/ with the ring link patch of its release commit, taken from git: a copy of that patch in
# eco/ would be applied to release 1.2's sources as well.
ECO_STALE_ECHO := $(ECO_DIR)/stale_echo
RELEASE_1_1_COMMIT := bbec50e

.PHONY: eco-stale-echo-on-releases
eco-stale-echo-on-releases: eco-source
	rm -rf $(ECO_STALE_ECHO) && mkdir -p $(ECO_STALE_ECHO)/release-1.1
	cp -r rtl $(ECO_STALE_ECHO)/release-1.1/
	git show $(RELEASE_1_1_COMMIT):eco/ring_link.patch > $(ECO_STALE_ECHO)/ring_link_release_1.1.patch
	patch -s -p1 -d $(ECO_STALE_ECHO)/release-1.1 < $(ECO_STALE_ECHO)/ring_link_release_1.1.patch
	@status=0; \
	for release in 1.1 1.2; do \
		if [ $$release = 1.1 ]; then rtl=$(CURDIR)/$(ECO_STALE_ECHO)/release-1.1/rtl; else rtl=$(CURDIR)/$(ECO_SOURCE)/rtl; fi; \
		work=$(CURDIR)/$(ECO_STALE_ECHO)/runs-$$release; \
		RING_UNIT_RUNS=stale_echo RING_UNIT_RTL=$$rtl RING_UNIT_BUILD=$$work \
			tests/unit/ring/run.sh > $(ECO_STALE_ECHO)/release-$$release.log 2>&1 && verdict=PASS || verdict=FAIL; \
		grep '^FAILED: build' $(ECO_STALE_ECHO)/release-$$release.log && status=1; \
		runs=0; reached_and_failed=0; \
		for log in $$work/*_stale_echo_*.log; do \
			runs=$$((runs + 1)); \
			summary=$$(grep -h '^ring_node_stale_echo_tb: [0-9]' $$log | sed 's/^ring_node_stale_echo_tb: //'); \
			bench=$$(grep -h -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
			echo "release $$release, $$(basename $$log .log): $${bench:-no verdict}, $${summary:-no summary}"; \
			case "$$bench $$summary" in "BENCH FAIL "*" cases, 0 reach"*) ;; "BENCH FAIL "*" cases, "*) reached_and_failed=$$((reached_and_failed + 1));; esac; \
		done; \
		echo "release $$release: run.sh $$verdict, $$runs runs, $$reached_and_failed of them fail after reaching E2"; \
		if [ $$release = 1.1 ]; then \
			grep -h -m 1 'released on a stale echo' $$work/sim_stale_echo_1000_1000.log || true; \
			grep -h -m 1 'after its error answer' $$work/sim_stale_echo_1000_1000.log || true; \
			[ $$verdict = FAIL ] && [ $$runs -gt 0 ] && [ $$reached_and_failed -eq $$runs ] || status=1; \
		else \
			[ $$verdict = PASS ] && [ $$runs -gt 0 ] || status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "E2 runs: release 1.1 fails and release 1.2 passes, as expected"; \
	else echo "E2 runs: not as expected (release 1.1 must fail after reaching E2 and release 1.2 pass)"; fi; \
	exit $$status

# Pictures of the ECO's routed block for the documents, as doc-pictures makes release 1.0's
.PHONY: eco-doc-pictures
eco-doc-pictures: eco-layout
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(ECO_DIR)/flow/final.def FLOW_PICTURE_NAME=routed \
		FLOW_PICTURE_CONGESTION=$(ECO_DIR)/flow/reports/eco_patch_congestion.rpt \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_DIR)/flow/routed_picture.log 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/flow/routed_picture.log; exit 1; }
	mkdir -p doc/pictures
	convert $(ECO_DIR)/flow/routed.png -resize 28% doc/pictures/routed_cells.png
	convert $(ECO_DIR)/flow/routed_wires.png -resize 45% doc/pictures/routed_wires.png

# Each macro's read and input slack on the ECO's routed block, as make macro-paths gives
# release 1.0's
.PHONY: eco-macro-paths
eco-macro-paths: eco-layout
	FLOW_BUILD_DIR=$(ECO_DIR)/flow FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(LAYOUT_THREADS) \
		$(call LAYOUT_CMD,flow/macro_paths.tcl,$(ECO_DIR)/flow/macro_paths.log) > /dev/null \
		|| { tail -n 30 $(ECO_DIR)/flow/macro_paths.log; exit 1; }
	@cat $(ECO_DIR)/flow/reports/macro_paths.rpt
