# Synthesis command of release 1.4's ring reset ECO, included by flow/ring_reset.mk
# It is release 1.0's synthesis with the reset synchronizers kept as written, and a report
# of the paths into the named registers. $(RESET_SYNTH_KEEP) and $(RESET_SYNTH_REPORT_TO)
# are set there.
RESET_SYNTH_CMD = { SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_KEEP_CELLS="$(RESET_SYNTH_KEEP)" \
	SYNTH_REPORT_TO="$(RESET_SYNTH_REPORT_TO)" \
	gatesyn $(SYNTH_SCRIPT) $(SYNTH_DIR) $(THREADS) $(SYNTH_SDC) flat $(RTL_FILES) \
	> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; }

# Slack of the paths into registers of a netlist: $(1) the netlist, $(2) the report, $(3) patterns
RESET_CONE_SLACK_CMD = SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/cone_slack.tcl $(1) $(SYNTH_SDC) $(2) $(3) \
	> $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }

# The equivalence job of tools.mk without its guide, for a hand-off netlist that no
# synthesis's stages serve
EQUIVALENCE_UNGUIDED_JOB_CMD = $(subst "hints: ['in/stages']",,$(EQUIVALENCE_JOB_CMD))
