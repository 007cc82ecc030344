# Faults of the 256-bin derivative's bench: the runs that must catch each mutant of its new logic, and
# a bad input for each of the bench's new checks

.PHONY: h256-mutants h256-bench-negative

H256_FAULTS_DIR = $(H256_DIR)/faults

# Each line of a table names a fault, a run and the failure that the run must report on it. A fault is
# a patch of tests/faults on a copy of the derivative's RTL, cases_revision_4, the derivative's RTL
# with the case set of revision 4, or case_*, the derivative's RTL with a faulty copy of its histogram
# case that scripts/histogram_case_fault.py writes. Each patched copy is built and run on one thread,
# side by side with the others. The faults on the derivative's own RTL share one build and run one
# after another, each keeping its logs in its own folder.
define h256_fault_runs
	rm -rf $(2)
	@for fault in $$(cut -f1 $(1) | sort -u); do \
		dir=$(2)/$$fault; mkdir -p $$dir; \
		case $$fault in \
			cases_revision_4) ;; \
			case_*) python3 scripts/histogram_case_fault.py $$fault $(H256_SRC)/tests/cases $$dir/cases || exit 1 ;; \
			*) cp -r $(H256_SRC)/rtl $$dir/rtl; \
				patch -d $$dir -p1 --forward --no-backup-if-mismatch --quiet < tests/faults/$$fault.patch || exit 1 ;; \
		esac; \
	done
	@run_fault() { \
		awk -F '\t' -v fault=$$1 '$$1 == fault { print $$2 }' $(1) | while IFS= read -r run; do \
			BENCH_THREADS=1 BENCH_RTL_DIR=$$2 BENCH_TB_DIR=$(H256_SRC)/tb BENCH_BUILD_DIR=$$3 \
				BENCH_SUFFIX=+cases=$$4 scripts/run_bench.sh "$$run"; \
			if [ $$3 != $(2)/$$1/bench ]; then \
				log=$$3/$$(echo "$$run" | sed 's/^+//; s/ +/,/g').log; \
				mkdir -p $(2)/$$1/bench; mv $$log $$log.err $(2)/$$1/bench/; \
			fi; \
		done > $(2)/$$1/run.txt 2>&1; \
	}; \
	for fault in $$(cut -f1 $(1) | sort -u | grep -v '^case'); do \
		run_fault $$fault $(2)/$$fault/rtl $(2)/$$fault/bench $(H256_SRC)/tests/cases & \
	done; \
	for fault in $$(cut -f1 $(1) | sort -u | grep '^case'); do \
		cases=$(2)/$$fault/cases; \
		if [ $$fault = cases_revision_4 ]; then cases=$(LOW_SRC)/tests/cases; fi; \
		run_fault $$fault $(H256_SRC)/rtl $(2)/derivative_bench $$cases; \
	done & \
	wait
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
# bit 8, and the bin count that ID revision 6 implies on revision 4's case set. The train's own checks
# fail on faulty copies of the histogram case: clamp.hex missing or past the case's end, a train half
# as long, the train one train length early, the train on the case's last two lines, channel 3's last
# bin left out of hist.hex, channel 0's last-bin count 32 low or high, and the last bins counted
# without the clamp. A read of the last bin after its write fails on ring writes without the write
# enable, which no case can cause.
H256_BENCH_NEGATIVE = tests/faults/h256_bench.tsv
H256_BENCH_PATCHES = tests/faults/histogram_write_dropped.patch

h256-bench-negative: $(H256_DESIGN) $(LOW_DESIGN) $(H256_BENCH_NEGATIVE) $(H256_MUTANT_PATCHES) \
		$(H256_BENCH_PATCHES) scripts/histogram_case_fault.py scripts/run_bench.sh
	$(call h256_fault_runs,$(H256_BENCH_NEGATIVE),$(H256_FAULTS_DIR)/bench_negative)
