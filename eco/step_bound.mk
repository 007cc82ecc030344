# Negative test of the template wait sweep in the pileup run

# The pileup run on copies of the RTL whose separator holds template port 0 one step longer after it
# takes an event: the base and low-power revisions at 12.5 ns and the speed grade at 10.0 ns, three
# builds of one thread side by side. Each run must fail on a template access answered in another ring
# cycle than its wait gives.
STEP_BOUND_DIR = $(BUILD)/step_bound_negative
STEP_BOUND_FAULT = tests/faults/separator_step_bound.patch
STEP_BOUND_FAIL = ^BENCH FAIL .*template .* (port 0 wait [0-9]*) answered after [0-9]* ring cycles, expected
STEP_BOUND_COPIES = base:.:$(BENCH_PERIOD_NS) lowpower:$(LOW_SRC):$(BENCH_PERIOD_NS) fast:$(FAST_SRC):$(FAST_PERIOD_NS)

.PHONY: step-bound-test-negative
step-bound-test-negative: $(RTL) $(LOW_DESIGN) $(FAST_DESIGN) $(STEP_BOUND_FAULT) tb/fex_tb_pkg.sv tb/hawaiite_fex_tb.sv \
		scripts/run_bench.sh
	rm -rf $(STEP_BOUND_DIR)
	@for copy in $(STEP_BOUND_COPIES); do \
		name=$${copy%%:*}; source=$${copy#*:}; period=$${source#*:}; source=$${source%%:*}; \
		dir=$(STEP_BOUND_DIR)/$$name; suffix=; \
		if [ $$source != . ]; then suffix=+cases=$$source/tests/cases; fi; \
		mkdir -p $$dir; cp -r $$source/rtl $$dir/rtl; \
		patch -d $$dir -p1 --forward --no-backup-if-mismatch --quiet < $(STEP_BOUND_FAULT) || exit 1; \
		( BENCH_THREADS=1 BENCH_PERIOD_NS=$$period BENCH_RTL_DIR=$$dir/rtl BENCH_TB_DIR=$$source/tb \
			BENCH_BUILD_DIR=$$dir/bench BENCH_SUFFIX=$$suffix scripts/run_bench.sh "+test=pileup" \
			> $$dir/run.txt 2>&1; echo $$? > $$dir/status ) & \
	done; wait
	@for copy in $(STEP_BOUND_COPIES); do \
		name=$${copy%%:*}; dir=$(STEP_BOUND_DIR)/$$name; log=$$dir/bench/test=pileup.log; \
		if [ "$$(cat $$dir/status)" = 0 ]; then \
			echo "pileup passed the $$name copy whose separator holds port 0 one step longer"; exit 1; fi; \
		grep -q "$(STEP_BOUND_FAIL)" $$log \
			|| { tail -5 $$dir/run.txt; echo "pileup failed the $$name copy for another reason"; exit 1; }; \
		echo "pileup fails the $$name copy, as it should:"; grep -m 1 "^BENCH FAIL" $$log | cut -c1-200; \
	done
