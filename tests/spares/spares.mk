SPARES_DB ?= $(FINAL_BUILD)/6_final.odb
SPARES_BUILD ?= build/spares

# the rtl copy and the eco setup that the database was built from; no setup means no spare is used
SPARES_RTL ?= rtl
SPARES_ECO ?=
SPARES_BASE_DB ?= $(METAL_ECO_BASE)/6_final.odb

# each bad case and the check that it must fail
spares_bad_cases := spares_cluster_removed:spare_count spares_cell_swapped:spare_cells spares_cluster_moved:spare_place \
	spares_cluster_unfixed:spare_fixed spares_cluster_in_halo:spare_halo spares_row_removed:spare_grid \
	spares_share_low:spare_share spares_input_rewired:spare_inputs spares_tie_borrowed:spare_tie_nets \
	spares_output_loaded:spare_outputs spares_flop_kept:spare_dont_touch spares_revision_apart:revision_pairs \
	spares_revision_flipped:revision_value spares_revision_stub_removed:revision_wires spares_revision_via_only:revision_wires \
	spares_revision_bridge_via2:revision_wires spares_revision_gap_wire:revision_wires spares_no_decap:decap
spares_eco_cases := spares_eco_input_on_tie:spare_eco spares_eco_output_moved:spare_eco spares_eco_unlisted_spare:spare_eco \
	spares_eco_setup_cut:spare_eco spares_eco_revision_kept:revision_value

spares_run = $(final_env) SPARES_DB=$(SPARES_DB) SPARES_REPORTS=$(FINAL_BUILD)/reports SPARES_UNITS=$(FINAL_BUILD)/1_synth_units.txt \
	SPARES_RTL=$(SPARES_RTL) SPARES_ECO=$(SPARES_ECO) SPARES_BASE_DB=$(SPARES_BASE_DB) \
	$(OPENROAD) -no_init -no_splash -threads 1 -exit tests/spares/check_spares.tcl

.PHONY: check-spares check-spares-bad

# the database is not a prerequisite, so that a missing one fails the check instead of starting the flow
check-spares:
	$(spares_run)

# each case edits the database in memory and must fail on its own check, which the unedited database
# passes, and not on an error; the eco cases run only with an eco setup
check-spares-bad:
	@mkdir -p $(SPARES_BUILD)
	@$(spares_run) > $(SPARES_BUILD)/unedited.log 2>&1; \
	grep "^FAIL input" $(SPARES_BUILD)/unedited.log; \
	status=0; \
	for pair in $(spares_bad_cases) $(if $(SPARES_ECO),$(spares_eco_cases)); do \
		name=$${pair%%:*}; expected=$${pair#*:}; log=$(SPARES_BUILD)/$$name.log; \
		if ! grep -q "^PASS $$expected:" $(SPARES_BUILD)/unedited.log; then \
			echo "$$name: $$expected does not pass on the unedited database"; status=1; \
		elif CHECK_CASE=tests/cases/$$name.tcl $(spares_run) > $$log 2>&1; then \
			echo "$$name: the check passed a bad input"; status=1; \
		elif ! grep -q "^FAIL $$expected:" $$log; then \
			echo "$$name: the check did not fail on $$expected"; grep -E "^FAIL|rror" $$log | head -3; status=1; \
		else \
			echo "$$name: the check failed as it must"; grep "^FAIL $$expected:" $$log; \
		fi; \
	done; \
	exit $$status
