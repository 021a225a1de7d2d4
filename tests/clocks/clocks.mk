CLOCKS_BUILD ?= build/clocks
CLOCKS_DB ?= $(FINAL_BUILD)/6_final.odb
CLOCKS_BAD_CASES := clocks_late_flop clocks_slvt_swap
clocks_run = $(final_env) CHECK_DB=$(CLOCKS_DB) CHECK_SPEF=$(FINAL_BUILD)/6_final_$(1).spef FLOW_CORNER=$(1) \
	$(OPENROAD) -no_init -no_splash -threads 4 -exit tests/clocks/check_clocks.tcl

.PHONY: check-clocks check-clocks-bad

# insertion delay and skew of every clock leg at SS and FF, and the slvt share, on the final layout
check-clocks:
	@mkdir -p $(CLOCKS_BUILD)
	@for corner in slow fast; do \
		log=$(CLOCKS_BUILD)/$$corner.log; \
		CHECK_OUT=$(CLOCKS_BUILD) $(call clocks_run,$$corner) > $$log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL)|^clock check' $$log; \
		test $$status -eq 0 && grep -q '^clock check: passed' $$log || { tail -5 $$log; exit 1; }; \
	done

# each bad case must fail on a target, not on an error of its own
check-clocks-bad:
	@mkdir -p $(CLOCKS_BUILD)
	@for case in $(CLOCKS_BAD_CASES); do \
		log=$(CLOCKS_BUILD)/$$case.log; \
		if CHECK_OUT=$(CLOCKS_BUILD)/$$case CHECK_CASE=tests/cases/$$case.tcl $(call clocks_run,slow) > $$log 2>&1; then \
			echo "$$case: the check passed a bad input"; exit 1; \
		elif ! grep -q "^FAIL" $$log; then \
			echo "$$case: the check stopped without a verdict"; tail -3 $$log; exit 1; \
		else \
			echo "$$case: the check failed as it must"; grep "^FAIL" $$log; \
		fi; \
	done
