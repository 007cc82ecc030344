# 256-bin derivative: revision 4's function with 256 histogram bins per channel, all nine SRAMs of the
# 1 kbyte macro, ID revision 6, the top module hawaiite_fex_h256 and an outline of its own

H256_NAME = hawaiite_fex_h256
H256_DIR = build/$(H256_NAME)
H256_SRC = $(H256_DIR)/src
H256_PATCH = eco/h256.patch
H256_DESIGN = $(H256_DIR)/design.json
H256_COPIED = $(REV_COPIED) constraints

.PHONY: h256-src h256-bench h256-base-runs

h256-src: $(H256_DESIGN)

$(H256_DIR)/src.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(REV_PATCH) $(METAL_PATCH) $(LOW_PATCH) $(H256_PATCH) scripts/copy_design.py \
		$(shell find $(H256_COPIED) -type f | sort)

$(H256_DESIGN): $(H256_DIR)/src.stamp
	rm -rf $(H256_SRC) $@
	mkdir -p $(H256_SRC)
	cp -r $(H256_COPIED) $(H256_SRC)/
	patch -d $(H256_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(REV_PATCH)
	patch -d $(H256_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(METAL_PATCH)
	patch -d $(H256_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(LOW_PATCH)
	patch -d $(H256_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(H256_PATCH)
	python3 scripts/copy_design.py $(H256_SRC) $@

# The bench's twelve runs on the derivative's RTL and case set, and the base revision's runs with the
# restorer disabled
h256-bench: $(H256_DESIGN)
	BENCH_RTL_DIR=$(H256_SRC)/rtl BENCH_TB_DIR=$(H256_SRC)/tb BENCH_BUILD_DIR=$(H256_DIR)/bench \
		BENCH_SUFFIX=+cases=$(H256_SRC)/tests/cases scripts/run_bench.sh \
		$(shell python3 -c 'import json,shlex; print(" ".join(shlex.quote(p.split(" +cases=")[0]) for p in json.load(open("$(H256_DESIGN)"))["bench"]["plusargs"]))')

h256-base-runs: $(H256_DESIGN)
	BENCH_RTL_DIR=$(H256_SRC)/rtl BENCH_TB_DIR=$(H256_SRC)/tb BENCH_BUILD_DIR=$(H256_DIR)/bench \
		BENCH_SUFFIX=+cases=$(H256_SRC)/tests/cases scripts/run_bench.sh

# Stages and checks run in a second make, which reads the derivative's design description and its copy
# of the constraints. Synthesis gates the register groups as in revision 4. The floorplan is the base
# revision's script with the derivative's outline settings, which size the core from its channels.
H256_MAKE = $(MAKE) DESIGN_JSON=$(H256_DESIGN) SDC_FUNC=$(H256_SRC)/constraints/func.sdc \
	SDC_SHIFT=$(H256_SRC)/constraints/shift.sdc SYNTH_SDC=$(H256_SRC)/constraints/func_gating.sdc \
	BENCH_FILES="$(H256_SRC)/tb/fex_tb_pkg.sv $(H256_SRC)/tb/hawaiite_fex_tb.sv" \
	BENCH_CASES=$(H256_SRC)/tests/cases POWER_OPTIONS_workload=+restorer=on \
	SYNTH_OPTIONS="$(LOWPOWER_SYNTH_OPTIONS)" REVISION_SETTINGS=flow/settings_h256.tcl \
	REVISION_INPUTS="scripts/extract_corner.tcl flow/settings_lowpower.tcl flow/eco_routed.tcl flow/gates_at_loads.tcl tools/pnr_repair.tcl" SKEW_HELD_OFF="*u_hist_ram.u_sram/clk1"

h256-%: $(H256_DESIGN)
	$(H256_MAKE) BUILD=$(H256_DIR) OUTLINE_SETTINGS=flow/outline_h256.tcl $*

# The outline that was judged against the one taken, in a build folder of its own
H256_ALT_DIR = build/hawaiite_fex_h256_alt

h256-alt-%: $(H256_DESIGN)
	$(H256_MAKE) BUILD=$(H256_ALT_DIR) OUTLINE_SETTINGS=flow/outline_h256_alt.tcl $*
