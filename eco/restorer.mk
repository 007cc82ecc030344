# Final revision, built from a patched copy of the sources

REV_NAME = hawaiite_fex_restorer
REV_DIR = build/$(REV_NAME)
REV_SRC = $(REV_DIR)/src
REV_PATCH = eco/restorer.patch
REV_DESIGN = $(REV_DIR)/design.json
REV_COPIED = design.json rtl tb model tests

# Floorplan of the base revision, read back
REV_START = $(BUILD)/floorplan/floorplan.odb

.PHONY: restorer-src restorer-base-runs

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

# Stages and checks of the final revision run in a second make, which reads its design description.
restorer-%: $(REV_DESIGN) $(REV_START)
	$(MAKE) DESIGN_JSON=$(REV_DESIGN) BUILD=$(REV_DIR) FLOORPLAN_SCRIPT=flow/floorplan_frozen.tcl \
		FLOORPLAN_START=$(REV_START) BENCH_FILES="$(REV_SRC)/tb/fex_tb_pkg.sv $(REV_SRC)/tb/hawaiite_fex_tb.sv" \
		BENCH_CASES=$(REV_SRC)/tests/cases POWER_OPTIONS_workload=+restorer=on $*
