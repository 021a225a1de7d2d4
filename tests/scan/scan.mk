SCAN_BUILD := build/scansim
OPENROAD ?= openroad
SCAN_DB ?= build/sabie_c2c/3_place.odb
SCAN_DESCRIPTION ?= build/sabie_c2c/reports/scan_chains.txt
SCAN_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(SCAN_KIT_CELLS)/asap7sc7p5t_$(group)_RVT_*.v))
SCAN_CELL_MODELS := $(foreach flavour,R L SL,$(SCAN_BUILD)/cells_$(flavour).v)
SCAN_MODELS := tests/reset4/fakeram_256x64.v macros/fakeregfile_128x64.v $(SCAN_KIT_CELLS)/empty.v
SCAN_BAD_CASES := scan_swap_chains scan_drop_flop

.PHONY: scan-sim scan-sim-bad scan-netlist $(addprefix scan-bad-,$(SCAN_BAD_CASES))

# The kit models RVT cells only, so each flavour gets a renamed copy, primitives and
# their include guards too. Flop and latch outputs get 10 ps: with ideal clocks, a
# flop behind a clock gate would otherwise take its neighbour's new value in the
# same time step. The gates that feed only timing checks are left out, which saves
# a third of the run time.
$(SCAN_BUILD)/cells_%.v: $(SCAN_KIT_FILES)
	@mkdir -p $(SCAN_BUILD)
	@test -n "$(SCAN_KIT_FILES)" || { echo "scan: no kit cell models in $(SCAN_KIT_CELLS)"; exit 1; }
	cat $(SCAN_KIT_FILES) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/altos_/altos_$*_/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_IQ\(N\?\));/\1buf #(0.01) (\2, int_fwire_IQ\3);/' \
	  -e '/Additional timing gates/,/specify/{/^\s*\(not\|and\|or\|buf\) (/d}' > $@

scan-netlist: $(SCAN_CELL_MODELS)
	@test -f $(SCAN_DB) || { echo "scan: no placed database $(SCAN_DB)"; exit 1; }
	@test -f $(SCAN_DESCRIPTION) || { echo "scan: no chain description $(SCAN_DESCRIPTION)"; exit 1; }
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_BUILD)/scan.v $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/scan/write_netlist.tcl \
	  > $(SCAN_BUILD)/write_netlist.log 2>&1 || { cat $(SCAN_BUILD)/write_netlist.log; exit 1; }

# structure against the description, then shift, capture and shift in iverilog;
# each writes its status, so that a bad case can show both failing
define scan_check
	@mkdir -p $(2)
	@python3 tests/scan/scan_chains.py $(1) $(SCAN_DESCRIPTION) $(2)/chains.svh > $(2)/chains.log 2>&1; \
	  echo $$? > $(2)/chains.status; \
	  cat $(2)/chains.log
	@rm -f $(2)/scan_tb.vvp
	@test ! -f $(2)/chains.svh || iverilog -g2012 -s scan_tb -I $(2) -o $(2)/scan_tb.vvp tests/scan/scan_tb.sv $(1) \
	  $(SCAN_MODELS) $(SCAN_CELL_MODELS) > $(2)/compile.log 2>&1 || grep -v 'sorry: ifnone' $(2)/compile.log
	@start=$$(date +%s); \
	  if test -f $(2)/scan_tb.vvp; then timeout 3600 vvp -n $(2)/scan_tb.vvp > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status; \
	  else echo "SCAN SIM FAIL: not compiled" > $(2)/sim.log; echo 1 > $(2)/sim.status; fi; \
	  tail -n 40 $(2)/sim.log; \
	  echo "scan simulation took $$(( $$(date +%s) - start )) s"
endef

scan-sim: scan-netlist
	$(call scan_check,$(SCAN_BUILD)/scan.v,$(SCAN_BUILD)/good)
	@test "$$(cat $(SCAN_BUILD)/good/chains.status)" = 0 && grep -q '^SCAN CHAINS PASS' $(SCAN_BUILD)/good/chains.log
	@test "$$(cat $(SCAN_BUILD)/good/sim.status)" = 0 && grep -q '^SCAN SIM PASS' $(SCAN_BUILD)/good/sim.log

# a case edits a copy of the netlist; both the structure check and the simulation must fail on it
scan-sim-bad: $(addprefix scan-bad-,$(SCAN_BAD_CASES))

$(addprefix scan-bad-,$(SCAN_BAD_CASES)): scan-bad-%: scan-netlist
	@mkdir -p $(SCAN_BUILD)/$*
	python3 tests/cases/$*.py $(SCAN_BUILD)/scan.v $(SCAN_DESCRIPTION) $(SCAN_BUILD)/$*/scan.v
	$(call scan_check,$(SCAN_BUILD)/$*/scan.v,$(SCAN_BUILD)/$*)
	@if test "$$(cat $(SCAN_BUILD)/$*/chains.status)" = 1 && grep -q ': SI comes from' $(SCAN_BUILD)/$*/chains.log; then \
	  echo "$*: structure check failed as it must"; \
	else \
	  echo "$*: the structure check did not catch it"; exit 1; \
	fi
	@if test "$$(cat $(SCAN_BUILD)/$*/sim.status)" = 1 && grep -q 'shifted bits differ from the pattern' $(SCAN_BUILD)/$*/sim.log; then \
	  echo "$*: simulation failed as it must"; \
	else \
	  echo "$*: the simulation did not catch it"; exit 1; \
	fi
