# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
THREADS ?= 8
# Synthesis and layout results depend on the thread count of the run, so
# every stage that writes a result runs on exactly this many.
LAYOUT_THREADS := 8

# SYNTHESIS
# $(call synthesize,LEVEL,EXTRA WORDS)
synthesize = $(SYNTH_TOOL) tools/synth.tcl top $(1) out $(BUILD)/$(1)/synth \
	platform $(PLATFORM_DIR) sdc constraints/$(1).func.sdc files $(BUILD)/$(1)/sources.f \
	threads $(LAYOUT_THREADS) $(2) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }

# PLACE AND ROUTE
# $(call pnr_stage,LEVEL,LOG NAME,SCRIPT): a Tcl stage of flow/ or scripts/
# with OpenROAD's commands; the settings come in through the environment.
pnr_stage = $(PNR_TOOL) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(BUILD)/$(1)/$(2).log $(3) > /dev/null \
	|| { grep -E '^(Error|\[ERROR|FAIL|check_)' $(BUILD)/$(1)/$(2).log | head -20; exit 1; }

# $(call pnr_run,LEVEL,LOG NAME,SCRIPT): the same, quiet, for a run whose
# exit status the caller judges.
pnr_run = $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(2).log $(3) > /dev/null 2>&1

# EQUIVALENCE
# $(call equivalence,LEVEL,NETLIST,CLOCKS,RESETS as NAME=VALUE)
equivalence = tools/eqcheck.sh $(1) $(2) $(BUILD) $(PLATFORM_DIR) $(THREADS) "$(3)" "$(4)"

# SIMULATION
# $(call simulate,FILE LIST,TOP,SEED)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)
