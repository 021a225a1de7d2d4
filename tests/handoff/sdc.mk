SDC_CHECK_DIR ?= $(HANDOFF_CHECKS)/sdc
SDC_CHECK_CORNERS := SS FF
SDC_CHECK_TOLERANCE := 2
SDC_BAD_CASES := sdc_unmatched_port sdc_dropped_budget sdc_sources_file sdc_no_reference_pin
STA ?= sta

sdc_check_inputs = $(handoff_sdcs) $(HANDOFF_DIR)/6_final.v $(HANDOFF_DIR)/$(HANDOFF_NAME)_SS.spef $(HANDOFF_DIR)/$(HANDOFF_NAME)_FF.spef
sdc_check_runs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CHECK_CORNERS),$(mode)_$(corner)))
sdc_session = env $(final_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NAME=$(HANDOFF_NAME) OPENROAD=$(OPENROAD) STA=$(STA) \
	sh tests/handoff/sdc_session.sh

# the message that each bad case must fail with
sdc_bad_message.sdc_unmatched_port := an object matches nothing
sdc_bad_message.sdc_dropped_budget := unconstrained endpoints more than the project's sdc: mbox_irq
sdc_bad_message.sdc_sources_file := sources a file
sdc_bad_message.sdc_no_reference_pin := differs from the flow's

.PHONY: check-sdc check-sdc-bad sdc-bad-sessions $(addprefix check-sdc-bad-,$(SDC_BAD_CASES))

# the hand-off sdc in sta against the project's sdc in the flow, each mode at SS and FF, two sessions at a time
check-sdc: $(sdc_check_inputs)
	@mkdir -p $(SDC_CHECK_DIR)
	@for run in $(sdc_check_runs); do \
		echo "handoff $${run%_*} $${run#*_} $(SDC_CHECK_DIR)"; \
		echo "flow $${run%_*} $${run#*_} $(SDC_CHECK_DIR)"; \
	done | xargs -P 2 -L 1 $(sdc_session)
	@tclsh tests/handoff/compare_sdc.tcl $(SDC_CHECK_DIR) "$(sdc_check_runs)" $(SDC_CHECK_TOLERANCE) > $(SDC_CHECK_DIR)/summary.txt; \
		status=$$?; cat $(SDC_CHECK_DIR)/summary.txt; exit $$status

# each bad copy of the functional sdc is checked at SS against one flow session
check-sdc-bad: $(addprefix check-sdc-bad-,$(SDC_BAD_CASES))

sdc-bad-sessions: $(sdc_check_inputs)
	@mkdir -p $(SDC_CHECK_DIR)/bad/flow
	@for case in $(SDC_BAD_CASES); do \
		mkdir -p $(SDC_CHECK_DIR)/bad/$$case; \
		tclsh tests/cases/$$case.tcl $(HANDOFF_DIR)/$(HANDOFF_NAME)_func.sdc $(SDC_CHECK_DIR)/bad/$$case/$(HANDOFF_NAME)_func.sdc || exit 1; \
	done
	@{ echo "flow func SS $(SDC_CHECK_DIR)/bad/flow"; \
		for case in $(SDC_BAD_CASES); do echo "handoff func SS $(SDC_CHECK_DIR)/bad/$$case $(SDC_CHECK_DIR)/bad/$$case"; done; } | \
		xargs -P 2 -L 1 $(sdc_session)

$(addprefix check-sdc-bad-,$(SDC_BAD_CASES)): check-sdc-bad-%: sdc-bad-sessions
	@cp $(SDC_CHECK_DIR)/bad/flow/flow_func_SS.txt $(SDC_CHECK_DIR)/bad/$*/
	@if tclsh tests/handoff/compare_sdc.tcl $(SDC_CHECK_DIR)/bad/$* func_SS $(SDC_CHECK_TOLERANCE) > $(SDC_CHECK_DIR)/bad/$*/summary.txt; then \
		echo "$*: the check passed a bad input"; exit 1; \
	elif ! tail -1 $(SDC_CHECK_DIR)/bad/$*/summary.txt | grep -q '^SDC CHECK FAIL' || \
		! grep -qF -- "$(sdc_bad_message.$*)" $(SDC_CHECK_DIR)/bad/$*/summary.txt; then \
		echo "$*: the check failed without the message: $(sdc_bad_message.$*)"; tail -3 $(SDC_CHECK_DIR)/bad/$*/summary.txt; exit 1; \
	else \
		echo "$*: the check failed as it must"; grep -F -- "$(sdc_bad_message.$*)" $(SDC_CHECK_DIR)/bad/$*/summary.txt | head -1; \
	fi
