# Metal revision: the final revision's routed layout with the restorer's restart rule and ID revision 3,
# made in spare cells and the metal and via layers that METAL_LAYERS names, with every cell in place

METAL_NAME = hawaiite_fex_restorer_metal
METAL_DIR = build/$(METAL_NAME)
METAL_SRC = $(METAL_DIR)/src
METAL_PATCH = eco/restart.patch
METAL_DESIGN = $(METAL_DIR)/design.json
METAL_ECO_DIR = $(METAL_DIR)/eco
METAL_FINAL_DIR = $(METAL_DIR)/final
METAL_HANDOFF_DIR = $(METAL_DIR)/handoff
METAL_START = $(REV_DIR)/final
# met1 and met2 close the change, so via2 and everything above it stay as the final revision has them.
METAL_LAYERS = met1-met2
METAL_ENV = NETLIST=$(METAL_DIR)/synth/synth.v SDC=$(SDC_FUNC) RESULTS=$(METAL_DIR) VIEWS=$(REV_DIR)/views \
	PNR_HOOKS=$(PNR_HOOKS)
METAL_LIBERTY = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: metal-src metal-synth metal-plan metal-eco metal-final metal-views metal-equiv metal-checks metal-bench restart-negative \
	metal-picture \
	metal-base-runs metal-check-abstract metal-check-abstract-negative

# Sources: the final revision's copy with the restart patch on top
metal-src: $(METAL_DESIGN)

$(METAL_DIR)/src.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(REV_PATCH) $(METAL_PATCH) scripts/copy_design.py $(shell find $(REV_COPIED) -type f | sort)

$(METAL_DESIGN): $(METAL_DIR)/src.stamp
	rm -rf $(METAL_SRC) $@
	mkdir -p $(METAL_SRC)
	cp -r $(REV_COPIED) $(METAL_SRC)/
	patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(REV_PATCH)
	patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(METAL_PATCH)
	python3 scripts/copy_design.py $(METAL_SRC) $@

# The new RTL synthesized, which the routed change is proved against
metal-synth: $(METAL_DESIGN)
	$(MAKE) DESIGN_JSON=$(METAL_DESIGN) BUILD=$(METAL_DIR) synth

$(METAL_DIR)/synth/synth.v: $(METAL_DESIGN)
	$(MAKE) DESIGN_JSON=$(METAL_DESIGN) BUILD=$(METAL_DIR) synth

# The change: cells and nets found on the final revision's routed netlist, spares taken from the nearest groups
metal-plan: $(METAL_ECO_DIR)/plan.tcl

$(METAL_ECO_DIR)/plan.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ scripts/metal_eco_plan.py $(METAL_START)/final.v $(METAL_START)/final.def \
		$(REV_DIR)/floorplan/spares.txt $(METAL_LIBERTY) $(filter %.lef,$(SRAM_VIEWS))

$(METAL_ECO_DIR)/plan.tcl: $(METAL_ECO_DIR)/plan.stamp
	python3 scripts/metal_eco_plan.py $(METAL_START)/final.v --def $(METAL_START)/final.def --liberty $(METAL_LIBERTY) \
		--spares $(REV_DIR)/floorplan/spares.txt $(foreach lef,$(filter %.lef,$(SRAM_VIEWS)),--lef $(lef)) \
		--tcl $@.new --table $(METAL_ECO_DIR)/plan.txt
	mv $@.new $@

# Edit, route the changed nets alone, splice them into the edited layout and read it back
metal-eco: $(METAL_ECO_DIR)/eco.odb

$(METAL_ECO_DIR)/inputs.stamp: FORCE $(METAL_ECO_DIR)/plan.tcl
	@$(STAMP) $@ --text="$(PNR)" --text="$$($(PNR_VERSION))" --text="$(METAL_ENV) $(METAL_LAYERS)" \
		$(BACKEND_COMMON) flow/eco_metal.tcl flow/eco_metal_procs.tcl flow/eco_metal_load.tcl scripts/splice_def.py $(PNR_HOOKS) \
		$(METAL_START)/final.odb $(METAL_ECO_DIR)/plan.tcl $(SRAM_VIEWS)

$(METAL_ECO_DIR)/eco.odb: $(METAL_ECO_DIR)/inputs.stamp
	rm -f $@ $(METAL_ECO_DIR)/eco.def
	$(METAL_ENV) START_DB=$(METAL_START)/final.odb ECO_DIR=$(METAL_ECO_DIR) ECO_PLAN=$(METAL_ECO_DIR)/plan.tcl \
		ECO_LAYERS=$(METAL_LAYERS) $(PNR) flow/eco_metal.tcl > $(METAL_ECO_DIR)/eco.log 2>&1 \
		|| { tail -20 $(METAL_ECO_DIR)/eco.log; exit 1; }
	python3 scripts/splice_def.py $(METAL_ECO_DIR)/patched.def $(METAL_ECO_DIR)/routed_changes.def \
		$(METAL_ECO_DIR)/changed_nets.txt -o $(METAL_ECO_DIR)/eco.def
	$(METAL_ENV) ECO_DIR=$(METAL_ECO_DIR) $(PNR) flow/eco_metal_load.tcl > $(METAL_ECO_DIR)/load.log 2>&1 \
		|| { tail -20 $(METAL_ECO_DIR)/load.log; exit 1; }
	@cat $(METAL_ECO_DIR)/summary.txt

# Final stage and GDS, as for the other revisions
metal-final: $(METAL_FINAL_DIR)/final.gds

METAL_FINAL_OUTPUTS = $(addprefix $(METAL_FINAL_DIR)/,final.odb final.def final.v final.sdc summary.txt)

$(METAL_FINAL_DIR)/inputs.stamp: FORCE $(METAL_ECO_DIR)/eco.odb
	@mkdir -p $(@D)
	@$(STAMP) $@ --text="$(PNR)" --text="$$($(PNR_VERSION))" --text="$(METAL_ENV)" \
		$(BACKEND_COMMON) flow/finish.tcl flow/eco_metal_report.tcl flow/eco_metal_procs.tcl $(METAL_ECO_DIR)/eco.odb \
		$(SRAM_VIEWS)

$(METAL_FINAL_OUTPUTS) &: $(METAL_FINAL_DIR)/inputs.stamp
	rm -f $(METAL_FINAL_OUTPUTS)
	$(METAL_ENV) $(PNR) flow/finish.tcl > $(METAL_FINAL_DIR)/finish.log 2>&1 || { tail -20 $(METAL_FINAL_DIR)/finish.log; exit 1; }
	$(METAL_ENV) ECO_DIR=$(METAL_ECO_DIR) ECO_PLAN=$(METAL_ECO_DIR)/plan.tcl $(PNR) flow/eco_metal_report.tcl \
		> $(METAL_ECO_DIR)/report.log 2>&1 || { tail -20 $(METAL_ECO_DIR)/report.log; exit 1; }
	@cat $(METAL_FINAL_DIR)/summary.txt

$(METAL_FINAL_DIR)/final.gds: $(METAL_FINAL_DIR)/final.def scripts/merge_gds.py $(GDS_INPUTS)
	rm -f $@
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --top $(TOP) --layer-map $(LAYER_MAP) \
		$(foreach lef,$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(filter %.lef,$(SRAM_VIEWS)),--lef $(lef)) \
		$(foreach gds,$(CELL_GDS_FILE) $(SRAM_GDS_FILES),--gds $(gds)) \
		--out $@ > $(METAL_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(METAL_FINAL_DIR)/gds.log; exit 1; }
	@tail -3 $(METAL_FINAL_DIR)/gds.log

# Hand-off views, one session a corner
METAL_VIEWS = $(METAL_HANDOFF_DIR)/$(TOP).lef $(METAL_HANDOFF_DIR)/$(TOP).v $(METAL_HANDOFF_DIR)/$(TOP).sdc \
	$(foreach corner,$(VIEW_CORNERS),$(METAL_HANDOFF_DIR)/$(TOP)_$(corner).lib $(METAL_HANDOFF_DIR)/$(TOP)_$(corner).spef)
METAL_VIEW_INPUTS = $(METAL_FINAL_DIR)/final.odb $(VIEW_SDC_DIR)/func.sdc $(VIEW_SDC_DIR)/ports.sdc flow/views.tcl \
	$(BACKEND_COMMON)

metal-views: $(METAL_VIEWS)

define metal_view_session
	@mkdir -p $(@D)
	$(METAL_ENV) VIEW_CORNER=$(1) VIEW_SDC=$(VIEW_SDC_DIR)/func.sdc HANDOFF=$(METAL_HANDOFF_DIR) \
		$(PNR) flow/views.tcl > $(METAL_HANDOFF_DIR)/views_$(1).log 2>&1 \
		|| { tail -20 $(METAL_HANDOFF_DIR)/views_$(1).log; exit 1; }
endef

$(METAL_HANDOFF_DIR)/$(TOP)_%.lib $(METAL_HANDOFF_DIR)/$(TOP)_%.spef: $(METAL_VIEW_INPUTS)
	$(call metal_view_session,$*)

$(METAL_HANDOFF_DIR)/$(TOP).lef: $(METAL_FINAL_DIR)/final.odb flow/abstract.tcl
	$(call abstract_session,$(METAL_ENV))

$(METAL_HANDOFF_DIR)/$(TOP).v: $(METAL_FINAL_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(METAL_HANDOFF_DIR)/$(TOP).sdc: $(METAL_FINAL_DIR)/final.sdc
	@mkdir -p $(@D)
	cp $< $@

# Our own equivalence of the routed change with the new RTL, by the same job as the other revisions
METAL_EQUIV_DIR = $(METAL_DIR)/equiv

metal-equiv: $(METAL_FINAL_DIR)/final.v $(METAL_DIR)/synth/synth.v
	$(MAKE) DESIGN_JSON=$(METAL_DESIGN) BUILD=$(METAL_DIR) FINAL_NETLIST=$(METAL_FINAL_DIR)/final.v \
		EQUIV_DIR=$(METAL_EQUIV_DIR) $(METAL_EQUIV_DIR)/verdict.txt

# Own checks of the routed metal revision. The scan chains are the final revision's, untouched.
METAL_CHECK_SETTINGS = DESIGN_JSON=$(METAL_DESIGN) BUILD=$(METAL_DIR) VIEWS_DIR=$(REV_DIR)/views SCAN_CHAINS=$(REV_DIR)/place/scan_chains.txt \
	BENCH_FILES="$(METAL_SRC)/tb/fex_tb_pkg.sv $(METAL_SRC)/tb/hawaiite_fex_tb.sv" BENCH_CASES=$(METAL_SRC)/tests/cases \
	POWER_OPTIONS_workload=+restorer=on

metal-checks: $(METAL_FINAL_DIR)/final.def $(METAL_DESIGN)
	$(MAKE) $(METAL_CHECK_SETTINGS) $(OWN_CHECKS)

# The abstract's check and its failing case on the metal revision's layout
metal-check-abstract:
	$(MAKE) $(METAL_CHECK_SETTINGS) check-abstract

metal-check-abstract-negative:
	$(MAKE) $(METAL_CHECK_SETTINGS) check-abstract-negative

# The bench on the new RTL, and the base revision's runs with the restorer disabled
metal-bench: $(METAL_DESIGN)
	BENCH_RTL_DIR=$(METAL_SRC)/rtl BENCH_TB_DIR=$(METAL_SRC)/tb BENCH_BUILD_DIR=$(METAL_DIR)/bench \
		BENCH_SUFFIX=+cases=$(METAL_SRC)/tests/cases scripts/run_bench.sh \
		$(shell python3 -c 'import json,shlex; print(" ".join(shlex.quote(p.split(" +cases=")[0]) for p in json.load(open("$(METAL_DESIGN)"))["bench"]["plusargs"]))')

metal-base-runs: $(METAL_DESIGN)
	BENCH_RTL_DIR=$(METAL_SRC)/rtl BENCH_TB_DIR=$(METAL_SRC)/tb BENCH_BUILD_DIR=$(METAL_DIR)/bench \
		BENCH_SUFFIX=+cases=$(METAL_SRC)/tests/cases scripts/run_bench.sh

# The restart run on release 1.1's final RTL and on copies of the new RTL with one fault each in the new
# logic. Every run must fail, on a record or CH_RESTORE_VALUE check and not on the ID read.
RESTART_FAULTS = $(sort $(wildcard tests/faults/restart_*.patch))
RESTART_NEGATIVE_DIR = $(METAL_DIR)/restart_negative

restart-negative: $(METAL_DESIGN) $(REV_DESIGN) $(RESTART_FAULTS) scripts/run_bench.sh
	rm -rf $(RESTART_NEGATIVE_DIR)
	@for fault in release-1.1 $(basename $(notdir $(RESTART_FAULTS))); do \
		dir=$(RESTART_NEGATIVE_DIR)/$$fault; mkdir -p $$dir; \
		if [ $$fault = release-1.1 ]; then cp -r $(REV_SRC)/rtl $$dir/rtl; \
		else cp -r $(METAL_SRC)/rtl $$dir/rtl; \
			patch -d $$dir -p1 --forward --no-backup-if-mismatch --quiet < tests/faults/$$fault.patch || exit 1; fi; \
		( BENCH_THREADS=3 BENCH_RTL_DIR=$$dir/rtl BENCH_TB_DIR=$(METAL_SRC)/tb BENCH_BUILD_DIR=$$dir/bench \
			BENCH_SUFFIX=+cases=$(METAL_SRC)/tests/cases scripts/run_bench.sh "+test=restorer_restart" \
			> $$dir/run.txt 2>&1; echo $$? > $$dir/status ) & \
	done; wait
	@for fault in release-1.1 $(basename $(notdir $(RESTART_FAULTS))); do \
		dir=$(RESTART_NEGATIVE_DIR)/$$fault; \
		test "$$(cat $$dir/status)" != 0 || { echo "restorer_restart passed $$fault"; exit 1; }; \
		grep -q "^BENCH FAIL .*\(pairs of classes match\|CH_RESTORE_VALUE\)" "$$dir/bench/test=restorer_restart.log" \
			|| { tail -5 $$dir/run.txt; echo "restorer_restart failed $$fault for another reason"; exit 1; }; \
		echo "restorer_restart fails $$fault, as it should:"; \
		grep -m 1 "^BENCH FAIL" "$$dir/bench/test=restorer_restart.log" | cut -c1-160; \
	done

# Picture of the changed nets and the spares they use, over the metal revision's layout
METAL_PICTURE_FULL = $(METAL_FINAL_DIR)/metal_change.png
METAL_PICTURE = doc/images/metal_change_small.png

metal-picture: $(METAL_PICTURE)

$(METAL_PICTURE_FULL): $(METAL_FINAL_DIR)/final.def $(METAL_ECO_DIR)/plan.tcl flow/picture_nets.tcl $(SRAM_VIEWS)
	QT_QPA_PLATFORM=offscreen $(METAL_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1500 \
		PICTURE_NETS=$(METAL_ECO_DIR)/changed_nets.txt \
		PICTURE_CELLS="$$(grep -o 'connect} {spare_[a-z0-9_]*' $(METAL_ECO_DIR)/plan.tcl | cut -d'{' -f2 | sort -u | tr '\n' ' ')" \
		$(OPENROAD) -no_init -exit flow/picture_nets.tcl > $(METAL_FINAL_DIR)/picture.log 2>&1 \
		|| { tail -20 $(METAL_FINAL_DIR)/picture.log; exit 1; }

$(METAL_PICTURE): $(METAL_PICTURE_FULL)
	@mkdir -p $(@D)
	convert $< -resize 1000x -colors 64 $@
