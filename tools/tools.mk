# Command lines of the team's tools, included by the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8

# synthesis: $(SYNTH) -out DIR -sdc FILE [-top MODULE] [-parameter NAME=VALUE].. [-stages] RTL..
SYNTH = $(GATESYN) tools/synth.tcl
SYNTH_VERSION = $(GATESYN) --version

# equivalence: $(EQUIV_JOB) writes the reference and the job, then $(EQUIV) JOB runs in the job's own folder
EQUIV_JOB = python3 tools/equiv_job.py --gatesyn $(GATESYN)
EQUIV = $(EQCHECK) --config
# $(call EQUIV_RUN,DIR) runs the job in DIR (the checker refuses a path through a link) and writes DIR/verdict.txt
EQUIV_RUN = cd $$(realpath $(1)) && $(EQUIV) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }; \
	grep -h "Verdict" run.log | tail -1 > verdict.txt
EQUIV_VERSION = $(EQCHECK) --version
# $(NETLIST_EQUIV_JOB) writes the job that compares a changed netlist with the one it came from
NETLIST_EQUIV_JOB = python3 tools/netlist_equiv_job.py
# $(call EQUIV_DIFFERS,DIR) passes only where the job in DIR proved the netlists different, and shows the
# first points that differ
EQUIV_DIFFERS = grep -q "NOT-EQUIVALENT" $(1)/run.log \
	|| { tail -5 $(1)/run.log; echo "the proof failed for another reason than a difference"; exit 1; }; \
	grep -h "points that differ" $(1)/run.log | cut -c1-200

# place and route: $(PNR) SCRIPT, or $(call PNR_RUN,THREADS) SCRIPT on another thread count
PNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(1) -exit
PNR = $(call PNR_RUN,$(TOOL_THREADS))
PNR_VERSION = $(LAYPNR) --version
# procedures that wrap the layout tool's own commands, for the stages that name them in PNR_HOOKS
PNR_HOOKS = tools/pnr_hooks.tcl

# simulation: $(SIM) -f FILES --top TOP; $(call SIM_RUN,TOP,FILES,PLUSARGS) runs one four-state simulation
SIM = $(POPPY) sim
SIM_RUN = $(SIM) -DFUNCTIONAL -DUNIT_DELAY= $(2) --top $(1) $(3)
SIM_VERSION = $(POPPY) --version
SIM_THREADS ?= 4
# a routed netlist runs on the kit's cell models with their specify blocks off
SIM_NETLIST = -nospecify --threads $(SIM_THREADS)
# $(call SIM_START,SEED): every flop and latch of the kit's cells starts from a value drawn with SEED, and
# every other register and memory word from 0
SIM_START = -initreg random:$(1) --x-initial 0
# $(call SIM_ACTIVITY,SAIF,SCOPE,FROM_PS,TO_PS): net activity of SCOPE from FROM_PS on, in a run that stops at
# TO_PS and so exits 1
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4)

# libraries that synthesis and the reference read, the first one setting the units
KIT_REF = $(PDK_ROOT)/sky130A/libs.ref
SYNTH_LIBS = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(KIT_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(KIT_REF)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Low-power revision: register groups gated by synthesis, named by the cell it uses
LOWPOWER_SYNTH_OPTIONS = -clock-gate sky130_fd_sc_hd__sdlclkp_4 -clock-gate-bits 32

# Speed grade: revision 4's gating at 10.0 ns
FAST_SYNTH_OPTIONS = $(LOWPOWER_SYNTH_OPTIONS)
