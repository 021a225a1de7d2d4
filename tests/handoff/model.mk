MODEL_CHECK_DIR ?= $(HANDOFF_CHECKS)/model
MODEL_MODES := func shift capture
MODEL_DB ?= $(FINAL_BUILD)/6_final.odb
MODEL_BAD_RUN := func_SS
MODEL_BAD_PORT := s_axi_awvalid
STA ?= sta

# $(1) mode, $(2) corner of the session (slow, fast), $(3) output folder
model_flat = $(final_env) FLOW_CORNER=$(2) MODEL_MODE=$(1) MODEL_OUT=$(3) MODEL_DB=$(MODEL_DB) \
	MODEL_SPEF=$(FINAL_BUILD)/6_final_$(2).spef $(OPENROAD) -no_init -no_splash -threads 2 -exit tests/handoff/model_flat.tcl
# $(1) mode, $(2) corner, $(3) flat folder, $(4) output folder, $(5) model
model_context = $(final_env) FLOW_CORNER=$(2) MODEL_MODE=$(1) MODEL_FLAT=$(3) MODEL_OUT=$(4) MODEL_LIB=$(5) \
	$(STA) -no_init -no_splash -threads 2 -exit tests/handoff/model_context.tcl

.PHONY: check-model check-model-bad

# every mode at SS and FF: flat timing of the final layout, the model alone in a top with the same
# port budgets, then one comparison of all six
check-model:
	@mkdir -p $(MODEL_CHECK_DIR)
	@runs=""; for mode in $(MODEL_MODES); do for corner in SS FF; do \
		session=$$( [ $$corner = SS ] && echo slow || echo fast ); \
		out=$(MODEL_CHECK_DIR)/$${mode}_$$corner; lib=$(HANDOFF_DIR)/$(HANDOFF_NAME)_$${mode}_$$corner.lib; \
		mkdir -p $$out; start=$$(date +%s); \
		for view in $$lib $${lib%.lib}_early.lib; do \
			test -f $$view || { echo "MODEL CHECK FAIL: $$view is missing"; exit 1; }; \
		done; \
		$(call model_flat,$$mode,$$session,$$out) > $$out/flat.log 2>&1 || { tail -5 $$out/flat.log; echo "MODEL CHECK FAIL: flat $$mode $$corner stopped"; exit 1; }; \
		$(call model_context,$$mode,$$session,$$out,$$out,$$lib) > $$out/context.log 2>&1 || { tail -5 $$out/context.log; echo "MODEL CHECK FAIL: context $$mode $$corner stopped"; exit 1; }; \
		echo "$$mode $$corner: flat and context in $$(( $$(date +%s) - start )) s"; \
		runs="$$runs $$mode:$$corner:$$out:$$out:$$lib"; \
	done; done; \
	python3 tests/handoff/model_compare.py $$runs --report $(MODEL_CHECK_DIR)/compare.txt

# each bad model must fail with its own message, which the good model of the same run does not give;
# a case edits the late and the early view alike
check-model-bad:
	@out=$(MODEL_CHECK_DIR)/bad; flat=$$out/flat; lib=$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(MODEL_BAD_RUN).lib; \
	mode=$$(echo $(MODEL_BAD_RUN) | cut -d_ -f1); corner=$$(echo $(MODEL_BAD_RUN) | cut -d_ -f2); \
	session=$$( [ $$corner = SS ] && echo slow || echo fast ); \
	mkdir -p $$flat $$out/good; \
	for view in $$lib $${lib%.lib}_early.lib; do \
		test -f $$view || { echo "check-model-bad: $$view is missing"; exit 1; }; \
	done; \
	$(call model_flat,$$mode,$$session,$$flat) > $$flat/flat.log 2>&1 || { tail -5 $$flat/flat.log; exit 1; }; \
	$(call model_context,$$mode,$$session,$$flat,$$out/good,$$lib) > $$out/good/context.log 2>&1 || { tail -5 $$out/good/context.log; exit 1; }; \
	python3 tests/handoff/model_compare.py $$mode:$$corner:$$flat:$$out/good:$$lib --report $$out/good/compare.txt > /dev/null; \
	good_row=$$(grep "^$(MODEL_BAD_PORT) " $$out/good/compare.txt); \
	for case in model_drop_arc model_shift_setup; do \
		mkdir -p $$out/$$case; \
		python3 tests/cases/$$case.py $$lib $(MODEL_BAD_PORT) $$out/$$case/model.lib || exit 1; \
		python3 tests/cases/$$case.py $${lib%.lib}_early.lib $(MODEL_BAD_PORT) $$out/$$case/model_early.lib || exit 1; \
		$(call model_context,$$mode,$$session,$$flat,$$out/$$case,$$out/$$case/model.lib) > $$out/$$case/context.log 2>&1 || { tail -5 $$out/$$case/context.log; exit 1; }; \
		if python3 tests/handoff/model_compare.py $$mode:$$corner:$$flat:$$out/$$case:$$out/$$case/model.lib \
			--report $$out/$$case/compare.txt > $$out/$$case/compare.log 2>&1; then \
			echo "$$case: the check passed a bad model"; exit 1; \
		fi; \
		tail -1 $$out/$$case/compare.log | grep -q '^MODEL CHECK FAIL' || { echo "$$case: the check stopped without a verdict"; tail -3 $$out/$$case/compare.log; exit 1; }; \
		bad_row=$$(grep "^$(MODEL_BAD_PORT) " $$out/$$case/compare.txt); \
		if [ $$case = model_drop_arc ]; then \
			message="missing setup arc: $(MODEL_BAD_PORT) "; \
			grep -q "^$$message" $$out/good/compare.txt && { echo "$$case: the good model already lacks the arc"; exit 1; }; \
			grep "^$$message" $$out/$$case/compare.txt || { echo "$$case: no message for the dropped arc"; exit 1; }; \
		else \
			echo "$$good_row" "$$bad_row" | awk '{ shift = $$13 - $$5; over = $$13 > 5 || $$13 < -5; \
				printf "setup of %s: %+.1f ps against %+.1f ps for the good model\n", $$1, $$13, $$5; \
				exit !(over && shift > 9.5 && shift < 10.5) }' || { echo "$$case: the 10 ps shift was not reported"; exit 1; }; \
		fi; \
		echo "$$case: the check failed as it must"; \
	done
