# another core period gets its own build folder and goes to the bench as a plusarg
CORE_PERIOD_PS ?= 888.9
OCC_PERIOD_SUFFIX := $(if $(filter-out 888.9,$(CORE_PERIOD_PS)),_$(CORE_PERIOD_PS))
OCC_PERIOD_ARG := $(if $(OCC_PERIOD_SUFFIX), +core_period_ps=$(CORE_PERIOD_PS))
OCC_BUILD := build/occ$(OCC_PERIOD_SUFFIX)
OCC_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OCC_CELL_FILES := $(OCC_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(OCC_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  $(OCC_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v
OCC_RTL := rtl/c2c_sync.sv rtl/c2c_clock_gate.sv rtl/c2c_clock_mux.sv
OCC_SEEDS := 1 2 3
OCC_ROUNDS := 300
OCC_BAD_CASES := occ_synced_scan_en occ_three_pulses

.PHONY: occ-sim occ-sim-bad

# the kit's cell models draw "sorry: ifnone" notes from iverilog; they are kept in the compile log
occ-sim:
	mkdir -p $(OCC_BUILD)
	iverilog -g2012 -s occ_tb -o $(OCC_BUILD)/occ_tb.vvp tests/occ/occ_tb.sv rtl/c2c_occ.sv $(OCC_RTL) $(OCC_CELL_FILES) \
	  > $(OCC_BUILD)/compile.log 2>&1 || { cat $(OCC_BUILD)/compile.log; exit 1; }
	for seed in $(OCC_SEEDS); do \
	  log=$(OCC_BUILD)/seed$$seed.log; \
	  timeout 600 vvp -n $(OCC_BUILD)/occ_tb.vvp +seed=$$seed +rounds=$(OCC_ROUNDS)$(OCC_PERIOD_ARG) > $$log 2>&1; \
	  status=$$?; \
	  cat $$log; \
	  test $$status -eq 0 && grep -q '^OCC SIM PASS' $$log || exit 1; \
	done

# each broken variant must compile and then fail the bench
occ-sim-bad:
	mkdir -p $(OCC_BUILD)
	for case in $(OCC_BAD_CASES); do \
	  iverilog -g2012 -s occ_tb -o $(OCC_BUILD)/$$case.vvp tests/occ/occ_tb.sv tests/cases/$$case.sv $(OCC_RTL) $(OCC_CELL_FILES) \
	    > $(OCC_BUILD)/$$case.compile.log 2>&1 || { cat $(OCC_BUILD)/$$case.compile.log; exit 1; }; \
	  log=$(OCC_BUILD)/$$case.log; \
	  timeout 600 vvp -n $(OCC_BUILD)/$$case.vvp +seed=1 +rounds=$(OCC_ROUNDS)$(OCC_PERIOD_ARG) > $$log 2>&1; \
	  status=$$?; \
	  cat $$log; \
	  if test $$status -ne 0 && grep -q '^OCC SIM FAIL' $$log; then \
	    echo "$$case: failed as it must"; \
	  else \
	    echo "$$case: the bench did not catch it"; \
	    exit 1; \
	  fi; \
	done
