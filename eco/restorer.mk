# Final revision, built from a patched copy of the sources

REV_NAME = hawaiite_fex_restorer
REV_DIR = build/$(REV_NAME)
REV_SRC = $(REV_DIR)/src
REV_PATCH = eco/restorer.patch
REV_DESIGN = $(REV_DIR)/design.json
REV_COPIED = design.json rtl tb model tests

# Floorplan of the base revision, read back
REV_START = $(BUILD)/floorplan/floorplan.odb

.PHONY: restorer-src restorer-base-runs restorer-incremental-eco

restorer-src: $(REV_DESIGN)

$(REV_DIR)/src.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(REV_PATCH) scripts/copy_design.py $(shell find $(REV_COPIED) -type f | sort)

$(REV_DESIGN): $(REV_DIR)/src.stamp
	rm -rf $(REV_SRC) $@
	mkdir -p $(REV_SRC)
	cp -r $(REV_COPIED) $(REV_SRC)/
	patch -d $(REV_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(REV_PATCH)
	python3 scripts/copy_design.py $(REV_SRC) $@

# Base bench runs on the final revision, restorer disabled
restorer-base-runs: $(REV_DESIGN)
	BENCH_RTL_DIR=$(REV_SRC)/rtl BENCH_TB_DIR=$(REV_SRC)/tb BENCH_BUILD_DIR=$(REV_DIR)/bench \
		BENCH_SUFFIX=+cases=$(REV_SRC)/tests/cases scripts/run_bench.sh

# Incremental ECO of the final revision on the base's routed database, the path that was tried and not
# taken (run restorer-incremental-eco). Its registers list those whose change the comparison's random
# patterns miss, found by the equivalence check.
REV_ECO_DIR = build/hawaiite_fex_restorer_eco

restorer-incremental-eco: $(REV_DESIGN) $(BUILD)/final/final.odb flow/eco_restorer.tcl scripts/eco_cones.py
	$(MAKE) restorer-synth
	@mkdir -p $(REV_ECO_DIR)
	NETLIST=$(REV_DIR)/synth/synth.v SDC=$(SDC_FUNC) RESULTS=$(REV_ECO_DIR) VIEWS=$(VIEWS_DIR) \
		ECO_CHANGED=eco/restorer_changed.txt $(PNR) flow/eco_restorer.tcl > $(REV_ECO_DIR)/eco.log 2>&1 \
		|| { tail -20 $(REV_ECO_DIR)/eco.log; exit 1; }
	@cat $(REV_ECO_DIR)/summary.txt

# Stages and checks of the final revision run in a second make, which reads its design description.
restorer-%: $(REV_DESIGN) $(REV_START)
	$(MAKE) DESIGN_JSON=$(REV_DESIGN) BUILD=$(REV_DIR) FLOORPLAN_SCRIPT=flow/floorplan_frozen.tcl \
		FLOORPLAN_START=$(REV_START) BENCH_FILES="$(REV_SRC)/tb/fex_tb_pkg.sv $(REV_SRC)/tb/hawaiite_fex_tb.sv" \
		BENCH_CASES=$(REV_SRC)/tests/cases POWER_OPTIONS_workload=+restorer=on PLACE_PADDING=1 PLACE_DENSITY=0.51 \
		REVISION_SETTINGS=flow/settings_final.tcl REVISION_INPUTS="tools/pnr_repair.tcl flow/eco_routed.tcl" $*
