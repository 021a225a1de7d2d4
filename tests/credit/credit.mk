CORE_PERIOD_PS ?= 888.9
CREDIT_BUILD := build/credit$(if $(filter-out 888.9,$(CORE_PERIOD_PS)),_$(CORE_PERIOD_PS))
CREDIT_PERIOD_NS = $(shell awk -v period=$(CORE_PERIOD_PS) 'BEGIN { print period / 1000 }')
CREDIT_LIMIT := 10.0
CREDIT_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CREDIT_MODELS := tests/credit/cells.v tests/reset4/fakeram_256x64.v macros/fakeregfile_128x64.v
CREDIT_BENCH := model/c2c_reference.sv tb/c2c_axi_master.sv tb/c2c_ring_master.sv tb/c2c_far_die.sv tb/sabie_c2c_tb.sv
CREDIT_BAD_CASES := credit_late_pop

.PHONY: credit-probe credit-probe-bad

# the workload run with a probe on the RX FIFO pop; the requirement counts the credit return from
# that pop, which the ports do not show
credit_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DCREDIT_PROBE --top-module sabie_c2c_tb -Itb -Irtl -Imodel \
	--Mdir $(1) -o bench $(CREDIT_MODELS) $(2) $(CREDIT_BENCH) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
credit_run = timeout 600 $(1)/bench +verilator+seed+1 +test=workload +period_ns=$(CREDIT_PERIOD_NS) > $(1)/run.log 2>&1; \
	grep -E '^(PROBE|FIGURE credit)' $(1)/run.log; \
	value=$$(sed -n 's/^PROBE credit_return_from_pop_link_cycles //p' $(1)/run.log); \
	test -n "$$value" || { echo "credit probe: no figure"; tail -5 $(1)/run.log; exit 1; }

credit-probe:
	@mkdir -p $(CREDIT_BUILD)
	$(call credit_build,$(CREDIT_BUILD)/good,$(CREDIT_RTL))
	@$(call credit_run,$(CREDIT_BUILD)/good); \
	grep -q '^BENCH PASS' $(CREDIT_BUILD)/good/run.log || { echo "credit probe: the workload run failed"; exit 1; }; \
	awk -v v=$$value -v limit=$(CREDIT_LIMIT) 'BEGIN { exit !(v <= limit) }' || { echo "credit probe: $$value link cycles, over $(CREDIT_LIMIT)"; exit 1; }; \
	echo "credit probe: $$value link cycles from the RX FIFO pop, limit $(CREDIT_LIMIT)"

# a dispatcher that reports each pop to the credit counter eight cycles late must fail the probe
credit-probe-bad:
	@mkdir -p $(CREDIT_BUILD)
	@for case in $(CREDIT_BAD_CASES); do \
		rtl=$$(echo $(CREDIT_RTL) | sed "s#rtl/c2c_rx_dispatch.sv#tests/cases/$$case.sv#"); \
		$(call credit_build,$(CREDIT_BUILD)/$$case,$$rtl); \
		$(call credit_run,$(CREDIT_BUILD)/$$case); \
		if awk -v v=$$value -v limit=$(CREDIT_LIMIT) 'BEGIN { exit !(v <= limit) }'; then \
			echo "$$case: the probe passed a bad design"; exit 1; \
		else \
			echo "$$case: the probe failed as it must, $$value link cycles"; \
		fi; \
	done
