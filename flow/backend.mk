# the back end runs pinned to its own cores, the last BACKEND_THREADS of the machine
BACKEND_THREADS ?= 8
BACKEND_CPUS ?= $(shell n=$$(nproc); echo $$((n > $(BACKEND_THREADS) ? n - $(BACKEND_THREADS) : 0))-$$((n - 1)))
# one corner a session, named by FLOW_CORNER
backend_run = $(flow_env) FLOW_THREADS=$(BACKEND_THREADS) QT_QPA_PLATFORM=offscreen \
	taskset -c $(BACKEND_CPUS) $(OPENROAD) -no_init -no_splash -threads $(BACKEND_THREADS) -exit

backend_libraries = $(flow_libraries) flow/backend.tcl flow/scan.tcl $(flow_setup) $(sort $(wildcard constraints/*.sdc $(dir $(FLOW_SDC))*.sdc))
cts_inputs = $(FLOW_BUILD)/3_place.odb $(call block_script,clock.tcl) $(call block_script,hold.tcl) $(backend_libraries)
route_inputs = $(FLOW_BUILD)/4_cts.odb $(call block_script,route.tcl) $(backend_libraries)
eco_inputs = $(FLOW_BUILD)/5_route.odb $(call block_script,eco.tcl) $(backend_libraries)
finish_inputs = $(FLOW_BUILD)/5_eco.odb $(call block_script,finish.tcl) $(backend_libraries)

.PHONY: cts route eco finish

cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
finish: $(FLOW_BUILD)/6_final.gds

$(FLOW_STAMPS)/cts: $(FLOW_BUILD)/3_place.odb FORCE
	$(call flow_stamp,$(cts_inputs),$(FLOW_SDC) $(BACKEND_THREADS))

$(FLOW_STAMPS)/route: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call flow_stamp,$(route_inputs),$(FLOW_SDC) $(BACKEND_THREADS))

$(FLOW_STAMPS)/eco: $(FLOW_BUILD)/5_route.odb FORCE
	$(call flow_stamp,$(eco_inputs),$(FLOW_SDC) $(BACKEND_THREADS) $(ECO_ROUNDS))

$(FLOW_STAMPS)/finish: $(FLOW_BUILD)/5_eco.odb FORCE
	$(call flow_stamp,$(finish_inputs),$(FLOW_SDC))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_STAMPS)/cts
	@mkdir -p $(FLOW_LOGS)
	FLOW_CORNER=slow $(backend_run) flow/$(FLOW_BLOCK)/clock.tcl > $(FLOW_LOGS)/4_1_cts.log 2>&1 || { tail -20 $(FLOW_LOGS)/4_1_cts.log; exit 1; }
	FLOW_CORNER=fast $(backend_run) flow/$(FLOW_BLOCK)/hold.tcl > $(FLOW_LOGS)/4_2_hold.log 2>&1 || { tail -20 $(FLOW_LOGS)/4_2_hold.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/clock_tree_slow.txt $(FLOW_BUILD)/reports/clock_tree_fast.txt

$(FLOW_BUILD)/5_route.odb: $(FLOW_STAMPS)/route
	@mkdir -p $(FLOW_LOGS)
	FLOW_CORNER=slow $(backend_run) flow/$(FLOW_BLOCK)/route.tcl > $(FLOW_LOGS)/5_route.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_route.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/route_overflow.txt $(FLOW_BUILD)/reports/route_drc.txt

# a block may name its eco rounds in ECO_ROUNDS, each run at its own corner (hold at the fast one)
ECO_ROUNDS ?=
$(FLOW_BUILD)/5_eco.odb: $(FLOW_STAMPS)/eco
	@mkdir -p $(FLOW_LOGS)
ifeq ($(strip $(ECO_ROUNDS)),)
	FLOW_CORNER=slow $(backend_run) flow/$(FLOW_BLOCK)/eco.tcl > $(FLOW_LOGS)/5_1_eco_slow.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_1_eco_slow.log; exit 1; }
	FLOW_CORNER=fast $(backend_run) flow/$(FLOW_BLOCK)/eco.tcl > $(FLOW_LOGS)/5_2_eco_fast.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_2_eco_fast.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/eco_summary_slow.txt $(FLOW_BUILD)/reports/eco_summary_fast.txt
else
	@for round in $(ECO_ROUNDS); do \
		corner=$$(test $$round = hold && echo fast || echo slow); \
		echo "eco round $$round at the $$corner corner"; \
		ECO_ROUND=$$round FLOW_CORNER=$$corner $(backend_run) flow/$(FLOW_BLOCK)/eco.tcl > $(FLOW_LOGS)/5_eco_$$round.log 2>&1 \
			|| { tail -20 $(FLOW_LOGS)/5_eco_$$round.log; exit 1; }; \
		cat $(FLOW_BUILD)/reports/eco_summary_$$round.txt; \
	done
endif

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.gds \
		$(FLOW_BUILD)/6_final_slow.spef $(FLOW_BUILD)/6_final_fast.spef &: $(FLOW_STAMPS)/finish
	@mkdir -p $(FLOW_LOGS)
	FLOW_CORNER=slow $(backend_run) flow/$(FLOW_BLOCK)/finish.tcl > $(FLOW_LOGS)/6_1_finish_slow.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_1_finish_slow.log; exit 1; }
	FLOW_CORNER=fast $(backend_run) flow/$(FLOW_BLOCK)/finish.tcl > $(FLOW_LOGS)/6_2_finish_fast.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_2_finish_fast.log; exit 1; }
	FLOW_CORNER=typical $(backend_run) flow/$(FLOW_BLOCK)/finish.tcl > $(FLOW_LOGS)/6_3_finish_typical.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_3_finish_typical.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/finish_clock_tree_slow.txt $(FLOW_BUILD)/reports/finish_clock_tree_fast.txt

# hand-off views: gds, lef, netlist, spef, a timing model and an sdc for each mode, and the scan chains
# the database that the hand-off views and the final checks read: the flow's own, or an eco's
FINAL_BUILD ?= $(FLOW_BUILD)

# the mode constraints that the hand-off and the final checks time with, and every file they source
MODE_SDC_DIR ?= constraints
mode_sdc_files = $(sort $(wildcard constraints/*.sdc $(MODE_SDC_DIR)/*.sdc))
final_env = $(flow_env) BUILD_DIR=$(FINAL_BUILD) MODE_SDC_DIR=$(MODE_SDC_DIR)

# the views carry the top module's name in every configuration, since the die takes each as the same part
HANDOFF_NAME ?= sabie_c2c

HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift capture
handoff_libs := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(foreach view,.lib _early.lib,$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(mode)_$(corner)$(view))))
handoff_sdcs := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(mode).sdc)
handoff_copies := $(HANDOFF_DIR)/6_final.gds $(HANDOFF_DIR)/6_final.v $(HANDOFF_DIR)/$(HANDOFF_NAME)_SS.spef $(HANDOFF_DIR)/$(HANDOFF_NAME)_FF.spef
handoff_views := $(handoff_libs) $(handoff_sdcs) $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_DIR)/$(HANDOFF_NAME)_scan_chains.txt \
	$(handoff_copies)
handoff_run = $(final_env) HANDOFF_DIR=$(HANDOFF_DIR) FLOW_THREADS=4 taskset -c $(BACKEND_CPUS) $(OPENROAD) -no_init -no_splash -threads 4 -exit

.PHONY: handoff
handoff: $(handoff_views)
	@ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/6_final.%: $(FINAL_BUILD)/6_final.%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_NAME)_SS.spef: $(FINAL_BUILD)/6_final_slow.spef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_NAME)_FF.spef: $(FINAL_BUILD)/6_final_fast.spef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# one corner and one mode a session, which writes the late and the early view
handoff_model_inputs = $(FINAL_BUILD)/6_final.gds flow/handoff.tcl flow/backend.tcl $(flow_setup) $(mode_sdc_files)

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%_SS.lib $(HANDOFF_DIR)/$(HANDOFF_NAME)_%_SS_early.lib: $(handoff_model_inputs)
	@mkdir -p $(HANDOFF_DIR)/logs
	FLOW_CORNER=slow HANDOFF_MODE=$* $(handoff_run) flow/handoff.tcl > $(HANDOFF_DIR)/logs/$*_SS.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$*_SS.log; exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%_FF.lib $(HANDOFF_DIR)/$(HANDOFF_NAME)_%_FF_early.lib: $(handoff_model_inputs)
	@mkdir -p $(HANDOFF_DIR)/logs
	FLOW_CORNER=fast HANDOFF_MODE=$* $(handoff_run) flow/handoff.tcl > $(HANDOFF_DIR)/logs/$*_FF.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$*_FF.log; exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.sdc: $(FINAL_BUILD)/6_final.gds flow/handoff_sdc.tcl $(flow_setup) $(mode_sdc_files)
	@mkdir -p $(HANDOFF_DIR)/logs
	FLOW_CORNER=slow HANDOFF_MODE=$* $(handoff_run) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$*_sdc.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$*_sdc.log; exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_NAME).lef: $(FINAL_BUILD)/6_final.gds flow/handoff_lef.tcl $(flow_setup)
	@mkdir -p $(HANDOFF_DIR)/logs
	FLOW_CORNER=slow $(handoff_run) flow/handoff_lef.tcl > $(HANDOFF_DIR)/logs/lef.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/lef.log; exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_NAME)_scan_chains.txt: $(FINAL_BUILD)/6_final.gds flow/handoff_scan.tcl $(flow_setup)
	@mkdir -p $(HANDOFF_DIR)/logs
	FLOW_CORNER=slow $(handoff_run) flow/handoff_scan.tcl > $(HANDOFF_DIR)/logs/scan.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/scan.log; exit 1; }
