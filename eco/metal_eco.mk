# metal-only eco on the base's final database, in a build folder of its own
METAL_ECO_BUILD ?= build/$(FLOW_BLOCK)_metal_eco
METAL_ECO_BASE ?= $(FLOW_BUILD)
METAL_ECO_THREADS ?= $(BACKEND_THREADS)
METAL_ECO_CPUS ?= $(BACKEND_CPUS)
METAL_ECO_LOGS = $(METAL_ECO_BUILD)/logs

# the base is named by its absolute path, so that make takes its files as they are and never
# reruns the base flow to bring them up to date
metal_eco_base = $(abspath $(METAL_ECO_BASE))
metal_eco_scripts = eco/metal_eco_setup.tcl flow/lib/platform.tcl flow/lib/stage.tcl $(flow_setup)
metal_eco_run = FLOW_DIR=flow BLOCK_DIR=flow/$(FLOW_BLOCK) ECO_DIR=eco BUILD_DIR=$(METAL_ECO_BUILD) ECO_RTL=$(METAL_ECO_BUILD)/src/rtl \
	BASE_BUILD=$(metal_eco_base) FLOW_THREADS=$(METAL_ECO_THREADS) QT_QPA_PLATFORM=offscreen \
	taskset -c $(METAL_ECO_CPUS) $(OPENROAD) -no_init -no_splash -threads $(METAL_ECO_THREADS) -exit

# what the hand-off and the final checks read beside the database, copied from the base
metal_eco_base_files = 1_synth_units.txt reports/floorplan.txt reports/m7_bands.txt reports/scan_chains.txt \
	reports/spare_cells.txt reports/revision_pairs.txt

.PHONY: metal-eco metal-eco-rtl metal-eco-synth metal-eco-clean

metal-eco: $(METAL_ECO_BUILD)/6_final.gds $(METAL_ECO_BUILD)/reports/metal_eco_layers.txt $(METAL_ECO_BUILD)/reports/metal_eco_xor.txt \
		$(METAL_ECO_BUILD)/reports/metal_eco_drc_base.txt $(METAL_ECO_BUILD)/reports/metal_eco_paths_slow.txt \
		$(METAL_ECO_BUILD)/reports/metal_eco_paths_fast.txt $(addprefix $(METAL_ECO_BUILD)/,$(metal_eco_base_files))
	@cat $(METAL_ECO_BUILD)/reports/metal_eco_edits.txt
	@sed -n '1,/^# by net/p' $(METAL_ECO_BUILD)/reports/metal_eco_layers.txt
	@awk 'NR == 1 || $$5 > 0' $(METAL_ECO_BUILD)/reports/metal_eco_xor.txt
	@echo "eco  $$(cat $(METAL_ECO_BUILD)/reports/metal_eco_drc.txt)"
	@echo "base $$(cat $(METAL_ECO_BUILD)/reports/metal_eco_drc_base.txt)"
	@paste $(METAL_ECO_BUILD)/reports/metal_eco_paths_slow.txt $(METAL_ECO_BUILD)/reports/metal_eco_paths_fast.txt

# the eco's rtl and bench: a copy with the eco's patches applied, if any, and a design file that
# points at it
metal_eco_patches = $(sort $(wildcard eco/*.patch))
metal-eco-rtl: $(METAL_ECO_BUILD)/src/design.json

$(METAL_ECO_BUILD)/src/design.json: $(metal_eco_patches) design.json $(wildcard rtl/*.sv tb/*.sv model/*.sv)
	rm -rf $(METAL_ECO_BUILD)/src
	mkdir -p $(METAL_ECO_BUILD)/src
	cp -r rtl tb model $(METAL_ECO_BUILD)/src/
	for patch in $(metal_eco_patches); do patch -p1 -d $(METAL_ECO_BUILD)/src --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's#"\(rtl\|tb\|model\)/#"$(METAL_ECO_BUILD)/src/\1/#g' design.json > $@
	test $$(grep -c '"$(METAL_ECO_BUILD)/src/' $@) -eq $$(grep -c '"\(rtl\|tb\|model\)/' design.json)

# the patched rtl synthesized, for the equivalence check against the eco's netlist
metal-eco-synth: $(METAL_ECO_BUILD)/synth/1_synth.v

$(METAL_ECO_BUILD)/synth/1_synth.v: $(METAL_ECO_BUILD)/src/design.json flow/synth.tcl flow/lib/platform.tcl $(flow_setup)
	@mkdir -p $(METAL_ECO_LOGS)
	TMPDIR=/tmp FLOW_DIR=flow BLOCK_DIR=flow/$(FLOW_BLOCK) BUILD_DIR=$(METAL_ECO_BUILD)/synth \
		RTL_FILES="$(patsubst rtl/%,$(METAL_ECO_BUILD)/src/rtl/%,$(RTL_FILES))" RTL_INCLUDES="$(RTL_INCLUDES)" \
		RTL_DEFINES="$(RTL_DEFINES)" taskset -c $(METAL_ECO_CPUS) $(YOSYS) -c flow/synth.tcl \
		> $(METAL_ECO_LOGS)/1_synth.log 2>&1 || { tail -20 $(METAL_ECO_LOGS)/1_synth.log; exit 1; }

# netlist edits on the base database; the changed nets lose their wiring
$(METAL_ECO_BUILD)/eco_patched.def $(METAL_ECO_BUILD)/eco_changed_nets.txt $(METAL_ECO_BUILD)/eco_layer_rc.txt &: $(metal_eco_base)/6_final.odb \
		eco/metal_eco_edit.tcl $(metal_eco_scripts) $(METAL_ECO_BUILD)/src/design.json
	@mkdir -p $(METAL_ECO_LOGS)
	$(metal_eco_run) eco/metal_eco_edit.tcl > $(METAL_ECO_LOGS)/1_edit.log 2>&1 || { tail -20 $(METAL_ECO_LOGS)/1_edit.log; exit 1; }

# every other net held as special wiring while the changed nets are routed, then the routed nets
# spliced into the patched def, and database, netlist and gds written from it. The router does not
# check corner spacing to special wiring, so the router's checker runs on the spliced def, and each
# corner spacing marker on a changed net becomes a keep-out for another round, four rounds at most.
$(METAL_ECO_BUILD)/eco_routed_scratch.def $(METAL_ECO_BUILD)/6_final.def $(METAL_ECO_BUILD)/6_final.odb $(METAL_ECO_BUILD)/6_final.v \
		$(METAL_ECO_BUILD)/6_final.gds $(METAL_ECO_BUILD)/reports/metal_eco_drc.txt &: $(METAL_ECO_BUILD)/eco_patched.def \
		eco/metal_eco_route.tcl eco/metal_eco_finish.tcl eco/metal_eco_drc.tcl eco/metal_eco_keepouts.tcl $(metal_eco_scripts)
	rm -f $(METAL_ECO_BUILD)/eco_route_keepouts.txt
	for round in 1 2 3 4; do \
		$(metal_eco_run) eco/metal_eco_route.tcl > $(METAL_ECO_LOGS)/2_route_$$round.log 2>&1 || { tail -20 $(METAL_ECO_LOGS)/2_route_$$round.log; exit 1; }; \
		grep -B1 -A5 'DRT-0199' $(METAL_ECO_LOGS)/2_route_$$round.log | tail -7; \
		$(metal_eco_run) eco/metal_eco_finish.tcl > $(METAL_ECO_LOGS)/3_finish_$$round.log 2>&1 || { tail -20 $(METAL_ECO_LOGS)/3_finish_$$round.log; exit 1; }; \
		DRC_DEF=$(METAL_ECO_BUILD)/6_final.def DRC_REPORT=$(METAL_ECO_BUILD)/reports/metal_eco_drc.txt $(metal_eco_run) eco/metal_eco_drc.tcl \
			> $(METAL_ECO_LOGS)/5_drc_$$round.log 2>&1 || { tail -20 $(METAL_ECO_LOGS)/5_drc_$$round.log; exit 1; }; \
		added=$$(tclsh eco/metal_eco_keepouts.tcl $(METAL_ECO_BUILD)/reports/metal_eco_drc.txt.rpt $(METAL_ECO_BUILD)/eco_changed_nets.txt \
			$(METAL_ECO_BUILD)/eco_route_keepouts.txt) || exit 1; \
		echo "round $$round: $$(cat $(METAL_ECO_BUILD)/reports/metal_eco_drc.txt), $$added corner spacing markers on changed nets"; \
		test "$$added" -eq 0 && exit 0; \
	done; \
	echo "corner spacing on changed nets after four rounds"; exit 1

# shapes added and removed on each layer, from the base's def and the eco's
$(METAL_ECO_BUILD)/shapes_base.txt: $(metal_eco_base)/6_final.def eco/metal_eco_shapes.tcl
	@mkdir -p $(METAL_ECO_LOGS)
	SHAPES_DEF=$< SHAPES_OUT=$@ $(metal_eco_run) eco/metal_eco_shapes.tcl > $(METAL_ECO_LOGS)/4_shapes_base.log 2>&1 || \
		{ tail -20 $(METAL_ECO_LOGS)/4_shapes_base.log; exit 1; }

$(METAL_ECO_BUILD)/shapes_eco.txt: $(METAL_ECO_BUILD)/6_final.def eco/metal_eco_shapes.tcl
	SHAPES_DEF=$< SHAPES_OUT=$@ $(metal_eco_run) eco/metal_eco_shapes.tcl > $(METAL_ECO_LOGS)/4_shapes_eco.log 2>&1 || \
		{ tail -20 $(METAL_ECO_LOGS)/4_shapes_eco.log; exit 1; }

$(METAL_ECO_BUILD)/reports/metal_eco_layers.txt: $(METAL_ECO_BUILD)/shapes_base.txt $(METAL_ECO_BUILD)/shapes_eco.txt eco/metal_eco_compare.tcl
	taskset -c $(METAL_ECO_CPUS) tclsh eco/metal_eco_compare.tcl $(METAL_ECO_BUILD)/shapes_base.txt $(METAL_ECO_BUILD)/shapes_eco.txt $@

# the same on the masks: an xor of the base's gds and the eco's on every layer
$(METAL_ECO_BUILD)/reports/metal_eco_xor.txt: $(METAL_ECO_BUILD)/6_final.gds $(metal_eco_base)/6_final.gds eco/metal_eco_xor.py
	taskset -c $(METAL_ECO_CPUS) klayout -b -r eco/metal_eco_xor.py -rd base_gds=$(metal_eco_base)/6_final.gds \
		-rd eco_gds=$(METAL_ECO_BUILD)/6_final.gds -rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd report=$@ > $(METAL_ECO_LOGS)/4_xor.log 2>&1 || { tail -20 $(METAL_ECO_LOGS)/4_xor.log; exit 1; }

# the router's checker on the base over the box of the eco's changed nets
$(METAL_ECO_BUILD)/reports/metal_eco_drc_base.txt: $(METAL_ECO_BUILD)/reports/metal_eco_drc.txt $(metal_eco_base)/6_final.def
	DRC_DEF=$(metal_eco_base)/6_final.def DRC_REPORT=$@ DRC_BOX="$$(cut -d' ' -f2-5 $<)" $(metal_eco_run) eco/metal_eco_drc.tcl \
		> $(METAL_ECO_LOGS)/5_drc_base.log 2>&1 || { tail -20 $(METAL_ECO_LOGS)/5_drc_base.log; exit 1; }

# slack on the rerouted nets with parasitics extracted from the eco, one corner a session
$(METAL_ECO_BUILD)/reports/metal_eco_paths_%.txt $(METAL_ECO_BUILD)/6_final_%.spef: $(METAL_ECO_BUILD)/6_final.odb eco/metal_eco_timing.tcl flow/lib/timing.tcl \
		flow/backend.tcl $(flow_sdc_files)
	FLOW_SDC=$(FLOW_SDC) FLOW_CORNER=$* $(metal_eco_run) eco/metal_eco_timing.tcl \
		> $(METAL_ECO_LOGS)/6_timing_$*.log 2>&1 || { tail -20 $(METAL_ECO_LOGS)/6_timing_$*.log; exit 1; }

# what the hand-off and the final checks read beside the database, as the base wrote it: the eco
# adds no flop and moves no cell, so the scan chains, the synthesis units and the floorplan's
# reports stand
$(addprefix $(METAL_ECO_BUILD)/,$(metal_eco_base_files)): $(METAL_ECO_BUILD)/%: $(metal_eco_base)/%
	@mkdir -p $(dir $@)
	cp $< $@

metal-eco-clean:
	rm -rf $(METAL_ECO_BUILD)

# a trial revision on a scratch copy of the final database: every bit flipped (3 to C), the value
# read back through the ties, the gds streamed as the finish stage does it and compared with the
# base's on every layer, and the router's checker and the kit's drc deck on the revision bits, in
# the base and in the trial. Only M2 may change, and the trial may have no marker that the base has not.
REVISION_TRIAL_BUILD ?= build/revision_trial
REVISION_TRIAL_BASE ?= $(FINAL_BUILD)
REVISION_TRIAL ?= 3 C
revision_trial_base = $(abspath $(REVISION_TRIAL_BASE))
revision_trial_reports = $(REVISION_TRIAL_BUILD)/reports
revision_trial_run = FLOW_DIR=flow BLOCK_DIR=flow/$(FLOW_BLOCK) ECO_DIR=eco BUILD_DIR=$(REVISION_TRIAL_BUILD) \
	FLOW_THREADS=$(METAL_ECO_THREADS) QT_QPA_PLATFORM=offscreen \
	taskset -c $(METAL_ECO_CPUS) $(OPENROAD) -no_init -no_splash -threads $(METAL_ECO_THREADS) -exit

.PHONY: revision-trial
revision-trial:
	rm -rf $(REVISION_TRIAL_BUILD)
	mkdir -p $(REVISION_TRIAL_BUILD)/logs $(revision_trial_reports)
	TRIAL_BASE_DB=$(revision_trial_base)/6_final.odb TRIAL_REVISION="$(REVISION_TRIAL)" $(revision_trial_run) eco/revision_trial.tcl \
		> $(REVISION_TRIAL_BUILD)/logs/1_flip.log 2>&1 || { tail -20 $(REVISION_TRIAL_BUILD)/logs/1_flip.log; exit 1; }
	cat $(revision_trial_reports)/revision_trial_edits.txt $(revision_trial_reports)/revision_trial_value.txt
	taskset -c $(METAL_ECO_CPUS) klayout -b -r eco/metal_eco_xor.py -rd base_gds=$(revision_trial_base)/6_final.gds \
		-rd eco_gds=$(REVISION_TRIAL_BUILD)/6_final.gds -rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd report=$(revision_trial_reports)/revision_trial_xor.txt > $(REVISION_TRIAL_BUILD)/logs/2_xor.log 2>&1 || \
		{ tail -20 $(REVISION_TRIAL_BUILD)/logs/2_xor.log; exit 1; }
	awk 'NR > 1 && NF == 6 && $$5 > 0 { print $$1, $$2, $$5, $$6 }' $(revision_trial_reports)/revision_trial_xor.txt \
		> $(revision_trial_reports)/revision_trial_layers.txt
	@echo "layers with changes (layer, name, xor polygons, xor area um2):"; cat $(revision_trial_reports)/revision_trial_layers.txt
	test $$(awk 'NR > 1' $(revision_trial_reports)/revision_trial_xor.txt | wc -l) -gt 10
	test "$$(cut -d' ' -f2 $(revision_trial_reports)/revision_trial_layers.txt)" = M2_drawing
	for side in base trial; do \
		db=$$(test $$side = base && echo $(revision_trial_base) || echo $(REVISION_TRIAL_BUILD))/6_final.odb; \
		DRC_DB=$$db DRC_REPORT=$(revision_trial_reports)/revision_trial_drc_$$side.txt $(revision_trial_run) eco/revision_trial_drc.tcl \
			> $(REVISION_TRIAL_BUILD)/logs/3_drc_$$side.log 2>&1 || { tail -20 $(REVISION_TRIAL_BUILD)/logs/3_drc_$$side.log; exit 1; }; \
		echo "drc $$side: $$(cat $(revision_trial_reports)/revision_trial_drc_$$side.txt)"; \
	done
	awk '$$NF != 0 { exit 1 }' $(revision_trial_reports)/revision_trial_drc_base.txt $(revision_trial_reports)/revision_trial_drc_trial.txt
	test $$(awk '{ print $$7 }' $(revision_trial_reports)/revision_trial_drc_trial.txt) -le \
		$$(awk '{ print $$7 }' $(revision_trial_reports)/revision_trial_drc_base.txt)
	for side in base trial; do \
		gds=$$(test $$side = base && echo $(revision_trial_base) || echo $(REVISION_TRIAL_BUILD))/6_final.gds; \
		box=$$(awk '{ print $$2, $$3, $$4, $$5 }' $(revision_trial_reports)/revision_trial_drc_trial.txt); \
		inner=$$(awk '{ print $$2 + 0.7, $$3 + 0.7, $$4 - 0.7, $$5 - 0.7 }' $(revision_trial_reports)/revision_trial_drc_trial.txt); \
		taskset -c $(METAL_ECO_CPUS) klayout -b -r eco/revision_trial_clip.py -rd gds=$$gds -rd box="$$box" \
			-rd clip_gds=$(REVISION_TRIAL_BUILD)/clip_$$side.gds > $(REVISION_TRIAL_BUILD)/logs/4_clip_$$side.log 2>&1 && \
		taskset -c $(METAL_ECO_CPUS) klayout -b -r $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc -rd in_gds=$(abspath $(REVISION_TRIAL_BUILD))/clip_$$side.gds \
			-rd report_file=$(abspath $(REVISION_TRIAL_BUILD))/deck_$$side.lyrdb > $(REVISION_TRIAL_BUILD)/logs/5_deck_$$side.log 2>&1 && \
		taskset -c $(METAL_ECO_CPUS) klayout -b -r eco/revision_trial_markers.py -rd lyrdb=$(REVISION_TRIAL_BUILD)/deck_$$side.lyrdb \
			-rd box="$$inner" -rd report=$(revision_trial_reports)/revision_trial_deck_$$side.txt \
			> $(REVISION_TRIAL_BUILD)/logs/6_markers_$$side.log 2>&1 || { echo "kit deck on the $$side clip failed"; exit 1; }; \
		echo "kit deck $$side, markers within 0.3 um of the revision bits: $$(paste -sd' ' $(revision_trial_reports)/revision_trial_deck_$$side.txt)"; \
	done
	awk 'FNR == NR { base[$$1] = $$2; next } $$2 > base[$$1] + 0 { print "more", $$1, "markers in the trial than in the base"; bad = 1 } \
		END { exit bad }' $(revision_trial_reports)/revision_trial_deck_base.txt $(revision_trial_reports)/revision_trial_deck_trial.txt
