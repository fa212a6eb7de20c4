# The short_headers bench run before and after the locator patch, included by the Makefile
# Releases 1.5 and 2.1 are releases 1.4 and 2.0 with the locator patch. Each copy is made
# from release 1.4's sources, with two_lane/'s patches for 2.0 and 2.1, and takes the bench
# patch.

include tools/header_length.mk

HEADER_LENGTH_BENCH := $(BUILD)/header_length/bench
HEADER_LENGTH_BENCH_PATCH := eco/header_length/bench.patch
HEADER_LENGTH_LOCATOR := eco/header_length/locator.patch
HEADER_LENGTH_RUN ?= short_headers

.PHONY: header-length-bench-before-after
header-length-bench-before-after: ring-reset-source
	rm -rf $(HEADER_LENGTH_BENCH) && mkdir -p $(HEADER_LENGTH_BENCH)
	@status=0; \
	for release in 1.4 1.5 2.0 2.1; do \
		copy=$(HEADER_LENGTH_BENCH)/release-$$release; \
		log=$$copy/logs/$(HEADER_LENGTH_RUN).log; \
		mkdir -p $$copy/logs; \
		for item in $(ECO_COPIED); do cp -r $(RESET_SOURCE)/$$item $$copy/ || exit 1; done; \
		case $$release in 2.*) for lane_patch in $(TWO_LANE_RELEASE_2_0_PATCHES); do \
			patch -s -p1 -d $$copy < $$lane_patch || exit 1; done;; esac; \
		patch -s -p1 -d $$copy < $(HEADER_LENGTH_BENCH_PATCH) || exit 1; \
		case $$release in 1.5|2.1) patch -s -p1 -d $$copy < $(HEADER_LENGTH_LOCATOR) || exit 1;; esac; \
		(cd $$copy && { printf '%s\n' $(HEADER_LENGTH_BENCH_OPTIONS) tb/cells/*.sv; python3 -c 'import json; \
			d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'; } > files.f) || exit 1; \
		\
		if ! (cd $$copy && $(call VERILATE_CMD,files.f,nvme_tx_digest_tb,obj)) > $$copy/logs/build.log 2>&1; then \
			echo "release $$release: the bench did not build"; tail -n 20 $$copy/logs/build.log; status=1; continue; \
		fi; \
		(cd $$copy && timeout 600 $(call VERILATED_BINARY,obj,nvme_tx_digest_tb) +test=$(HEADER_LENGTH_RUN)) > $$log 2>&1; \
		code=$$?; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
		count=$$(sed -n 's/^\([0-9][0-9]*\) mismatches, .*/\1/p' $$log | tail -n 1); \
		echo "release $$release, $(HEADER_LENGTH_RUN): $${verdict:-no verdict} (exit $$code), $${count:-0} mismatches"; \
		sed -n '/^cycle [0-9]*: /h; /^MISMATCH/{x;p;q;}' $$log; \
		grep -m 3 '^MISMATCH' $$log; \
		case $$release in \
			1.4|2.0) [ "$$verdict" = "BENCH FAIL" ] && [ "$${count:-0}" -gt 0 ] || status=1;; \
			*) [ "$$verdict" = "BENCH PASS" ] && [ $$code -eq 0 ] || status=1;; \
		esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "$(HEADER_LENGTH_RUN): releases 1.4 and 2.0 fail and releases 1.5 and 2.1 pass, as expected"; \
	else echo "$(HEADER_LENGTH_RUN): not as expected (releases 1.4 and 2.0 must fail with mismatches, 1.5 and 2.1 pass)"; fi; \
	exit $$status
