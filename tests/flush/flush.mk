CORE_PERIOD_PS ?= 888.9
FLUSH_PERIOD_SUFFIX := $(if $(filter-out 888.9,$(CORE_PERIOD_PS)),_$(CORE_PERIOD_PS))
FLUSH_PERIOD_ARG := $(if $(FLUSH_PERIOD_SUFFIX), +core_period_ps=$(CORE_PERIOD_PS))
FLUSH_BUILD := build/flush$(FLUSH_PERIOD_SUFFIX)
FLUSH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLUSH_MODELS := tests/credit/cells.v tests/reset4/fakeram_256x64.v macros/fakeregfile_128x64.v
FLUSH_BENCH := model/c2c_reference.sv tb/c2c_axi_master.sv tb/c2c_ring_master.sv tb/c2c_far_die.sv tests/flush/flush_tb.sv
FLUSH_RUNS := tx.retrain tx.far_train tx.core_reset tx.link_reset tx.rx_reset \
              rx.retrain rx.far_train rx.core_reset rx.link_reset rx.rx_reset
FLUSH_BAD_CASES := flush_settle_ignored
FLUSH_JOBS ?= 4
FLUSH_SEED ?= 1

.PHONY: cdc-flush cdc-flush-bad cdc-flush-rev2

# build folder, rtl files
flush_build = mkdir -p $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module flush_tb -Itb -Imodel -j $(FLUSH_JOBS) \
	--Mdir $(1)/obj -o ../bench $(FLUSH_MODELS) $(2) $(FLUSH_BENCH) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

# build folder; each run is one fifo and one event, and the summary fails unless every run ends in TEST PASS
# and each fifo has flushes that only the settle wait held
flush_sweep = for run in $(FLUSH_RUNS); do echo "$$run"; done | \
	xargs -P $(FLUSH_JOBS) -I{} sh -c 'fifo=$${1%%.*}; event=$${1\#*.}; \
	  timeout 900 $$2/bench +fifo=$$fifo +event=$$event +seed=$(FLUSH_SEED)$(FLUSH_PERIOD_ARG) > $$2/$$1.log 2>&1; \
	  echo "exit $$?" >> $$2/$$1.log' sh {} $(1); \
	status=0; tx_held=0; rx_held=0; \
	for run in $(FLUSH_RUNS); do \
	  fifo=$${run%%.*}; \
	  grep -q '^SUMMARY [0-9]* trials' $(1)/$$run.log || echo "$$run: no summary"; \
	  grep '^SUMMARY [0-9]* trials' $(1)/$$run.log | sed "s/^SUMMARY/$$run:/"; \
	  grep "^SUMMARY $$fifo fifo:" $(1)/$$run.log | sed "s/^SUMMARY/ /"; \
	  held=$$(sed -n "s/^SUMMARY $$fifo fifo: \([0-9]*\) of .*/\1/p" $(1)/$$run.log); \
	  if test $$fifo = tx; then tx_held=$$((tx_held + $${held:-0})); else rx_held=$$((rx_held + $${held:-0})); fi; \
	  grep -m 5 '^BENCH FAIL\|^TRIAL FAIL\|^%Error\|Assertion' $(1)/$$run.log | sed "s/^/  /"; \
	  { grep -q '^TEST PASS' $(1)/$$run.log && grep -q '^exit 0' $(1)/$$run.log && ! grep -q '^TEST FAIL' $(1)/$$run.log; } || status=1; \
	done; \
	echo "tx fifo: $$tx_held flushes held by the settle wait alone"; \
	echo "rx fifo: $$rx_held flushes held by the settle wait alone"; \
	{ test $$tx_held -gt 0 && test $$rx_held -gt 0; } || status=1; \
	if test $$status -eq 0; then echo "TEST PASS"; else echo "TEST FAIL"; fi; \
	test $$status -eq 0

cdc-flush:
	@$(call flush_build,$(FLUSH_BUILD)/good,$(FLUSH_RTL))
	@$(call flush_sweep,$(FLUSH_BUILD)/good) | tee $(FLUSH_BUILD)/good/summary.log; exit $${PIPESTATUS[0]}

# each case is a patch on a copy of the rtl, and must fail a check of a trial in a sweep that ran to its end
cdc-flush-bad:
	@for case in $(FLUSH_BAD_CASES); do \
	  rm -rf $(FLUSH_BUILD)/$$case && mkdir -p $(FLUSH_BUILD)/$$case/src && cp -r rtl $(FLUSH_BUILD)/$$case/src/ && \
	  patch -s -p1 -d $(FLUSH_BUILD)/$$case/src < tests/cases/$$case.patch || { echo "$$case: patch does not apply"; exit 1; }; \
	  $(call flush_build,$(FLUSH_BUILD)/$$case,$(addprefix $(FLUSH_BUILD)/$$case/src/,$(FLUSH_RTL))); \
	  ($(call flush_sweep,$(FLUSH_BUILD)/$$case)) > $(FLUSH_BUILD)/$$case/summary.log 2>&1; \
	  cat $(FLUSH_BUILD)/$$case/summary.log; \
	  if grep -q 'no summary' $(FLUSH_BUILD)/$$case/summary.log || ! grep -q '^TRIAL FAIL' $(FLUSH_BUILD)/$$case/*.*.log; then \
	    echo "$$case: the sweep did not catch it"; exit 1; \
	  fi; \
	  echo "$$case: the sweep failed as it must"; \
	done
