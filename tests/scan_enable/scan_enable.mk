SCAN_ENABLE_BUILD ?= build/scan_enable
SCAN_ENABLE_DB ?= $(FINAL_BUILD)/6_final.odb
SCAN_ENABLE_BAD_CASE := tests/cases/scan_enable_late_window.tcl
scan_enable_run = $(final_env) CHECK_DB=$(SCAN_ENABLE_DB) CHECK_SPEF=$(FINAL_BUILD)/6_final_$(1).spef FLOW_CORNER=$(1) \
	timeout 1200 $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/scan_enable/check_scan_enable.tcl

.PHONY: check-scan-enable check-scan-enable-bad

# scan_en into every scan flop's and clock gate's SE and both occ scan mux selects, in the window of
# the flow constraints, at SS and FF on the final layout; the mode constraints hold scan_en by case
# analysis, so sign-off never times these paths
check-scan-enable:
	@mkdir -p $(SCAN_ENABLE_BUILD)
	@status=0; \
	for corner in slow fast; do \
		log=$(SCAN_ENABLE_BUILD)/$$corner.log; \
		CHECK_OUT=$(SCAN_ENABLE_BUILD) $(call scan_enable_run,$$corner) > $$log 2>&1 || status=1; \
		grep -E '^(class|scan_flop|clock_gate|scan_mux) |^clock gates|^(PASS|FAIL)|^scan enable' $$log; \
		if ! grep -q '^scan enable check: passed' $$log; then \
			status=1; grep -q '^scan enable check:\|^FAIL' $$log || tail -5 $$log; \
		fi; \
	done; \
	exit $$status

# the window's late edge moved to the next rising edge of scan_clk must fail setup at SS, where the
# unedited window passes, and fail nothing else
check-scan-enable-bad:
	@mkdir -p $(SCAN_ENABLE_BUILD)/bad
	@CHECK_OUT=$(SCAN_ENABLE_BUILD)/bad/unedited $(call scan_enable_run,slow) > $(SCAN_ENABLE_BUILD)/bad/unedited.log 2>&1; \
	log=$(SCAN_ENABLE_BUILD)/bad/late_window.log; \
	if ! grep -q '^PASS setup slow:' $(SCAN_ENABLE_BUILD)/bad/unedited.log; then \
		echo "$(SCAN_ENABLE_BAD_CASE): setup does not pass on the unedited window"; \
		grep '^FAIL' $(SCAN_ENABLE_BUILD)/bad/unedited.log || tail -5 $(SCAN_ENABLE_BUILD)/bad/unedited.log; exit 1; \
	elif CHECK_OUT=$(SCAN_ENABLE_BUILD)/bad/late_window CHECK_CASE=$(SCAN_ENABLE_BAD_CASE) $(call scan_enable_run,slow) > $$log 2>&1; then \
		echo "$(SCAN_ENABLE_BAD_CASE): the check passed a bad input"; exit 1; \
	elif ! grep -q '^scan enable check:' $$log || ! grep -q '^FAIL setup slow:' $$log || grep '^FAIL' $$log | grep -qv '^FAIL setup slow:'; then \
		echo "$(SCAN_ENABLE_BAD_CASE): the check did not fail on setup alone"; grep '^FAIL' $$log || tail -5 $$log; exit 1; \
	else \
		echo "$(SCAN_ENABLE_BAD_CASE): the check failed as it must"; grep '^FAIL' $$log; \
	fi
