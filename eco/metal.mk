# Metal revision: the final revision's function with the restorer's restart rule and ID revision 3,
# synthesized anew and laid out in the base revision's floorplan

METAL_NAME = hawaiite_fex_restorer_metal
METAL_DIR = build/$(METAL_NAME)
METAL_SRC = $(METAL_DIR)/src
METAL_PATCH = eco/restart.patch
METAL_DESIGN = $(METAL_DIR)/design.json
METAL_FINAL_DIR = $(METAL_DIR)/final

.PHONY: metal-src metal-bench restart-negative metal-base-runs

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

# Stages and checks run in a second make, which reads the revision's design description, as for the
# final revision
metal-%: $(METAL_DESIGN) $(REV_START)
	$(MAKE) DESIGN_JSON=$(METAL_DESIGN) BUILD=$(METAL_DIR) FLOORPLAN_SCRIPT=flow/floorplan_frozen.tcl \
		FLOORPLAN_START=$(REV_START) BENCH_FILES="$(METAL_SRC)/tb/fex_tb_pkg.sv $(METAL_SRC)/tb/hawaiite_fex_tb.sv" \
		BENCH_CASES=$(METAL_SRC)/tests/cases POWER_OPTIONS_workload=+restorer=on \
		REVISION_SETTINGS=flow/settings_metal.tcl REVISION_INPUTS="tools/pnr_repair.tcl flow/eco_routed.tcl" \
		PLACE_PADDING=3 $*

