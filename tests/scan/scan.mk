SCAN_BUILD ?= build/scansim
OPENROAD ?= openroad
SCAN_DB ?= $(FINAL_BUILD)/6_final.odb
HANDOFF_DIR ?= build/handoff
SCAN_DESCRIPTION ?= $(HANDOFF_DIR)/$(HANDOFF_NAME)_scan_chains.txt
SCAN_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(SCAN_KIT_CELLS)/asap7sc7p5t_$(group)_RVT_*.v))
SCAN_CELL_MODELS := $(foreach flavour,R L SL,$(SCAN_BUILD)/cells_$(flavour).v)
SCAN_MODELS := tests/reset4/fakeram_256x64.v macros/fakeregfile_128x64.v $(SCAN_KIT_CELLS)/empty.v
SCAN_BAD_CASES := scan_swap_chains scan_drop_flop

SCAN_DESCRIPTION_CASES := scan_unexplained_flop scan_chain_break

.PHONY: scan-sim scan-sim-bad scan-netlist scan-description-bad scan-chains-bad $(addprefix scan-bad-,$(SCAN_BAD_CASES)) \
	$(addprefix scan-description-bad-,$(SCAN_DESCRIPTION_CASES))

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
	@test -f $(SCAN_DB) || { echo "scan: no database $(SCAN_DB)"; exit 1; }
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

scan-sim-bad: $(addprefix scan-bad-,$(SCAN_BAD_CASES)) scan-description-bad scan-chains-bad

# a description that disagrees with the netlist beyond the chain order must fail the structure check
scan-chains-bad: scan-netlist
	@mkdir -p $(SCAN_BUILD)/description_edits
	python3 tests/cases/scan_description_edits.py $(SCAN_DESCRIPTION) $(SCAN_BUILD)/description_edits/scan_chains.txt
	@python3 tests/scan/scan_chains.py $(SCAN_BUILD)/scan.v $(SCAN_BUILD)/description_edits/scan_chains.txt \
	  $(SCAN_BUILD)/description_edits/chains.svh > $(SCAN_BUILD)/description_edits/chains.log 2>&1; \
	  status=$$?; \
	  grep -v ' cells$$' $(SCAN_BUILD)/description_edits/chains.log; \
	  if test $$status -eq 1 && grep -q 'neither on a chain nor listed as not scanned' $(SCAN_BUILD)/description_edits/chains.log \
	      && grep -q '^chain 12 position 9 .* inversions, against' $(SCAN_BUILD)/description_edits/chains.log \
	      && grep -q '^chain 13: capture on rx_clk through u_occ_a' $(SCAN_BUILD)/description_edits/chains.log; then \
	    echo "scan_description_edits: structure check failed as it must"; \
	  else \
	    echo "scan_description_edits: the structure check did not catch every edit"; exit 1; \
	  fi

# a case edits a copy of the netlist; both the structure check and the simulation must fail on it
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

# the hand-off description is written from the final database; each case edits that database in
# memory, and the writer must stop with the case's message and leave no description behind
scan_description_message_scan_unexplained_flop := is not scanned and has no known reason
scan_description_message_scan_chain_break := chain 12 ends after position

scan-description-bad: $(addprefix scan-description-bad-,$(SCAN_DESCRIPTION_CASES))

$(addprefix scan-description-bad-,$(SCAN_DESCRIPTION_CASES)): scan-description-bad-%:
	@mkdir -p $(SCAN_BUILD)/description_$*
	@rm -f $(SCAN_BUILD)/description_$*/$(HANDOFF_NAME)_scan_chains.txt
	@$(final_env) HANDOFF_DIR=$(SCAN_BUILD)/description_$* SCAN_DESCRIPTION_CASE=tests/cases/$*.tcl \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/handoff_scan.tcl > $(SCAN_BUILD)/description_$*/description.log 2>&1; \
	  status=$$?; \
	  if test $$status -ne 0 && grep -q '$(scan_description_message_$*)' $(SCAN_BUILD)/description_$*/description.log \
	      && ! test -f $(SCAN_BUILD)/description_$*/$(HANDOFF_NAME)_scan_chains.txt; then \
	    echo "$*: the description writer failed as it must"; grep '^scan description' $(SCAN_BUILD)/description_$*/description.log | head -4; \
	  else \
	    echo "$*: the description writer did not catch it"; tail -5 $(SCAN_BUILD)/description_$*/description.log; exit 1; \
	  fi
