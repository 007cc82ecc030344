# Hit finder's record-time group with its inferred gate tied open: proofs that no record or event that
# leaves the block changes, and the cases that these proofs must fail

RECORD_TIME_DIR = build/record_time
RECORD_TIME_TESTS = tests/formal/record_time
RECORD_TIME_PAIRS = $(RECORD_TIME_DIR)/gen/open/fex_hit_finder_pair.sv $(RECORD_TIME_DIR)/gen/early/fex_hit_finder_pair.sv
RECORD_TIME_INPUTS = $(RECORD_TIME_PAIRS) $(RECORD_TIME_TESTS)/run_proofs.py \
	$(wildcard $(RECORD_TIME_TESTS)/*.sby $(RECORD_TIME_TESTS)/*.sv $(RECORD_TIME_TESTS)/*.v)

.PHONY: record-time-proof record-time-proof-negative

# The mutant group loads on every edge. The early one loads at step 7, which the proof must catch.
$(RECORD_TIME_DIR)/gen/open/fex_hit_finder_pair.sv: $(FAST_DESIGN) $(RECORD_TIME_TESTS)/make_pair.py
	@mkdir -p $(@D)
	python3 $(RECORD_TIME_TESTS)/make_pair.py --load "1'b1" $(FAST_SRC)/rtl/fex_hit_finder.sv $@

$(RECORD_TIME_DIR)/gen/early/fex_hit_finder_pair.sv: $(FAST_DESIGN) $(RECORD_TIME_TESTS)/make_pair.py
	@mkdir -p $(@D)
	python3 $(RECORD_TIME_TESTS)/make_pair.py --load "step[7]" $(FAST_SRC)/rtl/fex_hit_finder.sv $@

record-time-proof: $(RECORD_TIME_INPUTS)
	python3 $(RECORD_TIME_TESTS)/run_proofs.py --work $(RECORD_TIME_DIR) positive

record-time-proof-negative: $(RECORD_TIME_INPUTS)
	python3 $(RECORD_TIME_TESTS)/run_proofs.py --work $(RECORD_TIME_DIR) negative
