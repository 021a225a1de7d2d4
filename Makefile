SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

CONFIG := signoff/sabie_c2c.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/backend.mk
include flow/grade.mk
include eco/metal_eco.mk
include tests/occ/occ.mk
include tests/reset4/reset4.mk
include tests/scan/scan.mk
include tests/clocks/clocks.mk
include tests/scan_enable/scan_enable.mk
include tests/credit/credit.mk
include tests/cdc/cdc.mk
include tests/flush/flush.mk
include model/model.mk
include $(sort $(wildcard tests/handoff/*.mk))
include tests/margins/margins.mk
include tests/spares/spares.mk
include tests/grade/grade.mk

.PHONY: help lock bench ci early signoff check-floorplan-final

help:
	@echo "make ci         landing checks (flow to placement, early sign-off, floorplan check, OCC, reset and crossing simulations, then lock, design, bench, coverage, mutants and faults)"
	@echo "make bench      signoff lock, design and bench checks"
	@echo "make model      Murphi models of the link and the tag tracker (outside CI)"
	@echo "make place      flow through detailed placement"
	@echo "make finish     flow through routing, eco and gds"
	@echo "make handoff    gds, lef, netlist, spef, and timing models and sdc for each mode"
	@echo "make metal-eco  a metal-only eco on the final database, as eco/metal_eco_setup.tcl gives it"
	@echo "make revision-trial  all four revision bits flipped by M2 on a copy of the final database"
	@echo "make signoff    the flow to gds, the hand-off views, the signoff command and the project's own checks"
	@echo "make release    make signoff with signoff's release bars"

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

early: ci-flow
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out $(SIGNOFF_OUT)/early

ci: lock
	$(MAKE) --no-print-directory -j 2 ci-flow grade-ci-flow
	$(MAKE) --no-print-directory early grade-early
	$(MAKE) --no-print-directory check-floorplan-cases
	$(MAKE) --no-print-directory occ-sim occ-sim-bad reset4-sim reset4-sim-bad
	$(MAKE) --no-print-directory $(CDC_CHECKS)
	$(MAKE) --no-print-directory check-grade-config check-grade-config-bad check-grade-test-note check-grade-test-note-bad
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants,faults -j 6 --out $(SIGNOFF_OUT)/function
	$(MAKE) --no-print-directory grade-bench

# the readme's picture is generated from the newest database of the flow
PICTURE_DB ?= $(lastword $(sort $(wildcard $(FLOW_BUILD)/[3-6]_*.odb)))
PICTURE_PNG ?= doc/layout.png
.PHONY: layout-picture
layout-picture:
	test -n "$(PICTURE_DB)"
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# the whole sign-off from a clean build: the flow to gds, the hand-off views, the signoff command
# and, beside it, the project's own checks on the final database; the target fails if any one failed
SIGNOFF_JOBS ?= 7
SIGNOFF_RECORD ?= --record
SIGNOFF_RELEASE ?=
CDC_CHECKS := cdc-fifo cdc-fifo-bad cdc-flush cdc-flush-bad
OWN_CHECKS := check-floorplan-final check-clocks check-clocks-bad check-scan-enable check-scan-enable-bad \
	scan-sim scan-sim-bad occ-sim occ-sim-bad reset4-sim reset4-sim-bad credit-probe credit-probe-bad $(CDC_CHECKS) cdc-fifo-gap \
	check-model check-model-bad check-sdc check-sdc-bad check-lef check-lef-bad check-views check-views-bad macro-margins macro-margins-bad \
	check-spares check-spares-bad revision-trial check-lef-frozen check-lef-frozen-bad
signoff: lock
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory -j 3 handoff
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 & \
	: > $(SIGNOFF_OUT)/summary.txt; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then \
			echo "PASS $$check" | tee -a $(SIGNOFF_OUT)/summary.txt; \
		else \
			echo "FAIL $$check, see $(SIGNOFF_OUT)/$$check.log" | tee -a $(SIGNOFF_OUT)/summary.txt; status=1; \
		fi; \
	done; \
	wait $$!; result=$$?; \
	echo "signoff: $$(tail -n 1 $(SIGNOFF_OUT)/full.log)"; \
	echo "signoff exit $$result" >> $(SIGNOFF_OUT)/summary.txt; \
	test $$result -eq 0 || status=1; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/full.log || status=1; \
	exit $$status

# a release: the same run with signoff's release bars, under which nothing may be open; it compares
# its figures with runs/signoff.csv and may not rewrite it
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_RELEASE=--release SIGNOFF_RECORD=

# the floorplan and scan targets held again on the final layout
check-floorplan-final: $(FINAL_BUILD)/6_final.odb
	CHECK_PLACED_DB=$(FINAL_BUILD)/6_final.odb $(check_floorplan_run)
