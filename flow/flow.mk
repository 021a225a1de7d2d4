FLOW_BLOCK ?= sabie_c2c
FLOW_BUILD ?= build/$(FLOW_BLOCK)
FLOW_SDC ?= constraints/$(FLOW_BLOCK)_flow.sdc
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_STAMPS = $(FLOW_BUILD)/stamps
OPENROAD ?= openroad
YOSYS ?= yosys

# rtl from design.json, or rtl/*.sv while it is missing
design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("$(1)") or []))' 2>/dev/null)
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(if $(wildcard design.json),$(call design_key,files),$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES := $(if $(wildcard design.json),$(call design_key,inc))
RTL_DEFINES := $(if $(wildcard design.json),$(call design_key,defines))
endif

flow_libraries = $(sort $(wildcard flow/lib/*.tcl))
# a block whose scripts source another block's names that folder in FLOW_BASE_DIR, so that a change
# there reruns its stages too
FLOW_BASE_DIR ?=
block_script = flow/$(FLOW_BLOCK)/$(1) $(if $(FLOW_BASE_DIR),$(FLOW_BASE_DIR)/$(1))
flow_setup = $(call block_script,setup.tcl)
flow_env = FLOW_DIR=flow BLOCK_DIR=flow/$(FLOW_BLOCK) BUILD_DIR=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_DEFINES="$(RTL_DEFINES)"
openroad_run = $(flow_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads 6 -exit

synth_inputs = $(RTL_FILES) flow/synth.tcl flow/lib/platform.tcl $(flow_setup)
floorplan_inputs = $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth_units.txt $(call block_script,floorplan.tcl) $(call block_script,spares.tcl) \
	$(call block_script,pdn.tcl) flow/scan.tcl $(flow_setup) $(flow_libraries)
flow_sdc_files = $(wildcard $(FLOW_SDC)) \
	$(filter-out /%,$(shell sed -n 's/^ *source  *\([^ ;]*\).*/\1/p' $(wildcard $(FLOW_SDC)) /dev/null))
place_inputs = $(FLOW_BUILD)/2_floorplan.odb $(call block_script,place.tcl) flow/scan.tcl $(flow_setup) \
	$(flow_libraries) $(flow_sdc_files)

# a stamp holds the hash of a stage's input files and settings and is rewritten only when that hash
# changes, so a stage reruns on a change of content and never on a date alone
define flow_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-cases flow-clean FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_STAMPS)/synth: FORCE
	$(call flow_stamp,$(synth_inputs),$(RTL_FILES) $(RTL_INCLUDES) $(RTL_DEFINES))

$(FLOW_STAMPS)/floorplan: $(FLOW_BUILD)/1_synth.v FORCE
	$(call flow_stamp,$(floorplan_inputs))

$(FLOW_STAMPS)/place: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call flow_stamp,$(place_inputs),$(FLOW_SDC))

$(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/1_synth_units.txt &: $(FLOW_STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "no rtl files"; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	TMPDIR=/tmp $(flow_env) $(YOSYS) -c flow/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }
	@tail -12 $(FLOW_BUILD)/reports/synth_stat.txt

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan
	@mkdir -p $(FLOW_LOGS)
	$(openroad_run) flow/$(FLOW_BLOCK)/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 || { tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/floorplan.txt

$(FLOW_BUILD)/3_place.odb: $(FLOW_STAMPS)/place
	@mkdir -p $(FLOW_LOGS)
	$(openroad_run) flow/$(FLOW_BLOCK)/place.tcl > $(FLOW_LOGS)/3_place.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_place.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/place_timing.txt 2>/dev/null | head -8

# continuous integration: the flow through placement, whose checks after global placement stop it on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
ci-flow: $(FLOW_SDC) check-floorplan

$(FLOW_SDC):
	@echo "$@ is missing, so every endpoint would be unconstrained"; exit 1

# the synthesized netlist linked into a database with no layout, for faults of the crossing check.
# SYNTH_DB has no default, so that no database of the flow is overwritten by mistake
.PHONY: synth-db
synth-db: $(FLOW_BUILD)/1_synth.v
	@test -n "$(SYNTH_DB)" || { echo "SYNTH_DB names no database"; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	SYNTH_DB=$(SYNTH_DB) $(openroad_run) flow/synth_db.tcl > $(FLOW_LOGS)/synth_db.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth_db.log; exit 1; }

CHECK_PLACED ?= $(FLOW_BUILD)/3_place.odb
check_floorplan_run = $(flow_env) CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/2_floorplan.odb \
	CHECK_SCAN_REPORT=$(FLOW_BUILD)/reports/scan_chains.txt $(OPENROAD) -no_init -no_splash -exit tests/check_floorplan.tcl

check-floorplan: $(CHECK_PLACED)
	CHECK_PLACED_DB=$(CHECK_PLACED) $(check_floorplan_run)

# each bad case must make the check fail on one of its targets, not on an error of its own
check-floorplan-cases: $(CHECK_PLACED)
	@mkdir -p $(FLOW_LOGS)
	@for case in $(sort $(wildcard tests/cases/floorplan_*.tcl)); do \
		log=$(FLOW_LOGS)/$$(basename $$case .tcl).log; \
		if CHECK_PLACED_DB=$(CHECK_PLACED) CHECK_CASE=$$case $(check_floorplan_run) > $$log 2>&1; then \
			echo "$$case: the check passed a bad input"; exit 1; \
		elif ! grep -q "^FAIL" $$log; then \
			echo "$$case: the check stopped without a verdict"; tail -3 $$log; exit 1; \
		else \
			echo "$$case: the check failed as it must"; grep "^FAIL" $$log; \
		fi; \
	done

flow-clean:
	rm -rf $(FLOW_BUILD)
