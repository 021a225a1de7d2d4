HANDOFF_CHECKS ?= build/handoff_checks
LEF_CHECK_DIR ?= $(HANDOFF_CHECKS)/lef
VIEWS_CHECK_DIR ?= $(HANDOFF_CHECKS)/views
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
STA ?= sta
HANDOFF_CHECK_TIMEOUT ?= 900

lef_view := $(HANDOFF_DIR)/$(HANDOFF_NAME).lef
views_gds := $(HANDOFF_DIR)/6_final.gds
views_netlist := $(HANDOFF_DIR)/6_final.v
views_spef = $(HANDOFF_DIR)/$(HANDOFF_NAME)_$(1).spef
lef_floorplan_report := $(FINAL_BUILD)/reports/floorplan.txt
lef_bands_report := $(FINAL_BUILD)/reports/m7_bands.txt

lef_check = $(final_env) CHECK_LEF=$(1) CHECK_DB=$(FINAL_BUILD)/6_final.odb CHECK_REPORTS=$(FINAL_BUILD)/reports \
	timeout $(HANDOFF_CHECK_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 2 -exit tests/handoff/check_lef.tcl
views_gds_check = timeout $(HANDOFF_CHECK_TIMEOUT) $(KLAYOUT_PYTHON) tests/handoff/check_gds.py $(1) $(lef_floorplan_report) $(lef_bands_report) $(HANDOFF_NAME)
views_netlist_check = $(final_env) CHECK_CORNER=$(1) CHECK_NETLIST=$(2) CHECK_SPEF=$(3) \
	timeout $(HANDOFF_CHECK_TIMEOUT) $(STA) -no_init -no_splash -threads 2 -exit tests/handoff/check_netlist.tcl

# a check's verdict is the last line of its log; a crash or time-out that leaves none is a failure
define lef_verdict
	last=$$(tail -n 1 $(1)); \
	case "$$last" in "$(2) CHECK PASS"|"$(2) CHECK FAIL: "*) ;; *) last="$(2) CHECK FAIL: the check stopped without a verdict, see $(1)";; esac; \
	if test "$$last" = "$(2) CHECK PASS" && test $(3) -eq 0; then echo "$$last"; else echo "$${last/ CHECK PASS/ CHECK FAIL: exit status $(3)}"; exit 1; fi
endef

# a bad case passes only when its check fails with the message that names the fault
define lef_expect_failure
	last=$$(tail -n 1 $(2)); \
	if test $(3) -ne 0 && echo "$$last" | grep -Eq '$(4)'; then \
		echo "$(1): the check failed as it must"; echo "  $$last"; \
	else \
		echo "$(1): the check did not fail with the expected message, see $(2)"; echo "  $$last"; exit 1; \
	fi
endef

.PHONY: check-lef check-lef-bad check-views check-views-bad

# the block abstract against the floorplan's reports and the final database
check-lef: $(lef_view)
	@mkdir -p $(LEF_CHECK_DIR)
	@start=$$(date +%s); $(call lef_check,$<) > $(LEF_CHECK_DIR)/check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|  )' $(LEF_CHECK_DIR)/check.log; \
	echo "lef check took $$(( $$(date +%s) - start )) s"; \
	$(call lef_verdict,$(LEF_CHECK_DIR)/check.log,LEF,$$status)

check-lef-bad: $(lef_view)
	@mkdir -p $(LEF_CHECK_DIR)/bad
	@python3 tests/cases/lef_band_obstruction.py $< $(lef_bands_report) 7 $(LEF_CHECK_DIR)/bad/band_obstruction.lef
	@$(call lef_check,$(LEF_CHECK_DIR)/bad/band_obstruction.lef) > $(LEF_CHECK_DIR)/bad/check.log 2>&1; status=$$?; \
	$(call lef_expect_failure,lef_band_obstruction,$(LEF_CHECK_DIR)/bad/check.log,$$status,^LEF CHECK FAIL: .*band 7 \(.*\) is obstructed on M7)

# the gds read back in klayout, and the netlist with the spef of each corner in opensta
check-views: $(views_gds) $(views_netlist) $(call views_spef,SS) $(call views_spef,FF)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@start=$$(date +%s); failures=""; \
	for part in gds SS FF; do \
		log=$(VIEWS_CHECK_DIR)/$$part.log; \
		if test $$part = gds; then \
			$(call views_gds_check,$(views_gds)) > $$log 2>&1; \
		else \
			$(call views_netlist_check,$$part,$(views_netlist),$(call views_spef,$$part)) > $$log 2>&1; \
		fi; \
		status=$$?; last=$$(tail -n 1 $$log); sed '$$d' $$log; \
		if test $$status -eq 0 && echo "$$last" | grep -q ': pass$$'; then \
			echo "$$last"; \
		elif echo "$$last" | grep -q '^VIEWS CHECK FAIL: '; then \
			failures="$$failures$${failures:+, }$${last#VIEWS CHECK FAIL: }"; \
		else \
			failures="$$failures$${failures:+, }the $$part check stopped without a verdict, see $$log"; \
		fi; \
	done; \
	echo "views check took $$(( $$(date +%s) - start )) s"; \
	if test -z "$$failures"; then echo "VIEWS CHECK PASS"; else echo "VIEWS CHECK FAIL: $$failures"; exit 1; fi

check-views-bad: $(views_gds) $(views_netlist) $(call views_spef,SS)
	@mkdir -p $(VIEWS_CHECK_DIR)/bad
	@$(KLAYOUT_PYTHON) tests/cases/views_band_shape.py $(views_gds) $(lef_bands_report) 3 $(VIEWS_CHECK_DIR)/bad/band_shape.gds
	@$(call views_gds_check,$(VIEWS_CHECK_DIR)/bad/band_shape.gds) > $(VIEWS_CHECK_DIR)/bad/gds.log 2>&1; status=$$?; \
	$(call lef_expect_failure,views_band_shape,$(VIEWS_CHECK_DIR)/bad/gds.log,$$status,^VIEWS CHECK FAIL: gds: .*M7 shapes in band 3 )
	@python3 tests/cases/views_spef_drop_net.py $(call views_spef,SS) $(VIEWS_CHECK_DIR)/bad/drop_net.spef
	@$(call views_netlist_check,SS,$(views_netlist),$(VIEWS_CHECK_DIR)/bad/drop_net.spef) > $(VIEWS_CHECK_DIR)/bad/netlist.log 2>&1; status=$$?; \
	$(call lef_expect_failure,views_spef_drop_net,$(VIEWS_CHECK_DIR)/bad/netlist.log,$$status,^VIEWS CHECK FAIL: netlist and spef at SS: 1 unannotated drivers with loads)
