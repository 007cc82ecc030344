# Low-power revision: the metal revision's function with ID revision 4, its register groups and SRAM ports
# behind clock gates, synthesized anew and laid out in the base revision's floorplan

LOW_NAME = hawaiite_fex_lowpower
LOW_DIR = build/$(LOW_NAME)
LOW_SRC = $(LOW_DIR)/src
LOW_PATCH = eco/lowpower.patch
LOW_DESIGN = $(LOW_DIR)/design.json

.PHONY: lowpower-src lowpower-bench lowpower-base-runs

lowpower-src: $(LOW_DESIGN)

$(LOW_DIR)/src.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(REV_PATCH) $(METAL_PATCH) $(LOW_PATCH) scripts/copy_design.py $(shell find $(REV_COPIED) -type f | sort)

$(LOW_DESIGN): $(LOW_DIR)/src.stamp
	rm -rf $(LOW_SRC) $@
	mkdir -p $(LOW_SRC)
	cp -r $(REV_COPIED) $(LOW_SRC)/
	patch -d $(LOW_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(REV_PATCH)
	patch -d $(LOW_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(METAL_PATCH)
	patch -d $(LOW_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $(LOW_PATCH)
	python3 scripts/copy_design.py $(LOW_SRC) $@

# The bench's twelve runs on the new RTL, and the base revision's runs with the restorer disabled
lowpower-bench: $(LOW_DESIGN)
	BENCH_RTL_DIR=$(LOW_SRC)/rtl BENCH_TB_DIR=$(LOW_SRC)/tb BENCH_BUILD_DIR=$(LOW_DIR)/bench \
		BENCH_SUFFIX=+cases=$(LOW_SRC)/tests/cases scripts/run_bench.sh \
		$(shell python3 -c 'import json,shlex; print(" ".join(shlex.quote(p.split(" +cases=")[0]) for p in json.load(open("$(LOW_DESIGN)"))["bench"]["plusargs"]))')

lowpower-base-runs: $(LOW_DESIGN)
	BENCH_RTL_DIR=$(LOW_SRC)/rtl BENCH_TB_DIR=$(LOW_SRC)/tb BENCH_BUILD_DIR=$(LOW_DIR)/bench \
		BENCH_SUFFIX=+cases=$(LOW_SRC)/tests/cases scripts/run_bench.sh

# Stages and checks run in a second make, which reads the revision's design description. Synthesis gates
# the register groups and reads the constraints in which the reset ports are timed. The histograms' second
# ports are never selected, so their clock pins have no clock. Without its multiplexers the revision has
# about 7,500 cells fewer than the base revision, so it places below the 44% at which the base filled the
# outline.
lowpower-%: $(LOW_DESIGN) $(REV_START)
	$(MAKE) DESIGN_JSON=$(LOW_DESIGN) BUILD=$(LOW_DIR) FLOORPLAN_SCRIPT=flow/floorplan_frozen.tcl \
		FLOORPLAN_START=$(REV_START) BENCH_FILES="$(LOW_SRC)/tb/fex_tb_pkg.sv $(LOW_SRC)/tb/hawaiite_fex_tb.sv" \
		BENCH_CASES=$(LOW_SRC)/tests/cases POWER_OPTIONS_workload=+restorer=on \
		SYNTH_OPTIONS="$(LOWPOWER_SYNTH_OPTIONS)" SYNTH_SDC=constraints/func_gating.sdc \
		REVISION_SETTINGS=flow/settings_lowpower.tcl \
		REVISION_INPUTS="scripts/extract_corner.tcl tools/pnr_repair.tcl flow/eco_routed.tcl flow/gates_at_loads.tcl" \
		SKEW_HELD_OFF="*u_hist_ram.u_sram/clk1" FROZEN_UTILIZATION_LOW=0.40 $*

# The routed layout with the clock gates marked, for the README
LOW_PICTURE_FULL = $(LOW_DIR)/final/gates.png
LOW_PICTURE = doc/images/lowpower_small.png

.PHONY: lowpower-picture
lowpower-picture: $(LOW_PICTURE)

$(LOW_PICTURE_FULL): $(LOW_DIR)/final/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen NETLIST=$(LOW_DIR)/synth/synth.v SDC=$(SDC_FUNC) RESULTS=$(LOW_DIR) VIEWS=$(LOW_DIR)/views \
		PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1500 PICTURE_HIGHLIGHT="clockgate* *_gate.u_cell" \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(LOW_DIR)/final/gates_picture.log 2>&1 \
		|| { tail -20 $(LOW_DIR)/final/gates_picture.log; exit 1; }

$(LOW_PICTURE): $(LOW_PICTURE_FULL)
	@mkdir -p $(@D)
	convert $< -resize 1000x -colors 64 $@

# Faults of the low-power revision's new logic

.PHONY: sram-gate-test sram-gate-negative lowpower-negative

LOW_FAULTS_DIR = build/lowpower_faults

# Both SRAM wrappers alone on the kit's models: an edge at each macro clock pin in exactly the cycles where
# the port is selected or scan_en is high, and every read against a reference memory
SRAM_GATE_TB = tests/sram_gate/sram_gate_tb.sv
SRAM_GATE_DIR = $(LOW_FAULTS_DIR)/sram_gate
SRAM_GATE_FAULTS = $(sort $(wildcard tests/faults/lowpower_sram_*.patch))
sram_gate_run = $(call SIM_RUN,sram_gate_tb,$(KIT_MODELS) $(1)/fex_clock_gate.sv $(1)/fex_sram_512x32.sv \
	$(1)/fex_sram_256x32.sv $(SRAM_GATE_TB))

sram-gate-test: $(LOW_DESIGN) $(SRAM_GATE_TB)
	@mkdir -p $(SRAM_GATE_DIR)
	$(call sram_gate_run,$(LOW_SRC)/rtl) > $(SRAM_GATE_DIR)/run.log 2>&1 \
		|| { grep "^sram_gate\|^ERROR" $(SRAM_GATE_DIR)/run.log | tail; exit 1; }
	@grep -q "^sram_gate PASS" $(SRAM_GATE_DIR)/run.log || { echo "the SRAM gate test gave no verdict"; exit 1; }
	@grep "^fex_sram\|^sram_gate" $(SRAM_GATE_DIR)/run.log

# Each fault names the wrapper and port it changes, and the test must fail on that port's edge count alone
sram-gate-negative: $(LOW_DESIGN) $(SRAM_GATE_TB) $(SRAM_GATE_FAULTS)
	rm -rf $(SRAM_GATE_DIR)/faults
	@for patch in $(SRAM_GATE_FAULTS); do \
		fault=$$(basename $$patch .patch); \
		port=$$(echo $$fault | sed -n 's/^lowpower_sram_\([0-9]*x32\)_port\([01]\)_.*/fex_sram_\1 port \2/p'); \
		test -n "$$port" || { echo "$$fault names no wrapper and port"; exit 1; }; \
		dir=$(SRAM_GATE_DIR)/faults/$$fault; mkdir -p $$dir; cp -r $(LOW_SRC)/rtl $$dir/rtl; \
		patch -d $$dir -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
		if $(call sram_gate_run,$$dir/rtl) > $$dir/run.log 2>&1; then echo "the SRAM gate test passed $$fault"; exit 1; fi; \
		grep -q "^sram_gate FAIL: $$port: [0-9]* clock edges in [0-9]* cycles, expected [0-9]*$$" $$dir/run.log \
			|| { grep "^sram_gate\|^ERROR" $$dir/run.log | tail -5; echo "the SRAM gate test failed $$fault for another reason"; exit 1; }; \
		if grep "^sram_gate FAIL: .* clock edges in" $$dir/run.log | grep -qv "FAIL: $$port:"; then \
			grep "^sram_gate FAIL: .* clock edges in" $$dir/run.log; echo "the SRAM gate test failed another port on $$fault"; exit 1; fi; \
		echo "the SRAM gate test fails $$fault, as it should:"; \
		grep "^sram_gate FAIL: $$port: " $$dir/run.log; \
	done

# The bench on copies of revision 4's RTL with one SRAM port gate narrowed, each in a run that reads through
# that port, and the workload run on the synthesized netlist with one inferred gate of the separator's queue
# tied open and tied shut. The netlist as synthesized must pass that run first, and every fault must fail
# on a record or histogram check.
LOWPOWER_NEGATIVE_DIR = $(LOW_FAULTS_DIR)/negative
LOWPOWER_BENCH_FAULTS = lowpower_sram_512x32_port0_writes_only:histogram lowpower_sram_256x32_port1_off_with_port0:pileup
LOWPOWER_FAIL = ^BENCH FAIL .*\(record [0-9]* is .*, expected\|bin [0-9]* counted [0-9]* over its reads, expected\)
LOWPOWER_BENCH_PATCHES = $(foreach case,$(LOWPOWER_BENCH_FAULTS),tests/faults/$(firstword $(subst :, ,$(case))).patch)
LOW_NETLIST = $(LOW_DIR)/synth/synth.v

# Synthesis numbers its gates anew in each run, so the gate is found by a register behind it. Entry 0 waits
# in the queue for several cycles, so a gate that opens on every edge overwrites it before it is read. The
# hit finder's record-time group is no use here, because it is read only in the cycle after it loads and
# its gate tied open passes the run.
LOWPOWER_GROUP_REGISTER = \u_separator.queue_entry[0][0]$$
TIE_GATE = $$2 == gate { inside = 1 } inside && /\.GATE\(/ { sub(/\.GATE\([^)]*\)/, ".GATE(" value ")"); inside = 0 } { print }

# A gate that never opens leaves its registers at their start values, which the run draws as the power runs do
lowpower_netlist_run = $(call SIM_RUN,hawaiite_fex_tb,$(KIT_MODELS) $(1) $(LOW_SRC)/tb/fex_tb_pkg.sv \
	$(LOW_SRC)/tb/hawaiite_fex_tb.sv,$(SIM_NETLIST) $(call SIM_START,1) +test=workload +restorer=on \
	+cases=$(LOW_SRC)/tests/cases +period_ns=$(BENCH_PERIOD_NS))

lowpower-negative: $(LOW_DESIGN) $(LOW_NETLIST) $(LOWPOWER_BENCH_PATCHES) scripts/run_bench.sh
	rm -rf $(LOWPOWER_NEGATIVE_DIR)
	@for case in $(LOWPOWER_BENCH_FAULTS); do \
		fault=$${case%:*}; dir=$(LOWPOWER_NEGATIVE_DIR)/$$fault; mkdir -p $$dir; cp -r $(LOW_SRC)/rtl $$dir/rtl; \
		patch -d $$dir -p1 --forward --no-backup-if-mismatch --quiet < tests/faults/$$fault.patch || exit 1; \
		( BENCH_THREADS=3 BENCH_RTL_DIR=$$dir/rtl BENCH_TB_DIR=$(LOW_SRC)/tb BENCH_BUILD_DIR=$$dir/bench \
			BENCH_SUFFIX=+cases=$(LOW_SRC)/tests/cases scripts/run_bench.sh "+test=$${case#*:}" \
			> $$dir/run.txt 2>&1; echo $$? > $$dir/status ) & \
	done; \
	dir=$(LOWPOWER_NEGATIVE_DIR)/netlist; mkdir -p $$dir; cp $(LOW_NETLIST) $$dir/synth.v; \
	clock=$$(grep -A4 -F '$(LOWPOWER_GROUP_REGISTER)' $$dir/synth.v | sed -n 's/^ *\.CLK(\([^)]*\)),*$$/\1/p' | head -1); \
	gate=$$(awk -v net="$$clock" '/ sky130_fd_sc_hd__sdlclkp_/ { name = $$2 } index($$0, ".GCLK(" net ")") { print name; exit }' \
		$$dir/synth.v); \
	case "$$gate" in clockgate*) ;; *) echo "no inferred gate clocks the register under test in $(LOW_NETLIST)"; wait; exit 1;; esac; \
	echo "$$gate" > $$dir/gate.txt; \
	for value in 1 0; do \
		awk -v gate="$$gate" -v value="1'b$$value" '$(TIE_GATE)' $$dir/synth.v > $$dir/tied_$$value.v; \
		test "$$(diff $$dir/synth.v $$dir/tied_$$value.v | grep -c '^>')" = 1 \
			|| { echo "tying $$gate to $$value changed more than its GATE pin"; wait; exit 1; }; \
	done; \
	for netlist in synth tied_1 tied_0; do \
		$(call lowpower_netlist_run,$$dir/$$netlist.v) > $$dir/$$netlist.log 2>&1; echo $$? > $$dir/$$netlist.status; \
	done; \
	wait
	@dir=$(LOWPOWER_NEGATIVE_DIR)/netlist; gate=$$(cat $$dir/gate.txt); \
	test "$$(cat $$dir/synth.status)" = 0 && grep -q "^BENCH PASS" $$dir/synth.log \
		|| { grep -m 3 "^BENCH FAIL\|^ERROR" $$dir/synth.log; echo "the workload run fails the netlist as synthesized"; exit 1; }; \
	echo "the workload run passes the netlist as synthesized, with $$gate under test"; \
	for value in 1 0; do \
		test "$$(cat $$dir/tied_$$value.status)" != 0 || { echo "the workload run passed $$gate tied to $$value"; exit 1; }; \
		grep -q "$(LOWPOWER_FAIL)" $$dir/tied_$$value.log \
			|| { grep -m 3 "^BENCH FAIL\|^ERROR" $$dir/tied_$$value.log; echo "the workload run failed $$gate tied to $$value for another reason"; exit 1; }; \
		echo "the workload run fails $$gate tied to $$value, as it should:"; \
		grep -m 1 "^BENCH FAIL" $$dir/tied_$$value.log | cut -c1-160; \
	done
	@for case in $(LOWPOWER_BENCH_FAULTS); do \
		fault=$${case%:*}; run=$${case#*:}; dir=$(LOWPOWER_NEGATIVE_DIR)/$$fault; \
		test "$$(cat $$dir/status)" != 0 || { echo "$$run passed $$fault"; exit 1; }; \
		grep -q "$(LOWPOWER_FAIL)" "$$dir/bench/test=$$run.log" \
			|| { tail -5 $$dir/run.txt; echo "$$run failed $$fault for another reason"; exit 1; }; \
		echo "$$run fails $$fault, as it should:"; \
		grep -m 1 "^BENCH FAIL" "$$dir/bench/test=$$run.log" | cut -c1-160; \
	done
