# Speed grade: revision 4's function, its clock gates included, with ID revision 5, closed with the core
# clock at 10.0 ns and laid out anew in the base revision's floorplan

FAST_NAME = hawaiite_fex_fast
FAST_DIR = build/$(FAST_NAME)
FAST_SRC = $(FAST_DIR)/src
FAST_PATCH = eco/fast.patch
FAST_DESIGN = $(FAST_DIR)/design.json
FAST_PERIOD_NS = 10.0
FAST_SDC = constraints/func_fast.sdc
FAST_SYNTH_SDC = constraints/func_gating_fast.sdc

.PHONY: fast-src fast-bench fast-base-runs

fast-src: $(FAST_DESIGN)

$(FAST_DIR)/src.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(REV_PATCH) $(METAL_PATCH) $(LOW_PATCH) $(FAST_PATCH) scripts/copy_design.py \
		$(shell find $(REV_COPIED) -type f | sort)

$(FAST_DESIGN): $(FAST_DIR)/src.stamp
	rm -rf $(FAST_SRC) $@
	mkdir -p $(FAST_SRC)
	cp -r $(REV_COPIED) $(FAST_SRC)/
	patch -d $(FAST_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(REV_PATCH)
	patch -d $(FAST_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(METAL_PATCH)
	patch -d $(FAST_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(LOW_PATCH)
	patch -d $(FAST_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(FAST_PATCH)
	python3 scripts/copy_design.py $(FAST_SRC) $@

# The bench's twelve runs on the new RTL, and the base revision's runs with the restorer disabled, all at
# the speed grade's period
fast-bench: $(FAST_DESIGN)
	BENCH_PERIOD_NS=$(FAST_PERIOD_NS) BENCH_RTL_DIR=$(FAST_SRC)/rtl BENCH_TB_DIR=$(FAST_SRC)/tb \
		BENCH_BUILD_DIR=$(FAST_DIR)/bench BENCH_SUFFIX=+cases=$(FAST_SRC)/tests/cases scripts/run_bench.sh \
		$(shell python3 -c 'import json,shlex; print(" ".join(shlex.quote(p.split(" +cases=")[0]) for p in json.load(open("$(FAST_DESIGN)"))["bench"]["plusargs"]))')

fast-base-runs: $(FAST_DESIGN)
	BENCH_PERIOD_NS=$(FAST_PERIOD_NS) BENCH_RTL_DIR=$(FAST_SRC)/rtl BENCH_TB_DIR=$(FAST_SRC)/tb \
		BENCH_BUILD_DIR=$(FAST_DIR)/bench BENCH_SUFFIX=+cases=$(FAST_SRC)/tests/cases scripts/run_bench.sh

# Stages and checks run in a second make, which reads the revision's design description, as revision 4's
# do, with the speed grade's constraints, period and skew bound.
FAST_MAKE = $(MAKE) FLOORPLAN_SCRIPT=flow/floorplan_frozen.tcl FLOORPLAN_START=$(REV_START) \
	POWER_OPTIONS_workload=+restorer=on SDC_FUNC=$(FAST_SDC) SYNTH_SDC=$(FAST_SYNTH_SDC) \
	BENCH_PERIOD_NS=$(FAST_PERIOD_NS) SKEW_LIMIT_NS=0.50 REVISION_INPUTS="scripts/extract_corner.tcl tools/pnr_repair.tcl tools/pnr_period_price.tcl \
	flow/eco_routed.tcl flow/gates_at_loads.tcl" \
	SKEW_HELD_OFF="*u_hist_ram.u_sram/clk1" FROZEN_UTILIZATION_LOW=0.40

fast-%: $(FAST_DESIGN) $(REV_START)
	$(FAST_MAKE) DESIGN_JSON=$(FAST_DESIGN) BUILD=$(FAST_DIR) \
		BENCH_FILES="$(FAST_SRC)/tb/fex_tb_pkg.sv $(FAST_SRC)/tb/hawaiite_fex_tb.sv" BENCH_CASES=$(FAST_SRC)/tests/cases \
		SYNTH_OPTIONS="$(FAST_SYNTH_OPTIONS)" REVISION_SETTINGS=flow/settings_fast.tcl $*

# The measurement that comes before any change: revision 4's RTL and synthesis settings at 10.0 ns, placed
# with the speed grade's layout settings
FAST_MEASURE_DIR = build/fast_measure

fast-measure-%: $(LOW_DESIGN) $(REV_START)
	$(FAST_MAKE) DESIGN_JSON=$(LOW_DESIGN) BUILD=$(FAST_MEASURE_DIR) \
		BENCH_FILES="$(LOW_SRC)/tb/fex_tb_pkg.sv $(LOW_SRC)/tb/hawaiite_fex_tb.sv" BENCH_CASES=$(LOW_SRC)/tests/cases \
		SYNTH_OPTIONS="$(LOWPOWER_SYNTH_OPTIONS)" REVISION_SETTINGS=flow/settings_fast.tcl $*

# Core cycles of the ring accesses in the workload and template runs, at both periods, for the interface
# document's table. The synchronizer's two cycles come before and after each count.
RING_PROBE = tests/probes/ring_core_cycles.sv
RING_PROBE_RUNS = test=workload,restorer=on test=template,seed=3

.PHONY: ring-core-cycles
ring-core-cycles: $(FAST_DESIGN) $(RING_PROBE)
	@mkdir -p $(FAST_DIR)/ring_probe
	@for period in 12.5 $(FAST_PERIOD_NS); do for run in $(RING_PROBE_RUNS); do \
		log=$(FAST_DIR)/ring_probe/$$run.$$period.log; \
		$(call SIM_RUN,hawaiite_fex_tb,-DFUNCTIONAL $(wildcard $(FAST_SRC)/rtl/*.sv) $(KIT_MODELS) \
			$(FAST_SRC)/tb/fex_tb_pkg.sv $(FAST_SRC)/tb/hawaiite_fex_tb.sv $(RING_PROBE),\
			$$(echo +$$run | sed 's/,/ +/g') +cases=$(FAST_SRC)/tests/cases +period_ns=$$period) > $$log 2>&1 \
			|| { tail -5 $$log; exit 1; }; \
		grep -q "^BENCH PASS" $$log || { echo "$$run at $$period ns did not pass"; exit 1; }; \
		grep -q "^RING " $$log || { echo "$$run at $$period ns counted no access"; exit 1; }; \
		echo "$$run at $$period ns:"; grep "^RING " $$log; \
	done; done

# The separator's drain in the pileup run at both periods: per trial, when SEP_EN fell after the last
# event, when a template access was done, and when the last record left, in core cycles
DRAIN_PROBE = tests/probes/separator_drain.sv

.PHONY: drain-timing
drain-timing: $(FAST_DESIGN) $(DRAIN_PROBE)
	@mkdir -p $(FAST_DIR)/drain_probe
	@for period in 12.5 $(FAST_PERIOD_NS); do \
		log=$(FAST_DIR)/drain_probe/pileup.$$period.log; \
		$(call SIM_RUN,hawaiite_fex_tb,-DFUNCTIONAL $(wildcard $(FAST_SRC)/rtl/*.sv) $(KIT_MODELS) \
			$(FAST_SRC)/tb/fex_tb_pkg.sv $(FAST_SRC)/tb/hawaiite_fex_tb.sv $(DRAIN_PROBE),\
			+test=pileup +cases=$(FAST_SRC)/tests/cases +period_ns=$$period) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
		grep -q "^BENCH PASS" $$log || { echo "pileup at $$period ns did not pass"; exit 1; }; \
		grep -q "^DRAIN " $$log || { echo "pileup at $$period ns drained nothing"; exit 1; }; \
		echo "pileup at $$period ns:"; grep "^DRAIN \|template accesses answered" $$log; \
	done

# The routed layout with the clock gates marked, for the README
FAST_PICTURE_FULL = $(FAST_DIR)/final/gates.png
FAST_PICTURE = doc/images/fast_small.png

.PHONY: fast-picture
fast-picture: $(FAST_PICTURE)

$(FAST_PICTURE_FULL): $(FAST_DIR)/final/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen NETLIST=$(FAST_DIR)/synth/synth.v SDC=$(FAST_SDC) RESULTS=$(FAST_DIR) \
		VIEWS=$(FAST_DIR)/views PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1500 \
		PICTURE_HIGHLIGHT="clockgate* *_gate.u_cell" $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(FAST_DIR)/final/gates_picture.log 2>&1 || { tail -20 $(FAST_DIR)/final/gates_picture.log; exit 1; }

$(FAST_PICTURE): $(FAST_PICTURE_FULL)
	@mkdir -p $(@D)
	convert $< -resize 1000x -colors 64 $@

# Each plan check changed for 10.0 ns fails at 10.0 ns on its bad input, as listed in
# tests/faults/fast_bench.tsv: revision 5's bench copy with a constant as planned for 12.5 ns (a fault
# patch), or the case set planned for 12.5 ns, which the low-power revision's copy holds
FAST_BENCH_NEGATIVE = tests/faults/fast_bench.tsv
FAST_BENCH_FAULTS = $(wildcard tests/faults/fast_*.patch)
FAST_NEGATIVE_DIR = $(FAST_DIR)/bench_negative

.PHONY: fast-bench-negative
fast-bench-negative: $(FAST_DESIGN) $(LOW_DESIGN) $(FAST_BENCH_NEGATIVE) $(FAST_BENCH_FAULTS) scripts/run_bench.sh
	rm -rf $(FAST_NEGATIVE_DIR)
	@for fault in cases_12.5 $(basename $(notdir $(FAST_BENCH_FAULTS))); do \
		dir=$(FAST_NEGATIVE_DIR)/$$fault; mkdir -p $$dir; cp -r $(FAST_SRC)/tb $$dir/tb; \
		if [ $$fault != cases_12.5 ]; then \
			patch -d $$dir -p1 --forward --no-backup-if-mismatch --quiet < tests/faults/$$fault.patch || exit 1; fi; \
	done
	@while IFS='	' read -r fault run message; do \
		dir=$(FAST_NEGATIVE_DIR)/$$fault; cases=$(FAST_SRC)/tests/cases; \
		if [ $$fault = cases_12.5 ]; then cases=$(LOW_SRC)/tests/cases; fi; \
		( BENCH_THREADS=2 BENCH_PERIOD_NS=$(FAST_PERIOD_NS) BENCH_RTL_DIR=$(FAST_SRC)/rtl BENCH_TB_DIR=$$dir/tb \
			BENCH_BUILD_DIR=$$dir/$${run#+test=} BENCH_SUFFIX=+cases=$$cases scripts/run_bench.sh "$$run" \
			> $$dir/$${run#+test=}.txt 2>&1 ) & \
	done < $(FAST_BENCH_NEGATIVE); wait
	@while IFS='	' read -r fault run message; do \
		dir=$(FAST_NEGATIVE_DIR)/$$fault; log=$$dir/$${run#+test=}/test=$${run#+test=}.log; \
		grep -q "^BENCH FAIL .*$$message" $$log \
			|| { tail -5 $$dir/$${run#+test=}.txt; echo "$$run did not fail on $$fault with: $$message"; exit 1; }; \
		echo "$$run fails on $$fault, as it should:"; grep -m 1 "^BENCH FAIL" $$log | cut -c1-160; \
	done < $(FAST_BENCH_NEGATIVE)
