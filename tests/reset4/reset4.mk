RESET4_BUILD ?= build/reset4
RESET4_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET4_CELL_FILES := $(RESET4_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     $(RESET4_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     $(RESET4_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
                     $(RESET4_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v \
                     $(RESET4_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
RESET4_MODELS := tests/reset4/fakeram_256x64.v macros/fakeregfile_128x64.v
RESET4_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET4_BAD_CASES := reset4_skid_valid reset4_tx_phase

# compile log, image, source files
reset4_compile = iverilog -g2012 -gsupported-assertions -s reset4_tb -o $(2) tests/reset4/reset4_tb.sv $(3) $(RESET4_MODELS) $(RESET4_CELL_FILES) \
	> $(1) 2>&1 || { grep -v 'sorry: ifnone\|sorry: constant selects' $(1); echo "reset4: compile failed"; exit 1; }

.PHONY: reset4-sim reset4-sim-bad

# iverilog's notes on the kit's cell models and on always_comb sensitivity stay in the compile log
reset4-sim:
	@mkdir -p $(RESET4_BUILD)
	@test -n "$(RESET4_RTL)" || { echo "reset4: no rtl files in design.json"; exit 1; }
	$(call reset4_compile,$(RESET4_BUILD)/compile.log,$(RESET4_BUILD)/reset4_tb.vvp,$(RESET4_RTL))
	@timeout 300 vvp -n $(RESET4_BUILD)/reset4_tb.vvp > $(RESET4_BUILD)/reset4.log 2>&1; \
	  status=$$?; \
	  cat $(RESET4_BUILD)/reset4.log; \
	  test $$status -eq 0 && grep -q '^RESET4 SIM PASS' $(RESET4_BUILD)/reset4.log

# each case replaces the rtl file of its module, must compile, and must then fail the simulation
reset4-sim-bad:
	@mkdir -p $(RESET4_BUILD)
	@for case in $(RESET4_BAD_CASES); do \
	  module=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tests/cases/$$case.sv | head -1); \
	  files="$$(for file in $(RESET4_RTL); do test $$file = rtl/$$module.sv || echo $$file; done) tests/cases/$$case.sv"; \
	  iverilog -g2012 -gsupported-assertions -s reset4_tb -o $(RESET4_BUILD)/$$case.vvp tests/reset4/reset4_tb.sv $$files $(RESET4_MODELS) $(RESET4_CELL_FILES) \
	    > $(RESET4_BUILD)/$$case.compile.log 2>&1 || { cat $(RESET4_BUILD)/$$case.compile.log; echo "$$case: did not compile"; exit 1; }; \
	  timeout 300 vvp -n $(RESET4_BUILD)/$$case.vvp > $(RESET4_BUILD)/$$case.log 2>&1; \
	  status=$$?; \
	  tail -14 $(RESET4_BUILD)/$$case.log; \
	  if test $$status -ne 0 && test $$status -ne 124 && grep -q '^RESET4 SIM FAIL' $(RESET4_BUILD)/$$case.log; then \
	    echo "$$case: failed as it must"; \
	  else \
	    echo "$$case: the simulation did not catch it"; \
	    exit 1; \
	  fi; \
	done
