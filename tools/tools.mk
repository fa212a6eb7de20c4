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
