# Speed grade with folded clock gates: each inferred gate behind a unit's gate takes that gate's enable
# into its own and its clock from the unit's branch, so no register stands behind two gates

# The tree on the folded netlist: chain (flow/settings_fold.tcl), or builder, copies or hubs
# (flow/fold_trees/), each in a build folder of its own
FOLD_TREE ?= chain
FOLD_DIR = build/fast_fold$(if $(filter chain,$(FOLD_TREE)),,_$(FOLD_TREE))
FOLD_SOURCE = $(FAST_DIR)/synth/synth.v
FOLD_NETLIST = $(FOLD_DIR)/synth/folded.v
FOLD_SCAN_VIEWS = $(FOLD_DIR)/synth/scan_before.v $(FOLD_DIR)/synth/scan_after.v
FOLD_PAIRS = $(FOLD_DIR)/synth/fold_pairs.txt
FOLD_SETTINGS = $(if $(filter chain,$(FOLD_TREE)),flow/settings_fold.tcl,flow/fold_trees/$(FOLD_TREE).tcl)

.PHONY: fold fold-equiv fold-equiv-negative

fold: $(FOLD_NETLIST)

$(FOLD_DIR)/synth/fold.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FOLD_SOURCE) scripts/fold_clock_gates.py scripts/clock_gate_groups.py

$(FOLD_NETLIST) $(FOLD_SCAN_VIEWS) $(FOLD_PAIRS) &: $(FOLD_DIR)/synth/fold.stamp
	cd scripts && python3 fold_clock_gates.py $(abspath $(FOLD_SOURCE)) -o $(abspath $(FOLD_NETLIST)) \
		--report $(abspath $(FOLD_DIR)/synth/fold.txt) --pairs $(abspath $(FOLD_PAIRS)) --scan-views $(abspath $(FOLD_SCAN_VIEWS))

# The folded netlist against synthesis's, register by register: in function with scan_en low, and in scan
# mode on copies whose inferred gates take scan_en as the floorplan joins them
FOLD_EQUIV_DIR = $(FOLD_DIR)/equiv
FOLD_EQUIV_SETTINGS = --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	$(foreach clock,$(EQUIV_CLOCKS),--clock $(clock)) --threads 4

fold-equiv: $(FOLD_NETLIST) $(FOLD_SCAN_VIEWS)
	@mkdir -p $(FOLD_EQUIV_DIR)/function $(FOLD_EQUIV_DIR)/scan
	$(NETLIST_EQUIV_JOB) --work $(FOLD_EQUIV_DIR)/function --golden $(FOLD_SOURCE) --candidate $(FOLD_NETLIST) \
		$(FOLD_EQUIV_SETTINGS) --constant scan_en=0
	$(call EQUIV_RUN,$(FOLD_EQUIV_DIR)/function)
	$(NETLIST_EQUIV_JOB) --work $(FOLD_EQUIV_DIR)/scan --golden $(word 1,$(FOLD_SCAN_VIEWS)) \
		--candidate $(word 2,$(FOLD_SCAN_VIEWS)) $(FOLD_EQUIV_SETTINGS)
	$(call EQUIV_RUN,$(FOLD_EQUIV_DIR)/scan)
	@cat $(FOLD_EQUIV_DIR)/function/verdict.txt $(FOLD_EQUIV_DIR)/scan/verdict.txt

# The routed netlist against the folded one in function, with its gate copies, clock tree and scan chains
FOLD_ROUTED = $(FOLD_DIR)/final/final.v

.PHONY: fold-equiv-layout
fold-equiv-layout: $(FOLD_NETLIST)
	@test -f $(FOLD_ROUTED) || { echo "$(FOLD_ROUTED) is missing: make fast-fold-final first"; exit 1; }
	@mkdir -p $(FOLD_EQUIV_DIR)/layout
	$(NETLIST_EQUIV_JOB) --work $(FOLD_EQUIV_DIR)/layout --golden $(FOLD_NETLIST) --candidate $(FOLD_ROUTED) \
		$(FOLD_EQUIV_SETTINGS) --free-registers --drop-output scan_out --constant scan_en=0 --constant test_mode=0
	$(call EQUIV_RUN,$(FOLD_EQUIV_DIR)/layout)
	@cat $(FOLD_EQUIV_DIR)/layout/verdict.txt

# The bad input folds the separator's groups without the separator's own enable. The proof must fail it.
FOLD_CASE = $(FOLD_EQUIV_DIR)/negative

fold-equiv-negative: $(FOLD_DIR)/synth/fold.stamp
	@mkdir -p $(FOLD_CASE)/job
	cd scripts && python3 fold_clock_gates.py $(abspath $(FOLD_SOURCE)) -o $(abspath $(FOLD_CASE)/folded.v) \
		--report $(abspath $(FOLD_CASE)/fold.txt) --without-unit-enable 'u_separator.*' > /dev/null
	$(NETLIST_EQUIV_JOB) --work $(FOLD_CASE)/job --golden $(FOLD_SOURCE) --candidate $(FOLD_CASE)/folded.v \
		$(FOLD_EQUIV_SETTINGS) --constant scan_en=0
	@if ($(call EQUIV_RUN,$(FOLD_CASE)/job)) > /dev/null; then echo "the proof passed a fold without its unit's enable"; exit 1; fi
	@echo "the proof fails a fold without its unit's enable, as it should:"
	@$(call EQUIV_DIFFERS,$(FOLD_CASE)/job)

# Stages and checks in a second make, on the speed grade's design description as it stands. Its source is
# edited apart from this, so the rule never asks for it to be made again.
fast-fold-%: $(FOLD_NETLIST)
	@test -f $(FAST_DESIGN) || { echo "$(FAST_DESIGN) is missing: make fast-src first"; exit 1; }
	$(FAST_MAKE) DESIGN_JSON=$(FAST_DESIGN) BUILD=$(FOLD_DIR) LAYOUT_NETLIST=$(FOLD_NETLIST) TOOL_THREADS=4 \
		BENCH_FILES="$(FAST_SRC)/tb/fex_tb_pkg.sv $(FAST_SRC)/tb/hawaiite_fex_tb.sv" BENCH_CASES=$(FAST_SRC)/tests/cases \
		SYNTH_OPTIONS="$(FAST_SYNTH_OPTIONS)" REVISION_SETTINGS=$(FOLD_SETTINGS) \
		REVISION_INPUTS="scripts/extract_corner.tcl tools/pnr_repair.tcl tools/pnr_period_price.tcl flow/eco_routed.tcl flow/gates_at_loads.tcl flow/settings_fast.tcl flow/settings_fold.tcl" $*

# Tree figures of a stage: each clock sink's arrival at ss, tt and ff with its longest clock net, the skew,
# timing at the stage's corners, the folded enables at the gate pins, and setup at ss and hold at ff between
# a unit gate's registers and its folded groups, on data and scan hops. TREE_STAGE=cts reads the tree stage
# on wires estimated from placement, TREE_STAGE=route the routed stage on its own parasitics (ss and ff).
# TREE_MODE=shift reads the scan shift constraints in place of the functional ones. Run in the stages' make
# (fast-fold-tree-report, or fast-tree-report TREE_PAIRS= for the unfolded layout).
TREE_STAGE ?= cts
TREE_MODE ?= func
TREE_SDC = $(if $(filter shift,$(TREE_MODE)),constraints/shift.sdc,$(LAYOUT_SDC))
TREE_DIR = $(LAYOUT_DIR)/tree_$(TREE_STAGE)$(if $(filter shift,$(TREE_MODE)),_shift)
TREE_DB = $(if $(filter route,$(TREE_STAGE)),$(ROUTE_DIR)/route.odb,$(CTS_DIR)/cts.odb)
TREE_PAIRS ?= $(abspath $(FOLD_PAIRS))

.PHONY: tree-report
tree-report: $(TREE_DB) scripts/tree_report.tcl
	@mkdir -p $(TREE_DIR)
	$(LAYOUT_ENV) SDC=$(TREE_SDC) INPUT_DB=$(TREE_DB) REPORT=$(TREE_DIR)/summary.txt SINKS=$(TREE_DIR)/sinks.tsv \
		$(if $(TREE_PAIRS),PAIRS=$(TREE_PAIRS)) $(if $(filter route,$(TREE_STAGE)),SPEF_DIR=$(ROUTE_DIR)) \
		HELD_OFF="$(SKEW_HELD_OFF)" $(PNR) scripts/tree_report.tcl \
		> $(TREE_DIR)/tree.log 2>&1 || { tail -20 $(TREE_DIR)/tree.log; exit 1; }
	@cat $(TREE_DIR)/summary.txt
