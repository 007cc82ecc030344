# Layout stages, included by the top Makefile
#
# Each stage depends on a stamp that $(STAMP) rewrites only when the content of the stage's inputs, its
# command line or the tool's version changes.

LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SDC_FUNC)
LAYOUT_DIR ?= $(BUILD)
VIEWS_DIR = $(LAYOUT_DIR)/views
FLOORPLAN_DIR = $(LAYOUT_DIR)/floorplan
PLACE_DIR = $(LAYOUT_DIR)/place
OPENROAD ?= openroad

# Each revision may add settings of its own to the stages after placement (REVISION_SETTINGS). The base
# revision's are flow/settings_base.tcl.
REVISION_SETTINGS ?= $(if $(filter build/hawaiite_fex,$(BUILD)),flow/settings_base.tcl)
# A derivative names its top module (DESIGN_TOP) and its outline's settings (OUTLINE_SETTINGS).
OUTLINE_SETTINGS ?=
LAYOUT_ENV = NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) RESULTS=$(LAYOUT_DIR) VIEWS=$(VIEWS_DIR)$(if $(REVISION_SETTINGS), \
	REVISION_SETTINGS=$(REVISION_SETTINGS))$(if $(filter-out hawaiite_fex,$(TOP)), DESIGN_TOP=$(TOP))$(if $(OUTLINE_SETTINGS), \
	OUTLINE_SETTINGS=$(OUTLINE_SETTINGS))
LAYOUT_COMMON = flow/settings.tcl flow/setup.tcl $(SDC_FILES) $(OUTLINE_SETTINGS)

GROUTE_DIR = $(LAYOUT_DIR)/groute

.PHONY: floorplan place groute picture routed-picture spares-picture check-floorplan check-floorplan-negative \
	check-pin-order-negative

LAYOUT_RESULTS += $(PLACE_DIR)/placed.def $(GROUTE_DIR)/groute.def

# Run-time copies of the SRAM views, with a gate area on every input pin and without the 0.04 ns pin limit
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS = $(foreach master,$(SRAM_MASTERS),$(VIEWS_DIR)/$(master).lef $(VIEWS_DIR)/$(master)_TT_1p8V_25C.lib)

# Run-time copy of the cells' LEF, the antenna diode without a gate area
CELL_KIT_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CELL_VIEW = $(VIEWS_DIR)/sky130_fd_sc_hd.lef

$(CELL_VIEW): $(CELL_KIT_LEF)
	@mkdir -p $(@D)
	sed '/^MACRO sky130_fd_sc_hd__diode_2$$/,/^END sky130_fd_sc_hd__diode_2$$/{/ANTENNAGATEAREA/d}' $< > $@
	@grep -q "^MACRO sky130_fd_sc_hd__diode_2$$" $@ || { rm -f $@; echo "no diode in $<"; exit 1; }

$(VIEWS_DIR)/%.lef: $(SRAM_KIT)/lef/%.lef scripts/sram_views.py
	@mkdir -p $(@D)
	python3 scripts/sram_views.py lef $< $@

$(VIEWS_DIR)/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib scripts/sram_views.py
	@mkdir -p $(@D)
	python3 scripts/sram_views.py lib $< $@

# floorplan: outline, macros, pins, rows, taps, regions, scan flops and power grid
floorplan: $(FLOORPLAN_DIR)/floorplan.odb

# A later revision keeps an earlier layout's floorplan: flow/floorplan_frozen.tcl as the script, and that
# layout's floorplan database as the start, whose DEF beside it the script reads.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_START ?=
FLOORPLAN_START_FILES = $(if $(FLOORPLAN_START),$(sort $(FLOORPLAN_START) $(basename $(FLOORPLAN_START)).def))
FLOORPLAN_ENV = $(LAYOUT_ENV) $(if $(FLOORPLAN_START),FLOORPLAN_START=$(FLOORPLAN_START))

$(FLOORPLAN_DIR)/inputs.stamp: FORCE $(LAYOUT_NETLIST) $(SRAM_VIEWS) $(CELL_VIEW) $(FLOORPLAN_START_FILES)
	@$(STAMP) $@ --text="$(PNR)" --text="$$($(PNR_VERSION))" --text="$(LAYOUT_ENV)" \
		$(LAYOUT_COMMON) $(FLOORPLAN_SCRIPT) flow/scan_swap.tcl flow/spares.tcl flow/areas.tcl flow/pdn.tcl \
		$(FLOORPLAN_START_FILES) $(LAYOUT_NETLIST) $(SRAM_VIEWS) $(CELL_VIEW)

FLOORPLAN_OUTPUTS = $(addprefix $(FLOORPLAN_DIR)/,floorplan.odb floorplan.def power_sources.toml)

$(FLOORPLAN_OUTPUTS) &: $(FLOORPLAN_DIR)/inputs.stamp
	rm -f $(FLOORPLAN_OUTPUTS)
	$(FLOORPLAN_ENV) $(PNR) $(FLOORPLAN_SCRIPT) > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
		|| { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^pdn:\|^scan_swap:" $(FLOORPLAN_DIR)/floorplan.log

# placement: scan chains, timing-driven global placement, port buffers, repair and legal places
place: $(PLACE_DIR)/placed.odb

# A revision in an earlier floorplan places at the region limit, going on from the stitched places.
# PLACE_PADDING pads each cell by that many sites in global placement, and PLACE_DENSITY sets the target
# density.
PLACE_PADDING ?=
PLACE_DENSITY ?=
PLACE_ENV = $(LAYOUT_ENV) $(if $(FLOORPLAN_START),FROZEN_FLOORPLAN=1)$(if $(PLACE_PADDING), PLACE_PADDING=$(PLACE_PADDING))$(if $(PLACE_DENSITY), PLACE_DENSITY=$(PLACE_DENSITY))

$(PLACE_DIR)/inputs.stamp: FORCE $(FLOORPLAN_DIR)/floorplan.odb
	@$(STAMP) $@ --text="$(PNR)" --text="$$($(PNR_VERSION))" --text="$(PLACE_ENV)" \
		$(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/areas.tcl \
		$(FLOORPLAN_DIR)/floorplan.odb $(SRAM_VIEWS)

PLACE_OUTPUTS = $(addprefix $(PLACE_DIR)/,placed.odb placed.def placed.v scan_chains.txt summary.txt)

$(PLACE_OUTPUTS) &: $(PLACE_DIR)/inputs.stamp
	rm -f $(PLACE_OUTPUTS)
	$(PLACE_ENV) $(PNR) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
		|| { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/summary.txt

# global routing: overflow by part of the floorplan, timing on the routes' parasitics, and a picture with
# the crowded gcells marked
groute: $(GROUTE_DIR)/groute.odb

$(GROUTE_DIR)/inputs.stamp: FORCE $(PLACE_DIR)/placed.odb
	@mkdir -p $(@D)
	@$(STAMP) $@ --text="$(PNR)" --text="$$($(PNR_VERSION))" --text="$(LAYOUT_ENV)" \
		$(LAYOUT_COMMON) flow/groute.tcl flow/areas.tcl flow/picture.tcl $(PLACE_DIR)/placed.odb $(SRAM_VIEWS)

GROUTE_OUTPUTS = $(addprefix $(GROUTE_DIR)/,groute.odb groute.def route.guide congestion.rpt summary.txt)

$(GROUTE_OUTPUTS) &: $(GROUTE_DIR)/inputs.stamp
	rm -f $(GROUTE_OUTPUTS) $(GROUTE_DIR)/congestion.png
	$(LAYOUT_ENV) $(PNR) flow/groute.tcl > $(GROUTE_DIR)/groute.log 2>&1 \
		|| { tail -20 $(GROUTE_DIR)/groute.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$(GROUTE_DIR)/groute.def \
		PICTURE_REPORT=$(GROUTE_DIR)/congestion.rpt PICTURE_PNG=$(GROUTE_DIR)/congestion.png PICTURE_WIDTH=1500 \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(GROUTE_DIR)/picture.log 2>&1 \
		|| { tail -20 $(GROUTE_DIR)/picture.log; exit 1; }
	@cat $(GROUTE_DIR)/summary.txt

# picture of the placed layout, drawn wide enough for every cell to show and then reduced for the README
PICTURE_FULL = $(PLACE_DIR)/placement.png
PICTURE ?= doc/images/placement_small.png

picture: $(PICTURE)

$(PICTURE_FULL): $(PLACE_DIR)/placed.def flow/picture.tcl $(SRAM_VIEWS)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1500 \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
		|| { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

$(PICTURE): $(PICTURE_FULL)
	@mkdir -p $(@D)
	convert $< -resize 800x -colors 64 $@

# picture of the routed layout, for the README
ROUTED_PICTURE_FULL = $(LAYOUT_DIR)/final/layout.png
ROUTED_PICTURE ?= doc/images/layout_small.png

routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE_FULL): $(LAYOUT_DIR)/final/final.def flow/picture.tcl $(SRAM_VIEWS)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1500 \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/final/picture.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/final/picture.log; exit 1; }

$(ROUTED_PICTURE): $(ROUTED_PICTURE_FULL)
	@mkdir -p $(@D)
	convert $< -resize 800x -colors 64 $@

# the routed layout with the spare groups and the core reset's tree marked
SPARES_PICTURE_FULL = $(LAYOUT_DIR)/final/spares.png
SPARES_PICTURE ?= doc/images/spares_small.png

spares-picture: $(SPARES_PICTURE)

$(SPARES_PICTURE_FULL): $(LAYOUT_DIR)/final/final.def flow/picture.tcl $(SRAM_VIEWS)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1500 \
		PICTURE_HIGHLIGHT="spare_* reset_tree_* reset_branch_*" $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(LAYOUT_DIR)/final/spares_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/final/spares_picture.log; exit 1; }

$(SPARES_PICTURE): $(SPARES_PICTURE_FULL)
	@mkdir -p $(@D)
	convert $< -resize 1000x -colors 64 $@

# the placed layout held to the floorplan and scan targets, and the check's own failing cases
# A revision with fewer cells than the base gives the lowest utilization it places at (FROZEN_UTILIZATION_LOW).
FROZEN_UTILIZATION_LOW ?=
# A derivative with an outline of its own keeps the base revision's pins, sides and order, as the base's
# routed layout has them, or its placed layout before routing.
BUILD_BASE ?= build/hawaiite_fex
PIN_ORDER_LIKE ?= $(if $(OUTLINE_SETTINGS),$(firstword $(wildcard $(BUILD_BASE)/final/final.def $(BUILD_BASE)/place/placed.def) \
	$(BUILD_BASE)/final/final.def))
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	$(if $(OUTLINE_SETTINGS),--settings $(OUTLINE_SETTINGS)) --views $(VIEWS_DIR) \
	$(if $(FLOORPLAN_START),--frozen) $(if $(FROZEN_UTILIZATION_LOW),--frozen-low $(FROZEN_UTILIZATION_LOW)) \
	$(if $(PIN_ORDER_LIKE),--order-like $(PIN_ORDER_LIKE))

check-floorplan: $(PLACE_DIR)/placed.def $(SRAM_VIEWS)
	$(FLOORPLAN_CHECK) --def $(PLACE_DIR)/placed.def --chains $(PLACE_DIR)/scan_chains.txt

# The failing case holds the die, the macros and the pins of a placed layout, with hit_valid moved to the
# west edge. The check must fail it on that pin and on nothing else.
FLOORPLAN_CASE = tests/cases/floorplan_pin_moved.def

check-floorplan-negative: $(SRAM_VIEWS)
	@mkdir -p $(LAYOUT_DIR)
	@if $(FLOORPLAN_CHECK) --def $(FLOORPLAN_CASE) --only pins > $(LAYOUT_DIR)/floorplan_case.log 2>&1; then \
		cat $(LAYOUT_DIR)/floorplan_case.log; echo "check_floorplan passed $(FLOORPLAN_CASE)"; exit 1; fi
	@grep -q "^FAIL pins: pin hit_valid " $(LAYOUT_DIR)/floorplan_case.log \
		|| { cat $(LAYOUT_DIR)/floorplan_case.log; echo "check_floorplan failed $(FLOORPLAN_CASE) for another reason"; exit 1; }
	@echo "check_floorplan fails $(FLOORPLAN_CASE) as it should:"
	@cat $(LAYOUT_DIR)/floorplan_case.log

# The failing case of the pin order is a copy of the placed layout with two neighbouring sample pins in each
# other's places. The check must fail on exactly those two. A revision that follows no base layout is held
# to its own placed layout here.
PIN_SWAP_FIRST = adc_ch0_data[0]
PIN_SWAP_SECOND = adc_ch0_data[1]
PIN_SWAP_CASE = $(LAYOUT_DIR)/pin_order_case
PIN_SWAP_FAIL = FAIL pin_order: west edge out of the base's order at 2 places: $(PIN_SWAP_SECOND) where the base has \
	$(PIN_SWAP_FIRST), $(PIN_SWAP_FIRST) where the base has $(PIN_SWAP_SECOND)

check-pin-order-negative: $(SRAM_VIEWS)
	@mkdir -p $(PIN_SWAP_CASE)
	awk -v first='$(PIN_SWAP_FIRST)' -v second='$(PIN_SWAP_SECOND)' ' \
		$$1 == "PINS" { pins = 1 } $$1 == "END" && $$2 == "PINS" { pins = 0 } pins && $$1 == "-" { pin = $$2 } \
		{ place = pins && (pin == first || pin == second) && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") } \
		NR == FNR { if (place) found[pin] = $$0; next } \
		place { $$0 = found[pin == first ? second : first] } { print } \
		END { if (!(first in found) || !(second in found)) { print "no place for " first " or " second > "/dev/stderr"; exit 1 } }' \
		$(PLACE_DIR)/placed.def $(PLACE_DIR)/placed.def > $(PIN_SWAP_CASE)/placed.def
	@if $(FLOORPLAN_CHECK) $(if $(PIN_ORDER_LIKE),,--order-like $(PLACE_DIR)/placed.def) --def $(PIN_SWAP_CASE)/placed.def \
		--only pin_order \
		> $(PIN_SWAP_CASE)/check.txt 2>&1; then \
		cat $(PIN_SWAP_CASE)/check.txt; echo "check_floorplan passed two pins in each other's places"; exit 1; fi
	@grep -qxF "$(PIN_SWAP_FAIL)" $(PIN_SWAP_CASE)/check.txt \
		|| { cat $(PIN_SWAP_CASE)/check.txt; echo "check_floorplan failed the swapped pins for another reason"; exit 1; }
	@echo "check_floorplan fails $(PIN_SWAP_FIRST) and $(PIN_SWAP_SECOND) in each other's places, as it should:"
	@cat $(PIN_SWAP_CASE)/check.txt
