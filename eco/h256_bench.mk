# Faults of the 256-bin derivative's bench: the runs that must catch each mutant of its new logic, and
# a bad input for each of the bench's new checks

.PHONY: h256-mutants h256-bench-negative

H256_FAULTS_DIR = $(H256_DIR)/faults

# Each line of a table names a fault, a run and the failure that the run must report on it. A fault is
# a patch of tests/faults on a copy of the derivative's RTL, or cases_revision_4, the derivative's RTL
# with the case set of revision 4. The faults run side by side, each on one thread.
define h256_fault_runs
	rm -rf $(2)
	@for fault in $$(cut -f1 $(1) | sort -u); do \
		dir=$(2)/$$fault; mkdir -p $$dir; cp -r $(H256_SRC)/rtl $$dir/rtl; \
		if [ $$fault != cases_revision_4 ]; then \
			patch -d $$dir -p1 --forward --no-backup-if-mismatch --quiet < tests/faults/$$fault.patch || exit 1; fi; \
	done
	@for fault in $$(cut -f1 $(1) | sort -u); do \
		dir=$(2)/$$fault; cases=$(H256_SRC)/tests/cases; \
		if [ $$fault = cases_revision_4 ]; then cases=$(LOW_SRC)/tests/cases; fi; \
		( awk -F '\t' -v fault=$$fault '$$1 == fault { print $$2 }' $(1) | while IFS= read -r run; do \
			BENCH_THREADS=1 BENCH_RTL_DIR=$$dir/rtl BENCH_TB_DIR=$(H256_SRC)/tb BENCH_BUILD_DIR=$$dir/bench \
				BENCH_SUFFIX=+cases=$$cases scripts/run_bench.sh "$$run"; \
		done > $$dir/run.txt 2>&1 ) & \
	done; wait
	@while IFS='	' read -r fault run message; do \
		log="$(2)/$$fault/bench/$$(echo "$$run" | sed 's/^+//; s/ +/,/g').log"; \
		grep -q "^BENCH FAIL .*$$message" "$$log" \
			|| { tail -5 $(2)/$$fault/run.txt; echo "$$run did not fail on $$fault with: $$message"; exit 1; }; \
		echo "$$run fails on $$fault, as it should:"; grep -m 1 "^BENCH FAIL" "$$log" | cut -c1-160; \
	done < $(1)
endef

# Mutants added to revision 4's list: the clamp at 511 on the 8-bit address, the threshold at x > 256, a
# clamp to bin 254 and the histogram decode without its bit-8 term. A threshold at x > 254 gives
# min(255, x) itself and is not a mutant. Every patch tests/faults/h256_*.patch must be in the table.
H256_MUTANTS = tests/faults/h256_mutants.tsv
H256_MUTANT_PATCHES = $(sort $(wildcard tests/faults/h256_*.patch))

h256-mutants: $(H256_DESIGN) $(H256_MUTANTS) $(H256_MUTANT_PATCHES) scripts/run_bench.sh
	@test "$$(cut -f1 $(H256_MUTANTS) | sort -u)" = "$$(for patch in $(H256_MUTANT_PATCHES); do basename $$patch .patch; done | sort -u)" \
		|| { echo "$(H256_MUTANTS) does not list exactly the patches tests/faults/h256_*.patch"; exit 1; }
	$(call h256_fault_runs,$(H256_MUTANTS),$(H256_FAULTS_DIR)/mutants)

# The clamp records fail on the clamp at 511, the accesses past the last bin on the decode without
# bit 8, and the bin count that ID revision 6 implies on revision 4's case set
H256_BENCH_NEGATIVE = tests/faults/h256_bench.tsv

h256-bench-negative: $(H256_DESIGN) $(LOW_DESIGN) $(H256_BENCH_NEGATIVE) $(H256_MUTANT_PATCHES) scripts/run_bench.sh
	$(call h256_fault_runs,$(H256_BENCH_NEGATIVE),$(H256_FAULTS_DIR)/bench_negative)
