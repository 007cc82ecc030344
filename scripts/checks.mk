# Own checks of the routed layout, included by the top Makefile after the layout stages
#
# Each check writes a short report in $(CHECK_DIR) and fails on a miss. Its -negative target feeds it a bad
# input and fails unless the check does. The checks read the layout as it stands and never ask make to
# rebuild it, because the stages' stamps would redo the whole flow.

CHECK_DIR ?= $(LAYOUT_DIR)/checks
CHECK_LAYOUT ?= $(FINAL_DIR)
CHECK_NETLIST = $(CHECK_LAYOUT)/final.v
CHECK_DEF = $(CHECK_LAYOUT)/final.def
SCAN_CHAINS ?= $(PLACE_DIR)/scan_chains.txt
NETLIST_MODELS = $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/verilog/$(master).v)

.PHONY: scan-shift scan-shift-negative clock-skew clock-skew-negative idle-ratio idle-ratio-negative gate-slack ir-drop ir-drop-negative \
	check-utilization check-utilization-negative
# Some inputs are named by a function of the target's stem.
.SECONDEXPANSION:

# scan shift through every chain, both clocks on the shift clock
SCAN_SHIFT = python3 scripts/scan_shift.py run --chains $(SCAN_CHAINS)
SCAN_BENCH = scripts/scan_shift_tb.sv
scan_shift_run = $(call SIM_RUN,scan_shift_tb,$(TOP_DEFINE) $(NETLIST_MODELS) $(1) $(SCAN_BENCH),$(SIM_NETLIST))

scan-shift: $(SCAN_BENCH) scripts/scan_shift.py
	@mkdir -p $(CHECK_DIR)
	$(SCAN_SHIFT) --log $(CHECK_DIR)/scan_shift.log --report $(CHECK_DIR)/scan_shift.txt -- \
		$(call scan_shift_run,$(CHECK_NETLIST))

# Two bad inputs: chain 3 cut at its 700th flop, and chain 5 expected one flop longer than stitched. Each
# must fail on its own chain and on no other.
SCAN_CUT = $(CHECK_DIR)/scan_cut/final.v

scan-shift-negative: $(SCAN_BENCH) scripts/scan_shift.py
	@mkdir -p $(dir $(SCAN_CUT))
	python3 scripts/scan_shift.py cut --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --chain 3 --position 700 \
		--out $(SCAN_CUT)
	@if $(SCAN_SHIFT) --log $(CHECK_DIR)/scan_cut/shift.log --report $(CHECK_DIR)/scan_cut/shift.txt -- \
		$(call scan_shift_run,$(SCAN_CUT)) > /dev/null; then echo "scan shift passed a cut chain"; exit 1; fi
	@if $(SCAN_SHIFT) --length-offset 5:1 --log $(CHECK_DIR)/scan_cut/length.log \
		--report $(CHECK_DIR)/scan_cut/length.txt -- $(call scan_shift_run,$(CHECK_NETLIST)) > /dev/null; then \
		echo "scan shift passed a wrong chain length"; exit 1; fi
	@for case in shift:3 length:5; do \
		report=$(CHECK_DIR)/scan_cut/$${case%:*}.txt; chain=$${case#*:}; \
		if ! grep -q "^FAIL chain $$chain:" $$report || grep "^FAIL chain" $$report | grep -vq "chain $$chain:"; then \
			cat $$report; echo "scan shift failed $$report for another reason"; exit 1; fi; \
	done
	@echo "scan shift fails a cut chain and a wrong length, as it should:"
	@grep -h "^FAIL" $(CHECK_DIR)/scan_cut/shift.txt $(CHECK_DIR)/scan_cut/length.txt

# Timing views and parasitics of each corner. The final stage extracts the slow and fast corners; any
# other is extracted here with the kit's rules for it.
CHECK_THREADS ?= 4
CHECK_RUN = $(call PNR_RUN,$(CHECK_THREADS))
CHECK_LEFS = $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(filter %.lef,$(SRAM_VIEWS))
CHECK_SRAM_LIBS = $(filter %.lib,$(SRAM_VIEWS))
CORNER_LIB_ss = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CORNER_LIB_tt = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CORNER_LIB_ff = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_ss = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_tt = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
corner_spef = $(if $(wildcard $(CHECK_LAYOUT)/$(1).spef),$(CHECK_LAYOUT)/$(1).spef,$(CHECK_DIR)/extract/$(1).spef)
# $(call corner_env,CORNER,DEF): what scripts/read_layout.tcl reads
# Spare flops have their clock tied off and are no sinks of a tree.
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix //p' flow/settings.tcl)
corner_env = SPARE_PREFIX=$(SPARE_PREFIX) LEFS="$(CHECK_LEFS)" LAYOUT_DEF=$(or $(2),$(CHECK_DEF)) LIBS="$(CORNER_LIB_$(1)) $(CHECK_SRAM_LIBS)" \
	SDC=$(SDC_FUNC) SPEF=$(call corner_spef,$(1)) CORNER=$(1)

$(CHECK_DIR)/extract/%.stamp: FORCE
	@$(STAMP) $@ --text="$(CHECK_RUN)" --text="$$($(PNR_VERSION))" $(CHECK_LEFS) $(CHECK_DEF) $(RC_RULES_$*) \
		scripts/extract_corner.tcl

$(CHECK_DIR)/extract/%.spef: $(CHECK_DIR)/extract/%.stamp
	LEFS="$(CHECK_LEFS)" LAYOUT_DEF=$(CHECK_DEF) CORNER=$* RC_RULES=$(RC_RULES_$*) SPEF=$@ \
		$(CHECK_RUN) scripts/extract_corner.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# clock skew and insertion delay of each clock at every corner, against the specification's bound
SKEW_CORNERS = ss tt ff
SKEW_LIMIT_NS ?= 0.625
# clock pins that a revision holds off on purpose, each a pattern
SKEW_HELD_OFF ?=
SKEW_DIR = $(CHECK_DIR)/skew
SKEW_RESULTS = $(foreach corner,$(SKEW_CORNERS),$(SKEW_DIR)/$(corner).txt)
.SECONDARY: $(foreach corner,$(SKEW_CORNERS),$(SKEW_DIR)/$(corner).stamp $(CHECK_DIR)/extract/$(corner).stamp)

$(SKEW_DIR)/%.stamp: FORCE $$(call corner_spef,$$*)
	@$(STAMP) $@ --text="$(CHECK_RUN)" --text="$$($(PNR_VERSION))" $(CHECK_LEFS) $(CHECK_DEF) $(CORNER_LIB_$*) \
		$(CHECK_SRAM_LIBS) $(call corner_spef,$*) $(SDC_FILES) scripts/read_layout.tcl scripts/clock_skew.tcl

$(SKEW_DIR)/%.txt: $(SKEW_DIR)/%.stamp
	$(call corner_env,$*) REPORT=$@.new $(CHECK_RUN) scripts/clock_skew.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; exit 1; }
	mv $@.new $@

clock-skew: $(SKEW_RESULTS) scripts/clock_skew.py
	python3 scripts/clock_skew.py summary --limit $(SKEW_LIMIT_NS) $(foreach pattern,$(SKEW_HELD_OFF),--held-off '$(pattern)') \
		--report $(CHECK_DIR)/clock_skew.txt $(SKEW_RESULTS)

# Three bad inputs: a bound below the skew measured at every corner, the slow corner's layout with one
# register's clock pin taken off its net, and clocked sinks named as held off.
SKEW_CASE = $(CHECK_DIR)/skew_case

clock-skew-negative: $(SKEW_RESULTS) scripts/clock_skew.py scripts/clock_skew.tcl scripts/read_layout.tcl
	@mkdir -p $(SKEW_CASE)
	@if python3 scripts/clock_skew.py summary --limit 0.005 --report $(SKEW_CASE)/bound.txt $(SKEW_RESULTS) > /dev/null; then \
		echo "clock skew passed a bound of 5 ps"; exit 1; fi
	@test $$(grep -c "^FAIL .* skew .* over 0.005 ns" $(SKEW_CASE)/bound.txt) -eq $(words $(SKEW_RESULTS) $(SKEW_RESULTS)) \
		|| { cat $(SKEW_CASE)/bound.txt; echo "clock skew missed a clock over the bound"; exit 1; }
	python3 scripts/clock_skew.py detach --def $(CHECK_DEF) --out $(SKEW_CASE)/final.def > $(SKEW_CASE)/detached.txt
	$(call corner_env,ss,$(SKEW_CASE)/final.def) REPORT=$(SKEW_CASE)/ss.txt $(CHECK_RUN) scripts/clock_skew.tcl \
		> $(SKEW_CASE)/ss.log 2>&1 || { tail -20 $(SKEW_CASE)/ss.log; exit 1; }
	@if python3 scripts/clock_skew.py summary --limit 10 --report $(SKEW_CASE)/detached_report.txt $(SKEW_CASE)/ss.txt \
		> /dev/null; then echo "clock skew passed a layout with a detached clock pin"; exit 1; fi
	@grep -qF "FAIL ss: 1 sinks have no clock, such as $$(cut -d' ' -f1 $(SKEW_CASE)/detached.txt)" \
		$(SKEW_CASE)/detached_report.txt || { cat $(SKEW_CASE)/detached_report.txt; echo "clock skew failed for another reason"; exit 1; }
	@if python3 scripts/clock_skew.py summary --limit 10 --held-off 'u_separator.*' --report $(SKEW_CASE)/held.txt \
		$(SKEW_RESULTS) > /dev/null; then echo "clock skew passed clocked sinks that were to be held off"; exit 1; fi
	@grep -q "^FAIL ss: [0-9]* sinks held off by u_separator.\* have a clock" $(SKEW_CASE)/held.txt \
		|| { cat $(SKEW_CASE)/held.txt; echo "clock skew failed the held-off case for another reason"; exit 1; }
	@echo "clock skew fails a bound under its figures, a detached clock pin and clocked sinks held off, as it should:"
	@grep -h "^FAIL" $(SKEW_CASE)/bound.txt $(SKEW_CASE)/detached_report.txt $(SKEW_CASE)/held.txt

# idle power over sustained-workload power at the typical corner, standard cells only. The bench runs
# whole on the routed netlist and prints its window, a second run records the activity of exactly that
# window, and the power analysis reads it per pin.
IDLE_RATIO_LIMIT ?= 0.15
POWER_CORNER = tt
POWER_DIR = $(CHECK_DIR)/power
POWER_ANALYSIS = $(CHECK_DIR)/power_analysis
POWER_RUNS = workload idle
BENCH_FILES ?= tb/fex_tb_pkg.sv tb/hawaiite_fex_tb.sv
# The final revision reads the cases from its copy and runs the workload with the restorer on
BENCH_CASES ?=
POWER_OPTIONS_workload ?=
BENCH_PERIOD_NS = 12.5
BENCH_SCOPE = hawaiite_fex_tb.dut
.SECONDARY: $(foreach run,$(POWER_RUNS),$(addprefix $(POWER_DIR)/$(run),.stamp .log .net.saif .saif .rpt)) \
	$(foreach run,$(POWER_RUNS),$(POWER_ANALYSIS)/$(run).stamp)

# Every register starts from a defined value, as it does on silicon, because an unknown register hides
# its own toggles and those of the logic it feeds. The SRAMs take models that hold their read data, since
# the kit's drive their outputs unknown for most of each cycle.
POWER_SEED ?= 1
POWER_MODELS = $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	scripts/sram_activity.v
# Nets of the DEF that may be unknown for any part of a window. With defined starts no net is, and each
# unknown one hides toggles that the ratio needs, so even one is a fault to find rather than a margin.
UNKNOWN_NET_LIMIT ?= 0
# $(call bench_run,TEST,OPTIONS): the bench on the routed netlist
bench_run = $(call SIM_RUN,hawaiite_fex_tb,$(POWER_MODELS) $(CHECK_NETLIST) $(BENCH_FILES),$(SIM_NETLIST) \
	$(call SIM_START,$(POWER_SEED)) $(2) +test=$(1) $(POWER_OPTIONS_$(1)) $(if $(BENCH_CASES),+cases=$(BENCH_CASES)) \
	+period_ns=$(BENCH_PERIOD_NS))

$(POWER_DIR)/%.stamp: FORCE
	@$(STAMP) $@ --text="$(call bench_run,$*)" --text="$$($(SIM_VERSION))" $(CHECK_NETLIST) $(POWER_MODELS) \
		$(BENCH_FILES) $(or $(BENCH_CASES),tests/cases)

$(POWER_DIR)/%.log: $(POWER_DIR)/%.stamp
	$(call bench_run,$*) > $@.new 2>&1 || { grep -v "Reading\|Writing" $@.new | tail; exit 1; }
	mv $@.new $@
	@grep "^FIGURE $*_" $@

$(POWER_DIR)/%.net.saif: $(POWER_DIR)/%.log
	rm -f $@
	start=$$(awk '$$1 == "FIGURE" && $$2 == "$*_start_ns" { print $$3 }' $<); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "$*_end_ns" { print $$3 }' $<); \
	test -n "$$start" -a -n "$$end" || { echo "$< prints no window"; exit 1; }; \
	$(call bench_run,$*,$(call SIM_ACTIVITY,$@,$(BENCH_SCOPE),$${start}000,$${end}000)) \
		> $(POWER_DIR)/$*.window.log 2>&1 || test -s $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.net.saif scripts/saif_pins.py
	python3 scripts/saif_pins.py --name $* --figures $(POWER_DIR)/$*.log --window-log $(POWER_DIR)/$*.window.log \
		--net-saif $< --scope $(BENCH_SCOPE) --def $(CHECK_DEF) --unknown-limit $(UNKNOWN_NET_LIMIT) --out $@

$(POWER_ANALYSIS)/%.stamp: FORCE $(POWER_DIR)/%.saif $$(call corner_spef,$(POWER_CORNER))
	@$(STAMP) $@ --text="$(CHECK_RUN)" --text="$$($(PNR_VERSION))" $(CHECK_LEFS) $(CHECK_DEF) \
		$(CORNER_LIB_$(POWER_CORNER)) $(CHECK_SRAM_LIBS) $(call corner_spef,$(POWER_CORNER)) $(SDC_FILES) \
		$(POWER_DIR)/$*.saif scripts/read_layout.tcl scripts/power_run.tcl

$(POWER_DIR)/%.rpt: $(POWER_ANALYSIS)/%.stamp
	$(call corner_env,$(POWER_CORNER)) SAIF=$(POWER_DIR)/$*.saif SAIF_SCOPE=$(subst .,/,$(BENCH_SCOPE)) REPORT=$@.new \
		$(CHECK_RUN) scripts/power_run.tcl > $(POWER_DIR)/$*.power.log 2>&1 || { tail -20 $(POWER_DIR)/$*.power.log; exit 1; }
	mv $@.new.annotation $@.annotation
	mv $@.new $@

idle-ratio: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt) scripts/idle_ratio.py
	python3 scripts/idle_ratio.py --limit $(IDLE_RATIO_LIMIT) --workload $(POWER_DIR)/workload.rpt \
		--idle $(POWER_DIR)/idle.rpt --report $(CHECK_DIR)/idle_ratio.txt

# Three bad inputs: the runs' power reports swapped, the workload's activity with every toggle count zeroed,
# and the idle window recorded as it was before the registers had start values, on the kit's SRAM models
POWER_CASE = $(CHECK_DIR)/power_case
unknown_run = $(call SIM_RUN,hawaiite_fex_tb,$(NETLIST_MODELS) $(CHECK_NETLIST) $(BENCH_FILES),$(SIM_NETLIST) $(1) \
	+test=idle +period_ns=$(BENCH_PERIOD_NS))

idle-ratio-negative: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt) scripts/idle_ratio.py scripts/saif_pins.py
	@mkdir -p $(POWER_CASE)
	@for suffix in "" .annotation; do \
		cp $(POWER_DIR)/idle.rpt$$suffix $(POWER_CASE)/workload.rpt$$suffix; \
		cp $(POWER_DIR)/workload.rpt$$suffix $(POWER_CASE)/idle.rpt$$suffix; \
	done
	@if python3 scripts/idle_ratio.py --limit $(IDLE_RATIO_LIMIT) --workload $(POWER_CASE)/workload.rpt \
		--idle $(POWER_CASE)/idle.rpt --report $(POWER_CASE)/swapped.txt > /dev/null; then \
		echo "idle ratio passed swapped runs"; exit 1; fi
	@grep -q "^FAIL idle power is [0-9]\{3,\}\.[0-9]*% of the workload's" $(POWER_CASE)/swapped.txt \
		|| { cat $(POWER_CASE)/swapped.txt; echo "idle ratio failed swapped runs for another reason"; exit 1; }
	sed 's/(TC [0-9]*)/(TC 0)/' $(POWER_DIR)/workload.net.saif > $(POWER_CASE)/still.net.saif
	@if python3 scripts/saif_pins.py --name workload --figures $(POWER_DIR)/workload.log \
		--window-log $(POWER_DIR)/workload.window.log --net-saif $(POWER_CASE)/still.net.saif --scope $(BENCH_SCOPE) \
		--def $(CHECK_DEF) --unknown-limit $(UNKNOWN_NET_LIMIT) --out $(POWER_CASE)/still.saif > $(POWER_CASE)/still.txt; then \
		echo "the activity check passed a window without toggles"; exit 1; fi
	@grep -q "^activity FAIL: no net toggles" $(POWER_CASE)/still.txt \
		|| { cat $(POWER_CASE)/still.txt; echo "the activity check failed for another reason"; exit 1; }
	rm -f $(POWER_CASE)/unknown.net.saif
	start=$$(awk '$$1 == "FIGURE" && $$2 == "idle_start_ns" { print $$3 }' $(POWER_DIR)/idle.log); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "idle_end_ns" { print $$3 }' $(POWER_DIR)/idle.log); \
	$(call unknown_run,$(call SIM_ACTIVITY,$(POWER_CASE)/unknown.net.saif,$(BENCH_SCOPE),$${start}000,$${end}000)) \
		> $(POWER_CASE)/unknown.window.log 2>&1 || test -s $(POWER_CASE)/unknown.net.saif
	@if python3 scripts/saif_pins.py --name idle --figures $(POWER_DIR)/idle.log \
		--window-log $(POWER_CASE)/unknown.window.log --net-saif $(POWER_CASE)/unknown.net.saif --scope $(BENCH_SCOPE) \
		--def $(CHECK_DEF) --unknown-limit $(UNKNOWN_NET_LIMIT) --out $(POWER_CASE)/unknown.saif > $(POWER_CASE)/unknown.txt; then \
		echo "the activity check passed a window with unknown nets"; exit 1; fi
	@grep -q "^activity FAIL: [0-9]* of [0-9]* nets are unknown in the window" $(POWER_CASE)/unknown.txt \
		|| { cat $(POWER_CASE)/unknown.txt; echo "the activity check failed unknown nets for another reason"; exit 1; }
	@echo "idle ratio fails swapped runs, a window without toggles and one with unknown nets, as it should:"
	@grep -h "FAIL" $(POWER_CASE)/swapped.txt $(POWER_CASE)/still.txt $(POWER_CASE)/unknown.txt

# utilization of the routed layout as the floorplan defines it
check-utilization: scripts/check_floorplan.py
	@mkdir -p $(CHECK_DIR)
	$(FLOORPLAN_CHECK) --def $(CHECK_DEF) --only utilization --routed > $(CHECK_DIR)/utilization.txt \
		|| { cat $(CHECK_DIR)/utilization.txt; exit 1; }
	@cat $(CHECK_DIR)/utilization.txt

# The bad input is the routed layout without its scan flops. An outline sized from its channels is held to
# the density limit alone, so its bad input is the routed layout with every standard cell placed twice.
UTILIZATION_CASE = $(CHECK_DIR)/utilization_case/final.def
CHANNEL_SIZED = $(if $(OUTLINE_SETTINGS),$(shell sed -n 's/^set channel_street1 //p' $(OUTLINE_SETTINGS)))
UTILIZATION_CASE_NAME = $(if $(CHANNEL_SIZED),with every cell placed twice,without scan flops)
UTILIZATION_CASE_FAIL = ^FAIL utilization: .* routed, $(if $(CHANNEL_SIZED),over the density limit,outside)

check-utilization-negative: scripts/check_floorplan.py
	@mkdir -p $(dir $(UTILIZATION_CASE))
ifeq ($(CHANNEL_SIZED),)
	grep -v " sky130_fd_sc_hd__sdf[a-z]*_[0-9] " $(CHECK_DEF) > $(UTILIZATION_CASE)
else
	awk '$$1 == "COMPONENTS" { cells = 1 } $$1 == "END" && $$2 == "COMPONENTS" { cells = 0 } { print } \
		cells && $$1 == "-" && $$3 ~ /^sky130_fd_sc_hd__/ && /;$$/ { $$2 = $$2 "_twin"; print }' $(CHECK_DEF) > $(UTILIZATION_CASE)
endif
	@if $(FLOORPLAN_CHECK) --def $(UTILIZATION_CASE) --only utilization --routed > $(CHECK_DIR)/utilization_case/check.txt; then \
		cat $(CHECK_DIR)/utilization_case/check.txt; echo "check_floorplan passed a layout $(UTILIZATION_CASE_NAME)"; exit 1; fi
	@grep -q "$(UTILIZATION_CASE_FAIL)" $(CHECK_DIR)/utilization_case/check.txt \
		|| { cat $(CHECK_DIR)/utilization_case/check.txt; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan fails a routed layout $(UTILIZATION_CASE_NAME), as it should:"
	@cat $(CHECK_DIR)/utilization_case/check.txt

# Setup slack at ss of each class of clock gate's enable and of the hit_ready input's paths, on the routed
# layout with the slow corner's parasitics. It reports; the sign-off slack check judges.
gate-slack: scripts/gate_slack.tcl scripts/read_layout.tcl
	@mkdir -p $(CHECK_DIR)
	$(call corner_env,ss) REPORT=$(CHECK_DIR)/gate_slack.txt $(CHECK_RUN) scripts/gate_slack.tcl \
		> $(CHECK_DIR)/gate_slack.log 2>&1 || { tail -5 $(CHECK_DIR)/gate_slack.log; exit 1; }
	@cat $(CHECK_DIR)/gate_slack.txt

# Static IR drop at tt on the workload's activity, each SRAM at the specification's 4 mW, fed at the chip
# grid's points from the floorplan stage. It stands in for sign-off's ir check where sign-off cannot run
# that check (signoff/pending), and its total is the workload power with the SRAMs at that figure.
IR_DIR = $(CHECK_DIR)/ir
IR_LIMIT_PCT = 3
IR_MACRO_MW = 4
IR_SUPPLY_V = 1.8
IR_SOURCES = $(FLOORPLAN_DIR)/power_sources.toml
IR_INPUTS = $(POWER_DIR)/workload.saif $(call corner_spef,tt) $(IR_SOURCES) scripts/ir_drop.tcl scripts/ir_report.py \
	scripts/read_layout.tcl
# $(call ir_run,FOLDER,MACRO_MW): the run and its judgement, the report in FOLDER
ir_run = mkdir -p $(1) && python3 scripts/ir_report.py sources $(IR_SOURCES) --out $(1) --supply $(IR_SUPPLY_V) --size 3.2 \
	&& $(call corner_env,tt) SAIF=$(POWER_DIR)/workload.saif SAIF_SCOPE=$(subst .,/,$(BENCH_SCOPE)) MACRO_MW=$(2) \
	SUPPLY_V=$(IR_SUPPLY_V) SOURCES=$(1) $(CHECK_RUN) scripts/ir_drop.tcl > $(1)/ir.log 2>&1 \
	|| { tail -5 $(1)/ir.log; exit 1; }; \
	python3 scripts/ir_report.py judge $(1)/ir.log --supply $(IR_SUPPLY_V) --limit $(IR_LIMIT_PCT) --nets VPWR VGND \
	--report $(1)/ir_drop.txt

ir-drop: $(IR_INPUTS)
	@$(call ir_run,$(IR_DIR),$(IR_MACRO_MW))
	@cp $(IR_DIR)/ir_drop.txt $(CHECK_DIR)/ir_drop.txt

# The bad input: every SRAM at a thousand times its figure, which must put both nets over the limit
ir-drop-negative: $(IR_INPUTS)
	@if $(call ir_run,$(IR_DIR)/case,$$(($(IR_MACRO_MW) * 1000))) > $(IR_DIR)/case.txt 2>&1; then \
		cat $(IR_DIR)/case.txt; echo "the IR drop check passed SRAMs at a thousand times their power"; exit 1; fi
	@grep -q "^FAIL VPWR: worst drop" $(IR_DIR)/case.txt && grep -q "^FAIL VGND: worst drop" $(IR_DIR)/case.txt \
		|| { cat $(IR_DIR)/case.txt; echo "the IR drop check failed for another reason"; exit 1; }
	@echo "the IR drop check fails SRAMs at a thousand times their power, as it should:"
	@grep "^FAIL" $(IR_DIR)/case.txt

# Setup, hold and clock to output at the pins, read from the hand-off Liberty models as they stand (integration
# notes, section What the timing models contain). A model that is missing or lacks an arc stops it.
.PHONY: pin-timing
pin-timing: scripts/pin_timing.py
	@mkdir -p $(CHECK_DIR)
	python3 scripts/pin_timing.py $(foreach corner,$(VIEW_CORNERS),--corner $(corner):$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
		> $(CHECK_DIR)/pin_timing.txt.new
	mv $(CHECK_DIR)/pin_timing.txt.new $(CHECK_DIR)/pin_timing.txt
	@cat $(CHECK_DIR)/pin_timing.txt
