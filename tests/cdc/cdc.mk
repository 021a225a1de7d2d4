CORE_PERIOD_PS ?= 888.9
CDC_PERIOD_SUFFIX := $(if $(filter-out 888.9,$(CORE_PERIOD_PS)),_$(CORE_PERIOD_PS))
CDC_PERIOD_ARG := $(if $(CDC_PERIOD_SUFFIX), +core_period_ps=$(CORE_PERIOD_PS))
CDC_BUILD := build/cdc$(CDC_PERIOD_SUFFIX)
CDC_GAP_BUILD := build/cdc_gap
CDC_GAP_COMMIT := e624b68
CDC_SEED ?= 1
CDC_RUN_US ?= 10000
CDC_SETUP_PS ?= 25
CDC_HOLD_PS ?= 15
CDC_CPUS ?= 7-8
cdc_files = $(shell $(1) | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
CDC_FILES = $(call cdc_files,cat design.json)
CDC_GAP_FILES = $(call cdc_files,git show $(CDC_GAP_COMMIT):design.json)
CDC_MODELS := tests/credit/cells.v tests/reset4/fakeram_256x64.v macros/fakeregfile_128x64.v tests/cdc/c2c_sync_window.sv
CDC_BAD_CASES := cdc_commit_jump_unchecked cdc_commit_jump_checked

.PHONY: cdc-fifo cdc-fifo-gap cdc-fifo-bad

# $(1) build folder, $(2) folder that holds rtl/, $(3) design files; c2c_sync gives way to the window model
cdc_build = mkdir -p $(1) && \
	taskset -c $(CDC_CPUS) verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module cdc_fifo_tb --Mdir $(1)/obj -o ../bench \
	$(CDC_MODELS) $(addprefix $(2)/,$(filter-out rtl/c2c_sync.sv,$(3))) tests/cdc/cdc_fifo_tb.sv \
	> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "cdc fifo: build failed"; exit 1; }

# $(1) build folder, $(2) further plusargs; verilator's own line at the finish is left out of the record,
# so that the bench's verdict is its last line
cdc_run = taskset -c $(CDC_CPUS) timeout 300 $(1)/bench +verilator+quiet +verilator+seed+$(CDC_SEED) +sync_seed=$(CDC_SEED) \
	+run_us=$(CDC_RUN_US) +sync_setup_ps=$(CDC_SETUP_PS) +sync_hold_ps=$(CDC_HOLD_PS)$(2) > $(1)/bench.log 2>&1; \
	echo $$? > $(1)/run.status; \
	grep -v '^- .*: Verilog \$$finish$$' $(1)/bench.log > $(1)/run.log

# a run fails on a flit when the bench says so and ends in TEST FAIL, without an assertion or a crash
cdc_failed_on_flit = grep -q '^flit check failed' $(1)/run.log && test "$$(tail -n 1 $(1)/run.log)" = "TEST FAIL" && \
	! grep -q '%Error' $(1)/run.log

cdc-fifo:
	@$(call cdc_build,$(CDC_BUILD),.,$(CDC_FILES))
	@$(call cdc_run,$(CDC_BUILD),$(CDC_PERIOD_ARG)); cat $(CDC_BUILD)/run.log; \
	test "$$(cat $(CDC_BUILD)/run.status)" = 0 && test "$$(tail -n 1 $(CDC_BUILD)/run.log)" = "TEST PASS"

# revision 2's fifo, which crossed the commit pointer as a Gray count, must fail on a flit; it runs at
# the base core period whatever CORE_PERIOD_PS says
cdc-fifo-gap:
	@rm -rf $(CDC_GAP_BUILD) && mkdir -p $(CDC_GAP_BUILD)/src
	@git archive $(CDC_GAP_COMMIT) rtl eco/revision2_rtl.patch | tar -x -C $(CDC_GAP_BUILD)/src
	@cd $(CDC_GAP_BUILD)/src && patch -s -p1 < eco/revision2_rtl.patch
	@$(call cdc_build,$(CDC_GAP_BUILD),$(CDC_GAP_BUILD)/src,$(CDC_GAP_FILES))
	@$(call cdc_run,$(CDC_GAP_BUILD)); cat $(CDC_GAP_BUILD)/run.log; \
	if $(call cdc_failed_on_flit,$(CDC_GAP_BUILD)); then \
		echo "cdc-fifo-gap: revision 2 failed on a flit, as it must"; \
	else \
		echo "cdc-fifo-gap: revision 2 did not fail on a flit"; exit 1; \
	fi

# the unchecked jump must fail on a flit; the checked one on its assertion in the fifo
cdc-fifo-bad:
	@for case in $(CDC_BAD_CASES); do \
		folder=$(CDC_BUILD)/$$case; \
		rm -rf $$folder && mkdir -p $$folder/src && cp -r rtl $$folder/src/ && \
		(cd $$folder/src && patch -s -p1 < $(CURDIR)/tests/cases/$$case.patch) || { echo "$$case: the patch does not apply"; exit 1; }; \
		$(call cdc_build,$$folder,$$folder/src,$(CDC_FILES)); \
		$(call cdc_run,$$folder,$(CDC_PERIOD_ARG)); \
		grep -E '^(flit|progress|drain) check failed|^  |%Error|^TEST' $$folder/run.log | head -20; \
		case $$case in \
		*_unchecked) \
			if $(call cdc_failed_on_flit,$$folder); then echo "$$case: failed on a flit, as it must"; \
			else echo "$$case: the test did not fail on a flit"; exit 1; fi ;; \
		*) \
			if grep -q 'commit_word_stable' $$folder/run.log; then echo "$$case: failed on commit_word_stable, as it must"; \
			else echo "$$case: commit_word_stable did not fire"; exit 1; fi ;; \
		esac; \
	done
