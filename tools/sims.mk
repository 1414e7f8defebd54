# OWN SIMULATIONS
OWN_SIMS := $(BUILD)/own_sims
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_TIMEOUT ?= 900
SIM_RTL_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_NETLIST_OPTIONS := $(SIM_RTL_OPTIONS) -nospecify
SIM_MACROS := sim/fakeram_256x64.sv sim/fakeram7_128x64.sv

# The placed netlists by default; the routed ones once they exist.
SCAN_SLICE_NETLIST ?= $(SLICE)/5_detail.v
SCAN_TOP_NETLIST ?= $(TOP)/5_detail.v
SCAN_SLICE_REPORT ?= $(SLICE)/4_place.log
SCAN_TOP_REPORT ?= $(TOP)/4_place.log
FOUR_STATE_NETLIST ?= $(TOP)/synth/netlist.v
FOUR_STATE_TOP_LAYOUT ?= $(SCAN_TOP_NETLIST)
FOUR_STATE_SLICE_LAYOUT ?= $(SCAN_SLICE_NETLIST)

.PHONY: scan-shift scan-shift-slice scan-shift-top four-state four-state-rtl four-state-synth \
	four-state-layout sim-cases

# CELL MODELS
# The kit models its regular-threshold cells only. The low and super-low
# threshold cells have the same logic, so their models are copies with the
# names changed. dff.v is left out, because it redefines the kit's flops.
SIM_CELLS := $(OWN_SIMS)/cells

$(SIM_CELLS)/.made: $(PLATFORM_DIR)/.copied
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
		cp $$model $(@D)/ || exit 1; \
		for vt in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v || exit 1; \
		done; \
	done
	@touch $@

# SCAN SHIFT
# $(call scan_run,FOLDER,BENCH,NETLISTS,CHAIN OPTIONS): the chain table
# walked from the netlist, then the shift run. Either one failing fails the
# whole.
scan_run = { rm -rf $(1) && mkdir -p $(1) && \
	{ $(PYTHON) -B tb/scan/scan_chains.py $(4) --out $(1)/chains.txt > $(1)/chains.log 2>&1; trace=$$?; \
	printf '%s\n' tb/scan/scan_shift.sv tb/scan/$(2).sv $(3) $(SIM_MACROS) $(SIM_CELLS)/*.v > $(1)/files.f; \
	timeout $(SIM_TIMEOUT) $(call simulate,$(1)/files.f,$(2),$(SIM_SEED)) $(SIM_NETLIST_OPTIONS) \
		+chains=$(1)/chains.txt > $(1)/sim.log 2>&1; shift=$$?; \
	cat $(1)/chains.log; grep -h "scan_shift:" $(1)/sim.log; \
	[ $$trace -eq 0 ] && [ $$shift -eq 0 ] && grep -q "scan_shift: PASS" $(1)/sim.log; }; }

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SIM_CELLS)/.made $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_REPORT)
	@echo "scan-shift: rxe_slice from $(SCAN_SLICE_NETLIST)"
	@$(call scan_run,$(OWN_SIMS)/scan_slice,rxe_slice_scan_tb,$(SCAN_SLICE_NETLIST), \
		--netlist $(SCAN_SLICE_NETLIST) --report $(SCAN_SLICE_REPORT)) \
		|| { echo "scan-shift: FAIL rxe_slice"; exit 1; }

scan-shift-top: $(SIM_CELLS)/.made $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_REPORT)
	@echo "scan-shift: rxe_top from $(SCAN_TOP_NETLIST) and $(SCAN_SLICE_NETLIST)"
	@$(call scan_run,$(OWN_SIMS)/scan_top,rxe_top_scan_tb,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST), \
		--netlist $(SCAN_TOP_NETLIST) --report $(SCAN_TOP_REPORT) \
		--slice-netlist $(SCAN_SLICE_NETLIST) --slice-report $(SCAN_SLICE_REPORT)) \
		|| { echo "scan-shift: FAIL rxe_top"; exit 1; }

# FOUR-STATE RUN FROM RESET
# $(call four_state_run,FOLDER,FILES,OPTIONS,WAVE DEPTH,TRACE OPTIONS): the
# run from all-X. When it fails, it runs again with waves, and the trace
# follows each unknown output back through the registers of the gate
# netlist to where the unknown value starts.
X_PATH_MODELS = $(SIM_CELLS)/*.v $(SIM_MACROS) rtl/slice/rxe_slice.sv

four_state_run = { rm -rf $(1) && mkdir -p $(1) && printf '%s\n' $(2) tb/scan/rxe_top_four_state_tb.sv > $(1)/files.f; \
	timeout $(SIM_TIMEOUT) $(call simulate,$(1)/files.f,rxe_top_four_state_tb,$(SIM_SEED)) $(3) \
		> $(1)/sim.log 2>&1; status=$$?; \
	grep -h "four_state:" $(1)/sim.log; \
	if [ $$status -eq 0 ] && grep -q "four_state: PASS" $(1)/sim.log; then \
		true; \
	else \
		if grep -q "four_state: FAIL" $(1)/sim.log; then \
			timeout $(SIM_TIMEOUT) $(call simulate,$(1)/files.f,rxe_top_four_state_tb,$(SIM_SEED)) $(3) \
				+vcd=$(1)/waves.vcd +vcd_depth=$(4) > $(1)/waves.log 2>&1; \
			$(PYTHON) -B tb/scan/x_path.py --log $(1)/sim.log --vcd $(1)/waves.vcd \
				--scope rxe_top_four_state_tb.u_top $(5) $(X_PATH_MODELS); \
		fi; \
		false; \
	fi; }

four-state: four-state-rtl four-state-synth

four-state-rtl: $(SIM_CELLS)/.made
	@echo "four-state: RTL of rxe_top"
	@$(call four_state_run,$(OWN_SIMS)/four_state_rtl,$(RTL_TOP) $(wildcard sim/*.sv),$(SIM_RTL_OPTIONS),0, \
		--netlist $(FOUR_STATE_NETLIST) --registers rtl) \
		|| { echo "four-state: FAIL RTL"; exit 1; }

four-state-synth: $(SIM_CELLS)/.made $(FOUR_STATE_NETLIST)
	@echo "four-state: $(FOUR_STATE_NETLIST) with the slice RTL"
	@$(call four_state_run,$(OWN_SIMS)/four_state_synth, \
		$(RTL_SLICE) $(FOUR_STATE_NETLIST) $(SIM_MACROS) $(SIM_CELLS)/*.v,$(SIM_NETLIST_OPTIONS),1, \
		--netlist $(FOUR_STATE_NETLIST) --registers gates) \
		|| { echo "four-state: FAIL synthesized top"; exit 1; }

four-state-layout: $(SIM_CELLS)/.made $(FOUR_STATE_TOP_LAYOUT) $(FOUR_STATE_SLICE_LAYOUT)
	@echo "four-state: $(FOUR_STATE_TOP_LAYOUT) with $(FOUR_STATE_SLICE_LAYOUT)"
	@$(call four_state_run,$(OWN_SIMS)/four_state_layout, \
		$(FOUR_STATE_TOP_LAYOUT) $(FOUR_STATE_SLICE_LAYOUT) $(SIM_MACROS) $(SIM_CELLS)/*.v, \
		$(SIM_NETLIST_OPTIONS),1,--netlist $(FOUR_STATE_TOP_LAYOUT) --registers gates) \
		|| { echo "four-state: FAIL top and slice layout"; exit 1; }

# BAD INPUTS
# Each check must reach its own verdict of failure: a slice chain with a
# scan input tied off, a top chain that leaves one flop out, and the top RTL
# with one reset taken out of the AXI skid queue.
SIM_CASES := $(OWN_SIMS)/cases

sim-cases: $(SIM_CELLS)/.made $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_REPORT) $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT)
	@rm -rf $(SIM_CASES)
	@mkdir -p $(SIM_CASES)/rtl_copy
	@$(PYTHON) tests/cases/scan_broken_link.py --mode tie $(SCAN_SLICE_NETLIST) $(SIM_CASES)/slice_tied.v
	@! $(call scan_run,$(SIM_CASES)/scan_slice,rxe_slice_scan_tb,$(SIM_CASES)/slice_tied.v, \
		--netlist $(SIM_CASES)/slice_tied.v --report $(SCAN_SLICE_REPORT)) \
		|| { echo "scan-shift passed a slice chain with a broken link"; exit 1; }
	@$(PYTHON) tests/cases/scan_broken_link.py --mode skip $(SCAN_TOP_NETLIST) $(SIM_CASES)/top_skipped.v
	@! $(call scan_run,$(SIM_CASES)/scan_top,rxe_top_scan_tb,$(SIM_CASES)/top_skipped.v $(SCAN_SLICE_NETLIST), \
		--netlist $(SIM_CASES)/top_skipped.v --report $(SCAN_TOP_REPORT) \
		--slice-netlist $(SCAN_SLICE_NETLIST) --slice-report $(SCAN_SLICE_REPORT)) \
		|| { echo "scan-shift passed a top chain one flop short"; exit 1; }
	@cp -r rtl $(SIM_CASES)/rtl_copy/
	@patch -s -p1 -d $(SIM_CASES)/rtl_copy < tests/cases/four_state_no_reset.patch
	@! $(call four_state_run,$(SIM_CASES)/four_state,$(addprefix $(SIM_CASES)/rtl_copy/,$(RTL_TOP)) \
		$(wildcard sim/*.sv),$(SIM_RTL_OPTIONS),0,--netlist $(FOUR_STATE_NETLIST) --registers rtl) \
		|| { echo "four-state passed the top without the skid queue's reset"; exit 1; }
	@grep -q "scan_shift: FAIL chain" $(SIM_CASES)/scan_slice/sim.log \
		&& grep -q "scan_shift: FAIL chain" $(SIM_CASES)/scan_top/sim.log \
		&& grep -q "four_state: FAIL" $(SIM_CASES)/four_state/sim.log \
		|| { echo "a simulation stopped without its verdict on a bad input"; exit 1; }
	@echo "sim-cases: every simulation failed on its bad input"
