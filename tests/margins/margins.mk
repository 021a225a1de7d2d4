MARGIN_BUILD := build/margins
MARGIN_DB ?= $(FLOW_BUILD)/6_final.odb
margin_runs := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(mode)_$(corner)))

.PHONY: macro-margins

# worst setup and hold into and out of each sram macro, whose timing rests on a typical view alone;
# in shift the scan muxes select SI, so macro outputs reach no timed endpoint there
macro-margins: $(MARGIN_DB)
	@mkdir -p $(MARGIN_BUILD)
	@for run in $(margin_runs); do \
		mode=$${run%_*}; corner=$${run#*_}; \
		$(flow_env) FLOW_CORNER=$$corner MARGIN_MODE=$$mode MARGIN_OUT=$(MARGIN_BUILD)/$$run.txt MARGIN_DB=$(MARGIN_DB) \
			MARGIN_SPEF=$(FLOW_BUILD)/6_final_$$corner.spef $(OPENROAD) -no_init -no_splash -threads 1 -exit \
			tests/margins/macro_margins.tcl > $(MARGIN_BUILD)/$$run.log 2>&1 || { tail -20 $(MARGIN_BUILD)/$$run.log; exit 1; }; \
	done
	@head -1 $(MARGIN_BUILD)/func_slow.txt > $(MARGIN_BUILD)/macro_margins.txt
	@for run in $(margin_runs); do tail -n +2 $(MARGIN_BUILD)/$$run.txt; done >> $(MARGIN_BUILD)/macro_margins.txt
	@if grep -v '^shift' $(MARGIN_BUILD)/macro_margins.txt | grep -q ' - '; then \
		echo "macro margins: a macro side has no timed path"; grep ' - ' $(MARGIN_BUILD)/macro_margins.txt; exit 1; fi
	@echo "worst per kind (slack in ps):"
	@for kind in setup hold; do awk -v kind=$$kind 'NR > 1 && $$5 == kind && $$6 != "-" { if (best == "" || $$6 + 0 < best + 0) { best = $$6; line = $$0 } } END { print line }' $(MARGIN_BUILD)/macro_margins.txt; done
