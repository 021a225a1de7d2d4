# the 1.25 GHz core speed grade: the same rtl through its own constraints, flow settings, build
# folder and sign-off configuration; make grade-TARGET runs TARGET for it
GRADE := sabie_c2c_1p25g
# the back-end stamps carry the thread count, so the grade is always built at the count of its runs
GRADE_THREADS ?= 12
grade_settings := FLOW_BLOCK=$(GRADE) FLOW_BASE_DIR=flow/sabie_c2c FLOW_SDC=constraints/$(GRADE)/sabie_c2c_flow.sdc \
	CONFIG=signoff/$(GRADE).toml SIGNOFF_OUT=build/signoff_1p25g HANDOFF_DIR=build/handoff_1p25g \
	ECO_ROUNDS="setup hold final" CORE_PERIOD_PS=800 BACKEND_THREADS=$(GRADE_THREADS) \
	MODE_SDC_DIR=constraints/$(GRADE) HANDOFF_NAME=sabie_c2c HANDOFF_CHECKS=build/handoff_checks_1p25g \
	CLOCKS_BUILD=build/clocks_1p25g SCAN_BUILD=build/scansim_1p25g RESET4_BUILD=build/reset4_1p25g \
	MARGIN_BUILD=build/margins_1p25g SPARES_BUILD=build/spares_1p25g REVISION_TRIAL_BUILD=build/revision_trial_1p25g \
	SCAN_ENABLE_BUILD=build/scan_enable_1p25g PICTURE_PNG=doc/layout_1p25g.png

grade-%:
	$(MAKE) --no-print-directory $(grade_settings) $*

# the gap: the base's final database timed under the grade's constraints, with the parasitics of the
# base's sign-off run, at SS and FF in each mode; then the flow's own constraints against the
# functional mode's on the same parasitics
GAP_BUILD ?= build/sabie_c2c
GAP_PARASITICS ?= build/signoff/full/parasitics
GAP_CLOCKS ?= build/clocks/clock_tree_slow.txt
GAP_DIR := build/grade_gap
gap_corner_spef = $(if $(filter slow,$(1)),SS,FF)
gap_run = FLOW_DIR=flow BLOCK_DIR=flow/$(GRADE) BUILD_DIR=$(GAP_DIR) FLOW_CORNER=$(1) GAP_DB=$(GAP_BUILD)/6_final.odb \
	GAP_SPEF=$(GAP_PARASITICS)/$(call gap_corner_spef,$(1)).spef GAP_SDC=$(2) GAP_OUT=$(GAP_DIR)/$(3) $(4) \
	taskset -c $(BACKEND_CPUS) $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/timing_gap.tcl > $(GAP_DIR)/$(3).log 2>&1 \
	|| { tail -20 $(GAP_DIR)/$(3).log; exit 1; }

.PHONY: grade-gap
grade-gap:
	@mkdir -p $(GAP_DIR)
	@for corner in slow fast; do for mode in func capture shift; do \
		$(call gap_run,$$corner,constraints/$(GRADE)/sabie_c2c_$$mode.sdc,$${mode}_$$corner) & \
	done; done; wait
	@$(call gap_run,slow,constraints/$(GRADE)/sabie_c2c_func.sdc,compare_func_slow,GAP_SLACK_PS=100)
	@$(call gap_run,slow,constraints/$(GRADE)/sabie_c2c_flow.sdc,compare_flow_slow,GAP_SLACK_PS=100)
	python3 flow/timing_gap.py classes $(foreach mode,func capture shift,$(GAP_DIR)/$(mode)_slow.setup.json) \
		$(foreach mode,func capture shift,$(GAP_DIR)/$(mode)_fast.setup.json) \
		$(foreach mode,func capture shift,$(GAP_DIR)/$(mode)_fast.hold.json) \
		$(foreach mode,func capture shift,$(GAP_DIR)/$(mode)_slow.hold.json) > $(GAP_DIR)/classes.txt
	python3 flow/timing_gap.py crossings $(GAP_DIR)/func_slow.crossings.json $(GAP_CLOCKS) 800 > $(GAP_DIR)/crossings.txt
	python3 flow/timing_gap.py compare $(GAP_DIR)/compare_func_slow.setup.json $(GAP_DIR)/compare_flow_slow.setup.json \
		> $(GAP_DIR)/compare.txt
	@cat $(GAP_DIR)/classes.txt $(GAP_DIR)/crossings.txt $(GAP_DIR)/compare.txt

# the bounds at the ports: a final database timed under the flow constraints and under each mode's,
# with the parasitics of the grade's sign-off run, at SS (setup) and FF (hold), one line for each port
# class and pair of clocks
BOUNDS_BUILD ?= build/$(GRADE)
BOUNDS_PARASITICS ?= build/signoff_1p25g/full/parasitics
BOUNDS_DIR := build/grade_bounds
bounds_run = FLOW_DIR=flow BLOCK_DIR=flow/$(GRADE) BUILD_DIR=$(BOUNDS_DIR) FLOW_CORNER=$(1) BOUNDS_DB=$(BOUNDS_BUILD)/6_final.odb \
	BOUNDS_SPEF=$(BOUNDS_PARASITICS)/$(call gap_corner_spef,$(1)).spef BOUNDS_SDC=$(2) BOUNDS_OUT=$(BOUNDS_DIR)/$(3).txt \
	taskset -c $(BACKEND_CPUS) $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/sdc_bounds.tcl > $(BOUNDS_DIR)/$(3).log 2>&1 \
	|| { tail -20 $(BOUNDS_DIR)/$(3).log; exit 1; }

.PHONY: grade-bounds
grade-bounds:
	@mkdir -p $(BOUNDS_DIR)
	@for corner in slow fast; do for mode in flow func capture shift; do \
		$(call bounds_run,$$corner,constraints/$(GRADE)/sabie_c2c_$$mode.sdc,$${mode}_$$corner) & \
	done; done; wait
	@for corner in slow fast; do for mode in flow func capture shift; do \
		test -s $(BOUNDS_DIR)/$${mode}_$$corner.txt || { echo "$${mode}_$$corner: no report"; exit 1; }; \
		sed "s/^/$$mode $$corner /" $(BOUNDS_DIR)/$${mode}_$$corner.txt; \
	done; done | tee $(BOUNDS_DIR)/bounds.txt
