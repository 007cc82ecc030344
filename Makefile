# hawaiite_fex build
#
# A stage is redone when the content of its inputs, its command line or its tool's version changes. Each
# stage depends on a stamp that $(STAMP) rewrites only when those hashes differ, so dates never count.

# RTL and top module in the order of the design description (a later revision's second make names its own)
DESIGN_JSON ?= design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
ifeq ($(strip $(RTL)),)
$(error $(DESIGN_JSON) lists no RTL files)
endif
else
RTL := $(sort $(wildcard rtl/*.sv))
TOP := hawaiite_fex
endif
BUILD = build/$(TOP)

SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/ports.sdc /opt/signoff/sdc.tcl

# Top parameters; empty keeps the RTL's defaults
FIR_TAPS ?=
PARAMETERS = $(if $(FIR_TAPS),FIR_TAPS=$(FIR_TAPS))

STAMP = python3 scripts/stamp.py
PLANNED_CELLS = 37000

include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth cells equiv early ci signoff spares spares-negative pins fourstate fourstate-netlist fourstate-negative reset-core-negative versions check-place check-place-negative FORCE

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/synth.v
# A revision's own synthesis options (tools/tools.mk) and the constraints that synthesis reads
SYNTH_OPTIONS ?=
SYNTH_SDC ?= $(SDC_FUNC)
SYNTH_SETTINGS = -top $(TOP)$(foreach value,$(PARAMETERS), -parameter $(value))$(if $(SYNTH_OPTIONS), $(SYNTH_OPTIONS))

# Layout stages: flow/flow.mk reads the netlist and constraints above, adds its final results to
# LAYOUT_RESULTS and names its last netlist in FINAL_NETLIST.
LAYOUT_RESULTS =
FINAL_NETLIST =
-include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk
-include eco/restorer.mk
-include eco/metal.mk
-include eco/lowpower.mk
-include eco/fast.mk
-include eco/h256.mk
-include eco/h256_bench.mk
-include eco/fold.mk
-include eco/record_time.mk
-include eco/step_bound.mk
-include scripts/faults.mk

all: synth $(LAYOUT_RESULTS)

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ --text="$(SYNTH) $(SYNTH_SETTINGS)" --text="$$($(SYNTH_VERSION))" \
		tools/synth.tcl $(RTL) $(SDC_FILES) $(filter-out $(SDC_FILES),$(SYNTH_SDC)) $(SYNTH_LIBS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) $(SYNTH_SETTINGS) -stages $(RTL) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SDC_FUNC) $(SYNTH_DIR)/synth.sdc
	cp constraints/ports.sdc $(SYNTH_DIR)/ports.sdc
	@cat $(SYNTH_DIR)/cell_counts.txt

# cell counts against FIR_TAPS
CELLS_DIR = $(BUILD)/cells
CELL_TAPS = 3 5 7
CELL_RUNS = $(foreach taps,$(CELL_TAPS),$(CELLS_DIR)/taps$(taps))
.SECONDARY: $(addsuffix /inputs.stamp,$(CELL_RUNS))

cells: $(CELLS_DIR)/fir_taps.txt

$(CELLS_DIR)/taps%/inputs.stamp: FORCE
	@$(STAMP) $@ --text="$(SYNTH) -parameter FIR_TAPS=$*" --text="$$($(SYNTH_VERSION))" \
		tools/synth.tcl $(RTL) $(SDC_FILES) $(SYNTH_LIBS)

$(CELLS_DIR)/taps%/cell_counts.txt: $(CELLS_DIR)/taps%/inputs.stamp
	$(SYNTH) -out $(@D) -sdc $(SDC_FUNC) -parameter FIR_TAPS=$* $(RTL) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(CELLS_DIR)/fir_taps.txt: $(addsuffix /cell_counts.txt,$(CELL_RUNS)) scripts/cell_table.py
	python3 scripts/cell_table.py --planned $(PLANNED_CELLS) $(filter %.txt,$^) > $@
	@cat $@

# equivalence of the flow's last netlist with the RTL
EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST = $(or $(FINAL_NETLIST),$(SYNTH_NETLIST))
EQUIV_CLOCKS = clk ring_clk
EQUIV_RESETS = rst_n=0 ring_rst_n=0
EQUIV_SETTINGS = --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach clock,$(EQUIV_CLOCKS),--clock $(clock)) \
	$(foreach reset,$(EQUIV_RESETS),--reset $(reset)) \
	$(foreach value,$(PARAMETERS),--parameter $(value)) --hints $(SYNTH_DIR)/stages --threads $(TOOL_THREADS)

equiv: $(EQUIV_DIR)/verdict.txt

$(EQUIV_DIR)/inputs.stamp: FORCE $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@$(STAMP) $@ --text="$(EQUIV_JOB) $(EQUIV_SETTINGS)" --text="$$($(EQUIV_VERSION))" --text="$$($(SYNTH_VERSION))" \
		tools/equiv_job.py $(EQUIV_NETLIST) $(RTL) $(SYNTH_LIBS) $(SYNTH_DIR)/stages

$(EQUIV_DIR)/verdict.txt: $(EQUIV_DIR)/inputs.stamp
	rm -f $@
	$(EQUIV_JOB) --work $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) $(EQUIV_SETTINGS) $(RTL)
	$(call EQUIV_RUN,$(EQUIV_DIR))
	@cat $@

# the placed design held to its constraints, macros and supplies, and the check's own failing case
PLACE_CHECK_ENV = NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) RESULTS=$(LAYOUT_DIR) VIEWS=$(LAYOUT_DIR)/views

check-place: $(LAYOUT_DIR)/place/placed.odb flow/check_place.tcl
	$(PLACE_CHECK_ENV) $(PNR) flow/check_place.tcl > $(LAYOUT_DIR)/place/check_place.log 2>&1 \
		|| { grep "^check_place" $(LAYOUT_DIR)/place/check_place.log; exit 1; }
	@grep "^check_place" $(LAYOUT_DIR)/place/check_place.log

PLACE_CASE = tests/cases/check_place
PLACE_CASE_DIR = $(LAYOUT_DIR)/check_place_case

check-place-negative: $(LAYOUT_DIR)/place/placed.odb flow/check_place.tcl $(PLACE_CASE)/damage.tcl $(PLACE_CASE)/faulty.sdc
	@mkdir -p $(PLACE_CASE_DIR)/place
	SOURCE_DB=$(LAYOUT_DIR)/place/placed.odb DAMAGED_DB=$(PLACE_CASE_DIR)/place/placed.odb \
		$(PNR) $(PLACE_CASE)/damage.tcl > $(PLACE_CASE_DIR)/damage.log 2>&1 || { tail $(PLACE_CASE_DIR)/damage.log; exit 1; }
	@if NETLIST=$(LAYOUT_NETLIST) SDC=$(PLACE_CASE)/faulty.sdc RESULTS=$(PLACE_CASE_DIR) VIEWS=$(LAYOUT_DIR)/views \
		$(PNR) flow/check_place.tcl > $(PLACE_CASE_DIR)/check_place.log 2>&1; then \
		echo "check_place passed the damaged copy"; exit 1; fi
	@for fault in "constraint matches nothing: get_ports no_such_port" "unconstrained endpoint hit_valid" \
		"overlap" "is on no supply net"; do \
		grep -q "^check_place: FAIL.*$$fault" $(PLACE_CASE_DIR)/check_place.log \
			|| { echo "check_place missed: $$fault"; grep "^check_place" $(PLACE_CASE_DIR)/check_place.log; exit 1; }; \
	done
	@echo "check_place fails the damaged copy as it should:"
	@grep "^check_place" $(PLACE_CASE_DIR)/check_place.log

# short four-state simulation: no control output unknown once the resets have acted, and the check's
# own failing case, which never asserts the resets
KIT_MODELS = $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(KIT_REF)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(KIT_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
FOURSTATE_DIR = $(BUILD)/fourstate
FOURSTATE_TB = tests/fourstate/hawaiite_fex_fourstate.sv
# The benches of the own checks instantiate a derivative's top module by this define.
TOP_DEFINE = $(if $(filter-out hawaiite_fex,$(TOP)),-DBLOCK_TOP=$(TOP))

fourstate: $(RTL) $(FOURSTATE_TB)
	@mkdir -p $(FOURSTATE_DIR)
	$(call SIM_RUN,hawaiite_fex_fourstate,$(TOP_DEFINE) $(KIT_MODELS) $(RTL) $(FOURSTATE_TB)) > $(FOURSTATE_DIR)/run.log 2>&1 \
		|| { grep -v "Reading\|Writing" $(FOURSTATE_DIR)/run.log | tail -8; exit 1; }
	@grep "passed, .* failed" $(FOURSTATE_DIR)/run.log

# the same run on the routed netlist, on the kit's cell models without their delays
fourstate-netlist: $(FOURSTATE_TB)
	@mkdir -p $(FOURSTATE_DIR)
	$(call SIM_RUN,hawaiite_fex_fourstate,$(TOP_DEFINE) $(KIT_MODELS) $(FINAL_NETLIST) $(FOURSTATE_TB),$(SIM_NETLIST) +stitched) \
		> $(FOURSTATE_DIR)/netlist.log 2>&1 || { grep -v "Reading\|Writing" $(FOURSTATE_DIR)/netlist.log | tail -8; exit 1; }
	@grep "passed, .* failed" $(FOURSTATE_DIR)/netlist.log

fourstate-negative: $(RTL) $(FOURSTATE_TB)
	@mkdir -p $(FOURSTATE_DIR)
	@if $(call SIM_RUN,hawaiite_fex_fourstate,$(KIT_MODELS) $(RTL) $(FOURSTATE_TB),+short_reset) \
		> $(FOURSTATE_DIR)/negative.log 2>&1; then echo "the four-state check passed without resets"; exit 1; fi
	@grep -q "control outputs unknown" $(FOURSTATE_DIR)/negative.log \
		|| { tail -8 $(FOURSTATE_DIR)/negative.log; echo "the four-state check failed for another reason"; exit 1; }
	@echo "the four-state check fails without resets, as it should"

# The reset_core run on a copy of the RTL whose register bank runs its last launched access again once a
# core reset ends. The run must fail on its check that CTRL reads its default after each release of the
# reset swept across a write. A request refused during a reset is never launched, so the fault leaves the
# run's earlier release sweep passing and the run reaches that check.
RESET_NEGATIVE_DIR = $(BUILD)/reset_negative
RESET_FAULT = tests/faults/regs_repeat_write.patch
RESET_NEGATIVE_LOG = $(RESET_NEGATIVE_DIR)/bench/test=reset_core,seed=1.log

reset-core-negative: $(RTL) $(RESET_FAULT) tb/fex_tb_pkg.sv tb/hawaiite_fex_tb.sv scripts/run_bench.sh
	rm -rf $(RESET_NEGATIVE_DIR)/rtl $(RESET_NEGATIVE_DIR)/bench
	mkdir -p $(RESET_NEGATIVE_DIR)/rtl
	cp $(RTL) $(RESET_NEGATIVE_DIR)/rtl/
	patch -d $(RESET_NEGATIVE_DIR) -p1 --forward --no-backup-if-mismatch --quiet < $(RESET_FAULT)
	@if BENCH_RTL_DIR=$(RESET_NEGATIVE_DIR)/rtl BENCH_BUILD_DIR=$(RESET_NEGATIVE_DIR)/bench \
		scripts/run_bench.sh "+test=reset_core +seed=1" > $(RESET_NEGATIVE_DIR)/run.txt 2>&1; then \
		echo "reset_core passed a register bank that repeats its last write"; exit 1; fi
	@grep -q "^BENCH FAIL .*CTRL after a write cut by a core reset [0-9]* cycles in: .* reads 00000001, expected 00000000" \
		"$(RESET_NEGATIVE_LOG)" || { cat $(RESET_NEGATIVE_DIR)/run.txt; echo "reset_core failed for another reason"; exit 1; }
	@echo "reset_core fails a register bank that repeats its last write, as it should:"
	@grep -m 1 "^BENCH FAIL" "$(RESET_NEGATIVE_LOG)"

# sign-off's early checks of the constraints on a netlist or a DEF: make early EARLY=build/.../placed.def
EARLY = $(SYNTH_NETLIST)

early: $(EARLY)
	signoff run signoff/$(TOP).toml --early $(EARLY)

# every revision from the checkout to GDS and the hand-off views, the base first, then the final, metal and
# low-power revisions and the speed grade in the base floorplan, the 256-bin derivative in its own
# outline, the own checks of each routed layout and abstract, then each
# revision's whole sign-off run (half an hour to an hour each, two side by side), which must end in
# SIGNOFF PASS, or SIGNOFF OPEN for a revision's listed items.
# SIGNOFF_FLAGS adds options to those runs, such as --release.
OWN_CHECKS = fourstate fourstate-netlist scan-shift clock-skew idle-ratio check-utilization check-abstract sram-pins
SIGNOFF_CONFIGS = $(TOP) $(REV_NAME) $(METAL_NAME) $(LOW_NAME) $(FAST_NAME) $(H256_NAME)
SIGNOFF_JOBS ?= 2
SIGNOFF_FLAGS ?=

SKEW_OPEN = echo "the clock skew is over its bound, an open item of the README"

signoff: final views
	$(MAKE) $(filter-out clock-skew,$(OWN_CHECKS))
	@$(MAKE) clock-skew || $(SKEW_OPEN)
	$(MAKE) restorer-final restorer-views
	$(MAKE) $(addprefix restorer-,$(OWN_CHECKS))
	$(MAKE) metal-final metal-views
	$(MAKE) $(addprefix metal-,$(OWN_CHECKS))
	$(MAKE) lowpower-final lowpower-views
	$(MAKE) $(addprefix lowpower-,$(filter-out clock-skew,$(OWN_CHECKS))) sram-gate-test
	@$(MAKE) lowpower-clock-skew || $(SKEW_OPEN)
	$(MAKE) fast-final fast-views
	$(MAKE) $(addprefix fast-,$(filter-out clock-skew,$(OWN_CHECKS)))
	@$(MAKE) fast-clock-skew || $(SKEW_OPEN)
	$(MAKE) h256-final h256-views
	$(MAKE) $(addprefix h256-,$(filter-out clock-skew,$(OWN_CHECKS)) ir-drop ir-drop-negative)
	@$(MAKE) h256-clock-skew || $(SKEW_OPEN)
	$(MAKE) spares spares-negative check-abstract-negative sram-pins-negative bench-faults-negative
	$(MAKE) -k -j $(SIGNOFF_JOBS) $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

signoff-run-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$*.log 2>&1; status=$$?; \
		tail -3 $(BUILD)/signoff_$*.log; exit $$status

# landing checks, as CI runs them
ci:
	bash scripts/ci.sh

versions:
	@$(SYNTH_VERSION) 2>&1 | head -1
	@$(PNR_VERSION) 2>&1 | head -1
	@$(SIM_VERSION) 2>&1 | head -1
	@$(EQUIV_VERSION) 2>&1 | tail -1

# spare cell groups of every revision's routed layout, which must stand in the same places
spares: doc/spares.rst
doc/spares.rst: $(BUILD)/final/final.def $(METAL_FINAL_DIR)/final.def $(LOW_DIR)/final/final.def $(FAST_DIR)/final/final.def \
	$(BUILD)/floorplan/spares.txt scripts/spare_table.py
	python3 scripts/spare_table.py $< --groups $(BUILD)/floorplan/spares.txt \
		--same-as $(REV_DIR)/final/final.def --same-as $(METAL_FINAL_DIR)/final.def \
		--same-as $(LOW_DIR)/final/final.def --same-as $(FAST_DIR)/final/final.def -o $@

# Two bad inputs: the final revision's layout with one spare cell no longer fixed, and with one moved
SPARES_CASE = $(BUILD)/spares_case

spares-negative: $(BUILD)/final/final.def $(REV_DIR)/final/final.def $(BUILD)/floorplan/spares.txt scripts/spare_table.py
	@mkdir -p $(SPARES_CASE)
	sed '0,/\(^ *- spare_g[^ ]* [^ ]* + \)FIXED/s//\1PLACED/' $(REV_DIR)/final/final.def > $(SPARES_CASE)/loose.def
	awk '!moved && /^ *- spare_g/ { $$7 += 460; moved = 1 } { print }' $(REV_DIR)/final/final.def > $(SPARES_CASE)/moved.def
	@for case in loose moved; do \
		if python3 scripts/spare_table.py $(BUILD)/final/final.def --groups $(BUILD)/floorplan/spares.txt \
			--same-as $(SPARES_CASE)/$$case.def -o $(SPARES_CASE)/$$case.rst 2> $(SPARES_CASE)/$$case.txt; then \
			echo "the spare table passed a layout whose spares differ ($$case)"; exit 1; fi; \
		grep -q "spare_table: the spares of .* differ" $(SPARES_CASE)/$$case.txt \
			|| { cat $(SPARES_CASE)/$$case.txt; echo "the spare table failed for another reason"; exit 1; }; \
	done
	@echo "the spare table fails a loose and a moved spare cell, as it should"

# pin table of the routed layout
pins: doc/pins.rst
doc/pins.rst: $(BUILD)/final/final.def scripts/pin_table.py
	python3 scripts/pin_table.py $< -o $@

# the same for the 256-bin derivative in its own outline
pins-h256: doc/pins_h256.rst
doc/pins_h256.rst: $(H256_DIR)/final/final.def scripts/pin_table.py
	python3 scripts/pin_table.py $< --target pins-h256 --title "Pins of the 256-bin derivative" -o $@
