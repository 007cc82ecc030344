# Layout stages after placement, included by the top Makefile after flow/flow.mk
#
# Each stage saves a database and a DEF, and depends on a stamp that $(STAMP) rewrites only when the
# content of its inputs, its command line or the tool's version changes.

CTS_DIR = $(LAYOUT_DIR)/cts
ROUTE_DIR = $(LAYOUT_DIR)/route
ECO_DIR = $(LAYOUT_DIR)/eco
FINAL_DIR = $(LAYOUT_DIR)/final
HANDOFF_DIR = $(LAYOUT_DIR)/handoff
# files that a revision's own settings read
REVISION_INPUTS ?= $(if $(filter build/hawaiite_fex,$(BUILD)),flow/eco_routed.tcl tools/pnr_repair.tcl \
	flow/eco_openroad_limits.tcl)
BACKEND_COMMON = $(LAYOUT_COMMON) flow/backend_settings.tcl flow/backend_common.tcl $(REVISION_SETTINGS) $(REVISION_INPUTS)
KLAYOUT_PYTHON ?= python3

.PHONY: cts route eco final views

LAYOUT_RESULTS += $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds
FINAL_NETLIST = $(FINAL_DIR)/final.v

# $(call backend_stage,SCRIPT,LOG): run a stage script and show its summary
define backend_stage
	$(LAYOUT_ENV) $(PNR) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@cat $(@D)/summary.txt
endef

# clock tree: trees of clk and ring_clk, port budgets from the tree, repair at both corners
cts: $(CTS_DIR)/cts.odb

$(CTS_DIR)/inputs.stamp: FORCE $(PLACE_DIR)/placed.odb
	@$(STAMP) $@ --text="$(PNR)" --text="$$($(PNR_VERSION))" --text="$(LAYOUT_ENV)" \
		$(BACKEND_COMMON) flow/cts.tcl $(PLACE_DIR)/placed.odb $(SRAM_VIEWS)

CTS_OUTPUTS = $(addprefix $(CTS_DIR)/,cts.odb cts.def summary.txt)

$(CTS_OUTPUTS) &: $(CTS_DIR)/inputs.stamp
	rm -f $(CTS_OUTPUTS)
	$(call backend_stage,flow/cts.tcl,$(CTS_DIR)/cts.log)

# routing: global route, repair on its wires, antennas, fill, detailed route on met1 to met4
route: $(ROUTE_DIR)/route.odb

$(ROUTE_DIR)/inputs.stamp: FORCE $(CTS_DIR)/cts.odb
	@$(STAMP) $@ --text="$(PNR)" --text="$$($(PNR_VERSION))" --text="$(LAYOUT_ENV)" \
		$(BACKEND_COMMON) flow/route.tcl $(CTS_DIR)/cts.odb $(SRAM_VIEWS)

ROUTE_OUTPUTS = $(addprefix $(ROUTE_DIR)/,route.odb route.def summary.txt)

$(ROUTE_OUTPUTS) &: $(ROUTE_DIR)/inputs.stamp
	rm -f $(ROUTE_OUTPUTS)
	$(call backend_stage,flow/route.tcl,$(ROUTE_DIR)/route.log)

# ECO: a repair round on the extracted routed design, for what routing left
eco: $(ECO_DIR)/eco.odb

$(ECO_DIR)/inputs.stamp: FORCE $(ROUTE_DIR)/route.odb
	@$(STAMP) $@ --text="$(PNR)" --text="$$($(PNR_VERSION))" --text="$(LAYOUT_ENV)" \
		$(BACKEND_COMMON) flow/eco.tcl $(ROUTE_DIR)/route.odb $(SRAM_VIEWS)

ECO_OUTPUTS = $(addprefix $(ECO_DIR)/,eco.odb eco.def summary.txt)

$(ECO_OUTPUTS) &: $(ECO_DIR)/inputs.stamp
	rm -f $(ECO_OUTPUTS)
	$(call backend_stage,flow/eco.tcl,$(ECO_DIR)/eco.log)

# final layout: database, DEF, netlist, constraints as applied, checks and the merged GDS
final: $(FINAL_DIR)/final.gds

$(FINAL_DIR)/inputs.stamp: FORCE $(ECO_DIR)/eco.odb
	@$(STAMP) $@ --text="$(PNR)" --text="$$($(PNR_VERSION))" --text="$(LAYOUT_ENV)" \
		$(BACKEND_COMMON) flow/finish.tcl $(ECO_DIR)/eco.odb $(SRAM_VIEWS)

FINAL_OUTPUTS = $(addprefix $(FINAL_DIR)/,final.odb final.def final.v final.sdc summary.txt)

$(FINAL_OUTPUTS) &: $(FINAL_DIR)/inputs.stamp
	rm -f $(FINAL_OUTPUTS)
	$(call backend_stage,flow/finish.tcl,$(FINAL_DIR)/finish.log)

GDS_INPUTS = $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(SRAM_VIEWS) $(CELL_GDS_FILE) $(SRAM_GDS_FILES)
TECH_LEF_FILE = $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF_FILE = $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CELL_GDS_FILE = $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS_FILES = $(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/gds/$(master).gds)
LAYER_MAP = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/final.def scripts/merge_gds.py $(GDS_INPUTS)
	rm -f $@
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --top $(TOP) --layer-map $(LAYER_MAP) \
		$(foreach lef,$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(filter %.lef,$(SRAM_VIEWS)),--lef $(lef)) \
		$(foreach gds,$(CELL_GDS_FILE) $(SRAM_GDS_FILES),--gds $(gds)) \
		--out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -3 $(FINAL_DIR)/gds.log

# hand-off views: abstract, netlist, constraints, and Liberty and SPEF at each corner, one session a corner
VIEW_CORNERS = ss tt ff
VIEW_SDC_DIR = $(HANDOFF_DIR)/sdc
VIEWS_HANDOFF = $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).sdc \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef)

views: $(VIEWS_HANDOFF)

# The timing models read the constraints without the board's driving cell, whose delay would otherwise
# be counted into every arc from an input.
$(VIEW_SDC_DIR)/func.sdc $(VIEW_SDC_DIR)/ports.sdc &: $(SDC_FUNC) constraints/ports.sdc
	@mkdir -p $(VIEW_SDC_DIR)
	cp $(SDC_FUNC) $(VIEW_SDC_DIR)/func.sdc
	sed '/^set_driving_cell/d' constraints/ports.sdc > $(VIEW_SDC_DIR)/ports.sdc

VIEW_INPUTS = $(FINAL_DIR)/final.odb $(VIEW_SDC_DIR)/func.sdc $(VIEW_SDC_DIR)/ports.sdc flow/views.tcl \
	$(BACKEND_COMMON)

# $(call view_session,CORNER): the Liberty model and SPEF of one corner
define view_session
	@mkdir -p $(@D)
	$(LAYOUT_ENV) VIEW_CORNER=$(1) VIEW_SDC=$(VIEW_SDC_DIR)/func.sdc HANDOFF=$(HANDOFF_DIR) \
		$(PNR) flow/views.tcl > $(HANDOFF_DIR)/views_$(1).log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/views_$(1).log; exit 1; }
endef

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(VIEW_INPUTS)
	$(call view_session,$*)

# The abstract obstructs li1 to met4 over the whole outline and met5 only where the block has metal, with the
# supply's met5 as the VPWR and VGND pins, so the chip can cross the block on met5 between the straps.
# $(call abstract_session,ENV) writes the abstract of the layout that ENV's RESULTS names.
define abstract_session
	@mkdir -p $(@D)
	$(1) ABSTRACT=$@ $(PNR) flow/abstract.tcl > $(@D)/views_abstract.log 2>&1 \
		|| { tail -20 $(@D)/views_abstract.log; exit 1; }
	@grep -h "^abstract:" $(@D)/views_abstract.log
endef

$(HANDOFF_DIR)/$(TOP).lef: $(FINAL_DIR)/final.odb flow/abstract.tcl
	$(call abstract_session,$(LAYOUT_ENV))

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).sdc: $(FINAL_DIR)/final.sdc
	@mkdir -p $(@D)
	cp $< $@

# The abstract against the routed DEF and GDS: the outline, li1 to met4 closed, each supply net's met5 as its
# pin, any other met5 obstructed and the signal pins as routed. As the own checks do, it reads the files as
# they stand and rebuilds nothing.
.PHONY: check-abstract check-abstract-negative
ABSTRACT_CHECK = $(KLAYOUT_PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF_FILE)
ABSTRACT_LAYOUT = --def $(CHECK_LAYOUT)/final.def --gds $(CHECK_LAYOUT)/final.gds

check-abstract: scripts/check_abstract.py
	@mkdir -p $(CHECK_DIR)
	$(ABSTRACT_CHECK) $(HANDOFF_DIR)/$(TOP).lef $(ABSTRACT_LAYOUT) --report $(CHECK_DIR)/abstract.txt

# A bad input: the abstract without the VGND piece over the template RAM, the first VGND shape that reaches
# neither edge. The check must fail on VGND alone, naming that piece.
ABSTRACT_CASE = $(CHECK_DIR)/abstract_case

check-abstract-negative: scripts/check_abstract.py
	@mkdir -p $(ABSTRACT_CASE)
	rm -f $(ABSTRACT_CASE)/removed.txt
	awk '/^  SIZE / { width = $$2 } /^  PIN VGND$$/ { ground = 1 } /^  END VGND$$/ { ground = 0 } \
		ground && !removed && $$1 == "RECT" && $$2 > 0 && $$4 < width { \
			print $$2, $$3, $$4, $$5 > "$(ABSTRACT_CASE)/removed.txt"; removed = 1; next } \
		{ print }' $(HANDOFF_DIR)/$(TOP).lef > $(ABSTRACT_CASE)/$(TOP).lef
	@test -s $(ABSTRACT_CASE)/removed.txt || { echo "the abstract has no VGND piece to leave out"; exit 1; }
	@if $(ABSTRACT_CHECK) $(ABSTRACT_CASE)/$(TOP).lef $(ABSTRACT_LAYOUT) > $(ABSTRACT_CASE)/check.txt; then \
		echo "the abstract check passed an abstract without the VGND piece"; exit 1; fi
	@grep -q "^FAIL VGND: the layout's met5 at ($$(cat $(ABSTRACT_CASE)/removed.txt)) is missing$$" $(ABSTRACT_CASE)/check.txt \
		&& test "$$(grep -c "^FAIL" $(ABSTRACT_CASE)/check.txt)" = 1 \
		|| { cat $(ABSTRACT_CASE)/check.txt; echo "the abstract check failed for another reason"; exit 1; }
	@echo "the abstract check fails an abstract without the VGND piece, as it should:"
	@grep "FAIL" $(ABSTRACT_CASE)/check.txt

# The worst setup endpoints of the placement and of the tree, by unit and by class, with the worst path of
# each one-cycle loop of the channels, the histogram's read-increment-write and the channels' front gates
ENDPOINT_DIR = $(LAYOUT_DIR)/endpoints
ENDPOINT_COUNT = 200
ENDPOINT_LOOPS = tracker_raised u_ch*.u_baseline.raised*/D tracker_lowered u_ch*.u_baseline.lowered*/D \
	polezero u_ch*.u_polezero.corrected*/D average u_ch*.u_restorer.average*/D \
	holdoff u_ch*.u_restorer.holdoff_count*/D histogram u_ch*.u_hist_ram.u_sram/din0* \
	front_gates u_ch*.u_front_gate.u_cell/GATE

.PHONY: endpoint-table
endpoint-table: $(PLACE_DIR)/placed.odb $(CTS_DIR)/cts.odb flow/endpoints.tcl scripts/endpoint_table.py
	@mkdir -p $(ENDPOINT_DIR)
	@for stage in place/placed cts/cts; do \
		name=$$(dirname $$stage); \
		$(LAYOUT_ENV) INPUT_DB=$(LAYOUT_DIR)/$$stage.odb ENDPOINT_COUNT=$$(($(ENDPOINT_COUNT) * 2)) \
			ENDPOINTS=$(ENDPOINT_DIR)/$$name.tsv LOOPS="$(ENDPOINT_LOOPS)" $(PNR) flow/endpoints.tcl \
			> $(ENDPOINT_DIR)/$$name.log 2>&1 || { tail -5 $(ENDPOINT_DIR)/$$name.log; exit 1; }; \
		python3 scripts/endpoint_table.py --count $(ENDPOINT_COUNT) $(ENDPOINT_DIR)/$$name.tsv \
			> $(ENDPOINT_DIR)/$$name.txt || exit 1; \
		echo "$$name: $$(head -1 $(ENDPOINT_DIR)/$$name.txt)"; \
	done
