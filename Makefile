SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

CONFIG := signoff/sabie_c2c.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/backend.mk
include tests/occ/occ.mk
include tests/reset4/reset4.mk
include tests/scan/scan.mk
include model/model.mk

.PHONY: help lock bench ci early

help:
	@echo "make ci         landing checks (flow to placement, early sign-off, floorplan check, OCC and reset simulations, then lock, design, bench, coverage and mutants)"
	@echo "make bench      signoff lock, design and bench checks"
	@echo "make model      Murphi models of the link and the tag tracker (outside CI)"
	@echo "make place      flow through detailed placement"

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

early: ci-flow
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out $(SIGNOFF_OUT)/early

ci: lock
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan-cases
	$(MAKE) --no-print-directory occ-sim occ-sim-bad reset4-sim reset4-sim-bad
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/function

# the readme's picture is generated from the newest database of the flow
PICTURE_DB ?= $(lastword $(sort $(wildcard $(FLOW_BUILD)/[3-6]_*.odb)))
.PHONY: layout-picture
layout-picture:
	test -n "$(PICTURE_DB)"
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl
