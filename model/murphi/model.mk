# Murphi models of the segment protocol, the context store pipeline and the
# ring node crossing.
# Each design model must pass, and each changed rule or planted fault must
# fail on the property named after it. The verifier comes from Debian's rumur
# package, which make installs where it is missing and apt-get can run.

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 8
MODEL_TIME_LIMIT ?= 300
MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) \
  MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) sh $(MODEL_DIR)/check.sh
SEGMENTS_MODEL = $(MODEL_DIR)/segments.m
PIPELINE_MODEL = $(MODEL_DIR)/pipeline.m
RING_LINK_MODEL = $(MODEL_DIR)/ring_link.m
RING_LINK_FAILURES = RING_DROPPED counted a request that was not dropped|a request was executed after its answer|executed the word of another request than its phase|a response for a request that was not executed|executed after the clk side saw the ring reset that dropped it|a request was executed twice|a request got two answers|a dropped request is never counted|every request has exactly one outcome|more than two drops owed

# rumur, from Debian's packages
.PHONY: model-tools
model-tools:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; } \
		|| { echo "rumur is missing and could not be installed (Debian package rumur)"; exit 1; }
	@rumur --version

.PHONY: model
model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/summary.txt

	# message model
	-$(MODEL_CHECK) segments $(SEGMENTS_MODEL) pass
	-$(MODEL_CHECK) segments-error-response $(SEGMENTS_MODEL) \
	  "error response for a load that was written" ERROR_MEANS_UNKNOWN=false
	-$(MODEL_CHECK) segments-tail-unknown $(SEGMENTS_MODEL) \
	  "driver counts on a segment discarded as a cut tail" DRIVER_KNOWS_CUT=false
	-$(MODEL_CHECK) segments-short-reset $(SEGMENTS_MODEL) \
	  "ring load written twice|a written load is never counted as dropped" \
	  RING_SEES_RST_N=false
	-$(MODEL_CHECK) segments-load-waits-tail $(SEGMENTS_MODEL) \
	  deadlock LOAD_PASSES_TAIL=false
	-$(MODEL_CHECK) segments-fault-tail $(SEGMENTS_MODEL) \
	  "outcome differs from the driver's|continuation beat with no segment open" \
	  FAULT=1
	-$(MODEL_CHECK) segments-fault-load $(SEGMENTS_MODEL) \
	  "outcome differs from the driver's|context differs from the driver's" \
	  FAULT=2
	-$(MODEL_CHECK) segments-fault-replay $(SEGMENTS_MODEL) \
	  "digest computed over the wrong PDU|engine and stream disagree on the position" \
	  FAULT=3

	# pipeline model
	-$(MODEL_CHECK) pipeline $(PIPELINE_MODEL) pass
	-$(MODEL_CHECK) pipeline-bubble-in-time $(PIPELINE_MODEL) \
	  "stage 4 used the framing of another queue" BUBBLE_IN_STAGE_2=false
	-$(MODEL_CHECK) pipeline-read-while-held $(PIPELINE_MODEL) \
	  "stage 4 used the framing of another queue" READ_ONLY_ON_ADVANCE=false
	-$(MODEL_CHECK) pipeline-last-commit $(PIPELINE_MODEL) \
	  "stage 7 used a stale residue" SNOOP_ON_COMMIT=false \
	  FORWARD_LAST_COMMIT=true MAX_BEATS=1
	-$(MODEL_CHECK) pipeline-load-starved $(PIPELINE_MODEL) \
	  "ring load starved" LOAD_WAIT_LIMIT=16
	-$(MODEL_CHECK) pipeline-fault-register $(PIPELINE_MODEL) \
	  "stage 4 used a stale framing|stage 7 used a stale residue" FAULT=1
	-$(MODEL_CHECK) pipeline-fault-port $(PIPELINE_MODEL) \
	  "stage 4 used the framing of another queue|stage 7 used the residue of another queue" \
	  FAULT=2
	-$(MODEL_CHECK) pipeline-fault-load $(PIPELINE_MODEL) \
	  "an older context was written over a newer one|every write reached its macro|write buffer overflow" \
	  FAULT=3

	# ring node crossing: release 1.4's rules under the strict outcome rule, cut
	# down to run in five minutes; release 1.2's rules pass only the rule of
	# their own release
	-$(MODEL_CHECK) ring-link $(RING_LINK_MODEL) pass REQUESTS=1 RING_RESETS=1
	-$(MODEL_CHECK) ring-link-exact $(RING_LINK_MODEL) pass LATE_RESOLUTION=false
	-$(MODEL_CHECK) ring-link-release-1.2 $(RING_LINK_MODEL) pass RULES=2 STRICT=false REQUESTS=1 RING_RESETS=1
	-$(MODEL_CHECK) ring-link-release-1.2-strict $(RING_LINK_MODEL) "$(RING_LINK_FAILURES)" RULES=2 REQUESTS=1 RING_RESETS=1
	-$(MODEL_CHECK) ring-link-no-overlap $(RING_LINK_MODEL) \
	  "$(RING_LINK_FAILURES)" OVERLAP_RULE=false LATE_RESOLUTION=false RING_RESETS=1
	-$(MODEL_CHECK) ring-link-release $(RING_LINK_MODEL) "$(RING_LINK_FAILURES)" RULES=0 REQUESTS=1
	-$(MODEL_CHECK) ring-link-release-1.1 $(RING_LINK_MODEL) "$(RING_LINK_FAILURES)" RULES=1 REQUESTS=1
	-$(MODEL_CHECK) ring-link-fault-down-due $(RING_LINK_MODEL) "$(RING_LINK_FAILURES)" FAULT=1 REQUESTS=1
	-$(MODEL_CHECK) ring-link-fault-echo-reset $(RING_LINK_MODEL) "$(RING_LINK_FAILURES)" FAULT=2 LATE_RESOLUTION=false
	-$(MODEL_CHECK) ring-link-fault-main-due $(RING_LINK_MODEL) "$(RING_LINK_FAILURES)" FAULT=4 REQUESTS=1
	-$(MODEL_CHECK) ring-link-fault-open-phase $(RING_LINK_MODEL) "$(RING_LINK_FAILURES)" FAULT=5 REQUESTS=1 RING_RESETS=1
	-$(MODEL_CHECK) ring-link-fault-echo-rst $(RING_LINK_MODEL) "$(RING_LINK_FAILURES)" FAULT=6 REQUESTS=1 RING_RESETS=1

	@echo
	@cat $(MODEL_BUILD)/summary.txt
	@! grep -v ': PASS' $(MODEL_BUILD)/summary.txt

# The ring link model at full size: two requests, two ring resets and late
# synchronizers, with release 1.4's rules and with fault 3, which needs that
# size to fail. Both run far past five minutes, so make model runs the cut-down
# forms above and these are run on their own.
.PHONY: model-full
model-full: MODEL_TIME_LIMIT = 7200
model-full: MODEL_THREADS = 8
model-full: model-tools
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/summary.txt
	-$(MODEL_CHECK) ring-link-full $(RING_LINK_MODEL) pass
	-$(MODEL_CHECK) ring-link-fault-three-views $(RING_LINK_MODEL) "$(RING_LINK_FAILURES)" FAULT=3
	@cat $(MODEL_BUILD)/summary.txt
	@! grep -v ': PASS' $(MODEL_BUILD)/summary.txt
