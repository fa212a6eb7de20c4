# Command lines of gatesyn, laypnr, poppy and eqcheck, included by the Makefile

# Slow corner Liberty
# LVT comes first, so it sets the units (ps, fF) and is the base flavour. SLVT adds faster logic
# cells but no flip-flops, so every flop is LVT. The macro's Liberty is in ns and must come last.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LOGIC_LIBS = \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SYNTH_LIBS := \
	$(call SS_LOGIC_LIBS,LVT) \
	$(call SS_LOGIC_LIBS,SLVT) \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/fakeram_256x64.lib

# Synthesis
# Each command is one group that prints the end of its log and fails when its tool fails.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = { SYNTH_LIBS="$(SYNTH_LIBS)" \
	gatesyn $(SYNTH_SCRIPT) $(SYNTH_DIR) $(THREADS) $(SYNTH_SDC) flat $(RTL_FILES) \
	> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; }
SYNTH_MODULES_CMD = { SYNTH_LIBS="$(SYNTH_LIBS)" \
	gatesyn $(SYNTH_SCRIPT) $(SYNTH_DIR)/modules $(THREADS) $(SYNTH_SDC) modules $(RTL_FILES) \
	> $(SYNTH_DIR)/modules/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/modules/synth.log; exit 1; }; }

# Equivalence of the synthesized netlist with the RTL
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
# physical folder (cd -P) with its inputs in in/. The scan outputs are tied low in the RTL
# and rewired by the stitch, so they leave the reference and a copy of the netlist.
# Where the reference holds an x (a read past the end of an array, say), the netlist may
# take any value there, so the job then lets an x of the reference match either value.
comma := ,
space := $() $()
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL_S ?= 3600
EQUIVALENCE_REF_CMD = { gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	--findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) \
	> $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -n 30 $(EQUIVALENCE_DIR)/ref.log; exit 1; }; }
EQUIVALENCE_NETLIST_CMD = perl -0pe 's/,\s*scan_out\s*\)/)/; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/' \
	$(SYNTH_NETLIST) > $(EQUIVALENCE_DIR)/in/netlist.v
EQUIVALENCE_JOB_CMD = printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/netlist.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: $(DESIGN)" \
	"verilog_design2_top: $(DESIGN)" \
	"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))]" \
	"mode: replace" \
	"golden_x: $$(grep -Eqs '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/in/ref.findings && echo dont_care || echo free)" \
	"coarse_cells: true" \
	"clock: [clk, ring_clk]" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"hints: ['in/stages']" \
	"threads: $(EQUIVALENCE_THREADS)" \
	"budget_wall_s: $(EQUIVALENCE_WALL_S)" \
	"report_json: report.json" \
	"log_file: eqcheck.log" \
	> $(EQUIVALENCE_DIR)/job.yaml
EQUIVALENCE_CMD = { { (cd -P $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1) \
	&& grep -h 'Verdict' $(EQUIVALENCE_DIR)/run.log; } || { tail -n 20 $(EQUIVALENCE_DIR)/run.log; exit 1; }; }
# The line of a run that found a difference, as an extended regular expression
EQUIVALENCE_DIFFERENCE := Verdict: NOT-EQUIVALENT \(exit 1\)

# Layout: one stage script in one session, $(1) the script and $(2) the log
LAYOUT_THREADS ?= 4
LAYOUT_CMD = laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -log $(2) -exit $(1)

# Simulation: $(1) the file list, $(2) the top, $(3) the seed
SIMULATE_CMD = poppy sim -f $(1) --top $(2) --seed $(3)
# The same bench built by Verilator: $(1) the file list, $(2) the top, $(3) the build folder
VERILATE_CMD = poppy verilate --binary --timing --top-module $(2) -Mdir $(3) -j 4 -f $(1)

# Own checks on netlists and RTL: $(1) the file lists, $(2) the top
# Four states from X, with the kit's cell models and their specify blocks left out; $(3) the seed
CHECK_SIMULATE_CMD = poppy sim -nospecify $(addprefix -f ,$(1)) --top $(2) --seed $(3)
# The Verilator build, in two states; $(3) the build folder, which holds the binary V$(2)
CHECK_VERILATE_CMD = poppy verilate --binary --timing --top-module $(2) -Mdir $(3) -j 4 $(addprefix -f ,$(1))

# Equivalence of a mutant with the RTL
# $(1) is the folder to run in, $(2) the output folder, $(3) the top, $(4) the sources below $(1)
# and $(5) more options of the reference. The block goes through the synthesis script with its
# constraints, and the ring node views, which have neither, through plain flags.
MUTANT_THREADS ?= 2
MUTANT_WALL_S ?= 1800
MUTANT_REF_CMD = { (cd $(1) && gatesyn ref --top $(3) $(addprefix --lib ,$(SYNTH_LIBS)) $(5) --threads $(MUTANT_THREADS) \
	--findings $(2)/ref.findings -o $(2)/ref.v $(4)) > $(2)/ref.log 2>&1 || { tail -n 30 $(2)/ref.log; exit 1; }; }
MUTANT_SYNTH_CMD_chip = { (cd $(1) && SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn $(CURDIR)/$(SYNTH_SCRIPT) $(2) $(MUTANT_THREADS) \
	$(CURDIR)/$(SYNTH_SDC) flat $(4)) > $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }; }
MUTANT_SYNTH_CMD_ring = { (cd $(1) && gatesyn --top $(3) $(addprefix --lib ,$(SYNTH_LIBS)) --threads $(MUTANT_THREADS) \
	--same-polarity --period 1000 --stages $(2)/stages -o $(2)/$(3).v $(4)) > $(2)/synth.log 2>&1 \
	|| { tail -n 30 $(2)/synth.log; exit 1; }; }
MUTANT_SYNTH_CMD_paced = $(MUTANT_SYNTH_CMD_ring)

# Jobs: $(1) the job folder, which holds in/ref.v, in/netlist.v and in/stages, $(2) the top,
# $(3) synthesis or mutant, $(4) the clocks and $(5) the reset rounds. The synthesis job proves
# the mutant's netlist against the mutant's own RTL, as the equivalence step does. The mutant
# job compares the RTL with that netlist after a reset of $(5) rounds of all clocks. eqcheck
# counts reset cycles only where one clock drives every register, hence settle_on: each_clock,
# beside which it takes only golden_x: free outside mode replace. The block's test inputs are
# held low as in functional mode. MUTANT_UNSET, empty by default, names another rule for the
# registers that no reset sets, such as chosen_after_reset, which the pass line then names.
MUTANT_JOB_CMD = printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/netlist.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: $(2)" \
	"verilog_design2_top: $(2)" \
	"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))]" \
	$(if $(filter synthesis,$(3)), \
		"mode: replace" \
		"golden_x: $$(grep -Eqs '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings && echo dont_care || echo free)", \
		"mode: reset" \
		"reset: {rst_n: 0$(comma) ring_rst_n: 0}" \
		"reset_cycles: $(5)" \
		"settle_on: each_clock" \
		"golden_x: free" \
		$(if $(MUTANT_UNSET),"unset_registers: $(MUTANT_UNSET)")) \
	"coarse_cells: true" \
	"clock: [$(subst $(space),$(comma)$(space),$(strip $(4)))]" \
	"control_rule: off" \
	$(if $(filter $(DESIGN),$(2)),"constants: {scan_en: 0$(if $(filter mutant,$(3)),$(comma) scan_mode: 0)}") \
	"hints: ['in/stages']" \
	"threads: $(MUTANT_THREADS)" \
	"budget_wall_s: $(MUTANT_WALL_S)" \
	"report_json: report.json" \
	"log_file: eqcheck.log" \
	"trace_vcd: difference.vcd" \
	> $(1)/job.yaml

# A run writes its verdict (equal, different, undecided or failed) and its wall time to
# $(1)/verdict, and fails unless the designs are equal. Exit 1 is a difference and 2 no answer.
MUTANT_EQUIVALENCE_CMD = { (cd -P $(1) && eqcheck --config job.yaml > run.log 2>&1); status=$$?; \
	case $$status in 0) verdict=equal;; 1) verdict=different;; 2) verdict=undecided;; *) verdict=failed;; esac; \
	seconds=$$(python3 -c 'import json, sys; print(round(json.load(open(sys.argv[1]))["resources"]["wall_s"]))' \
		$(1)/report.json 2> /dev/null || echo unknown); \
	echo "$$verdict $$seconds" > $(1)/verdict; \
	grep -h 'Verdict' $(1)/run.log || tail -n 20 $(1)/run.log; test $$status -eq 0; }

# Equivalence of the digest writer with a sign-off survivor's, under the region rules
# The view (tests/cases/regions/writer_view.sv) is the writer and the output stage, with
# its settings given as -G. $(1) is the folder to run in, $(2) the output folder, $(3) the
# settings and $(4) the sources below $(1). The reference is the RTL's view, the candidate
# the survivor's, synthesized by flags as the ring node views are.
REGION_THREADS ?= 2
REGION_WALL_S ?= 900
REGION_REF_CMD = { (cd $(1) && gatesyn ref --top writer_view $(3) $(addprefix --lib ,$(SYNTH_LIBS)) \
	--threads $(REGION_THREADS) --findings $(2)/ref.findings -o $(2)/ref.v $(4)) > $(2)/ref.log 2>&1 \
	|| { tail -n 30 $(2)/ref.log; exit 1; }; }
REGION_SYNTH_CMD = { (cd $(1) && gatesyn --top writer_view $(3) $(addprefix --lib ,$(SYNTH_LIBS)) \
	--threads $(REGION_THREADS) --same-polarity --period 1000 --stages $(2)/stages -o $(2)/writer_view.v $(4)) \
	> $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }; }

# Job: $(1) the job folder, which holds in/ref.v, in/netlist.v and in/stages, and $(2) the
# findings of the reference. As in the synthesis jobs, mode replace asks that each power-up
# of the candidate act as one of the reference. eqcheck has no key for the region rules, so
# the view holds them.
REGION_JOB_CMD = printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/netlist.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: writer_view" \
	"verilog_design2_top: writer_view" \
	"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))]" \
	"mode: replace" \
	"golden_x: $$(grep -Eqs '^(x|undriven|full_case|parallel_case) ' $(2) && echo dont_care || echo free)" \
	"coarse_cells: true" \
	"clock: [clk]" \
	"constants: {scan_en: 0}" \
	"hints: ['in/stages']" \
	"threads: $(REGION_THREADS)" \
	"budget_wall_s: $(REGION_WALL_S)" \
	"report_json: report.json" \
	"log_file: eqcheck.log" \
	"trace_vcd: difference.vcd" \
	> $(1)/job.yaml

# A run passes when eqcheck exits with $(2): 0 for equal, 1 for a difference. An undecided
# run (2) passes neither.
REGION_EQUIVALENCE_CMD = { (cd -P $(1) && eqcheck --config job.yaml > run.log 2>&1); status=$$?; \
	grep -h 'Verdict' $(1)/run.log || tail -n 20 $(1)/run.log; test $$status -eq $(2); }
