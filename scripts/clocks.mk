# Clock gating and port register insertion delay, included from the top Makefile

CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_THREADS ?= 2

.PHONY: clocks clocks-bad

clocks:
	CLOCK_DB=$(CLOCK_DB) openroad -exit -no_init -threads $(CLOCK_THREADS) scripts/clock_report.tcl

# The same database held to tighter limits must fail both checks, and for
# those reasons only. A run that stops early (a missing file, say) is not
# taken as the expected failure.
clocks-bad:
	@set -a; . tests/cases/clocks_tight.env || exit 1; set +a; \
	log=$$(CLOCK_DB=$(CLOCK_DB) openroad -exit -no_init -threads $(CLOCK_THREADS) scripts/clock_report.tcl 2>&1); \
	status=$$?; \
	printf '%s\n' "$$log" | grep -E '^(PASS|FAIL) '; \
	if [ $$status -eq 0 ]; then \
	  echo "clocks-bad: the check passed a bad input"; exit 1; \
	elif printf '%s\n' "$$log" | grep '^FAIL gated_share' > /dev/null && \
	     printf '%s\n' "$$log" | grep '^FAIL insertion_delay' > /dev/null; then \
	  echo "clocks-bad: the check failed as it should"; \
	else \
	  printf '%s\n' "$$log" | tail -n 20; \
	  echo "clocks-bad: the check failed for another reason"; exit 1; \
	fi
