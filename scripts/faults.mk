# Bench runs on copies of the sources with one fault each: the hit finder's register-write and pile-up
# integral faults on the base revision, and the restorer's held step on the metal revision. Each run
# must fail, and on the check that names its fault (@ stands for a space in the expected text).
BENCH_FAULT_DIR = build/bench_faults
BENCH_FAULTS = \
	hit_finder_threshold_registered:base:+test=enable:threshold_write: \
	hit_finder_pileup_multiplier_live:base:+test=enable:pileup_write: \
	hit_finder_tail_dropped:base:+test=pileup:record \
	restorer_stop_settings_live:metal:+test=restorer_stop:after@the@restart
BENCH_FAULT_PATCHES = $(foreach fault,$(BENCH_FAULTS),tests/faults/$(firstword $(subst :, ,$(fault))).patch)

.PHONY: bench-faults-negative sram-pins sram-pins-negative

bench-faults-negative: $(METAL_DESIGN) $(RTL) $(BENCH_FAULT_PATCHES) scripts/run_bench.sh
	rm -rf $(BENCH_FAULT_DIR)
	@for fault in $(BENCH_FAULTS); do \
		name=$${fault%%:*}; rest=$${fault#*:}; revision=$${rest%%:*}; rest=$${rest#*:}; run=$${rest%%:*}; \
		if [ $$revision = base ]; then src=.; else src=$(METAL_SRC); fi; \
		dir=$(BENCH_FAULT_DIR)/$$name; mkdir -p $$dir; cp -r $$src/rtl $$dir/rtl; \
		patch -d $$dir -p1 --forward --no-backup-if-mismatch --quiet < tests/faults/$$name.patch || exit 1; \
		( BENCH_THREADS=3 BENCH_RTL_DIR=$$dir/rtl BENCH_TB_DIR=$$src/tb BENCH_BUILD_DIR=$$dir/bench \
			BENCH_SUFFIX=+cases=$$src/tests/cases scripts/run_bench.sh "$$run" \
			> $$dir/run.txt 2>&1; echo $$? > $$dir/status ) & \
	done; wait
	@for fault in $(BENCH_FAULTS); do \
		name=$${fault%%:*}; rest=$${fault#*:}; rest=$${rest#*:}; run=$${rest%%:*}; expected=$$(echo $${rest#*:} | tr @ ' '); \
		dir=$(BENCH_FAULT_DIR)/$$name; log=$$dir/bench/$${run#+}.log; \
		test "$$(cat $$dir/status)" != 0 || { echo "$$run passed $$name"; exit 1; }; \
		grep -q "^BENCH FAIL .*$$expected" "$$log" || { tail -5 $$dir/run.txt; echo "$$run failed $$name for another reason"; exit 1; }; \
		echo "$$run fails $$name, as it should:"; \
		grep -m 1 "^BENCH FAIL" "$$log" | cut -c1-200; \
	done

# No SRAM input pin may be driven through logic from a flop that the core reset clears asynchronously
# (scripts/sram_pin_drivers.py), on the synthesized netlist
SRAM_PINS_DIR = $(BUILD)/sram_pins

sram-pins: $(SYNTH_NETLIST) scripts/sram_pin_drivers.py
	@mkdir -p $(SRAM_PINS_DIR)
	python3 scripts/sram_pin_drivers.py $(SYNTH_NETLIST) > $(SRAM_PINS_DIR)/report.txt 2>&1 \
		|| { cat $(SRAM_PINS_DIR)/report.txt; exit 1; }
	@tail -2 $(SRAM_PINS_DIR)/report.txt

# Its failing case: the base sources with the histogram's, window writer's, separator's and register
# bank's SRAM port flops cleared asynchronously again, synthesized in a build folder of their own
SRAM_PINS_FAULT = tests/faults/sram_pins_async_reset.patch
SRAM_PINS_CASE = build/sram_pins_case

sram-pins-negative: $(RTL) design.json $(SRAM_PINS_FAULT) scripts/sram_pin_drivers.py scripts/copy_design.py
	rm -rf $(SRAM_PINS_CASE)/src
	mkdir -p $(SRAM_PINS_CASE)/src
	cp -r $(REV_COPIED) $(SRAM_PINS_CASE)/src/
	patch -d $(SRAM_PINS_CASE)/src -p1 --forward --no-backup-if-mismatch --quiet < $(SRAM_PINS_FAULT)
	python3 scripts/copy_design.py $(SRAM_PINS_CASE)/src $(SRAM_PINS_CASE)/design.json
	$(MAKE) DESIGN_JSON=$(SRAM_PINS_CASE)/design.json BUILD=$(SRAM_PINS_CASE) synth > $(SRAM_PINS_CASE)/make.log 2>&1 \
		|| { tail -20 $(SRAM_PINS_CASE)/make.log; exit 1; }
	@if python3 scripts/sram_pin_drivers.py $(SRAM_PINS_CASE)/synth/synth.v > $(SRAM_PINS_CASE)/report.txt 2>&1; then \
		echo "the SRAM pin check passed the asynchronously cleared port flops"; exit 1; fi
	@grep -q "^sram_pin_drivers: FAIL u_ch0.u_hist_ram.u_sram/addr0" $(SRAM_PINS_CASE)/report.txt \
		|| { tail -5 $(SRAM_PINS_CASE)/report.txt; echo "the SRAM pin check failed for another reason"; exit 1; }
	@echo "the SRAM pin check fails the asynchronously cleared port flops, as it should:"
	@tail -1 $(SRAM_PINS_CASE)/report.txt
